Run 008: whole sign-off run of the routed route partition
=========================================================

The route partition was rebuilt from the floorplan with the fixes of runs 005
and 006 and went through a whole sign-off run (``signoff run signoff/route.toml
--record``, 4 cores, 17 minutes). Every layout and timing check passed. Six
checks failed, all for one reason: the bench does not build, because the route
configuration lists no model for ``fakeram_256x128``, which the top-level bench
instantiates in each lane::

  ERROR bench  the bench does not build: %Error-MODMISSING: rtl/sram_256x128.sv:10:3:
               Cannot find file containing module: 'fakeram_256x128'
  SIGNOFF FAIL route (not signed off): 21 passed; failed: bench, coverage, mutants,
               gatesim, power, ir

The static drop check (``ir``) needs the bench's activity, so the partition's
0.5% drop budget is unchecked by sign-off. The flow's own drop analysis read
7.3 mV (1.2% of 0.63 V) on VDD with its own feed points and power estimate, so
the budget may well be missed; sign-off feeds the grid at the M6 pins.

==================================== ======================== ======================
Figure                               Flow (report_final)      Sign-off
==================================== ======================== ======================
Setup slack, SS / FF                 +42.2 / +174.6 ps        +43.0 / +175.0 ps
Hold slack, SS / FF                  +28.1 / +8.8 ps          +26.3 / +8.7 ps
Mean clock arrival, SS               323.3 ps                 319.8 ps
Registers at the ports vs mean, SS   n/a                      26.9 ps (limit 50)
Clock slew at registers, TT          n/a                      26.1 ps (limit 60)
Hold buffers / cell area             102 / 2,281 um2 (4.5%)   n/a
Router and DRC violations            0                        0 (51 of 252 windows)
Wire length                          235,242 um               235,242 um
==================================== ======================== ======================

The memories' clock pins arrive 59 ps ahead of the registers' mean to 5 ps
behind it at SS on extracted wires, against the plan's 40 ps ahead at most;
the VRF table, fed from the nearest tree net to the south edge, is the early
one. Its hold and setup both passed.

Unchecked: bench, coverage, mutants, gate-level simulation, power and static
drop, until ``signoff/route.toml`` names a model for ``fakeram_256x128``.
