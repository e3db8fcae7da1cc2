# Router settings of the top

# Repair only to the limits that sign-off judges
# The router's noise cures buffer every net into a hardened block or over one for sharper edges, which no
# limit of the top asks for. They took 25,043 buffers on 22,626 nets in the top's global-route stage
# (RSZ-9972 found 21,263 such nets), most of the cells that the top adds to its synthesized netlist.
set_signoff_parts -noise_cures 0
