# Timing view and abstract of a placed level

source flow/open.tcl

# Slow corner, from placement wires
estimate_parasitics -placement
write_timing_model -library_name ${level}_SS -cell_name $level $out/SS.lib

# Leave the M6 band open in the abstract
# The band's blockage only keeps the level's own signal routing out, because the band belongs to the top.
if {[info exists band_layer]} {
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
write_abstract_lef $out/abstract.lef
