Run 012: the partitions' second pass
====================================

Both partitions were laid out again to GDS at 4 cores, on the RTL that adds
the route's root entries, and judged by the sign-off command between layouts.

Lane outline
------------

The lane of run 009 held 56.07% of its core after the clock tree and hold
repair, against the 54% target (the project's layout-budget check, run 010).
The die grew by that share, from 115.344 to 120.528 um (2,192 sites), which
put the routed lane at 53.96% (sign-off ``utilisation_pct``). Nothing else of
the lane changed.

Route supply
------------

The route's first whole run on this RTL (``--record``) passed bench, coverage,
gatesim and power, which run 008 could not reach, and failed the static drop::

  OPEN  ir  fail drop/VDD: 1.5584 % (at most 0.5), 10.9 mV at u_vrf.u_table.u_macro (65.635, 5.28)

Every other memory dropped under 2 mV. The VRF table is read for every lookup
and draws 5.3 mW in 14.6 x 6 um. Its M4 supply bars met two or three M5 straps
at 5.4 um, and a single M6 pin pair crossed it. Three changes followed, each
judged by ``--only grid,ir,power,...``:

================================================  ===============  ==================
Change                                            Route drop       Route registers, SS
================================================  ===============  ==================
none (first run)                                  1.56% (10.9 mV)  310 to 355 ps
M5 straps over every memory at 1.08 um            0.90% (6.3 mV)   314 to 376 ps
and the route's M6 pin straps at 2.7 um           0.59% (4.2 mV)   324 to 407 ps
and 0.312 um M5 straps over the VRF table         0.45% (3.2 mV)   311 to 359 ps
================================================  ===============  ==================

The drop is set by the V5 cuts between the table's M5 straps and the M6 pins,
so each change added cuts. The lane's drop stayed at 0.36%.

Memory clock taps
-----------------

With the denser grid, the route's memories came 93 ps early to 88 ps late
against an aim of 20 ps early, and the registers on the taps that fed them
slowed to 428 ps::

  [INFO FLW-0012] u_level4.u_bitmap.u_macro clock +88.1 ps from the registers' mean at SS, aimed at -20
  [INFO FLW-0012] u_level3.u_child.u_macro clock -76.4 ps from the registers' mean at SS, aimed at -20

The tap search ranked nets by arrival alone, so it chose far nets, whose long
wires also loaded the registers on them, and it kept its third pick whatever
its error. It now adds 0.1 ps a micron to a net's cost and keeps the best of its
three picks. The memories then came 24 to 40 ps ahead of the mean (route) and
20 to 29 ps (lane), and the route's registers spanned 48 ps again.

Results of the last layouts (flow's final report, extracted, 4 cores)
----------------------------------------------------------------------

==========================================  ==================  ==================
Figure                                      Lane                Route
==========================================  ==================  ==================
Die                                         120.528 x 175.23    131.328 x 175.23
Setup slack, SS / FF                        +85.8 / +202.7 ps   +49.5 / +172.2 ps
Hold slack, SS / FF                         +11.8 / +5.1 ps     +33.2 / +12.3 ps
Mean clock arrival, SS                      308.6 ps            321.9 ps
Registers, SS                               295.9 to 339.7 ps   310.8 to 358.6 ps
Memories against the mean, SS               -29.0 to -19.8 ps   -40.0 to -23.7 ps
Hold buffers / cell area                    6.6%                2.9%
Router violations                           0                   0
==========================================  ==================  ==================

The lane's sign-off run on its layout before the tap change (``--record``,
4 cores, 25 minutes) passed 25 checks, among them slack (+84.4 / +4.0 ps),
clocks, drop (0.36%), DRC, LVS, routing and power (36.0 mW). Gatesim also
passed; it was marked failed only because its pending row had become stale.
Mutants stayed open at 80% (24 of 30; the control draw passed). The final
layouts' whole runs are in run 014.

.. image:: 012-lane.png
.. image:: 012-route.png
