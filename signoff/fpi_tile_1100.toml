include = ["signoff/fpi_tile_1100.limits.toml", "signoff/fpi_tile_feeds.toml"]
design = "designs/fpi_tile_1100.json"

# Mission mode, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/fpi_tile_1100_func.sdc"]

# Scan shift on the test clock, scan enable held high
[[mode]]
name = "shift"
sdc = ["constraints/fpi_tile_1100_shift.sdc"]

# Links and bank port, half a cycle outside the tile on each side
# The scan inputs that the top drives from its own ports take 50 ps as their shortest delay outside, which the
# top's buffer and wire give (at least 57 ps at FF), and every other input 0.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.05, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name = ["rst_n", "scan_en", "disp_*", "hb_accept", "bank_row*", "scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]"]
modes = ["func"]
input_ns = [0.0, 0.4545]

# Every port in scan shift, with the same shortest delay on the scan inputs from the top's ports
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.05, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["rst_n", "scan_en", "disp_*", "hb_accept", "bank_row*", "scan_in[1]", "scan_in[3]", "scan_in[5]", "scan_in[7]"]
modes = ["shift"]
input_ns = [0.0, 3.0]

# Drivers and loads at every port, the clock too
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Build folder, which a private build can replace with -D build=FOLDER
[vars]
build = "build/impl"

# Netlist of the patched RTL and the grade's layout
[files]
synth = "$build/fpi_tile_1100/synth/netlist.v"
def = "$build/fpi_tile_1100/final/layout.def"
gds = "$build/fpi_tile_1100/final/layout.gds"

# Release 1.1's unchanged tile bench on the patched RTL
[[extra_bench]]
top = "fpi_tile_tb"
files = ["tb/tile/fpi_tile_tb.sv"]
plusargs = ["+test=virus", "+test=search", "+test=few", "+test=deep", "+test=edges", "+test=err_overflow",
            "+test=err_loop", "+test=err_row63", "+test=reset_idle", "+test=reset_traffic", "+test=reset_pulse",
            "+test=protocol"]

# Scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched by location after global placement"

# Power of the bench's power-virus run, over the window in which every context holds a record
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
reason = "synthesis restructures the comparisons that feed the merge's pairwise registers, so their next states cannot be paired with the RTL's one by one"
