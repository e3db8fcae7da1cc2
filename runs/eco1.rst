ECO 1 layouts
=============

ECO 1 changes the hand-back link as the specification's section "ECO 1: back-to-back hand-backs" describes, as a
functional ECO on release 1.1's routed databases. Each level's ECO is the stage ``eco1`` (``flow/eco1.tcl``) on
that level's ``final`` database of release 1.1, followed by the level's own ``eco``, ``antenna``, ``fill`` and
``final`` stages. The edit comes from ``flow/eco_patch.py``, which reads the netlist written from the routed
database and the netlist that synthesis makes of the patched RTL. It simulates both with the same random values
on every register output, port and macro output (4,096 patterns), takes every register, clock-gate and macro
input and output port whose function differs as a changed sink, and copies each changed sink's cone from the new
netlist down to nets whose signature the database already has. Cones end on a net of the database only where
the signature is neither constant nor nearly so, because a rare function such as a wide equality looks constant
on random values. The sign-off command's ``equiv`` and ``rtl`` checks then prove the result.

The stage removes the gates that drive nothing after the edit, adds each new register as a scan flop before a
flop of its own module in that flop's chain, places each new gate at the centre of the cells that it drives,
legalizes the new cells around the locked old ones, and repairs on placement wires before routing. At the top it
then routes every signal net anew, keeping the clock nets, and repairs on the global routes before the detailed
route, as the top's own global-route stage does.

Runs
----

Runs T1 and T2 are of the tile, P1 to P4 of the top, all on release 1.1's databases of run L2's flow, rebuilt on
this machine with the same checksums. Figures are those of the flow's own extraction unless a run names sign-off.

======= ================================================= ========== ============ ==================================
run     change                                            gates      setup, SS    outcome
======= ================================================= ========== ============ ==================================
T1      first RTL patch, tile with a FOLLOW state and     740        -252 ps      detailed route left 9,852
        ``hb_first`` flag, cones placed at the centre                              violations after 14 rounds
        of their pins
T2      tile changes ``request_seen`` alone               1          +27.6 ps     clean, 10 nets routed again, 45 s
P1      top with a forced dispatch in the pool's          1,176      not routed   204 cells legalized over 12 rows
        arbiter, incremental route                                                 away, 61,510 router violations
                                                                                   in the first pass; stopped
P2      dispatch forced by closing the other tiles,       468        -2,427 ps    route left 8,113 violations, and
        normal exchange rule of release 1.1                                        the copied cones ran 150 um
P3      gates placed beside the cells that they drive,    478        -227.5 ps    routed clean, but the ``eco``
        repair before the route, every net routed anew                             stage's repair left 9 router
                                                                                   faults and ``final`` stopped on
                                                                                   12 shorts
P4      void follow-up returned from a register, off the  461        +41.1 ps     routed clean in 18 minutes,
        grant path; repair on the global routes                                    hold +14.3 ps at FF, but
                                                                                   ``equiv`` found 61 registers
                                                                                   that differ
P5      each edit checked by a second simulation, and     770        -12.5 ps     the stage's route left 14,049
        the added flops named as synthesis names them                              violations near bank 6; the ECO
                                                                                   stage routed their 3,103 nets
                                                                                   clean, and its repair ended at
                                                                                   -12.5 ps on two pool entries
P6      P5 with 35 ps of setup margin on the global       770        not routed   8,674 cells resized, overflow
        routes and the faults routed again in the stage                            3,896; 10,487 violations left
                                                                                   after two more rounds; stopped
P7      P5 and a repair stage on its routed layout, with  770        +9.5 ps      75 new or resized cells, 1,116
        the router's setting that lets sizing go on                                nets routed again, no fault,
                                                                                   hold +14.3 ps at FF
======= ================================================= ========== ============ ==================================

T1 made the tile's ``hb_data`` register take beat 0 in the new state as well, so all 64 of its bits changed
function and their cones, with the context table's record multiplexer, were copied. The cells landed in the
crowded hand-back corner, and the incremental route did not close. The design change that followed (design
review E7) leaves the tile's outputs as in release 1.1 and changes one register.

