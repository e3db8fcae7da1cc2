include = "signoff/fpi_tile.limits.toml"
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
