# Clock tree

set clock_tree_built 0
source flow/open_corners.tcl

# Tree with bounded skew
estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_skew
detailed_placement

# Read the budgets again against the built tree
set clock_tree_built 1
read_sdc $::env(SDC)

# Repair setup, then hold at both corners
# The flow SDC leaves scan_en free, so the shift paths behind the clock gates get hold repair too.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_corners -placement
save_stage
