# Clock tree

set clock_tree_built 0
source flow/open_corners.tcl

# Remove cells that drive nothing
# Stitching leaves the buffers that tied the scan outputs low in the RTL, on nets that keep the ports'
# names. A netlist written from the DEF joins those nets to the ports, which shorts each chain's last flop.
set removed 0
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$outputs == 0 || $used} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
    set sweep 1
  }
}
puts "removed $removed cells that drive nothing"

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
