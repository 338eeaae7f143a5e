Run 024: release 1.2's ECO, the inner IPv6 exception
====================================================

Release 1.2 adds the exception INNER_IPV6 (12), given where INNER_IPV4 (8) is
given and the inner version nibble is 6 (the specification's outer header
checks). Release 1.1's layouts are frozen, so the change is an ECO on its
routed lane: the RTL patch ``eco/inner_ipv6_rtl.patch`` (the parser and the
package constant) and the test patch ``eco/inner_ipv6_bench.patch`` (the model
and the bench) are applied to a copy by ``make eco-sources``, and the frozen
RTL, scripts and constraints stay as they were. The lane's base layout has no
spare cells, so this is an all-layer ECO that keeps placement, not a
metal-only one: new cells take free sites, and every release cell keeps its
place and size.

Every figure below comes from this run, on the project's working build, whose
release 1.1 layouts are those of run 023; the scripts are those of the commit
that records it.

The ECO on the lane
-------------------

``flow/eco/inner_ipv6.tcl`` starts from release 1.1's final lane database
(``6_final.odb``). It finds by their RTL names the registers that it needs:
the 19 position bits of the walk register, the 76 window bits 7:4 of bytes 36
to 108 in the four parse beats, the four bits of the precompute register's
outer exception, and the D pins of exception bits 2 and 3. A register that
timing repair had copied (``early_exception_q[3]`` has one) is taken by its
original. No instance or net name of a layout is written in the script.

The logic: exception bit 2 becomes its old value, or bit 3 with no outer
exception and an inner version of 6. Among the parser's codes only 8 has bit
3 set once the outer exception is zero, and 12 differs from 8 in bit 2 alone.
The nibble is built anew as the RTL builds it, the OR over the final
position's bits of the window bits at each position: synthesis had merged the
release's own nibble into the version compare, so no net of it stood alone.
The outer-exception term was added after the first try, which the
equivalence check refused on ``u_parser.parse_exception[2]``: the precompute
register's codes 8 to 15 are never written, but the proof takes every
register state, and with them bit 3 is set without code 8.

========================  =====  ==============================================
Cell                      Count  Use
========================  =====  ==============================================
``OAI22x1_ASAP7_75t_R``   36     two positions' terms of one version bit each
``NOR2x1_ASAP7_75t_R``    4      the last position's term of each version bit
``OR5x1_ASAP7_75t_R``     8      the two halves of each version bit
``OR4x1_ASAP7_75t_R``     1      version bit 7 or 4
``INVx1_ASAP7_75t_R``     1      neither bit 7 nor 4
``AND4x1_ASAP7_75t_R``    1      no outer exception
``OA221x2_ASAP7_75t_R``   1      bits 6 and 5, with no outer exception
``AO31x2_ASAP7_75t_R``    1      the new exception bit 2
total                     53
========================  =====  ==============================================

The release's 51,284 fill cells come out, the new cells are placed at the
mean of the cells on their nets and legalized with every other cell locked
(28.2 um of displacement in all, 1.4 um at most), and the fill goes back
where no new cell took its sites: 51,208 release fill cells return to their
places and names, 76 stay out under the new cells, and 65 new fill cells fill
the gaps around them. The new cells lie between x 56.6 and 66.2 um and y 99.6
and 119.1 um, beside the walk and parse-beat registers; the new bit 2 runs to
its register at y 83.7 um.

The 53 new nets and the 101 that they join (19 positions, 76 window bits,
four outer-exception outputs, exception bits 3 and 2) lose their wires and
are routed incrementally: 53, 7 and 0 violations in the router's first three
iterations, none at the end. The router also moved the wires of 33
neighbouring nets near the new pins to make way (``build/lane_ipv6/rerouted.txt``
lists all 187 nets with other wires than at the start). Holding every other
net's wires fixed left two of the new pins without access, and freeing only
the nets that pass within 2 um of a new cell moved 32 neighbours, so the
script lets the router move them.

Which of the three forms of the last stage to keep was judged on the flow's
final report at SS: an AO31 after exception bit 3 kept 49.6 ps, an AND2 with
an AO21 42 ps and an AND3 with an OR2 6 ps, since bit 3 ends the lane's
slowest path. No timing repair was needed. The flow's finishing stage then
filled, extracted and streamed the ECO layout, and the lane's views were
written as release 1.1's were. The LEF abstract is byte for byte release
1.1's; the timing models differ in the last digits of a few table indices.

