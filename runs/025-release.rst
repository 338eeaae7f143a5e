Run 025: the release run of release 1.2
=======================================

One ``make -j2 signoff SIGNOFF_FLAGS="--release -j 7"`` in a fresh clone of
commit 1658e71, placed beside the locked limits so that the sign-off
command's lock check runs, with ``build/`` a link to an empty folder. The make
synthesized every level and release 1.2's patched lane and top, laid release
1.1's levels out to GDS at their pinned thread counts, made release 1.2's ECO
on release 1.1's final lane database, merged the ECO lane into the top's GDS,
ran the sign-off command on all five configurations with the release bars,
then built the hand-off views of both releases, ran the project's own checks
on both tops side by side and ran the ECO's checks.

It started at 19:04 and ended at 22:19 (3 h 15 min) with make's exit 2, from
the ``signoff`` recipe's status 1, which it owes to one configuration:
paddlefish_ipv6 ends SIGNOFF FAIL, since under the release bars nothing may be
open, and its frozen check and the goals on that check's figures stand open in
``signoff/pending`` with a ``tool:`` reason (below). Every other verdict is
SIGNOFF PASS and every project check passed.

Times (from the logs' dates and each sign-off check's elapsed time): the
partitions' layouts to 19:07 and the ECO to 19:09; the route's sign-off to
19:22, the lane's 19:09 to 19:34; the ECO lane's views to 19:23 and its
sign-off to 19:52; the top's layout to 19:24 and the ECO top's GDS merge to
19:35; the top's sign-off 19:35 to 20:54 and the ECO top's 19:52 to 21:09
(the deck was the last check to end in both, 4,776 s and 4,618 s in); views,
own checks and the ECO's checks from 21:09.

Every layout came out identical to the one signed off before it. The final
DEF of each of the five levels, and the ECO lane's final netlist and both
patched synthesis netlists, compare equal, byte for byte, with those of the
project's working build (release 1.1's layouts of run 023 and the ECO of run
024). The final GDS files of the lane, the route, the ECO lane and the ECO top
differ only in the dates that GDS writes into its library and structure
headers: compared record by record with those two fields set aside (a one-off
comparison made outside the project's make), they hold the same records.

No new picture was made: the layouts are those of ``runs/022-paddlefish.png``
(the top) and ``runs/024-lane-ipv6.png`` (the ECO lane, its cells marked).

Verdicts::

  SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS route: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS paddlefish: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS lane_ipv6: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL paddlefish_ipv6 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Each report says ``release: true``. The ``lock`` check passed at each level
(2 of 2 items at release 1.1's three, 1 of 1 at the ECO's two): the limits
files are the locked ones. The ``record`` check compared every figure with
``runs/signoff.csv`` and found all within their tolerances (16 figures at
each partition and at the ECO lane, 17 at each top). The checks that were
not applicable had nothing to judge, in the command's words: the kit has no
antenna rules, no rebuilt view is listed, no macro is a hardened block with a
GDS and no netlist, no fault is listed for the run, and release 1.1's three
configurations freeze nothing.

================================  =============  =============  =============  =============  ===============
Figure (sign-off)                 Lane           ECO lane       Route          Top            ECO top
================================  =============  =============  =============  =============  ===============
Setup slack at SS                 +88.4 ps       +74.0 ps       +44.8 ps       +7.2 ps        +7.2 ps
Hold slack at FF                  +4.4 ps        +4.4 ps        +3.3 ps        +2.3 ps        +2.3 ps
Static drop                       0.168%         0.168%         0.456%         0.531%         0.531%
Die area                          21,120 um2     21,120 um2     23,013 um2     140,229 um2    140,229 um2
Cell area                         5,213.0 um2    5,220.3 um2    2,262.8 um2    4,872.2 um2    4,872.2 um2
Placed cells                      28,317         28,370         13,056         35,241         35,241
Power                             35.95 mW       35.96 mW       51.82 mW       7.07 mW        7.07 mW
DRC markers beyond the stock      0              0              0              0              0
Stock markers (not judged)        20,867         20,928         24,386         167,086        167,101
DRC windows drawn                 47 of 234      47 of 234      51 of 252      286 of 1,428   286 of 1,428
Mutants caught, all / control     96.7% / 85%    96.7% / 85%    93.3% / 90%    96.7% / 90%    96.7% / 90%
Lines / branches covered          100% / 100%    100% / 100%    100% / 100%    99.6% / 99.5%  99.6% / 99.5%
Bench time (simulator)            36 s           41 s           34 s           43 s           39 s
================================  =============  =============  =============  =============  ===============

These are the figures of runs 023 and 024 to the printed digit, but for the
bench times, which follow the load of the machine. The bench check notes the
runs over its 40 s aim at the top (43 s) and the ECO lane (41 s), with other
levels' runs beside them; that is a note, not a failure. The deck checks only
the windows drawn; the rest of each die is not checked by this run. The
memories' and the partitions' power is what their Liberty states, so power and
drop are estimates.

Survivors of the mutant check are those of release 1.1, with the patched RTL
at the ECO's levels: lane and ECO lane 4, 96, 99 and 100; route 7, 8, 99 and
101; top and ECO top 16, 92 and 99. Lane 96 and 99 hold a clock gate's test
enable at 0, which the test enables' run below catches.

The ECO lane: frozen figures and equivalence
--------------------------------------------

``frozen`` passed 5 of 5 items against release 1.1's final lane DEF
(placement, clock tree, pins, pin order and outline kept), with the figures
of run 024::

  cells_added 53, cells_moved 0, cells_removed 0, cells_resized 0, nets_rerouted 187
  goals: 6 of 6 items passed (cells_added at most 53, moved, removed and resized 0, nets_rerouted at most 187)

``equiv`` proved the ECO netlist against the resynthesized patched RTL (6 of
6 items), and ``rtl`` against the patched RTL (6 of 6). Lane setup at SS went
from +88.4 to +74.0 ps and hold at FF stayed at +4.4 ps.

The ECO top: frozen and goals
-----------------------------

The ECO top's own layout is release 1.1's, byte for byte, with the ECO lane
in all four places; only the lane macro's contents change. The frozen check
stops on that::

  ERROR frozen       0 of 1 items passed
        error run: frozen.start is the final layout itself
  ERROR goals        3 of 8 items passed
        error cells_added: this run measured no figure cells_added (and so for
        cells_moved, cells_removed, cells_resized, nets_rerouted)

Both stand in ``signoff/pending`` with a ``tool:`` reason. Before this run,
in the same session, ``signoff run signoff/paddlefish_ipv6.toml --only
frozen,goals`` on the working build was tried again and gave the same
message (``SIGNOFF PARTIAL ...; open: frozen, goals``). Under the release bars
an open item is a failure, hence the verdict. ``make eco-top-unchanged``
stands in and passed in this run (below). Every other check of the ECO top
passed.

Own checks
----------

``make own-checks`` on release 1.1's top and ``make own-checks-ipv6`` on
release 1.2's, side by side, each into its own log (``build/own_checks.log``
and ``build/own_checks_ipv6.log`` of the clone). Release 1.2's checks take the
ECO lane's netlist and sign-off extraction in all four places and the patched
RTL and bench:

