# Detailed route

source flow/open_corners.tcl

detailed_route -output_drc $out/drc.rpt -verbose 1
save_stage

# Timing on extracted wires, after the database is saved
extract_parasitics -ext_model_file $rcx_rules -for_timing
report_corners extracted
report_wire_length -detailed_route -summary > $out/wire_length.txt