.. image:: 024-lane-ipv6.png
   :width: 400

The picture shows the ECO lane's cells, with the 53 new cells and their nets
marked (yellow), above the middle of the lane.

The lane's sign-off
-------------------

``signoff run signoff/lane_ipv6.toml --record -j 8`` on the ECO lane,
configuration ``signoff/lane_ipv6.toml``, with release 1.1's final lane DEF
as the frozen start::

  SIGNOFF PASS lane_ipv6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================  ===============  ===============  ==================
Figure (sign-off)         Release 1.1      Release 1.2      Bound
========================  ===============  ===============  ==================
Setup slack at SS         +88.4 ps         +74.0 ps         not negative
Hold slack at SS          +12.2 ps         +12.0 ps         not negative
Setup slack at FF         +203.4 ps        +203.5 ps        not negative
Hold slack at FF          +4.4 ps          +4.4 ps          not negative
Cells (logic)             20,962           21,000           at most 72,000
Cell area                 5,213.0 um2      5,220.3 um2
Utilization               53.93%           53.96%           54%
Power                     35.95 mW         35.96 mW
Static drop               0.168%           0.168%           0.5%
Lines / branches covered  100% / 100%      100% / 100%      90%
Mutants, all / control    96.7% / 85%      96.7% / 85%      85% / 70%
========================  ===============  ===============  ==================

The worst setup path at SS is now the ECO's: ``u_parser.walk_done_q[24]`` to
``u_parser.parse_exception[2]``. The flow's own final report reads the lane at
+49.1 ps of setup at SS (release 1.1: +85.8) and +5.2 ps of hold at FF (+5.1).

The frozen check and the ECO's goals:

==================  =====  =====  ==============================================
Figure              Value  Goal   Reason
==================  =====  =====  ==============================================
``cells_added``     53     53     the table above
``cells_moved``     0      0      new cells take free sites only
``cells_removed``   0      0      the fill under the new cells is not counted
``cells_resized``   0      0      no timing repair was needed
``nets_rerouted``   187    187    53 new, 101 joined, 33 neighbours moved
==================  =====  =====  ==============================================

``frozen`` passed its five items with 0 changes each: placement, clock tree,
pins, pin order and outline. ``equiv`` proved the ECO netlist equal to the
resynthesized patched RTL (8,825 of 8,825 registers' next states, 401
outputs, 704 macro inputs), and ``rtl`` proved it equal to the patched RTL.
The mutant and coverage checks ran the patched bench on the patched RTL; the
survivors are release 1.1's (4, 96, 99 and 100), none in the changed line.
``gatesim`` passed the patched bench on the resynthesized netlist and the ECO
netlist from three random starts and from all ones.

The deck's drawn windows held 11 of the 53 new cells' places, so ``make
eco-drc-region`` ran the flow's DRC deck on the ECO's region as well, 21.6 by
31.4 um around the new cells, cut from the start and the final GDS, with
markers within 1.5 um of the cut left out::

  NOTE M4.S.3: 6 markers before, 6 after
  NOTE M4.S.4: 4 markers before, 4 after
  NOTE M4.S.5: 188 markers before, 224 after
  NOTE M5.S.5: 26 markers before, 36 after
  drc-region: PASS (0 markers of judged rules before, 0 after)

The NOTE rules are spacing rules of M4 to M7 that the technology LEF does not
give the router, which the sign-off deck counts as the stock blocks' and does
not judge; the new wires broke 46 more of them in the region. Every other
rule of the deck has no marker there, before or after. ``make
eco-drc-region-case`` shows the check failing on the ECO GDS with a planted
M3 sliver of 10 nm (``FAIL M3.W.1: 0 markers before, 1 after``).

The patched bench
-----------------

On the patched RTL every run of the patched bench passes (the sign-off run
above, ``make eco-bench``, and CI). On the frozen RTL, with the patched
package for the new constant, ``make eco-bench-frozen`` sees each run fail on
its code-12 beats alone::

  build/eco/frozen/exceptions.log: 111 errors, 111 code-12 beats expected, 40 of 40 printed mismatches are 12 seen as 8, 0 other errors
  build/eco/frozen/workload.log: 43 errors, 43 code-12 beats expected, 40 of 40 printed mismatches are 12 seen as 8, 0 other errors

