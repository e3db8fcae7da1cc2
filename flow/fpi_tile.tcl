# Search tile settings

# Outline
# The die is 1.5:1 and lies along the spine. Cells count at their scan size, because the swap follows the
# floorplan, and taps are left out of the utilization.
set utilization 0.58
set aspect 1.5
set core_margin 0.54

# Pins on the spine-facing edge
# The bank request and row pins sit over the channel between the tile column's two banks, and each chain's
# scan ports over its own eighth of the width.
set pin_edge top
set pin_layers {M3 M5}
set bank_pins {bank_read bank_addr* bank_row*}
set bank_channel_center 0.5
set bank_pin_span 14.0
set chains 8

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6

# M6 band for the top's buses, a third of the tile's M6 tracks along the pin edge
set band_layer M6
set band_share [expr {1.0 / 3.0}]

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}

# Added M5 straps over the distance lanes, halfway between the base straps
# The five lanes are placed side by side along the pin edge, so the window spans most of the width.
set lane_cells {*lane*}
set lane_window {0.04 0.93}
set lane_strap_offset 2.7

# Placement
set place_density 0.66
