include = ["signoff/fpi_tile_eco1.limits.toml", "signoff/fpi_tile_feeds.toml", "signoff/fpi_tile_eco1_frozen.toml"]
design = "designs/fpi_tile_eco1.json"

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

# Netlist of the patched RTL and the layout after the ECO
[files]
synth = "$build/fpi_tile_eco1/synth/netlist.v"
def = "$build/fpi_tile_eco1/final/layout.def"
gds = "$build/fpi_tile_eco1/final/layout.gds"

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

# Power of the ECO bench's power-virus run, over the window in which every context holds a record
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

# Release 1.1's routed tile, which the ECO edits
# flow/eco_frozen.py wrote the exceptions in signoff/fpi_tile_eco1_frozen.toml from the ECO's own result, every
# start cell that the final layout removed or moved and every flop that it added. The check therefore fails only
# when a rebuild differs from the committed run, and its keep list leaves out routing.
[frozen]
start = "$build/fpi_tile/final/layout.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.2's frozen check bounds nothing, because its exception list was written from the ECO's own result (it came out empty), so it fails only when a rebuild differs from the committed run and never for how far the ECO moved from release 1.1's layout. Routing is not kept. Cells change because the ECO removes the gates of the old cones that drive nothing, repair may resize or remove a buffer and the legalizer may move a resized cell, and an added flop joins the clock tree"
