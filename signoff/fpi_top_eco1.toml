include = ["signoff/fpi_top_eco1.limits.toml", "signoff/fpi_top_bumps.toml", "signoff/fpi_top_eco1_frozen.toml"]
design = "designs/fpi_top_eco1.json"
# The top reads eight tiles and twelve SRAMs flat, and its first partial run took 76 minutes, so every tool
# gets four times its usual time
patience = 4

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# Mission mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/fpi_top_func.sdc"]

# Scan shift on the test clock, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/fpi_top_shift.sdc"]

# Search tiles, hardened from the ECO'd tile's views, whose own ECO run the levels check reads
[[macro]]
name = "fpi_tile"
lef = "$build/fpi_tile_eco1/views/abstract.lef"
gds = "$build/fpi_tile_eco1/final/layout.gds"
lib = { slow = "$build/fpi_tile_eco1/views/SS.lib", typical = "$build/fpi_tile_eco1/views/TT.lib", fast = "$build/fpi_tile_eco1/views/FF.lib" }
report = "$signoff/fpi_tile_eco1/report.json"

# Scan ports in the functional mode
# They carry no data there, yet stay timed, so they get half a cycle outside like the reset. Each scan input
# runs buffered to its tile's first chain, and each chain ends at flops of the top beside its scan output.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Build and sign-off folders, which a private build can replace with -D build=FOLDER -D signoff=FOLDER
[vars]
build = "build/impl"
signoff = "build/signoff"

# Netlist of the patched RTL and the layout after the ECO, with the tiles' GDS merged in
[files]
synth = "$build/fpi_top_eco1/synth/netlist.v"
def = "$build/fpi_top_eco1/final/layout.def"
gds = "$build/fpi_top_eco1/final/layout.gds"

# Release 1.1's unchanged top bench on the patched RTL
[[extra_bench]]
top = "fpi_top_tb"
files = ["tb/top/fpi_tb_stream_source.sv", "tb/top/fpi_tb_result_sink.sv", "tb/top/fpi_tb_scoreboard.sv",
         "tb/top/fpi_tb_reference.sv", "tb/top/fpi_top_tb.sv"]
plusargs = ["+test=workload", "+test=virus", "+test=resets +seed=2", "+test=reset_load +seed=3", "+test=frames +seed=4",
            "+test=malformed +seed=5", "+test=small +seed=6", "+test=shapes +seed=7", "+test=backpressure +seed=8",
            "+test=stalls +seed=9"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and after global placement each chain is stitched by location from its tile's two chains through the top's own flops to its scan output"

# Reserved query bits
[[allow]]
what = "unread_input"
names = ["s_query_tdata[52]", "s_query_tdata[53]", "s_query_tdata[54]", "s_query_tdata[55]", "s_query_tdata[56]",
         "s_query_tdata[57]", "s_query_tdata[58]", "s_query_tdata[59]", "s_query_tdata[60]", "s_query_tdata[61]",
         "s_query_tdata[62]", "s_query_tdata[63]"]
reason = "bits 63 to 52 of a query beat are reserved, must be zero and are ignored by the design"

# Power of the top bench's power-virus run
# Its drop is fed only at the bumps (signoff/fpi_top_bumps.toml).
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Beat 0 with every context of a tile taken
[[coverage.exclude]]
module = "fpi_tile_dispatch_rx"
text = ["end else if (beat_valid && beat_first) begin"]
reason = "at the top every beat 0 comes with a credit, so a tile's dispatch receiver always has a free context; only the tile's bench, which sends records without credits, reaches the branch for a beat 0 with no free context"

# Release 1.1's routed top, which the ECO edits
# flow/eco_frozen.py wrote the exceptions in signoff/fpi_top_eco1_frozen.toml from the ECO's own result, every
# start cell that the final layout removed or moved and every flop that it added. The check therefore fails only
# when a rebuild differs from the committed run, and its keep list leaves out routing.
[frozen]
start = "$build/fpi_top/final/layout.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2's frozen check bounds nothing, because its exception list was written from the ECO's own result (533 cells removed, 2,435 moved and 33 flops added), so it fails only when a rebuild differs from the committed run and never for how far the ECO moved from release 1.1's layout. Routing is not kept, although the ECO routed about 44,900 nets again and resized 4,223 cells. Cells change because the ECO removes the gates of the old cones that drive nothing, repair may resize or remove a buffer and the legalizer may move a resized cell, and an added flop joins the clock tree"
