# Search tile limits of the 1.1 GHz grade, with ECO 1
kind = "block"
kit = "asap7"

# Twice the planned 27,000 cells, because synthesis settings alone move the count by half
cells = 54000

# The tile's share of the static drop. 3% of supply at 1.25 times the power-virus power is 2.4% at
# that power itself, of which the tile takes 0.8% and the top 1.6%.
[limits]
ir_drop_pct = 0.8

# Signal and supply layers
[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# Tile outline of the 1.0 GHz design, kept so that the grade fits the same slot: 98.82 x 65.88 um,
# the 1.5:1 rectangle on the row grid nearest the specification's 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6511

# Hand-back spacing with records waiting and every request granted at once: at most one idle cycle between
# records of three beats, against 6 cycles in release 1.1
[[goal]]
figure = "handback_spacing_cycles"
value = "bench_handback_spacing_cycles"
max = 4.0
