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
# The pins were 84 nm long on M5 and 37 nm on M3. On the south row the top's nearest M6 track crossed an
# M5 pin 12 nm from its inner end, so the via's landing reached the tile's own metal beside it, and the
# top's router left about 770 spacing and end-of-line faults at the south tiles' pins (none on the north
# row, where the track phase differs). 200 nm hold three M6 and four M4 tracks of the top.
set pin_length 0.2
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

# Clock tree
# The tree's own skew is held well under the tile's 80 ps, so that routing and the corners keep every port
# register near the mean arrival.
set tree_skew 40
set clock_rc_layer M5

# Repair after the tree, at SS and FF
# The hold margin covers the few picoseconds that flat timing of the top loses against the tile alone.
set setup_margin 10
set hold_margin 10

# Global route
# Its hold repair is the last one, and the detailed route's wires take 3 to 4 ps of it at FF, so it aims
# higher than the tree stage's.
set route_adjustment 0.25
set route_hold_margin 15

# Timing ECO on the routed layout
# The tile met its whole sign-off with no repair after routing (+39.5 ps setup, +10.7 ps hold), so the ECO
# runs only where an endpoint misses on the flow's extraction.
set eco_setup_target 0
set eco_hold_target 0
set eco_setup_margin 5
set eco_hold_margin 5

# Fill of each threshold, which must match the implant of the cells beside it
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Supply feed points of the tile's own drop analysis
# The top's M7 straps land on the tile's M6 pins at most 10 um apart for each rail, so the tile is fed only
# there, VSS halfway between the VDD landings.
set landing_pitch 10.0
set landing_offset {VDD 2.5 VSS 7.5}
