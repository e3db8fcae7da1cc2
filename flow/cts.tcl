# Clock tree

set clock_tree_built 0
source flow/open_corners.tcl

# Buffer each output that a register or gate drives itself
# Stitching joins a chain's last flop to its scan output, and no port may meet logic without a buffer.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer -net_name port_net
      puts "[$bterm getName]: buffered after $master"
    }
  }
}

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
