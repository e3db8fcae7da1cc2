Tile views for the top's routing and sign-off
=============================================

The top's first routing and sign-off met two faults in the routed tile's views, which ``flow/views.tcl``
writes. The abstract's obstructions covered the tile's signal pins, and the SS timing view asked for a longer
clock period than the tile needs. Both are mended in ``flow/views.tcl``. The views were rewritten from the
routed tile of the export build (``/var/cache/agadir-fpi/tile_export_build/impl/fpi_tile/final/layout.odb``,
SS setup WNS +28.8 ps), with the views recipe of the Makefile run by hand for each corner and
``OUT=build/tile_views_fix/impl/fpi_tile/views``. The first route's views came from an earlier build, whose
model read 1,153 ps at SS.

Obstructions over the pins
--------------------------

``write_abstract_lef`` grows every shape of a layer until the shapes merge. The pins' own wires run to the
edge, so on M3 and M5 the grown shapes merge into bars along the pin edge that cover the pins themselves.
All 416 signal pins had an obstruction on their own layer touching or overlapping them. At ``disp_data[2]``
(M5, x = 8.064 to 8.088 um) the abstract had::

   LAYER M5 ;
     RECT  8.064 65.363 11.256 65.88 ;

The views script now cuts a window out of every obstruction on a pin's layer, the pin's rectangle grown by
that layer's minimum spacing (18 nm on M3, 24 nm on M5). Metal of another net can't lie that close to a
pin in the routed tile, so the window hides only the pin's own wire and the empty room that the merge
filled. The same pin now keeps::

   RECT  8.064 65.363 8.112 65.772 ;
   RECT  8.16 65.363 8.184 65.88 ;

which stop 24 nm below the pin and 24 nm to each side (the pin at x = 8.112 to 8.136 um is ``disp_data[4]``).
The M6 band stays open, and the M6 obstructions are the same rectangles as before.

Minimum period
--------------

The model's ``minimum_period`` on ``clk`` is not the registers' need. At SS the timer's minimum over register
paths is 971.2 ps (1,000 ps less the setup WNS of 28.8), and the model stated 1,100.9 ps::

   core_clk period_min = 971.18 fmax = 1029.67

Trials in the views session showed how the figure moves. It follows the test clock, which is defined on the same
port. With that clock alone, at periods from 5 to 20 ns, it stays at 1,100.9 ps. It lies some 130 ps above the
register minimum and moves with it, with the test clock's setup uncertainty and with the derates, and the step
matches no pulse width or clock-tree figure of the view. With the core clock alone it reads 999.996 ps,
that is the clock's own period, and at a 900 ps period it reads the register minimum. The driver of the
clock port, the slew at it and the hold uncertainty do not move it, nor do port delays set on the core
clock. At FF the model stated 560.4 ps, below the registers' 670.7 ps, so it is no bound either way.

After writing each corner's model, the views script now replaces both constraints of ``minimum_period`` with
the core clock's minimum over register paths, without port paths, taken from the timer in the same session.
That figure counts the setup uncertainty and the derates of the tile's constraints, as the tile's own
timing does. Only those two values change in the three Liberty files.

Results
-------

=====================================================  ===============  ===============
figure                                                 before           after
=====================================================  ===============  ===============
pins with an obstruction closer than the spacing        416 of 416       0 of 416
obstruction rectangles in the abstract                  10,572           11,067
minimum period on ``clk``, SS (ps)                      1,100.9          971.2
minimum period on ``clk``, TT (ps)                      710.6            728.1
minimum period on ``clk``, FF (ps)                      560.4            670.7
=====================================================  ===============  ===============

The pin figures come from a script that compares every signal pin's rectangles with the ``OBS`` rectangles of
the same layer in the written LEF. The periods are read from the written Liberty files. Both abstract and
Liberty files read back into the router without a fault (one cell, 418 terminals, 11,067 obstructions),
and into OpenROAD and OpenSTA as the sign-off command reads them.

Open
----

The top was not routed again on the new abstract, so the router's 30 violations at the tiles' pins are not
shown to be gone, and the top's ``min_period`` check was not run on the new views. The windows keep the
spacing to the side and below each pin but not a corner spacing, which the kit may require at line ends.
What the model's own figure counts was not found. The views were checked on the export build only, not on a
new ``make views`` from the RTL.
