# Spine density and routing congestion of the placed top

source flow/open.tcl

proc microns {value} { expr {$value / double($::dbu)} }
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {max(0.0, min($ax2, $bx2) - max($ax1, $bx1)) * max(0.0, min($ay2, $by2) - max($ay1, $by1))}
}
proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Find the spine between the tile rows, its centre over columns 1 and 2, and the east end
set tiles {}
set banks {}
set features {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq $tile_master} { lappend tiles $inst }
  if {$name eq $bank_master} { lappend banks $inst }
  if {$name eq $feature_master} { lappend features $inst }
}
set spine_bottom 0
set spine_top [microns [[$block getDieArea] yMax]]
foreach tile $tiles {
  lassign [box_of $tile] x1 y1 x2 y2
  if {[$tile getOrient] eq "R0"} { set spine_bottom [expr {max($spine_bottom, $y2)}] } else { set spine_top [expr {min($spine_top, $y1)}] }
}
set east_start [microns [[$block getDieArea] xMax]]
foreach feature $features {
  set east_start [expr {min($east_start, [lindex [box_of $feature] 0])}]
}
set tile_pitch [expr {$east_start / $tile_columns}]
set areas [list \
  spine [list 0 $spine_bottom $east_start $spine_top] \
  centre [list $tile_pitch $spine_bottom [expr {3 * $tile_pitch}] $spine_top] \
  east [list $east_start 0 [microns [[$block getDieArea] xMax]] [microns [[$block getDieArea] yMax]]]]

# Measure each area's density as cells over rows, taps counted as cells
set report [open $out/density.txt w]
foreach {name box} $areas {
  set rows 0.0
  foreach row [$block getRows] {
    set rows [expr {$rows + [overlap $box [list [microns [[$row getBBox] xMin]] [microns [[$row getBBox] yMin]] \
      [microns [[$row getBBox] xMax]] [microns [[$row getBBox] yMax]]]]}]
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cells [expr {$cells + [overlap $box [box_of $inst]]}]
  }
  set line [format "%-8s cells %8.1f um2  rows %8.1f um2  density %5.1f%%" $name $cells $rows [expr {100.0 * $cells / $rows}]]
  puts $line
  puts $report $line
}
close $report

# Route globally and keep every congested gcell
file delete $out/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

# Sort the overflow into the tiles' M6 bands, the banks' pin edges and the rest
# A bank's pin edge counts with the bank channel on that side.
set zones {}
foreach tile $tiles {
  lassign [box_of $tile] x1 y1 x2 y2
  set band [expr {$tile_band_share * ($y2 - $y1)}]
  if {[$tile getOrient] eq "R0"} {
    lappend zones band [list $x1 [expr {$y2 - $band}] $x2 $y2]
  } else {
    lappend zones band [list $x1 $y1 $x2 [expr {$y1 + $band}]]
  }
}
foreach bank $banks {
  lassign [box_of $bank] x1 y1 x2 y2
  if {[$bank getOrient] eq "MY"} {
    lappend zones bank_edge [list [expr {$x2 - $macro_halo}] $y1 [expr {$x2 + $bank_channel / 2}] $y2]
  } else {
    lappend zones bank_edge [list [expr {$x1 - $bank_channel / 2}] $y1 [expr {$x1 + $macro_halo}] $y2]
  }
}
foreach zone {band bank_edge elsewhere} {
  set gcells($zone) 0
  set excess($zone) 0
}
# The router writes the report only when some gcell stays over capacity.
set text ""
if {[file exists $out/congestion.rpt]} {
  set file [open $out/congestion.rpt]
  set text [read $file]
  close $file
}
foreach {match capacity usage x1 y1 x2 y2} [regexp -all -inline \
    {capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)} $text] {
  set zone elsewhere
  foreach {name box} $zones {
    if {[overlap $box [list $x1 $y1 $x2 $y2]] > 0} {
      set zone $name
      break
    }
  }
  incr gcells($zone)
  incr excess($zone) [expr {$usage - $capacity}]
}
set report [open $out/overflow.txt w]
foreach zone {band bank_edge elsewhere} {
  set line [format "%-10s %5d congested gcells, %5d tracks over" $zone $gcells($zone) $excess($zone)]
  puts $line
  puts $report $line
}
close $report

# Report setup as the functional mode sees it, with scan_en held low
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max -digits 1 > $out/func_slack.txt
report_tns -digits 1 >> $out/func_slack.txt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $out/func_endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/func_paths.txt
set file [open $out/func_slack.txt]
puts [read $file]
close $file
