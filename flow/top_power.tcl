# Top power grid

source flow/open.tcl

# Connect the supplies of cells, banks, feature macros and tiles
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Give the upper layers the resistance that the kit leaves out
# Without it the grid analysis stops on M8 and M9.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $upper_layer_resistance -capacitance 0
}

# Lay the bump array at 50 um from half a pitch inside the die's corner
# Every such site on the die gets a bump, so the east end, where the top's logic draws most, has a bump
# column near its edge. The array does not follow the die's size, so the bump table stays valid while the
# tile's outline moves by a few microns. The M8 and M9 meshes start with a pair at the first bump row and
# column, and every pad spans two or three straps of each net.
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_columns [expr {int(ceil(($die_width - $bump_pitch / 2) / $bump_pitch))}]
set bump_rows [expr {int(ceil(($die_height - $bump_pitch / 2) / $bump_pitch))}]
set bump_x [expr {$bump_pitch / 2}]
set bump_y [expr {$bump_pitch / 2}]
puts [format "bumps: %d x %d from (%.2f, %.2f) um" $bump_columns $bump_rows $bump_x $bump_y]
proc strap_offset {strap bump} {
  set pair [expr {[dict get $strap -width] + [dict get $strap -spacing]}]
  return [expr {fmod($bump - $pair / 2, [dict get $strap -pitch])}]
}
dict set m8_strap -offset [strap_offset $m8_strap $bump_y]
dict set m9_strap -offset [strap_offset $m9_strap $bump_x]

# Define the core grid with rails, straps up to M7 and the M8 and M9 meshes
# The rails and the M5 and M6 straps serve the top's own rows, and M7 to M9 cover the whole die.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap -extend_to_boundary
add_pdn_stripe -grid core -layer M8 {*}$m8_strap -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$m9_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Join the SRAM macros' M4 pins through M5 straps to the core's M6
define_pdn_grid -name sram -macro -cells [list $bank_master $feature_master] -voltage_domains CORE \
  -halo $sram_grid_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 {*}$macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Join the tiles' M6 pins to the core's M7 straps
define_pdn_grid -name tiles -macro -cells [list $tile_master] -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# Keep the core straps below M7 off the tiles while the grid is built
# The grid avoids only a tile's own shapes, and would otherwise lay M6 straps between the tile's pins in the
# M6 band, whose tracks belong to the top's buses.
set held {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set box [$inst getBBox]
  set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  foreach layer {M5 M6} {
    lappend held [create_obstruction -layer $layer -region $region]
  }
}
pdngen
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# Check both supply nets
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
