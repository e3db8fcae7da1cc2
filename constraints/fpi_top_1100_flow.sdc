# Top of the 1.1 GHz grade, layout flow

source [file join [file dirname [info script]] fpi_top_flow.sdc]

# Core clock at 1.1 GHz
# Redefining the clock keeps its uncertainties, its group with the test clock and every port budget, since
# the delays outside the block stay those of the 1.0 GHz design.
create_clock -name core_clk -period 909 -add [get_ports clk]
