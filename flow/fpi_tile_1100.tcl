# Search tile settings of the 1.1 GHz grade

# Outline
# The grade keeps release 1.2's outline, so that it drops into the same slot of the top.
set die_size {98.82 65.88}

# Pins
# The pin placer places the pins anew from each netlist, and the grade's gave another order than release 1.2's
# (run T3), so the grade takes every pin's place from release 1.2's routed tile.
set pin_places flow/fpi_tile_1100_pins.tcl
