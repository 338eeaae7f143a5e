Run 026: release 1.3's clock trim on release 1.2's top
======================================================

Release 1.2 met every target, but its SS skew across both levels was 97.9 ps
against the limit of 100 ps, less than the 9 to 11 ps that two routings of the
top's tree moved its registers (DR-19). Release 1.3 changes only the top's
clock distribution: the partitions are release 1.2's (the ECO lane in all four
places, release 1.1's route), the top's placement and function are release
1.2's, and its netlist is proved equal to the patched RTL.

Every figure below comes from this run, on the project's working build, with
the scripts and make files of the commit that records it. The start is release
1.2's top (``build/paddlefish_ipv6/final.def``, equal to release 1.1's top).

The stage
---------

``make finish-paddlefish-balance`` (the specification's clock plan, clock
trim):

1. ``signoff run signoff/paddlefish_ipv6.toml --only parasitics`` gives
   sign-off's extraction of the start (134 s);
2. ``make clock-offsets`` on it gives each group's offset before the trim
   (``build/balance/before/offsets.txt``);
3. ``flow/balance/measure.tcl``, flat at SS and at FF side by side, reads 64
   trunk swaps, the delay of an added ``BUFx4f`` in each threshold voltage
   (18.5 / 23.6 / 15.5 ps at SS, 10.5 / 12.3 / 9.5 ps at FF for LVT, RVT and
   SLVT) and 70 swaps of 35 top-tree cells whose cones hold one top group alone;
4. ``scripts/balance/plan.py`` picks the moves (``build/balance/plan/plan.txt``,
   about 3 minutes);
5. ``flow/balance/apply.tcl`` swaps the cells in place and adds the buffers
   after each trunk's head, routes their nets again, ``flow/balance/hold.tcl``
   runs the top's routed hold ECO again and ``flow/balance/fill.tcl`` puts the
   fill back; the flow's finishing stage writes the netlist and the GDS with
   both partitions merged (about 2 minutes in all).

The plan and what the stage did:

- 24 cells swapped in place to another threshold voltage (table below), which
  the frozen check counts as resized; no cell moved or removed;
- 7 delay buffers ``BUFx4f_SL`` added after the heads of lanes 0, 1 and 2
  and the route (2, 2, 1, 2), in free sites between x 337.9 and 340.1 um and y
  10.3 and 11.9 um beside the root;
