# Top global placement

source flow/open.tcl

proc microns {value} { expr {$value / double($::dbu)} }

# Find the spine and the east end from the placed macros
set tiles {}
set features {}
set channels {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tile_master} { lappend tiles $inst }
  if {$name eq $feature_master} { lappend features $inst }
  if {$name eq $bank_master && [$inst getOrient] eq "MY"} {
    lappend channels [expr {[microns [[$inst getBBox] xMax]] + $bank_channel / 2}]
  }
}
set channels [lsort -real $channels]
set spine_bottom 0
set spine_top [microns [[$block getDieArea] yMax]]
set tiles_end 0
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [microns [$box yMax]])}]
  } else {
    set spine_top [expr {min($spine_top, [microns [$box yMin]])}]
  }
  set tiles_end [expr {max($tiles_end, [microns [$box xMax]])}]
}
set east_start [microns [[$block getDieArea] xMax]]
set east_end 0
foreach feature $features {
  set east_start [expr {min($east_start, [microns [[$feature getBBox] xMin]])}]
  set east_end [expr {max($east_end, [microns [[$feature getBBox] xMax]])}]
}
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set column_pitch [expr {($tiles_end + $tile_gap) / $tile_columns}]
puts [format "spine from y = %.2f to %.2f um, east end from x = %.2f um" $spine_bottom $spine_top $east_start]

# Measure the row area inside a box
proc row_area {x1 y1 x2 y2} {
  set area 0.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set width [expr {min($x2, [microns [$box xMax]]) - max($x1, [microns [$box xMin]])}]
    set height [expr {min($y2, [microns [$box yMax]]) - max($y1, [microns [$box yMin]])}]
    if {$width > 0 && $height > 0} { set area [expr {$area + $width * $height}] }
  }
  return $area
}

# Match names without the escapes of the netlist
proc matches {inst patterns} {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Grow a guide box for each unit's registers from its anchor until its rows hold them
# The anchors are the west ports, the middle of tile columns 1 and 2, each column's bank channel for its
# load-bus stage, and the blend strip at the east end. A guide stays within its limits, and the middle one
# keeps clear of the bank channels of columns 1 and 2.
set reach 10.0
set guides [list \
  west $west_units [list 0 $spine_middle] [list 0 $spine_bottom [expr {[lindex $channels 0] - $reach}] $spine_top] \
  center $center_units [list [expr {2 * $column_pitch - $tile_gap / 2}] $spine_middle] \
    [list [expr {[lindex $channels 1] + $reach}] $spine_bottom [expr {[lindex $channels 2] - $reach}] $spine_top] \
  east $east_units [list [expr {($east_start + $east_end) / 2}] [expr {$die_height / 2}]] \
    [list $east_start 0 $die_width $die_height]]
for {set column 0} {$column < $tile_columns} {incr column} {
  set center [lindex $channels $column]
  lappend guides column$column [format $column_units $column] [list $center $spine_middle] \
    [list [expr {$center - $reach}] $spine_bottom [expr {$center + $reach}] $spine_top]
}
set step 2.7
set regions {}
foreach {name patterns anchor limit} $guides {
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![matches $inst $patterns]} continue
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  if {[llength $members] == 0} {
    puts "guide $name: no instance matches $patterns"
    continue
  }
  lassign $anchor x y
  lassign $limit left bottom right top
  set box [list $x $y $x $y]
  while {[row_area {*}$box] < $area / $place_density} {
    lassign $box x1 y1 x2 y2
    set grown [list [expr {max($left, $x1 - $step)}] [expr {max($bottom, $y1 - $step)}] \
      [expr {min($right, $x2 + $step)}] [expr {min($top, $y2 + $step)}]]
    if {$grown eq $box} {
      puts "guide $name: its registers fill its whole limit"
      break
    }
    set box $grown
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lappend regions $region
  puts [format "guide %s: %d registers of %.0f um2 in %.1f %.1f %.1f %.1f" $name [llength $members] $area {*}$box]
}

# Thin the logic in front of each bank's pin edge
# Each bank has a pin on every M4 track of its pin edge, 523 in all. Where the open ends of the channels of
# columns 1 and 2 filled with the centre's logic, the router found more nets than tracks in front of the pins
# and left several hundred faults there. A partial blockage beyond the halo keeps that strip thin while the
# cells are spread. The placement stage takes it out before legalizing, because the legalizer counts the taps
# and end caps under it as misplaced.
set pin_strips {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set bank $inst
  set box [$bank getBBox]
  set pin_box [[$bank findITerm {rd_out[0]}] getBBox]
  if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
    set x2 [expr {[microns [$box xMin]] - $macro_halo}]
    set x1 [expr {$x2 - $bank_pin_strip}]
  } else {
    set x1 [expr {[microns [$box xMax]] + $macro_halo}]
    set x2 [expr {$x1 + $bank_pin_strip}]
  }
  set y1 [expr {[microns [$box yMin]] - $macro_halo}]
  set y2 [expr {[microns [$box yMax]] + $macro_halo}]
  lappend pin_strips [create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $bank_pin_strip_density]
  puts [format "pin strip of %s at %.2f %.2f %.2f %.2f, at most %d%% cells" [$bank getName] $x1 $y1 $x2 $y2 \
    $bank_pin_strip_density]
}

# Place with the guides, then release them and place again for timing from there
# The guides hold only registers, since synthesis keeps no module names on the logic, so the logic is let
# back among them once they are seeded.
global_placement -density $place_density
foreach region $regions {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Report the units' centres
foreach {name patterns anchor limit} $guides {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {![matches $inst $patterns]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count > 0} {
    puts [format "%s registers centred at %.1f %.1f um" $name [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
  }
}

report_stage
save_stage
