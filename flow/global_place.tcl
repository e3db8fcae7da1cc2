# Global placement

source flow/open.tcl

global_placement -timing_driven -routability_driven -density $place_density
report_stage

save_stage
