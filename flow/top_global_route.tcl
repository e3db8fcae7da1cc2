# Top global route

source flow/open_corners.tcl

# Routing capacity
# The floorplan's blockages close M1 to M5 over the tiles and M6 outside their bands, so the top's wires
# cross a tile only on the band's free M6 tracks and on M7.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# First routes
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# Repair on the routed wires at both corners, with the HB delay cells for hold alone
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use [get_lib_cells */HB*]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $route_hold_margin

# Give back the flops that repair sized up or swapped to a lower threshold where their paths have slack
# Each flop is tried as the smallest RVT scan flop, then the smallest of its own threshold, and keeps the first
# with which every path through its data, scan and output pins keeps recovery_setup_margin of setup at SS and
# its hold slack at FF, or route_hold_margin of it.
proc flop_slacks {inst} {
  set setup ""
  set hold ""
  foreach name {D SI QN} {
    set pin [get_pins [$inst getName]/$name]
    foreach {kind property} {setup slack_max hold slack_min} {
      set value [get_property $pin $property]
      if {$value eq "" || $value eq "INF"} continue
      if {[set $kind] eq "" || $value < [set $kind]} { set $kind $value }
    }
  }
  list $setup $hold
}
set recovered 0
set tried 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDFHx([1-4])_ASAP7_75t_(R|L|SL)$} $master -> size vt]} continue
  if {$master eq "SDFHx1_ASAP7_75t_R"} continue
  incr tried
  lassign [flop_slacks $inst] setup hold
  set hold_floor [expr {min($hold, $route_hold_margin)}]
  foreach choice [lsort -unique [list SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_$vt]] {
    if {$choice eq $master} break
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$choice] 0]
    lassign [flop_slacks $inst] new_setup new_hold
    if {$new_setup >= $recovery_setup_margin && $new_hold >= $hold_floor} {
      incr recovered
      break
    }
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  }
}
puts "flops given back to a smaller or higher-threshold cell: $recovered of $tried"

# Repair the slews and loads of the nets that the given-back flops now drive
# The recovery checks slack alone, and in the clean run of commit ff6db56 one flop of the pool given back to
# SDFHx1 drove its net at a slew of 484 ps at SS against the limit of 320 ps, on 122 pins.
set_dont_use [get_lib_cells */HB*]
repair_design
unset_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repaired.rpt

# Count the overflowing gcell edges after repair
set overflow 0
if {[file exists $out/congestion_repaired.rpt]} {
  set file [open $out/congestion_repaired.rpt]
  set overflow [regexp -all {violation type} [read $file]]
  close $file
}
set file [open $out/overflow.txt w]
puts $file "overflow $overflow"
close $file
puts "overflow after repair: $overflow gcell edges"

report_corners -global_routing
report_wire_length -global_route -summary > $out/wire_length.txt
save_stage
