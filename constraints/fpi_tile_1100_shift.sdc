# Search tile of the 1.1 GHz grade, scan shift mode

source [file join [file dirname [info script]] fpi_tile_shift.sdc]

# Scan inputs from the top's ports
# The top drives scan_in[0], [2], [4] and [6] from its own scan input ports through a buffer and the M7 wire,
# at least 57 ps at FF (run T1), so they take 50 ps as their shortest delay outside, and the tile's hold repair
# puts no cells on them that the top's setup then pays for. The odd ones come from the tile's own scan outputs.
set_input_delay {*}$outside -min 50 [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6]}]
