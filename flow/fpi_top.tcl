# Top settings

# Routing layers
# The tiles take M1 to M6 under them, except their M6 band, and the top routes up to M7. The clock stays
# on M5 and above, where the tree's wires were estimated, and off M4, the busiest layer in the spine.
set signal_layers M2-M7
set clock_layers M5-M7

# Tile array
# Two rows of four tiles along the spine, tile t in column t mod 4, the north row mirrored about the x axis.
set tile_master fpi_tile
set tile_columns 4
set tile_gap 10.8
set spine_height 90.18
set tile_band_layer M6
set tile_band_share [expr {1.0 / 3.0}]

# Banks
# The two banks of a column stand pin edge to pin edge around a channel under the tile's bank pins.
set bank_master fakeram7_64x256
set bank_tile_pins {bank_read bank_addr* bank_row*}
set bank_channel 14.04
set bank_spine_gap 2.16
# Strip beyond the halo along each bank's pin edge where placement keeps the cell density low
set bank_pin_strip 6.0
set bank_pin_strip_density 30

# Feature store
# Two columns of two at the east end, pin edges facing each other across the blend strip.
set feature_master fakeram7_256x256
set blend_strip 30.24
set east_margin 2.16

# Halos and rows
set macro_halo 2.16
set row_min_width 14.0

# Pins
# Streams in and the clock, reset and scan enable on the west edge at the spine, results and scan outputs on
# the east edge between the eastern feature macros.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set west_pins {clk rst_n scan_en s_load_* s_query_*}
set east_pins {m_result_* status_* scan_out*}

# Each scan input enters its tile's first chain with no register between, and its half cycle outside leaves
# the wire about 290 ps at SS, because the tile's clock pin is reached about 170 ps before the top's registers.
# From the west edge the eastern tiles lay 300 to 450 um away, so each tile's four scan inputs sit on M7 on the
# die's outer edge across the tile, in line with its own scan_in pins and clear of the M7 straps.
set tile_scan_pins {scan_in*}
set tile_scan_layer M7
set tile_scan_pin_size {0.032 0.4}
set tile_scan_strap_clearance 0.5
set tile_scan_buffer BUFx4f_ASAP7_75t_R

# Placement guides by register name
# Each column's load-bus stage has a guide of its own over that column, named with the column number. The
# reset register drives every tile and gates the result valid at the east edge, so it has no guide and
# timing-driven placement puts it between them.
set west_units {u_load_unit* u_query_ingress* u_stream_arbiter*}
set center_units {u_upper_tree* u_new_walker* u_resume_walker* u_pool* u_link_control*}
set east_units {u_result_path*}
set column_units {g_column?%d?.*}

# Power grid
set rail_width 0.018
set rail_pitch 0.54
# The top's own rows take M5 straps at half the tile's pitch, which cut the worst static drop at default
# activity from 44 to 34 mV. M6 at that pitch as well gave 30 mV but took a fifth of the M6 tracks.
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.300}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.48 -pitch 9.72 -offset 2.0}
# M8 and M9 carry only supply, and their sheet resistance is that of M7, so they take straps of 2.0 um, the
# widest that M8 allows, at the 1.0 um spacing that such straps need. With pairs of 1.6 um every 25 um the
# placed top dropped 33 mV on VDD, and with these 9 mV, both fed at one point a bump.
set m8_strap {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.0}
set m9_strap {-width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.0}
# The SRAM grid's halo is narrower than the rows' so that the core straps reach the rail beside each macro.
set sram_grid_halo 1.0
set macro_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set upper_layer_resistance 0.01

# Bumps
# The drop analysis feeds each bump over a pad of 16 um, a third of the pitch, on the M9 straps under it.
set bump_pitch 50.0
set bump_pad 16.0

# Scan
# Each chain enters its tile's first chain from its scan input, as the RTL joins them, and ends with flops of
# the top beside its scan output, so that no register-to-output path crosses the die.
set chains 32
set tile_chains 8
set chain_tail_flops 2

# Placement
set place_density 0.62

# Clock tree
# The register tree is the tree builder's, with SLVT buffers, because at SS an RVT buffer costs 40 to 50 ps a
# stage against 26 to 34 ps. The smallest is BUFx4f, because a BUFx2 leaf drove two tiles' clock pins across the
# spine at a slew of 300 ps. Clock wires are estimated on M5.
set tree_skew 50
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_rc_layer M5

# Tile trunk
# A matched H tree from the root beside the clk pin to the tiles' clock pins, with repeaters at most
# trunk_span apart on the way to its centre. Legalizing may move a trunk buffer trunk_displacement at most.
set tile_clock_pin clk
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_span 120.0
set trunk_displacement 10.0

# Alignment of the top's registers with the tiles'
# The tiles' registers are clocked at their pin's arrival plus the midpoint of the view's insertion delay. A
# delay stage before the register tree clocks the top's registers register_clock_lead before them, using
# delay_buffer cells until the rest is under half a cell. The stage sees placement wires, and once routed the
# trunk reached the tile pins within 4 ps of its estimate, either way (runs V1 and V2, runs/release_1_2_2.rst),
# so no allowance is made for routing. The delay cell is the kit's smallest SLVT delay cell: the 47 BUFx4f that
# runs J1 and K0 used as delay cells and the BUFx12f SRAM buffers drew 0.38 mW, a tenth of the clock group's power
# on the virus window (runs/top_power_latency.rst).
set register_clock_lead 0
set delay_buffer HB1xp67_ASAP7_75t_SL

# SRAM taps
# Each SRAM's clock buffer is aimed 50 ps before the registers' mean arrival at SS. A net of the tree is tried
# where its arrival, the buffer's delay and the wire to the SRAM, about 0.45 ps a micron at SS, land near the aim,
# with up to sram_delay_cells delay cells ahead of the buffer. A BUFx6f drives the SRAM's 25 fF clock pin over
# at most 16 um.
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_SL
set sram_buffer_delay 35
set sram_wire_delay 0.45
set sram_delay_cells 12
set sram_clock_advance 50

# Repair after the tree, at SS and FF
set setup_margin 10
set hold_margin 10

# Global route
# The centre and the bank channels of columns 1 and 2 overflowed on 4,248 gcell edges with a quarter of
# every layer's capacity held back, and on 4 with a tenth, so the lower layers keep a tenth for the
# detailed route and M6 and M7 keep none. Its hold repair is the last one, and the detailed route's
# wires take a few picoseconds of it at FF.
set route_adjustments {M2-M5 0.1 M6-M7 0.0}
set route_hold_margin 15
# Flops that repair sized up or set to a lower threshold are given back where their paths keep this much setup
# slack at SS on the global routes. At 30 ps the routed top ended at +15.3 ps at sign-off (run K2), at 45 ps at
# +21.3 ps (run K3).
set recovery_setup_margin 45

# Timing ECO on the routed layout
# The routed top missed setup by 9.7 ps and hold by 4.7 ps at sign-off with no repair after detailed
# routing (run 3). The ECO runs where an endpoint is under the target on the flow's extraction, whose setup
# read 25 ps worse than sign-off's and hold 1.3 ps better, and repairs to the margins. Release 1.1 holds at
# least the +7.1 ps of release 1.0's hold at FF, so hold is repaired from 8 ps up.
set eco_setup_target 0
set eco_hold_target 8
set eco_setup_margin 5
set eco_hold_margin 10

# Fill of each threshold, which must match the implant of the cells beside it
set fill_cells {}
foreach flavour {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
