# Top settings of the 1.1 GHz grade

# Port buffers
# The ECO stage buffers each input port that meets a gate. At 0.909 ns the RVT BUFx2 cost rst_n 63 ps on its
# way across the die to the result path's register, which then missed by 16.5 ps at sign-off (run T2), and the
# load, query and result-ready inputs missed by up to 7 ps in the flow. An SLVT BUFx4f drives the same wires in
# about a third of the time.
set port_buffer BUFx4f_ASAP7_75t_SL

# Pins
# The pin placer places the pins anew from each netlist, and the grade's gave another order than release 1.2's
# (run T3), so the grade takes every pin's place from release 1.2's routed top.
set pin_places flow/fpi_top_1100_pins.tcl
