# Top limits of the 1.1 GHz grade, with ECO 1
kind = "block"
kit = "asap7"

# Twice the planned 20,000 cells of the top's own, because synthesis settings alone move the count by half
cells = 40000

# The top's share of the static drop. 3% of supply at 1.25 times the power-virus power is 2.4% at
# that power itself, of which the top takes 1.6% and the tile 0.8%.
[limits]
ir_drop_pct = 1.6

# Signal and supply layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the IR analysis
[power.macro_mw]
fakeram7_64x256 = 2.0
fakeram7_256x256 = 3.5

# Core clock of the 1.1 GHz grade, with the uncertainties of the 1.0 GHz design
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# Test clock in scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Load stream from the NoC bridge. The external delays of every port stay those of the 1.0 GHz design.
[[timing.port]]
name = ["s_load_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Query stream from the sampling stage
[[timing.port]]
name = ["s_query_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Result stream to the MLP engine
[[timing.port]]
name = ["m_result_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Reset and status
[[timing.port]]
name = ["rst_n", "status_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Tester side of every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port, the clock too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Sustained rate of one result per 5 cycles with 8 contexts a tile, following the context count
[[goal]]
figure = "cycles_per_result_at_8_contexts"
value = "bench_cycles_per_result * bench_contexts / 8"
max = 5.0

# Block outline of the 1.0 GHz design, kept so that the grade fits the same slot: 537.41 x 221.94 um,
# two rows of four tiles with their channels, the spine and the feature store
[[goal]]
figure = "die_area_um2"
max = 119273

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

# Time a result takes at the sustained rate, recorded
[[goal]]
figure = "ns_per_result_at_8_contexts"
value = "bench_cycles_per_result * bench_contexts / 8 * 0.909"
