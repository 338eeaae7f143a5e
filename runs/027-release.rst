Run 027: the release run of release 1.3
=======================================

One ``make -j2 signoff SIGNOFF_FLAGS="--release -j 7"`` in a fresh clone of
commit 6fc3375, placed beside the locked limits so that the sign-off
command's lock check runs, with ``build/`` a link to an empty folder. The make
synthesized every level and release 1.2's patched lane and top, laid release
1.1's levels out to GDS at their pinned thread counts, made release 1.2's ECO
on release 1.1's final lane database and merged the ECO lane into release 1.2's
top, ran the sign-off command on the ECO lane and the route, took sign-off's
extraction of release 1.2's top, measured, planned and applied release 1.3's
clock trim with its hold ECO and fill, ran the sign-off command on the trimmed
top, then built release 1.3's hand-off views, ran the project's own checks on
the trimmed top, the offsets after the trim, release 1.3's own clock targets,
each own check's bad-input case on the trimmed top's files and the ECO lane's
checks.

It started at 16:44 and ended at 20:31 with make's exit 0.
Times (from the files' dates and each sign-off check's elapsed time): the
partitions' layouts and the ECO to 16:49; the route's sign-off to 17:14 and
the ECO lane's to 17:25; release 1.1's and 1.2's tops to 17:30; the trim to
17:42; the trimmed top's sign-off 17:42 to 18:59 (the deck was its last check
to end, 4,620 s in); views, own checks, offsets, targets, cases and the ECO's
checks from 18:59. Another release run of an earlier commit went on beside it
at the lowest priority (below), so these times are longer than the machine
alone would give.

Two runs before it, each in a fresh clone with an empty ``build/``, found two
faults of the make, both fixed before this one and neither in the design or
its layout:

- Commit 9811065 stopped at the trim's measurement: the flop libraries that
  it reads had no rule behind them, because ``balance.mk`` and
  ``tools/balance.mk`` were included before the variables that name them.
  The working build had them from earlier own checks. Commit 5279112 includes
  release 1.3's rules last.
- In a copy of that run carried on by hand (not a release run), ``make
  own-checks-balance-cases`` stopped at its four-state case: the case put its
  copy of ``top_ahb.sv`` into the file list by replacing ``rtl/top_ahb.sv``
  inside each entry, and the ECO's lists name ``build/eco/src/rtl/top_ahb.sv``.
  Its scan case also read cell models that only the own checks had built.
  Commit 6fc3375 replaces the whole entry and builds the models first; the
  copy then refused every bad input.

The release run of commit 5279112, started before that fix, went on beside
this one at the lowest priority. Its layouts and sign-off verdicts equal this
run's; its ``own-checks-balance-cases`` fails on the fault above, as it has
to.

Every layout came out identical across the three fresh builds: the final DEF
of each of release 1.1's levels, of the ECO lane, of release 1.2's top and of
the trimmed top, the trimmed top's and the ECO lane's final netlists, both
patched synthesis netlists and the trim's plan (``build/balance/plan/plan.txt``)
compare equal, byte for byte. Run 026's working build is no longer on this
machine, so no byte comparison with it was made; the plan's moves are those
that run 026 lists, and every figure below equals run 026's to the printed
digit, but the bench's run time.

No new picture was made: the layout is that of ``runs/026-paddlefish-balance.png``.

Verdicts::

  SIGNOFF PASS lane_ipv6: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS route: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS paddlefish_balance: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each report says ``release: true``. The ``lock`` check passed at each level:
the limits files are the locked ones. The ``record`` check compared every
figure with ``runs/signoff.csv`` and found all within their tolerances (16
figures at the ECO lane and the route, 17 at the trimmed top). The checks that
were not applicable had nothing to judge, in the command's words: the kit has
no antenna rules, no rebuilt view is listed, no macro is a hardened block with
a GDS and no netlist, no fault is listed for the run, and the route's
configuration freezes nothing.

================================  ===============  ===============  ===============
Figure (sign-off)                 ECO lane         Route            Trimmed top
================================  ===============  ===============  ===============
Setup slack at SS                 +74.0 ps         +44.8 ps         +9.9 ps
Hold slack at FF                  +4.4 ps          +3.3 ps          +4.5 ps
Static drop                       0.168%           0.456%           0.531%
Die area                          21,120 um2       23,013 um2       140,229 um2
Cell area                         5,220.3 um2      2,262.8 um2      4,873.5 um2
Placed cells                      28,370           13,056           35,256
Power                             35.96 mW         51.82 mW         7.12 mW
DRC markers beyond the stock      0                0                0
Stock markers (not judged)        20,928           24,386           167,868
DRC windows drawn                 47 of 234        51 of 252        286 of 1,428
Mutants caught, all / control     96.7% / 85%      93.3% / 90%      96.7% / 90%
Lines / branches covered          100% / 100%      100% / 100%      99.6% / 99.5%
Bench time (simulator)            43 s             44 s             41 s
================================  ===============  ===============  ===============

The bench check notes the runs over its 40 s aim at each level, with other
runs beside them; that is a note, not a failure. The deck checks only the
windows drawn; the rest of each die is not checked by this run. The memories'
and the partitions' power is what their Liberty states, so power and drop are
estimates.

The trimmed top's frozen check passed its six items against release 1.2's top
(ports, logic, placement, pins, pin order and outline) and the goals their
eight, with run 026's figures: ``cells_added`` 15, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 24, ``nets_rerouted`` 96 (27 of the
added cells' nets and 69 neighbours, ``build/paddlefish_balance/rerouted.txt``).
``equiv`` proved the trimmed netlist equal to release 1.2's synthesized
patched top (6 of 6) and ``rtl`` equal to the patched RTL (6 of 6). The ECO
lane's frozen check passed 5 of 5 and its goals 6 of 6, with run 024's figures
(53 cells added, 187 nets routed again).