- the hold ECO found 8 top register inputs short of its 6 ps margin in the
  flow's view (worst +3.5 ps), all scan inputs, six in the arbiter and two in the
  steering, and gave each an ``HB1xp67_ASAP7_75t_R`` (hold +6.1 ps, setup
  +12.9 ps in the flow's view);
- 103,577 fill cells came out and 103,559 went back; 18 stayed out under the
  new cells and 17 new ones fill the gaps around them;
- 96 nets have other wires than at the start: the 27 nets of the added cells
  and 69 neighbours that the router moved near the new pins
  (``scripts/eco/rerouted_nets.py``).

=========================  =========  ==========
Cell                       Before     After
=========================  =========  ==========
clkbuf_5_4_0_core_clk      BUFx10_R   BUFx10_L
clkbuf_6_3__f_core_clk     BUFx16f_R  BUFx16f_L
u_lane0_trunk_26682        BUFx16f_L  BUFx16f_SL
u_lane0_trunk_36683        BUFx16f_L  BUFx16f_SL
u_lane0_trunk_delay_06697  BUFx4f_L   BUFx4f_SL
u_lane1_trunk_16685        BUFx16f_L  BUFx16f_SL
u_lane1_trunk_26686        BUFx16f_L  BUFx16f_SL
u_lane1_trunk_delay_06698  BUFx4f_L   BUFx4f_SL
u_lane1_trunk_delay_16699  BUFx4f_L   BUFx4f_SL
u_lane1_trunk_delay_26700  BUFx4f_L   BUFx4f_SL
u_lane1_trunk_delay_36701  BUFx4f_L   BUFx4f_SL
u_lane2_trunk_16688        BUFx16f_L  BUFx16f_SL
u_lane2_trunk_26689        BUFx16f_L  BUFx16f_SL
u_lane2_trunk_delay_06702  BUFx4f_L   BUFx4f_SL
u_lane2_trunk_delay_26704  BUFx4f_L   BUFx4f_SL
u_lane2_trunk_delay_36705  BUFx4f_L   BUFx4f_SL
u_lane3_trunk_46694        BUFx16f_L  BUFx16f_SL
u_lane3_trunk_delay_06706  BUFx4f_L   BUFx4f_SL
u_route_trunk_06695        BUFx16f_L  BUFx16f_SL
u_route_trunk_16696        BUFx16f_L  BUFx16f_SL
u_route_trunk_delay_16708  BUFx4f_L   BUFx4f_SL
u_route_trunk_delay_26709  BUFx4f_L   BUFx4f_SL
u_route_trunk_delay_36710  BUFx4f_L   BUFx4f_SL
u_route_trunk_delay_46711  BUFx4f_L   BUFx4f_R
=========================  =========  ==========

Trials
------

- A first plan came from release 1.1's offsets table instead of the start's;
  its layout was built and its sign-off run stopped, and its plan (23 swaps, 6
  added buffers) is not the one that the make files give.
- The first trial of this plan added its buffers before each trunk's head,
  on the net that the shared buffer also drives to the top's tree: that net
  was routed again, and sign-off's extraction then put every top register
  about 3.4 ps later against the partitions than planned. The top's other
  registers came 10.0 ps after the flat mean at SS and 10.7 ps at FF, outside
  the 10 ps target, and the route 3 ps earlier. The stage now adds them after
  the head, and that net keeps its wires.
- The final layout below: the plan predicted each group's offset within 0.6 ps
  but the route's at SS (1.5 ps).

Offsets
-------

Each group's mean against the flat mean of all 45,850 registers, midway between
early and late, from ``make clock-offsets`` before (``build/balance/before``)
and ``make balance-offsets`` after (``build/balance/after``), both on sign-off's
extraction:

Each cell gives the offset before the trim, then after it, in ps; nominal has
every timing derate at 1.0.

===========  =============  =============  =============  =============
Group        SS derated     SS nominal     FF derated     FF nominal
===========  =============  =============  =============  =============
top ingress  -2.7 > -7.1    -2.6 > -7.0    +4.6 > -1.7    +4.6 > -1.7
top egress   +5.9 > +1.5    +6.0 > +1.6    +8.3 > +2.0    +8.4 > +2.0
top other    +15.6 > +6.6   +15.7 > +6.8   +15.4 > +7.1   +15.4 > +7.2
lane 0       -8.1 > +4.8    -8.1 > +4.8    -1.9 > +6.0    -1.9 > +6.0
lane 1       -4.4 > +0.4    -4.4 > +0.4    -6.1 > -0.6    -6.1 > -0.6
lane 2       +1.9 > -5.7    +1.9 > -5.8    -1.5 > -4.5    -1.5 > -4.5
lane 3       +9.8 > -2.1    +9.7 > -2.1    +8.8 > +0.1    +8.8 > +0.1
route        -11.2 > +5.2   -11.2 > +5.3   -17.5 > -7.5   -17.4 > -7.5
flat mean    496.4 > 500.9  495.7 > 500.2  292.2 > 298.5  291.8 > 298.2
===========  =============  =============  =============  =============

The port budgets' reference register after the trim is
``g_port[1].u_egress.skid_data[46]`` at SS and ``u_lane1/u_buffer.gen_entry[41].held[27]``
at FF, each midway within 0.1 ps of the flat mean. The ``out_ready`` window,
worst slack, setup at SS and hold at FF, derated:

============  ===============  ===============  ===============  ===============
Port          SS setup before  SS setup after   FF hold before   FF hold after
============  ===============  ===============  ===============  ===============
out0_ready    25.1 ps          20.9 ps          13.5 ps          19.6 ps
out1_ready    13.4 ps          9.2 ps           6.8 ps           13.0 ps
out2_ready    35.7 ps          31.5 ps          4.7 ps           10.8 ps
out3_ready    42.1 ps          37.9 ps          9.7 ps           15.8 ps
============  ===============  ===============  ===============  ===============

The flat mean moved 4.4 ps later at SS and 6.4 ps at FF, and the budgets with
it: the ``out_ready`` setup at SS loses that much and its hold at FF gains it.

Clock arrival
-------------

The late arrival of every partition clock port and SRAM clock pin, derated, at
SS and FF, before and after: ``runs/026-clock-arrival-before.csv`` and
``runs/026-clock-arrival-after.csv`` (written by
``scripts/signoff/clock_arrival.py`` from the flat runs' arrival tables). The
partition clock ports:

=========  =============  =============  =============  =============
Port       SS before      SS after       FF before      FF after
=========  =============  =============  =============  =============
u_lane0    199.0 ps       217.3 ps       129.3 ps       144.3 ps
u_lane1    203.1 ps       212.7 ps       124.8 ps       137.2 ps
u_lane2    209.8 ps       206.1 ps       129.7 ps       133.0 ps
u_lane3    218.1 ps       210.0 ps       140.8 ps       138.2 ps
u_route    174.2 ps       196.5 ps       102.2 ps       119.3 ps
=========  =============  =============  =============  =============

==================  =========  ===================  ===================
Figure              Target     Before (release      After
                               1.2, run 024)
==================  =========  ===================  ===================
insertion SS        600 ps     576.0 ps             586.1 ps
insertion FF                   341.1 ps             341.3 ps
skew SS             89 ps      97.9 ps              85.8 ps
skew FF             63.2 ps    63.2 ps              46.1 ps
==================  =========  ===================  ===================

At SS the skew runs from the route's level-2 child SRAM tap (500.3 ps) to the
route's ``u_config.g_staging[6].staged[24]`` (586.1 ps), the route's own
spread; at FF from the route's VRF table tap (295.2 ps) to the top's
``u_control.cfg_wdata[21]`` (341.3 ps).

Trunk stages
------------

``make build/balance/stages.txt`` gives each trunk stage's delay at SS and FF
before and after, flat on sign-off's extraction; the specification's clock plan
gives them by kind of stage. In short: the repeater stages are wire-bound and
gain 1.34 to 1.50, the delay buffers cell-bound and gain 1.60 to 1.91; the
whole trunks gain 1.50 to 1.55 (lanes) and 1.65 (route) after the trim, 1.53
to 1.71 before.

Flat timing
-----------

``make own-checks-balance``: the three levels' netlists with sign-off's
extraction of each, linked and timed flat, one mode and corner a session:

======================================  ===================  ===================
Figure                                  Release 1.2          Release 1.3
                                        (run 024)            (run 026)
======================================  ===================  ===================
func SS setup                           +13.4 ps             +9.2 ps
func SS hold                            +16.3 ps             +16.3 ps
func FF hold                            +2.3 ps              +4.4 ps
func FF setup                           +152.1 ps            +145.6 ps
shift SS setup / hold                   +644.7 / +16.3 ps    +644.7 / +16.3 ps
shift FF hold                           +2.3 ps              +4.4 ps
boundary hold at FF, least (partition)  +2.6 ps (route)      +12.7 ps (lane 3)
boundary hold at FF, route              +2.6 ps              +17.9 ps
boundary setup at SS, least             +124.4 ps (lane 1)   +119.1 ps (lane 1)
======================================  ===================  ===================

The worst setup path at SS is the same in both, ``out1_ready`` into the clock
gate of ``g_port[1].u_egress.g_main[6]``: the input budget counts from the
register at the flat mean, which the trim moved 4.4 ps later, while that gate's
clock stayed. The worst hold path at FF is now a scan input in the arbiter,
``u_arbiter.g_lane[1].u_queue.g_entry[3].stored[4]`` to
``u_arbiter.g_lane[0].u_queue.read_pointer[1]``, in the arbiter's branch of
the tree, two of whose cells the trim made LVT; release 1.2's worst,
``u_arbiter.g_lane[3].taken[43]`` to ``u_control.rdata_seen[124]``, is no
longer the worst. The hold ECO after the trim brought the flow's view to +6.1 ps,
its margin of 6 ps, as the top's own hold ECO does.

Own checks
----------

``make own-checks-balance`` on the trimmed top with the ECO lane and the route,
each on sign-off's extraction: flat timing in both modes at SS and FF (above),
clock arrival PASS, four-state control outputs PASS, scan shift PASS at every
level (46,006 flops on 12 chains at the top, 0 wrong bits), the test enables'
run PASS and the views' check PASS (3 levels, 2 modes, SS and FF, from
``make views-balance``). Layout budgets failed in that run on the top's drop
alone, because the sign-off run had not yet written its report; run again once
it had: PASS, with the drop 0.987% (top and worst partition), hold buffers
7.11% of the whole design's cell area, SLVT 1.41% of its cells, utilization
53.96% and 51.36%, and channels of 10.80 to 10.82 um. ``make balance-targets``,
release 1.3's own targets on the offsets and the flat arrival tables: PASS;
``make balance-targets-case`` refuses the first trial's offsets.

Sign-off
--------

``signoff run signoff/paddlefish_balance.toml`` (``make
signoff-paddlefish_balance``), configuration ``signoff/paddlefish_balance.toml``
with release 1.2's top as the frozen start, on the working build::

  SIGNOFF FAIL paddlefish_balance (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check failed because ``runs/signoff.csv`` had no row for the new
configuration (the command asks for one run with ``--record``); every other
check passed. A second whole run on the same layout, ``signoff run
signoff/paddlefish_balance.toml --record -j 7`` into a folder of its own, wrote
the configuration's figures to ``runs/signoff.csv`` (72 minutes)::

  SIGNOFF PASS paddlefish_balance: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal the first run's but the bench's run time. The table and
figures below are the first run's.

=========================  ===============  ===============  ==================
Figure (sign-off)          Release 1.2      Release 1.3      Bound
=========================  ===============  ===============  ==================
Setup slack at SS          +7.2 ps          +9.9 ps          not negative
Hold slack at SS           +16.3 ps         +16.3 ps         not negative
Setup slack at FF          +142.5 ps        +143.4 ps        not negative
Hold slack at FF           +2.3 ps          +4.5 ps          not negative
Cell area                  4,872.2 um2      4,873.5 um2
Placed cells               35,241           35,256
Power                      7.07 mW          7.12 mW
Static drop                0.531%           0.531%           1.5%
Lines / branches covered   99.6% / 99.5%    99.6% / 99.5%    90%
Mutants, all / control     96.7% / 90%      96.7% / 90%      85% / 70%
=========================  ===============  ===============  ==================

The top's sign-off timing reads the partitions through their timing views; the
flat figures are the own checks' above. The frozen check and the goals:

==================  =====  =====  ==============================================
Figure              Value  Goal   Reason
==================  =====  =====  ==============================================
``cells_added``     15     15     7 trunk buffers and 8 hold cells
``cells_moved``     0      0      added cells take free sites only
``cells_removed``   0      0      the fill under the added cells is not counted
``cells_resized``   24     24     the plan's swaps, each in place
``nets_rerouted``   96     96     27 of the added cells, 69 neighbours moved
==================  =====  =====  ==============================================

``frozen`` passed its six items: ports, logic, placement, pins, pin order and
outline. The first run's configuration bounded ``cells_added`` at 16, written
before the final trial; the run with ``--record`` had the committed bound of
15, and its goals passed too. ``equiv`` proved
the trimmed netlist equal to release 1.2's synthesized patched top (6 of 6),
and ``rtl`` proved it equal to the patched RTL (6 of 6). ``drc`` ran the deck
on 286 of the die's 1,428 windows, as the command draws them, with no marker
from a judged rule; ``lvs`` traced the GDS's metal to the cells' pins.

.. image:: 026-paddlefish-balance.png
   :width: 600

The picture shows the trimmed top's cells (grey) with the five trunks and
their added delay buffers marked (yellow), from the root beside the
``core_clk`` port in the middle of the south strip to each partition's clock
pin (``make picture-balance``).

Open
----

- The release run of release 1.3, in a fresh clone with ``--release``, is not
  made in this run, and ``lane_ipv6`` and ``route`` were not judged again
  here: their layouts and sign-off runs are those of runs 024 and 023.
- The offsets keep 2.5 ps of the 10 ps target at the tightest group (the route
  at FF); the 9 to 11 ps that two routings of the top's tree moved its
  registers (DR-19) would break them, though not the skew.
- The route's offset differs by 12.7 ps between SS and FF: its tree gains the
  most, and no cell stage of its trunk gains as little as it would need
  (DR-21).
- Setup at SS through ``out1_ready`` into the egress clock gates is +9.2 ps,
  down from +13.4, since the budgets count from the flat mean.
- The top's own hold-buffer share, counting every delay cell
  (``make layout-budgets``), is 11.54% against 11.53% in release 1.2: the
  trim's 8 hold cells add 0.6 um2. The flow's report, which counts only the
  flow's own hold buffers, gives 10.5% for both.
- The plan's prediction missed the route's offset at SS by 1.5 ps; the cause
  was not traced.