================================  ===============================  ===============================
Check                             Release 1.1 (top)                Release 1.2 (ECO top)
================================  ===============================  ===============================
flat timing func SS               setup +13.6 ps                   setup +13.4 ps
flat timing func FF               hold +2.3 ps; boundary +2.6 ps   hold +2.3 ps; boundary +2.6 ps
                                  at u_route                       at u_route
flat timing shift SS              setup 644.7 ps, hold 16.3 ps     setup 644.7 ps, hold 16.3 ps
flat timing shift FF              hold 2.3 ps                      hold 2.3 ps
insertion SS / FF                 576.0 / 341.1 ps                 576.0 / 341.1 ps
skew SS                           97.8 ps (margin 2.2)             97.9 ps (margin 2.1)
skew FF                           63.2 ps (margin 36.8)            63.2 ps (margin 36.8)
hold buffers, whole design        7.12% of 27,987 um2              7.11% of 28,016 um2
SLVT share                        1.39% of 161,565 cells           1.39% of 161,777 cells
drop, top and worst partition     0.987%                           0.987%
utilization lane / route          53.96% / 51.36%                  53.96% / 51.36%
channels                          10.80 to 10.82 um                10.80 to 10.82 um
control-x                         PASS                             PASS
scan shift lane / route / top     8,825 / 3,525 / 46,006 flops     8,825 / 3,525 / 46,006 flops
                                  on chains, 0 wrong bits          on chains, 0 wrong bits
testmode-run                      PASS                             PASS
check-views (3 levels, func and   PASS                             PASS
shift, SS and FF)
port-budgets                      PASS, 14 port groups, 0 lines    PASS, 14 port groups, 0 lines
                                  differ                           differ
================================  ===============================  ===============================

