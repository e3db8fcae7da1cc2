# Final layout

source flow/open_corners.tcl

# Database, DEF and netlist before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/netlist.v

# Placement, wiring and supply checks
check_placement
set opens [check_wiring]
detailed_route -check_only -output_drc $out/drc.rpt
set antennas [check_antennas -report_file $out/antenna.txt]
check_power_grid -net VDD -error_file $out/grid_vdd.txt
check_power_grid -net VSS -error_file $out/grid_vss.txt

# Count signal wires and vias that reach into the top's M6 band
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $band_layer} {
    set band_bottom [$box yMin]
  }
}
set file [open $out/layout.def]
set text [read $file]
close $file
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set intrusions 0
foreach {match y} [regexp -all -inline "$band_layer \\( -?\\d+ (-?\\d+) \\)" $nets] {
  if {$y > $band_bottom} {
    incr intrusions
  }
}
set file [open $out/drc.rpt]
set violations [regexp -all {violation type} [read $file]]
close $file
set file [open $out/checks.txt w]
puts $file "router violations $violations"
puts $file "wiring faults $opens"
puts $file "antenna violations $antennas"
puts $file "signal segments in the $band_layer band $intrusions"
close $file

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/layout.spef
read_spef $out/layout.spef
report_corners extracted
report_wire_length -detailed_route -summary > $out/wire_length.txt

# Stop on a layout that breaks a rule, once its reports are written
if {$violations + $opens + $antennas + $intrusions > 0} {
  error "final layout: $violations router violations, $opens wiring faults, $antennas antenna violations,\
    $intrusions signal segments in the $band_layer band"
}
