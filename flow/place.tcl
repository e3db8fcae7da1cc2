# Legalized placement with timing repair

source flow/open.tcl

# Settle the cells after stitching
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Slew, capacitance and fan-out, scan_en included
estimate_parasitics -placement
repair_design
detailed_placement

# Setup
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement

report_stage
save_stage