Every line of both runs is PASS. The worst paths are those of runs 023 and
024: setup at SS ``out1_ready`` into an egress clock gate's enable, hold at FF
``u_arbiter.g_lane[3].taken[43]`` into ``u_control.rdata_seen[124]``'s scan
input, and the SS skew between the route's level-2 child memory clock (478.2
ps) and a lane 3 egress register (576.0 ps).

``make own-checks`` also ran the bad-input cases (``own-checks-cases``), and
each was refused as it has to be::

  flat timing, a lane SPEF of the clock net alone:      FAIL parasitics, 115644 loaded drivers without full parasitics
  clock arrival, a memory clock 650 ps late:            FAIL insertion SS 652.4 ps, FAIL skew SS 365.4 ps
  layout budgets, a lane that drops 0.8%:               FAIL ir-drop lane 0.800%
  four-state outputs, ahb_hreadyout out of the reset:   FAIL ahb_hreadyout unknown in 15 of 400 core cycles
  scan shift, a lane scan enable tied low:              FAIL chain-1 shift, 76 of 130 bits wrong
  views, the lane without its SPEF:                     FAIL input
  views, a SPEF of the clock net alone:                 FAIL parasitics, FAIL reference
  views, a moved port budget:                           FAIL document, 1 line differs from the integration notes
  test enables, a gate's test enable tied low:          the run failed with the test enable tied low
  own-checks-cases: every bad input was refused

The ECO's checks
----------------

``make eco-checks``::

  eco-top-unchanged: PASS       def and v equal to release 1.1's
  eco-top-unchanged-case:       the moved cell was refused (FAIL def: differs from release 1.1's)
  eco-bench-frozen:             build/eco/frozen/exceptions.log: 111 errors, 111 code-12 beats expected,
                                40 of 40 printed mismatches are 12 seen as 8, 0 other errors
                                build/eco/frozen/workload.log: 43 errors, 43 code-12 beats expected,
                                40 of 40 printed mismatches are 12 seen as 8, 0 other errors
  eco-bench-frozen-case:        the check refused a run with no code-12 miss
  drc-region: PASS              0 markers of judged rules before, 0 after
                                (not judged: M4.S.5 188 to 224, M5.S.5 26 to 36, M4.S.3 6 to 6, M4.S.4 4 to 4)

So the patched bench passes on the patched RTL (the ECO configurations'
bench, coverage and mutant checks above) and fails on the frozen RTL on its
code-12 beats alone.

Hand-off views
--------------

``make views`` built release 1.1's views under ``build/views/`` and release
1.2's under ``build/views_ipv6/``. Their Liberty, LEF, netlists and SDC files
equal the working build's byte for byte; the SPEF files differ in their
``*DATE`` line only, the GDS files in their header dates, and the manifests in
those files' hashes.

Each timing view is written in a router session of its own corner. Read
from the views of this run (a one-off reading, outside the make), the least
clock-to-output time of each of the lane's 806 clocked output arcs spans
381.2 to 482.3 ps in release 1.2's ``lane_SS.lib`` and 212.4 to 258.4 ps in
its ``lane_FF.lib``, and 382.7 to 487.4 ps and 212.8 to 259.3 ps in the
flow's slow and fast views of the ECO lane: the fast views keep the fast
corner's times.

Review of the change
--------------------

The change went to a reviewer with no part in it, with the requirements;
its findings stand in the design review notes:

- DR-24 (the INNER_IPV4 row could be grouped two ways): fixed in the text.
- DR-25 (software cannot read which release it serves; the ID register is the
  same in every release): open. The text tells software to treat codes 8 and
  12 alike for version 6; a new ID would change the top's RTL, outside the
  ECO.
- DR-26 (the rank of code 12 against codes 9 to 11 was only implied, and a
  package comment was wrong): fixed in the text and in the RTL patch.
- DR-27 ("no IPv6 field is read" held for the result only): fixed in the
  text.

Open after release 1.2
----------------------

- The ECO top's frozen check and its goals (``tool:``): the check stops on a
  top whose own layout equals its start; ``make eco-top-unchanged`` stands
  in. Release 1.2 goes out with them listed.
- DR-25: the ID register does not name the release.
- Skew at SS keeps 2.1 ps of its 100 ps limit in release 1.2 (2.2 ps in
  release 1.1); flat hold keeps 2.3 ps at FF inside the top, 2.6 ps at the
  route's boundary.
- DR-19 and DR-21, as after release 1.1.
- Lane mutants 96 and 99 survive in the sign-off mutant check; the test
  enables' run catches them.
- The deck ran on the drawn windows only; power and drop through the memories
  are estimates from their typical views.
