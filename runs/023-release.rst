Run 023: the release run of release 1.1
=======================================

One ``make -j2 signoff SIGNOFF_FLAGS="--release -j 7"`` in a fresh clone of
commit 402a3e2, placed beside the locked limits so that the sign-off
command's lock check runs, with ``build/`` a link to an empty folder. The make
synthesized every level, laid each out to GDS at its pinned thread count, ran
the sign-off command on each with the release bars, then built the hand-off
views and ran the project's own checks. It started at 09:09 and ended at 12:32
with exit 0: the partitions' layouts to 09:13, the route's sign-off 09:12 to
09:33 and the lane's 09:13 to 09:45, the top's layout 09:33 to 09:38 and its
sign-off 09:38 to 11:26 (the deck was its last check to end, 6,471 s in),
views and own checks from 11:26.

Every layout came out identical to the one signed off before it: the final
DEF of each level compares equal, byte for byte, with that of the project's
working build, whose top is layout F of run 022 and whose partitions are the
layouts of release 1.0.

Verdicts::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS route: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS paddlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each report says ``release: true``. The ``lock`` check ran at each level and
passed (2 of 2 items): the limits files are the locked ones. The ``record``
check compared every figure with ``runs/signoff.csv`` (16 figures at each
partition, 17 at the top) and found all within their tolerances. The checks
that were not applicable had nothing to judge, in the command's words: the
configuration freezes nothing, no rebuilt view is listed, the kit has no
antenna rules, no macro is a hardened block with a GDS and no netlist, and no
fault is listed for the run.

================================  =================  ==================  =================
Figure (sign-off)                 Lane               Route               Top
================================  =================  ==================  =================
Setup slack at SS                 +88.4 ps           +44.8 ps            +7.2 ps
Hold slack at FF                  +4.4 ps            +3.3 ps             +2.3 ps
Static drop                       0.168%             0.456%              0.531%
Die area                          21,120 um2         23,013 um2          140,229 um2
Utilization                       53.9%              51.4%               -
Cell area                         5,213.0 um2        2,262.8 um2         4,872.2 um2
Power                             35.95 mW           51.82 mW            7.07 mW
DRC markers beyond the stock      0                  0                   0
DRC windows drawn                 47 of 234          51 of 252           286 of 1,428
Mutants caught, all / control     96.7% / 85%        93.3% / 90%         96.7% / 90%
Lines / branches covered          100% / 100%        100% / 100%         99.6% / 99.5%
Bench time (simulator)            50 s               43 s                56 s
================================  =================  ==================  =================

The bench took more than its 40 s aim at every level, with the other levels'
runs beside it on the machine (a note of the bench check, not a failure). The
deck checks only the windows drawn; the rest of each die is not checked by
this run. The memories' and the partitions' power is what their Liberty
states, so power and drop are estimates.

Survivors of the mutant check, as in runs 019 and 022: lane 4, 96, 99 and
100; route 7, 8, 99 and 101; top 16, 92 and 99. Lane 96 and 99 hold a clock
gate's test enable at 0: the test enables' run below catches them, and the
sign-off bench may not hold its checker (the verification notes). The others
are proved under the top's rules in runs 016 and 020.

Own checks
----------

Flat timing (``scripts/signoff/flat_timing.tcl``), the top with the
partitions' netlists and sign-off's SPEF of every level::

  flat-timing func SS: PASS    setup WNS 13.6 ps, out1_ready -> g_port[1].u_egress.g_main[6].u_main_gate.u_icg/ENA
  flat-timing func FF: PASS    hold WNS 2.3 ps, u_arbiter.g_lane[3].taken[43] -> u_control.rdata_seen[124]/SI
  flat-timing shift SS: PASS   setup WNS 644.7 ps, hold WNS 16.3 ps
  flat-timing shift FF: PASS   hold WNS 2.3 ps, the same path
  every run: boundary setup and hold of all five partitions pass; least hold
  at FF 2.6 ps (u_route), 12.4 to 18.7 ps at the lanes

Clock arrival, layout budgets and four-state control outputs::

  PASS insertion SS   576.0 ps at u_lane3/u_egress.gen_entry[12].held[1], at most 600 (margin 24.0)
  PASS skew SS        97.8 ps over 45850 flops and 33 memory clock pins (478.2 to 576.0), at most 100 (margin 2.2)
  PASS insertion FF   341.1 ps (margin 258.9)
  PASS skew FF        63.2 ps (277.9 to 341.1, margin 36.8)
  PASS ir-drop total  0.987% top and worst partition, at most 2.0%
  PASS hold-buffer-area  7.12% of 27987 um2 (25948 buffers), under 10%
  PASS slvt-cells     1.39% of 161565 cells, at most 28%
  PASS utilization    lane 53.93%, route 51.36%
  PASS channels       10.80 to 10.82 um, at most 12
  control-x: PASS     no control output unknown after reset

Scan shift of the final netlists, every chain traced and shifted::

  scan-shift lane: PASS        8825 of 8825 scan flops on a chain (chains of 4413 and 4412)
  scan-shift route: PASS       3525 of 3525 (chains of 1763 and 1762)
  scan-shift paddlefish: PASS  46006 of 46006, all 12 chains shifted 7153 cycles with 0 wrong bits

The test enables' run (``make testmode-run``, the checker bound into every
clock gate)::

  testmode-run: every clock gate passed every edge with test_mode, then scan_en, high

