# Global route

source flow/open_corners.tcl

# Routing capacity
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Close the top's M6 band to signal routes
# The band's obstruction from the grid stage already keeps the router out, and the capacity taken here
# keeps the global routes out too, so that the guides never lead into it.
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $band_layer} continue
  set band [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  set_global_routing_region_adjustment $band -layer $band_layer -adjustment 1.0
  puts "M6 band closed over $band"
}

# First routes
global_route -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

# Repair on the routed wires at both corners
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion_repaired.rpt

# Overflowing gcell edges after repair
set file [open $out/congestion_repaired.rpt]
set overflow [regexp -all {violation type} [read $file]]
close $file
set file [open $out/overflow.txt w]
puts $file "overflow $overflow"
close $file
puts "overflow after repair: $overflow gcell edges"

report_corners -global_routing
report_wire_length -global_route -summary > $out/wire_length.txt
save_stage