``make eco-bench-frozen-case`` shows the check refusing the patched RTL's
``exceptions`` run, which has no such miss.

A clean rebuild (a fresh clone, an empty ``build/``, ``make
finish-lane-ipv6``) laid out release 1.1's lane and made the ECO on it in 3
min 47 s at the pinned four threads; both final DEFs compare equal, byte for
byte, with the working build's.

The assembled top
-----------------

Release 1.1's top layout is used as it stands, with the ECO lane in all four
places, lanes 2 and 3 mirrored as before: the lane's outline, pins and LEF are
unchanged, so only the GDS is merged anew (``make finish-paddlefish-ipv6``)
and the top is timed with the ECO lane's timing models.
``signoff run signoff/paddlefish_ipv6.toml --record -j 7``::

  SIGNOFF FAIL paddlefish_ipv6 (not signed off): 27 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check stopped with "frozen.start is the final layout itself": the
top's final DEF is release 1.1's, byte for byte, which is the point of this
configuration, and the check measures nothing then, so the goals on its
figures found none either. Both stand in ``signoff/pending`` with a ``tool:``
reason, written after the run; ``signoff run ... --only frozen,goals`` then
listed them as open (``SIGNOFF PARTIAL ...; open: frozen, goals``); a whole
run with them would end SIGNOFF OPEN, not PASS. ``make eco-top-unchanged`` stands
in: the top's final DEF and netlist equal release 1.1's
(``eco-top-unchanged-case`` fails on a copy with one cell moved by a site).
Every other check passed. The top's figures equal release 1.1's to the printed
digit: setup +7.2 ps at SS, hold +2.3 ps at FF, drop 0.531%, 99.6% of lines
and 99.5% of branches, mutants 96.7% / 90% with release 1.1's survivors (16,
92, 99). The sign-off extraction of the top equals release 1.1's but for its
date line, and the deck found 15 more stock markers (167,101) in the drawn
windows that hold the ECO lanes.

The project's checks on the assembled top, with the ECO lane's netlist and
sign-off extraction (``make own-checks-ipv6``):

================================  ===============================  ===============================
Check                             Release 1.1 (run 023)            Release 1.2
================================  ===============================  ===============================
flat timing func SS               setup +13.6 ps                   setup +13.4 ps
flat timing func FF               hold +2.3 ps, boundary +2.6 ps   hold +2.3 ps, boundary +2.6 ps
                                  at u_route                       at u_route
flat timing shift SS / FF         setup 644.7 ps, hold 16.3 /      the same
                                  2.3 ps
insertion SS / FF                 576.0 / 341.1 ps                 576.0 / 341.1 ps
skew SS / FF                      97.8 / 63.2 ps                   97.9 / 63.2 ps (SS margin 2.1)
hold buffers, whole design        7.12%                            7.11%
SLVT share, drop, channels        1.39%, 0.987%, 10.8 um           1.39%, 0.987%, 10.8 um
control-x                         PASS                             PASS (patched RTL)
scan shift lane / top             8,825 / 46,006 flops, 0 wrong    the same
testmode-run                      PASS                             PASS (patched RTL and bench)
check-views, port budgets         PASS at every level              PASS at every level
================================  ===============================  ===============================

The SS skew is set as before by the route's level-2 child memory clock
(478.2 ps) against a lane 3 egress register (576.0 ps); the ECO touched no
clock net, and the lane's new extraction moved those arrivals by less than
0.1 ps. The route's scan
shift was not run again, since its netlist is release 1.1's. The views of
release 1.2 and what changed in them are listed in the integration notes.

Last, ``make signoff-checks``, the part of ``make signoff`` after the sign-off
runs, ran on the working build with the make files of the commit that records
this run: the views of both releases, the own checks on the two tops side by
side (release 1.1's with every bad-input case refused, release 1.2's as
above) and the ECO's checks (``eco-top-unchanged``, ``eco-bench-frozen``,
their cases, and ``eco-drc-region``). It ended with exit 0 after 78 min, with
a CI run on the same machine beside it.

Open after this run: the release run of release 1.2; the frozen check and its
goals on the assembled top (``tool:``); DR-25 (the ID register does not name
the release); and the items carried from release 1.1 (the SS skew margin,
DR-19, DR-21, lane mutants 96 and 99 in the sign-off bench, the deck's drawn
windows, estimated memory power).
