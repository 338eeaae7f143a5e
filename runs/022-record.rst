Run 022: the top's new layout signed off and recorded
======================================================

The top of run 021's layout E, and the same layout with two more delay cells
from the routed hold ECO (layout F), each judged by the sign-off command, with
the project's own checks. The partitions are release 1.0's layouts and their
records stand: nothing that their sign-off reads has changed. Both top runs
were started in a checkout of the commit that built the layout, beside the
locked limits, with ``signoff run signoff/paddlefish.toml --record -j 8``.

Layout E (the tree of commit 63760dd, the top's register tree, trunk aim, flow margins and
routed hold ECO of run 021)::

  SIGNOFF PASS paddlefish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's own extraction of E then went into flat timing (``make
flat-timing``): setup at SS +13.6 ps, but hold at FF -5.6 ps in both modes, on
one endpoint, ``in3_valid`` into ``g_port[3].u_ingress.skid_valid``. The
flow's view of that path had +6.2 ps and flat timing on the flow's extraction
+1.4 ps. The ``out_ready`` paths, which release 1.0 missed, met hold at FF by
3.8 to 12.7 ps. The routed hold ECO now holds the chip's ingress paths 12 ps
inside their budget (commit bda49b8): it touched ``in3_valid`` and
``in2_data[221]``, the only ingress bits within 18 ps of it, with one delay
cell each, and left every other wire where it was. That is layout F.

Layout F (commit 00c1080)::

  SIGNOFF PASS paddlefish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the top, sign-off (release 1.0 from run 019):

============================  ==============  ==============
Figure                        Release 1.0     Layout F
============================  ==============  ==============
setup slack at SS             +17.8 ps        +7.2 ps
hold slack at FF              +1.3 ps         +2.3 ps
cell area                     5,011.9 um2     4,872.2 um2
power                         7.58 mW         7.07 mW
wire length                   392,749 um      394,675 um
============================  ==============  ==============

The ``record`` check wrote 15 figures of the top to ``runs/signoff.csv``;
the partitions' rows are run 019's. The deck ran on 286 of 1,428 windows with
no marker beyond the stock ones; static drop 0.531%; coverage 99.6% of lines
and 99.5% of branches; mutants 29 of 30 and 18 of 20 (survivors 16, 92 and 99,
proved in run 020). The run took 07:01 to 08:18, most of it the deck.

The project's own checks on layout F (``make flat-timing clock-arrival
scan-shift control-x testmode-run views check-views own-checks-cases`` in turn
during the run, then ``make layout-budgets`` on its report; sign-off's
extraction of the top, each partition's under every instance):

- flat timing PASS in both modes at SS and FF: setup at SS +13.6 ps
  (``out1_ready`` into a clock gate's enable), hold at FF +2.3 ps (a scan input
  in ``u_control``); every partition boundary meets, the least hold 2.6 ps at
  the route's outputs at FF;
- clock arrival PASS: insertion 576.0 ps at SS (margin 24.0) and 341.1 ps at
  FF; skew 97.8 ps at SS (margin 2.2), from the route's level-2 child SRAM tap
  to lane 3's egress store, and 63.2 ps at FF;
- layout budgets PASS: hold buffers 7.12% of the whole design's cell area, SLVT
  1.39% of cells, drop 0.531% at the top and 0.987% with the worst partition,
  channels 10.8 um;
- scan shift PASS at lane, route and top (46,006 flops on 12 chains), control-x
  PASS, the test enables' run PASS, check-views PASS at every level, mode and
  corner, and every bad input refused (own-checks-cases, with the test enables'
  case).

``make clock-offsets`` on sign-off's extraction of layout E, whose clock tree
layout F keeps (F adds two data-path delay cells): the top's egress registers
+6.0 ps from the flat mean at SS and +8.4 ps at FF, ingress -2.6 and +4.7, the
others +15.7 and +15.5; the ``out_ready`` window, setup at SS and hold at FF,
is 25.4 / 12.7, 13.6 / 6.0, 35.9 / 3.8 and 42.4 / 8.8 ps for ports 0 to 3.

Mutants of the test-enable kind
-------------------------------

With ``tb/clock_gate_check.sv`` and ``+test=testmode`` added to each level's
bench list, the sign-off command's mutant check alone (``--only mutants -j 4``,
own output folders) gave:

=====  =============  ============  ====================
Level  All            Control       Survivors
=====  =============  ============  ====================
lane   29 of 30       19 of 20      4, 100
route  28 of 30       18 of 20      7, 8, 99, 101
top    29 of 30       18 of 20      16, 92, 99
=====  =============  ============  ====================

Lane 96 and 99, which held a clock gate's test pin at 0, were caught by
``test=testmode``; no survivor at any level is of that kind. The same bench
list fails the sign-off command's design check (``bench/inside``: the bench
binds into the design), so it is not the sign-off bench: ``make
testmode-run`` runs the check as one of the project's own, and in the sign-off
runs above lane 96 and 99 stay survivors (control 17 of 20 at the lane, as in
release 1.0).