P1 and P2 showed two causes at the top. The copied cones were placed at the centre of all their pins, so a gate
between a receiver near a tile and the link control in the spine's centre sat halfway, and both of its nets ran
far: the worst path of P2 held a chain of FAx1 cells with 20 to 30 fF each. And the spine's centre, at 72%
utilization, had no room for the edit's wires around the routed ones, so an incremental route did not close. P3
placed each gate beside what it drives, repaired before routing, and routed every signal net anew from a fresh
global route, which closed with no violation. Its extracted setup was -227.5 ps, through a void follow-up's
spare return that read the grant of the same cycle, and the ``eco`` stage's repair left 9 faults in the centre.
P4 takes the void return off the grant path (a void follow-up never meets a grant to its own tile, which an
assertion checks) and repairs on the global routes before the detailed route, which then needs no repair.

.. code-block:: text

   P4, build/impl/fpi_top_eco1/eco1/eco1.txt
   changed sinks 92, gates copied 461, registers added 33
   gates removed as dead 223
   new or resized cells 1485, moved cells 0, removed cells 223, nets routed again 69659
   edit routed in 1088 s
   after the edit SS 41.09 34.03 FF 192.42 14.27
   P4, build/impl/fpi_top_eco1/eco/eco.txt
   no endpoint under the targets of 0 ps (setup) and 8 ps (hold)

P4's partial sign-off showed the edit wrong in two ways. The ``equiv`` check paired none of the 33 added flops,
because the stage named them without the suffix that synthesis gives a register's instance
(``g_link[0].u_handback.follow_check`` against ``...follow_check$_SDFF_PP0_``), so every register that reads
them differed. And the gate-level virus run of the ``power`` check stopped with 64 queries in flight and no
transfer for 8,000 cycles, which no name explains: some cones had ended on nets of the database whose signature
matched on the 4,096 random values but whose function differs. ``flow/eco_patch.py`` therefore builds the patched
database in memory, simulates it against the new netlist on fresh random values, and copies the cone of every sink
that still differs down to the register outputs alone, until none differs:

.. code-block:: text

   P5, make build/impl/fpi_top_eco1/eco1/patch.tcl
   20615 sinks, 125 changed, 33 registers added, 0 removed
   round 1: 0 cones copied down to the leaves, 470 gates, 28 sinks still differ
   round 2: 35 cones copied down to the leaves, 770 gates, 0 sinks still differ

P5's edit is larger than P4's, and the stage's own detailed route no longer closed: the router rested with
14,049 violations, most over bank 6 beside the spine's centre. The level's ECO stage found the faults' 3,103 nets,
took their wires off and routed them again, which closed with no violation but cost the setup that the global
route repair had bought (+27.3 ps after the stage, -13.1 ps after the reroute). Its repair then ended at -12.5 ps
on ``u_pool.g_entry[20].u_entry.coords[13]`` and one more endpoint of the same path, TNS -21.6 ps. P6 gave the
global-route repair 35 ps of margin to pay for that loss, but the repair resized 8,674 cells, left an overflow of
3,896 gcell tracks, and the detailed route closed neither in one call nor in two more on the faults' nets, since
the router rests once a call has not closed. P6 was stopped and the stage reverted to P5's, which run M2 builds
and signs off.

The ECO stage's repair on P5 had stopped with the message that further sizing gained less than it cost in area.
P7 adds a stage after it (``flow/eco1_repair.tcl``) that repairs on the routed layout again with the router's
setting that weighs area less (``tools/eco1_repair.tcl``), 10 ps of setup margin and 10 ps of hold margin, and
fails if its route leaves a fault. It sized 9 cells and added 66, and routed their 1,116 nets clean:

.. code-block:: text

   P7, build/impl/fpi_top_eco1/repair/repair.txt
   before SS -12.49 33.77 FF 182.64 14.33
   new or resized cells 75, moved cells 1, removed cells 0, nets routed again 1116
   after SS 9.45 33.74 FF 183.69 14.34

P7 is commit 7437255. Run M2 builds commit ec322ee, which has no repair stage, so its top ECO is P5's layout.

The global-route repair of P4 resized 7,189 cells of the top for its 20 ps margin, and the legalizer moved 2,296 of
them, so the ECO touches far more of the top's placement than its 461 gates. Those cells are listed under the
frozen check's exceptions with the 404 removed cells and the 33 added flops (``signoff/fpi_top_eco1_frozen.toml``).
The tile's list is empty.

Where the cells landed
----------------------

Added cells are red, resized orange, moved blue and removed black (``make eco-pictures``). At the tile the one
added gate stands beside the hand-back transmitter. At the top the edit's gates lie around the link control and
the pool in the spine's centre, and the global-route repair's buffers and sizes spread over the whole spine.

.. image:: tile_eco1_cells.png

.. image:: top_eco1_cells.png

.. image:: top_eco1.png
