# Search tile of the 1.1 GHz grade, functional mode

source [file join [file dirname [info script]] fpi_tile_func.sdc]

# Core clock at 1.1 GHz
# Redefining the clock keeps its uncertainties and the budgets below.
create_clock -name core_clk -period 909 [get_ports clk]

# Half a cycle outside on every port
set_input_delay {*}$outside -max 454.5 [get_ports {rst_n disp_valid disp_first disp_data* hb_accept bank_row* scan_in*}]
set_output_delay {*}$outside -max 454.5 [get_ports {hb_request hb_valid hb_first hb_data* bank_read bank_addr* scan_out*}]

# Scan inputs from the top's ports
# The top drives scan_in[0], [2], [4] and [6] from its own scan input ports through a buffer and the M7 wire,
# at least 57 ps at FF (run T1), so they take 50 ps as their shortest delay outside, and the tile's hold repair
# puts no cells on them that the top's setup then pays for. The odd ones come from the tile's own scan outputs.
set_input_delay {*}$outside -min 50 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6]}]
