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
