include = ["signoff/fpi_top.limits.toml", "signoff/fpi_top_bumps.toml"]
design = "design.json"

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
