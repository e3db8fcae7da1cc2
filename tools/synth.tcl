# Synthesis of one level

set level $::env(LEVEL)
set out $::env(OUT)
source flow/asap7.tcl
file mkdir $out

# Libraries at the slow corner, hardened blocks and macros last
set_thread_count $::env(THREADS)
read_liberty -dont_use [concat $dont_use_cells $synthesis_dont_use_cells] $cell_libs(SS)
foreach lib [concat $macro_libs $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_lef [concat $tech_lef $cell_lefs]

# Sources
foreach parameter $::env(PARAMETERS) {
  read_rtl -parameter $parameter
}
read_rtl -top $level {*}$::env(RTL)

# Registers stay as written, so that the outline does not move under later RTL checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

# Tie cells and port buffers
set_tie_cells -high $tie_high -low $tie_low
set_port_buffer $port_buffer

# Threshold mix
# A higher price on leaky twins holds SLVT under its share of the cells.
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep every instantiated clock gate, also one whose enable is constant
set_dont_touch [get_cells -hierarchical *u_icg]

# Build
synthesize -effort $::env(EFFORT) -stages $out/stages

# Results
write_netlist $out/netlist.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv
