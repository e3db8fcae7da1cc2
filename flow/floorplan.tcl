# Floorplan

source flow/open.tcl

# Cell area with every flop at its scan twin's size
set twins [dict create {*}$scan_twins]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix
  if {[dict exists $twins $base]} {
    set master [[ord::get_db] findMaster [dict get $twins $base]$suffix]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "cell area at scan size: [format %.1f $cell_area] um2"

# Outline of k steps of 2 rows by 15 sites, which is 1.5:1, nearest to the utilization, unless the settings
# fix the die
if {[info exists die_size]} {
  lassign $die_size die_width die_height
  set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
} else {
  set step_height [expr {2 * $row_height}]
  set step_width [expr {$aspect * $step_height}]
  set best {}
  for {set k 10} {$k < 2000} {incr k} {
    set die_width [expr {$k * $step_width}]
    set die_height [expr {$k * $step_height}]
    set core [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
    set error [expr {abs($cell_area / $core - $utilization)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $die_width $die_height $core]
    }
  }
  lassign $best error die_width die_height core_area
}
puts [format "outline %.3f x %.3f um, core %.1f um2, starting utilization %.1f%%" \
  $die_width $die_height $core_area [expr {100.0 * $cell_area / $core_area}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Pin groups by name
set bank_names {}
set chain_names {}
set other_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set group other_names
  foreach pattern $bank_pins {
    if {[string match $pattern $name]} { set group bank_names }
  }
  if {[regexp {^scan_(in|out)\[(\d+)\]$} $name]} { set group chain_names }
  lappend $group $name
}

# Bank request and row pins over the bank channel
set bank_x [expr {$bank_channel_center * $die_width}]
set bank_region [format "%s:%.3f-%.3f" $pin_edge [expr {$bank_x - $bank_pin_span / 2}] [expr {$bank_x + $bank_pin_span / 2}]]
set_io_pin_constraint -region $bank_region -pin_names [lsort -dictionary $bank_names] -group -order

# Each chain's scan ports over its eighth of the width
set stripe [expr {$die_width / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set region [format "%s:%.3f-%.3f" $pin_edge [expr {$chain * $stripe + 1.0}] [expr {($chain + 1) * $stripe - 1.0}]]
  set_io_pin_constraint -region $region -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Other pins along the rest of the edge
set_io_pin_constraint -region $pin_edge:* -pin_names $other_names
# Pins reach deep enough into the level that a via from the next layer's track lands on each with room
# to spare before the level's own metal
set_pin_length -hor_length $pin_length -ver_length $pin_length
if {[info exists pin_places]} {
  source $pin_places
} else {
  place_pins -hor_layers M4 -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks
}

save_stage
