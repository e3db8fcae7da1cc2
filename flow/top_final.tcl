# Top final layout

source flow/open_corners.tcl

# Give the upper layers the resistance that the kit leaves out, as the power stage does
# Without it a drop analysis of this database stops on the M8 and M9 straps.
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $upper_layer_resistance -capacitance 0
}

# Save the database, DEF and netlist before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/netlist.v

# Check placement, wiring and supplies
check_placement
set opens [check_wiring]
detailed_route -check_only -output_drc $out/drc.rpt
set antennas [check_antennas -report_file $out/antenna.txt]
check_power_grid -net VDD -error_file $out/grid_vdd.txt
check_power_grid -net VSS -error_file $out/grid_vss.txt

# Count the top's signal wires over the tiles below M6, and on M6 outside the tiles' bands, by the points
# where the DEF's segments start
# A tile's pins sit on its spine-facing edge, where the floorplan leaves a strip open for pin access, so the
# count stops that strip short of the edge.
set pin_strip 0.5
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  set band [expr {$tile_band_share * ($y2 - $y1)}]
  if {[$inst getOrient] eq "R0"} {
    lappend tiles [list $x1 $y1 $x2 [expr {$y2 - $pin_strip}] [expr {$y2 - $band}] $y2]
  } else {
    lappend tiles [list $x1 [expr {$y1 + $pin_strip}] $x2 $y2 $y1 [expr {$y1 + $band}]]
  }
}
set file [open $out/layout.def]
set text [read $file]
close $file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
unset text
set lower 0
set outside_band 0
foreach {match layer x y} [regexp -all -inline {(M\d) \( (-?\d+) (-?\d+) \)} $nets] {
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  foreach tile $tiles {
    lassign $tile x1 y1 x2 y2 band_bottom band_top
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
    if {[regexp {^M[1-5]$} $layer]} {
      incr lower
    } elseif {$layer eq $tile_band_layer && ($y < $band_bottom || $y > $band_top)} {
      incr outside_band
    }
  }
}
set file [open $out/checks.txt w]
puts $file "wiring faults $opens"
puts $file "antenna violations $antennas"
puts $file "signal segments over the tiles below $tile_band_layer $lower"
puts $file "signal segments on $tile_band_layer over the tiles outside their bands $outside_band"
close $file

# Time on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/layout.spef
read_spef $out/layout.spef
report_corners extracted
report_wire_length -detailed_route -summary > $out/wire_length.txt

# Report the tiles' clock arrival, to which each tile's own latency adds
set file [open $out/tile_clocks.txt w]
foreach corner $corners {
  foreach pin [get_pins u_tile*/clk] {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      puts $file [format "%s %s early %.1f late %.1f" $corner [get_full_name $pin] $early $late]
    }
  }
}
close $file