Own checks and release 1.3's targets
------------------------------------

``make own-checks-balance`` on the trimmed top, with the ECO lane's and the
route's sign-off extraction (``build/own_checks_balance.log`` of the clone):

================================  ============================================
Check                             Release 1.3 (trimmed top)
================================  ============================================
flat timing func SS               setup +9.2 ps (``out1_ready`` into an egress
                                  clock gate's enable)
flat timing func FF               hold +4.4 ps; least boundary hold +12.7 ps
                                  (lane 3), route +17.9 ps
flat timing shift SS / FF         setup 644.7 ps, hold 16.3 ps / hold 4.4 ps
insertion SS / FF                 586.1 / 341.3 ps
skew SS / FF                      85.8 ps (500.3 to 586.1, the route's own
                                  spread) / 46.1 ps
hold buffers, whole design        7.11% of 28,017 um2
SLVT share                        1.41% of 161,792 cells
drop, top and worst partition     0.987%
utilization lane / route          53.96% / 51.36%
channels                          10.80 to 10.82 um
control-x                         PASS
scan shift lane / route / top     8,825 / 3,525 / 46,006 flops on chains,
                                  0 wrong bits
testmode-run                      PASS
check-views (3 levels, func and   PASS
shift, SS and FF), port budgets
================================  ============================================

Every line is PASS. ``make balance-offsets`` gave every register group's mean
within 7.5 ps of the flat mean at SS and FF (derated, ps)::

  group         SS      FF
  top ingress   -7.1    -1.7
  top egress    +1.5    +2.0
  top other     +6.6    +7.1
  u_lane0       +4.8    +6.0
  u_lane1       +0.4    -0.6
  u_lane2       -5.7    -4.5
  u_lane3       -2.1    +0.1
  u_route       +5.2    -7.5

``make balance-targets`` (release 1.3's own clock targets: every group within
10 ps of the flat mean, skew at most 89 ps at SS and 63.2 ps at FF, insertion
at most 600 ps) passed, and ``balance-targets-case`` refused the first trial's
offsets (``trim-targets: FAIL, 2 failed``).

``make own-checks-balance-cases`` ran each own check's bad input on the
trimmed top's files (``build/own_checks_balance_cases.log``), and each was
refused::

  flat timing, a lane SPEF of the clock net alone:      FAIL parasitics, 115856 loaded drivers without full parasitics
  clock arrival, a memory clock 650 ps late:            FAIL insertion SS 652.4 ps, FAIL skew SS 365.4 ps
  layout budgets, a lane that drops 0.8%:               FAIL ir-drop lane 0.800%
  four-state outputs, ahb_hreadyout out of the reset:   FAIL ahb_hreadyout unknown in 15 of 400 core cycles
  scan shift, a lane scan enable tied low:              FAIL chain-1 shift, 76 of 130 bits wrong
  views, each bad input:                                check-views-case: every bad input was refused
  test enables, a gate's test enable tied low:          the run failed with the test enable tied low
  clock offsets, no netlists / no route SPEF / a corner whose session stopped:
                                                        FAIL input, FAIL input, FAIL summary SS
  own-checks-cases: every bad input was refused
  clock-offsets-case: every bad input was refused

``make eco-checks``::

  eco-top-unchanged: PASS
  eco-top-unchanged-case:       the moved cell was refused
  eco-bench-frozen:             exceptions.log 111 errors, all 111 code-12 beats expected, 0 other errors;
                                workload.log 43 errors, all 43 code-12 beats expected, 0 other errors
  eco-bench-frozen-case:        the check refused a run with no code-12 miss
  drc-region: PASS              0 markers of judged rules before, 0 after

Hand-off views
--------------

``make views-balance`` built release 1.3's views under
``build/views_balance/``. Their Liberty, LEF, netlists and SDC files equal
those of the other two fresh builds byte for byte, and the SPEF files equal
them but for the ``*DATE`` line (sign-off's extraction uses one set of RC
rules for both corners, so a build's SS and FF files are alike). The GDS
files and the manifests, which carry the files' hashes, differ; GDS writes
the date into its headers, and the GDS files were not compared further.

Release 1.2's open ``tool:`` rows
---------------------------------

``signoff run signoff/paddlefish_ipv6.toml --only frozen,goals``, tried again
in the first fresh build of this session, stops as before::

  OPEN  frozen       0 of 1 items passed
        error run: frozen.start is the final layout itself
  SIGNOFF PARTIAL paddlefish_ipv6 (not signed off): 0 passed; open: frozen, goals

The two rows stay in ``signoff/pending``; ``make eco-top-unchanged`` stands in
(release 1.2's checks, ``make signoff-earlier``, which this run does not make).

Open after release 1.3
----------------------

- The group offsets keep 2.5 ps of their 10 ps target at the tightest group
  (the route at FF, -7.5 ps); a new routing of the top's tree, which moved its
  registers by 9 to 11 ps (DR-19), would break that.
- The route's offset differs by 12.7 ps between SS and FF (DR-21).
- Flat setup at SS through ``out1_ready`` into the top's egress clock gates is
  +9.2 ps (release 1.2: +13.4 ps).
- Counting every delay cell, the top's own hold-buffer share is 11.54%
  against release 1.2's 11.53%; the flow's report gives 10.5% for both.
- DR-30 to DR-33, DR-25, and release 1.2's open items: the ``tool:`` rows of
  paddlefish_ipv6, lane mutants 96 and 99 in the sign-off bench (caught by the
  test enables' run), the deck's drawn windows, and power and drop as
  estimates.
