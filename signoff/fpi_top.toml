include = ["signoff/fpi_top.limits.toml", "signoff/fpi_top_bumps.toml"]
design = "design.json"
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

# Search tiles, hardened from the routed tile's views
[[macro]]
name = "fpi_tile"
lef = "$build/fpi_tile/views/abstract.lef"
gds = "$build/fpi_tile/final/layout.gds"
lib = { slow = "$build/fpi_tile/views/SS.lib", typical = "$build/fpi_tile/views/TT.lib", fast = "$build/fpi_tile/views/FF.lib" }
report = "$signoff/fpi_tile/report.json"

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

# Synthesized netlist and the routed layout, with the tiles' GDS merged in
[files]
synth = "$build/fpi_top/synth/netlist.v"
def = "$build/fpi_top/final/layout.def"
gds = "$build/fpi_top/final/layout.gds"

# Release 1.1's top bench, which ECO 1's bench extends
[[extra_bench]]
top = "fpi_top_tb"
files = ["tb/top/fpi_tb_stream_source.sv", "tb/top/fpi_tb_result_sink.sv", "tb/top/fpi_tb_scoreboard.sv",
         "tb/top/fpi_tb_reference.sv", "tb/top/fpi_top_tb.sv"]
plusargs = ["+test=workload", "+test=virus", "+test=resets +seed=2", "+test=reset_load +seed=3", "+test=frames +seed=4",
            "+test=malformed +seed=5", "+test=small +seed=6", "+test=shapes +seed=7", "+test=backpressure +seed=8",
            "+test=stalls +seed=9"]

# Follow-up grants with exactly one pool entry waiting for the tile, reached in every trial
[[extra_bench]]
top = "fpi_top_followup_tb"
files = ["build/eco1/tree/tb/top/fpi_tb_stream_source.sv", "build/eco1/tree/tb/top/fpi_tb_result_sink.sv",
         "build/eco1/tree/tb/top/fpi_tb_scoreboard.sv", "build/eco1/tree/tb/top/fpi_tb_reference.sv",
         "tb/top/fpi_top_followup_tb.sv"]
plusargs = ["+test=followup +seed=1", "+test=followup +seed=2"]

# Load writes through a reset, a reset with a result held, and scan shift with random inputs
[[extra_bench]]
top = "fpi_top_reset_tb"
files = ["tb/top/fpi_tb_stream_source.sv", "tb/top/fpi_tb_result_sink.sv", "tb/top/fpi_tb_scoreboard.sv",
         "tb/top/fpi_tb_reference.sv", "tb/top/fpi_top_reset_tb.sv"]
plusargs = ["+test=load_reset +seed=11", "+test=result_reset +seed=12", "+test=shift +seed=13"]

# Waits of queries whose tile is busy: every upper leaf in one tile, and a stream near one coarse point
[[extra_bench]]
top = "fpi_top_wait_tb"
files = ["tb/top/fpi_tb_stream_source.sv", "tb/top/fpi_tb_result_sink.sv", "tb/top/fpi_tb_scoreboard.sv",
         "tb/top/fpi_top_wait_tb.sv"]
plusargs = ["+test=one_tile +seed=1", "+test=one_tile +seed=2", "+test=one_point +seed=3", "+test=one_point +seed=4"]

# Sustained rate on the 64-point coarse set, whose upper tree has one leaf a tile, so consecutive queries
# bunch on one tile
[[goal]]
figure = "n64_cycles_per_result_at_8_contexts"
value = "bench_n64_cycles_per_result * bench_contexts / 8"
max = 5.0

# Rate on a raster query order over the sustained workload's coarse set, recorded
[[goal]]
figure = "raster_cycles_per_result_at_8_contexts"
value = "bench_raster_cycles_per_result * bench_contexts / 8"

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
