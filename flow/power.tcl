# Power grid

source flow/open.tcl

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, base straps and pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap

# Added M5 straps over the distance lanes
set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set base_pitch [dict get $m5_strap -pitch]
set base_offset [dict get $m5_strap -offset]
set lane_start [expr {[lindex $lane_window 0] * $core_width}]
set lane_end [expr {[lindex $lane_window 1] * $core_width}]
set first [expr {ceil(($lane_start - $base_offset - $lane_strap_offset) / $base_pitch)}]
set lane_offset [expr {$base_offset + $lane_strap_offset + $first * $base_pitch}]
set lane_count [expr {int(($lane_end - $lane_offset) / $base_pitch) + 1}]
puts [format "lane straps: %d pairs from x = %.3f um" $lane_count $lane_offset]
add_pdn_stripe -grid core -layer M5 -width [dict get $m5_strap -width] -spacing [dict get $m5_strap -spacing] \
  -pitch $base_pitch -offset $lane_offset -number_of_straps $lane_count

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Keep signal routing out of the top's M6 band
set die [$block getDieArea]
set band_bottom [expr {[$die yMax] / double($dbu) * (1.0 - $band_share)}]
create_obstruction -layer $band_layer -except_pg \
  -region [list [expr {[$die xMin] / double($dbu)}] $band_bottom [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts [format "M6 band from y = %.3f um" $band_bottom]

save_stage
