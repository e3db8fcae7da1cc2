# Timing view, abstract, netlist and parasitics of a level, one corner a session

source flow/open_corners.tcl
set corner [lindex $corners 0]

# Parasitics of the routed wires, or placement estimates before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/$corner.spef
  read_spef $out/$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/$corner.lib
puts "timing view at $corner from [expr {$routed ? {extracted} : {estimated}}] wires"

# Abstract and netlist once, in the slow corner's session
# The M6 band's blockage is taken out first. It only keeps the level's own signal routing out, because the
# band belongs to the top.
if {$corner eq "SS"} {
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/$level.v
  foreach obstruction [$block getObstructions] {
    if {[info exists band_layer] && [[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/abstract.lef
}
