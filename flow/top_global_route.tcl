# Top global route

source flow/open_corners.tcl

# Routing capacity
# The floorplan's blockages close M1 to M5 over the tiles and M6 outside their bands, so the top's wires
# cross a tile only on the band's free M6 tracks and on M7.
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Keep through routes out of the bank channels
# Every M4 track along a bank's pin edge holds a pin, and each pin climbs to M5 and M6 inside the channel to
# leave it. With M5 and M6 free to fill there, the detailed router left its shorts and spacing faults at
# the pin edges of the banks of columns 1 and 2, where the centre's wires also cross. Part of both layers'
# capacity over each channel is held back, so that the global routes of other nets cross over the banks.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks $inst
  }
}
if {[llength $banks] != 2 * $tile_columns} {
  error "found [llength $banks] banks, expected [expr {2 * $tile_columns}]"
}
set channel_count 0
foreach west $banks {
  if {[$west getOrient] ne "MY"} continue
  set box [$west getBBox]
  set x1 [expr {[$box xMax] / double($dbu)}]
  foreach east $banks {
    set east_box [$east getBBox]
    set x2 [expr {[$east_box xMin] / double($dbu)}]
    if {[$east getOrient] ne "MX" || $x2 < $x1 || $x2 - $x1 > $bank_channel + 1.0} continue
    set region [list $x1 [expr {[$box yMin] / double($dbu)}] $x2 [expr {[$east_box yMax] / double($dbu)}]]
    foreach layer $bank_channel_layers {
      set_global_routing_region_adjustment $region -layer $layer -adjustment $bank_channel_adjustment
    }
    puts "bank channel at $region keeps [expr {100 * $bank_channel_adjustment}]% of $bank_channel_layers"
    incr channel_count
  }
}
if {$channel_count != $tile_columns} {
  error "found $channel_count bank channels, expected $tile_columns"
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
