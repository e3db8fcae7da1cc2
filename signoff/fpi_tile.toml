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
