# Netlist of a placed level

source flow/open.tcl

# Leave out the taps, which have no function and no timing view
write_verilog -remove_cells $tap_cell $out/netlist.v
