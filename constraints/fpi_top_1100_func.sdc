# Top of the 1.1 GHz grade, functional mode

source [file join [file dirname [info script]] fpi_top_func.sdc]

# Core clock at 1.1 GHz
# Redefining the clock keeps its uncertainties and every port budget, since the delays outside the block
# stay those of the 1.0 GHz design.
create_clock -name core_clk -period 909 [get_ports clk]
