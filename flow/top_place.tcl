# Top legalized placement with timing repair

source flow/open.tcl

# Settle the cells after stitching
global_placement -timing_driven -routability_driven -incremental -density $place_density

# Take out the partial blockages that steered global placement
# The legalizer would count the taps and end caps under them as misplaced.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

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
