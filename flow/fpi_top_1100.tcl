# Top settings of the 1.1 GHz grade

# Port buffers
# The ECO stage buffers each input port that meets a gate. At 0.909 ns the RVT BUFx2 cost rst_n 63 ps on its
# way across the die to the result path's register, which then missed by 16.5 ps at sign-off (run T2), and the
# load, query and result-ready inputs missed by up to 7 ps in the flow. An SLVT BUFx4f drives the same wires in
# about a third of the time.
set port_buffer BUFx4f_ASAP7_75t_SL
