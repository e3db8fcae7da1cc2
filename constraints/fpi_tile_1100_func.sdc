# Search tile of the 1.1 GHz grade, functional mode

source [file join [file dirname [info script]] fpi_tile_func.sdc]

# Core clock at 1.1 GHz
# Redefining the clock keeps its uncertainties and the budgets below.
create_clock -name core_clk -period 909 [get_ports clk]

# Half a cycle outside on every port
set_input_delay {*}$outside -max 454.5 [get_ports {rst_n disp_valid disp_first disp_data* hb_accept bank_row* scan_in*}]
set_output_delay {*}$outside -max 454.5 [get_ports {hb_request hb_valid hb_first hb_data* bank_read bank_addr* scan_out*}]
