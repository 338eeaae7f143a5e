Run 014: whole sign-off runs on every level
===========================================

Each level went through a whole run of the sign-off command (``--record``,
4 cores) on the frozen RTL and the final bench: the lane and the route on the
layouts of run 012, and the top on pass l of run 013.

Verdicts::

  SIGNOFF PASS lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS route: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF FAIL paddlefish (not signed off): 26 passed; failed: drc, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lane's run took 25 minutes, the route's 23 and the top's 60, most of it in
the top's DRC windows. The route's first run on this layout failed only on its
stale pending row for the drop, which then passed (0.45%); the row was removed
and the route run again whole.

The top's two failures::

  fail rule/M4.W.3: 248 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (348.96, 25.56) in paddlefish, (345.72, 25.56) in paddlefish, ... ; stock blocks have none
  fail paths: 1 of 17 exceptions match no path in any mode: set_false_path at constraints/paddlefish.sdc:62

The DRC markers lie inside the route partition, over its VRF table. The
table's 0.312 um M5 straps (run 012) drew M4-M5 vias five cuts long, whose M4
shapes are 0.096 um tall, an even multiple of the minimum width. The route's own
run drew 51 of its 252 windows, none of them there; the top's drew 286 of 1,428.
The false path keeps the layout flow's repair off ``scan_en`` into the fabric
clock's scan flops; sign-off's modes hold ``scan_en``, so it matches no path
there. The DRC markers stand in ``signoff/pending`` with their fix, for the
next layout. The false path is now applied only where the layout flow's
environment is set, so sign-off no longer sees it; the layout's constraints are
unchanged by that. ``--only exceptions`` on the same layout then passed (3 of 3
items, 16 exceptions).

================================  =================  ==================  =================
Figure (sign-off)                 Lane               Route               Top
================================  =================  ==================  =================
Setup slack, SS / FF              +88.4 / +203.4     +49.1 / +171.6      +22.4 / +154.8
Hold slack, SS / TT / FF          +12.2/+7.3/+4.4    +31.9/+22.9/+11.9   +27.3/+10.0/+2.4
Mean clock arrival, SS            306.8 ps           319.2 ps            464.6 ps
Registers at the ports vs mean    26.9 ps            23.2 ps             17.7 ps
Clock slew at registers           25.6 ps            25.9 ps             33.0 ps
Static drop                       0.17%              0.45%               0.51%
Power                             36.0 mW            51.8 mW             7.6 mW (own)
Cell area                         5,213 um2          2,261 um2           5,490 um2
Utilization                       53.9%              51.4%               n/a
Router / DRC violations           0 / 0              0 / 0               0 / 248
Mutants caught, all / control     96.7% / 85%        93.3% / 90%         96.7% / 90%
Lines / branches covered          100% / 100%        100% / 100%         99.4% / 99.1%
================================  =================  ==================  =================

Slacks are in ps. The top is timed against the partitions' Liberty views; run
015 gives flat timing across the three levels. The top's drop is fed at the
bump plan's 120 points a rail (``scripts/bump_sources.py``); its limit is
1.5%, the partitions' 0.5%. The bench ran in 42 to 50 s at each level against
a 40 s aim on a loaded machine (a note, not a failure, of the bench check).

Figures that rest on the SRAM views (typical only) are estimates. Unchecked
here: DRC outside the windows that the deck drew at each level.

.. image:: 014-paddlefish.png
