# Timing view and abstract of a placed level

source flow/open.tcl

# Slow corner, from placement wires
estimate_parasitics -placement
write_timing_model -library_name ${level}_SS -cell_name $level $out/SS.lib
write_abstract_lef $out/abstract.lef
