include = ["signoff/fpi_tile.limits.toml", "signoff/fpi_tile_feeds.toml"]
design = "designs/fpi_tile.json"

# Mission mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/fpi_tile_func.sdc"]

# Scan shift on the test clock, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/fpi_tile_shift.sdc"]

# Links and bank port, half a cycle outside the tile on each side
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Every port in scan shift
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

# Build folder, which a private build can replace with -D build=FOLDER
[vars]
build = "build/impl"

# Synthesized netlist and the routed layout
[files]
synth = "$build/fpi_tile/synth/netlist.v"
def = "$build/fpi_tile/final/layout.def"
gds = "$build/fpi_tile/final/layout.gds"

# Release 1.1's tile bench, which ECO 1's bench extends
[[extra_bench]]
top = "fpi_tile_tb"
files = ["tb/tile/fpi_tile_tb.sv"]
plusargs = ["+test=virus", "+test=search", "+test=few", "+test=deep", "+test=edges", "+test=err_overflow",
            "+test=err_loop", "+test=err_row63", "+test=reset_idle", "+test=reset_traffic", "+test=reset_pulse",
            "+test=protocol"]

# Hand-back order of contexts that finish faster than they are granted
[[extra_bench]]
top = "fpi_tile_wait_tb"
files = ["tb/tile/fpi_tile_wait_tb.sv"]
plusargs = ["+test=handback_order +grant=delayed +seed=1", "+test=handback_order +grant=follow +seed=2",
            "+test=handback_order +grant=prompt +seed=3"]

# Hand-back spacing with records waiting and every request granted at once: at most one idle cycle between
# records of three beats, as ECO 1 specifies
[[goal]]
figure = "handback_spacing_cycles"
value = "bench_handback_spacing_cycles"
max = 4.0

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

# Power of the tile bench's power-virus run, over the window in which every context holds a record
# Its drop is fed only where the top's M7 straps land on the tile's M6 pins (signoff/fpi_tile_feeds.toml).
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# Reserved bits of a bank row
[[allow]]
what = "unread_input"
names = ["bank_row[253]", "bank_row[254]", "bank_row[255]"]
reason = "bits 255 to 253 of a bank row are reserved and ignored by the tile, as the interface's row format gives them"

# Merge comparisons
[[retimed]]
registers = ["u_merge.ahead_q*"]
reason = "synthesis restructures the comparisons that feed the merge's pairwise registers, so their next states cannot be paired with the RTL's one by one; the equivalence checker proves the routed netlist equal to the RTL with registers unpaired (make equivalence NETLIST_STAGE=final)"