Hand-off views (``make views``), each loaded into a fresh timer session for
every mode and corner, and the port budgets compared with the integration
notes::

  check-views lane, route, paddlefish: func SS, func FF, shift SS, shift FF: PASS
  port-budgets: PASS  14 port groups, 0 lines differ from doc/integration.rst

Bad inputs (``own-checks-cases``), each refused as it has to be::

  flat timing, a lane SPEF of the clock net alone:      FAIL parasitics, 115644 drivers without full parasitics
  clock arrival, a memory clock 650 ps late:            FAIL insertion SS 652.4 ps, FAIL skew SS 365.4 ps
  layout budgets, a lane that drops 0.8%:               FAIL ir-drop lane 0.800%
  four-state outputs, ahb_hreadyout out of the reset:   FAIL ahb_hreadyout unknown in 15 of 400 cycles
  scan shift, a lane scan enable tied low:              FAIL chain-1 shift, 76 of 130 bits wrong
  views, the lane without its SPEF:                     FAIL input
  views, a SPEF of the clock net alone:                 FAIL parasitics, FAIL reference
  views, a moved port budget:                           FAIL document, 1 line differs from the integration notes
  test enables, a gate's test enable tied low:          BENCH FAIL, a gated clock missed its edge
  own-checks-cases: every bad input was refused

Clock offsets of the release layouts
------------------------------------

``make clock-offsets`` in the same clone after the make, on sign-off's
extraction of every level (``build/offsets/offsets.txt`` there). Offsets are
each group's mean clock arrival, midway between early and late, against the
flat mean of the 45,850 core clock registers; nominal has every derate at 1.0.
The "before" column is release 1.0, from run 021.

==============  ==============  ==============  ==============  ==============
Group           SS derated      SS nominal      FF derated      FF nominal
                1.0 / 1.1       1.0 / 1.1       1.0 / 1.1       1.0 / 1.1
==============  ==============  ==============  ==============  ==============
top ingress     -10.9 / -2.6    -10.8 / -2.5    +13.7 / +4.7    +13.7 / +4.7
top egress      -7.0 / +6.0     -6.9 / +6.1     +17.8 / +8.4    +17.8 / +8.4
top other       -1.6 / +15.7    -1.5 / +15.8    +22.7 / +15.5   +22.7 / +15.5
lane 0          -0.2 / -8.1     -0.3 / -8.1     +0.0 / -1.9     +0.0 / -2.0
lane 1          -0.1 / -4.4     -0.1 / -4.5     -6.7 / -6.1     -6.7 / -6.1
lane 2          +5.4 / +1.9     +5.4 / +1.9     -2.6 / -1.5     -2.6 / -1.5
lane 3          -4.6 / +9.7     -4.6 / +9.7     -2.3 / +8.8     -2.3 / +8.8
route           +11.5 / -11.1   +11.5 / -11.1   -7.3 / -17.4    -7.3 / -17.4
==============  ==============  ==============  ==============  ==============

From SS to FF the top's egress registers moved 24.8 ps against the flat mean
in release 1.0 and 2.4 ps in release 1.1; the ingress registers 24.6 and 7.3
ps, the top's other registers 24.3 and 0.2 ps.

Reference pin of the port budgets (derated early / late):

- release 1.0: SS ``u_lane0/u_egress.gen_entry[49].held[0]`` 447.2 / 528.2
  ps, FF ``u_lane3/u_buffer.record[14]`` 268.9 / 311.9 ps;
- release 1.1: SS ``g_port[2].u_ingress.skid_data[125]`` 458.6 / 534.0 ps,
  FF ``u_lane0/u_realign.realign_data[179]`` 269.7 / 314.5 ps.

``out_ready`` window, worst setup slack at SS and hold slack at FF, derated:

==========  =================  =================
Port        release 1.0        release 1.1
==========  =================  =================
out0_ready  +13.2 / -5.1 ps    +25.4 / +12.7 ps
out1_ready  +29.1 / -3.0 ps    +13.6 / +6.0 ps
out2_ready  +11.9 / -6.0 ps    +35.9 / +3.8 ps
out3_ready  +8.1 / -9.7 ps     +42.4 / +8.8 ps
==========  =================  =================

These equal the figures that run 022 gave on sign-off's extraction of layout
E, whose tree layout F keeps. The hold ECO's delay cells on the six
``out_ready`` endpoints stay: a cell gives about 10 ps at FF, more than the
3.8 ps that the tightest port keeps.

Figures against the README
--------------------------

Every sign-off, flat, clock-arrival and layout-budget figure of the README's
table is the same in this run, to the printed digit, as in runs 019 (lane and
route) and 022 (top and flat). The README now names this run for them.

Open after release 1.1
----------------------

- Skew at SS keeps 2.2 ps of its 100 ps limit.
- Flat hold keeps 2.3 ps at FF (inside the top), and 2.6 ps at the route's
  boundary.
- Two routings of the same top tree put the top's registers up to 11 ps apart
  (DR-19); the trunks are still LVT and gain less from SS to FF than the trees
  (DR-21).
- Lane mutants 96 and 99 survive in the sign-off mutant check; the test
  enables' run, one of the own checks, catches them.
- The deck ran on the drawn windows only; power and drop through the memories
  are estimates from their typical views.
