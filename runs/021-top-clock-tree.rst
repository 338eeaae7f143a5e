Run 021: the top's register tree rebuilt to gain as the partitions' do
========================================================================

The flat FF hold miss of release 1.0 (-9.7 ps from ``out3_ready`` into
``g_port[3].u_egress.port_valid``) came from the top's own register tree:
strong LVT buffers on stages of 70 to 125 um, whose delay is mostly the wire
and gains only 1.44 to 1.54 from FF to SS, against 1.8 in the partitions'
compact RVT trees. This run rebuilt that tree and judged each idea at the clock
tree stage (the flow's trunk and mean messages, placement estimate), then on
the routed top in flat timing. Only the top was laid out again; the partitions
are release 1.0's. Thread counts were pinned (4 for the clock tree trials, 8 for
the full layouts, as the flow pins the top).

Trials at the clock tree stage
------------------------------

Each from release 1.0's placed top. ``ratio`` is the top registers' mean
arrival at SS over that at FF; ``FF-SS`` is the range, over the five
partitions, of each partition's offset against the top's mean at FF less that
at SS (0 is a tree that gains as the partitions' do).

==============================  ======  ======  ===========  ======  ==================
Tree cells, most wire between   Levels  Cells   Top mean     Ratio   FF-SS
                                                SS / FF
==============================  ======  ======  ===========  ======  ==================
LVT x12f to x24, none (1.0)     13      392     500 / 321    1.56    -43 to -22
RVT x4f to x16f, 40 um          30      653     1031 / 559   1.84    insertion 1,030 ps
RVT x4f to x16f, 100 um         14      473     587 / 331    1.77    +6 to +25
RVT x12f to x24, none           11      376     521 / 313    1.66    -20 to +5
RVT x12f to x24, 100 um         12      405     515 / 305    1.69    -11 to +9
RVT x12f to x24, 80 um          17      439     627 / 373    1.68    insertion 630 ps
RVT x6f to x24, 100 um          11      409     513 / 303    1.70    -11 to +10
==============================  ======  ======  ===========  ======  ==================

The last, the partitions' own cell sizes with at most 100 um of wire between
two cells, keeps the insertion of the tree it replaces and is the one built.
Stage by stage (``make clock-tree-levels-paddlefish``): the old tree's upper
stages gained 1.44 to 1.54 and its leaves 1.60 to 1.70; the new tree's upper
stages gain 1.59 to 1.67 and its gates and leaves 1.74 to 2.02.

Routed layouts, flat
--------------------

Flat timing in functional mode (``make flat-timing-func-SS`` and ``-FF`` with
the top's netlist and parasitics from the flow's extraction, the partitions on
sign-off's). Offsets are late derated arrivals, each group's mean against the
flat mean of 45,850 registers.

===========================  ===========  ===========  ===========  ===========
Layout                       A            B            C            E (final)
===========================  ===========  ===========  ===========  ===========
trunk aim                    -25, none    -40, trunk   as B         as B, count
                                          length                    nearest aim
flow margins on out_ready    +20 / -12    +20 / -12    0 / -9       0 / -9
routed hold ECO aim          0 ps         0 ps         0 ps         6 ps
flat setup at SS             +13.3        +22.4        +9.9         +7.2
flat hold at FF              +0.4         +0.2         +1.4         +1.4
worst boundary hold at FF    22.7         10.0         17.1         17.1
top egress offset SS / FF    -1.6 / 0.0   +4.8 / +6.0  -2.3 / +2.5  -2.3 / +2.5
insertion at SS              580.3        565.5        568.7        568.7
skew SS / FF, flops and      97.5 /       89.5 /       89.8 /       89.8 /
SRAMs                        31.9         51.6         52.2         52.2
===========================  ===========  ===========  ===========  ===========

Layout A put lanes 0 and 3 early and the route late at SS: the flow's
placement estimate times the trunks' wires at M5's figures while the router
gives them the tree's double-spaced rule, so each micron of trunk came 0.053 ps
earlier at SS and 0.039 ps at FF than estimated (lanes 0 and 3: 19.0 and 16.0
ps at SS over 268 and 290 um; lanes 1 and 2: 6.9 and 5.5 ps over 138 and 156
um; route: -0.7 ps over 19 um). Layout B takes that off and aims at -40 ps,
the mean of A's corrected partitions; its route came 16 ps earlier at SS and
the insertion margin grew from 19.7 to 34.5 ps, but its whole top tree came
out about 10 ps later than A's (the tree's first net routed at 31.0 fF against
27.5 fF), and its boundary hold fell to 10.0 ps.

Layout C derived the ``out_ready`` margins of the flow's constraints again from
B: flat read those paths 8.7 ps tighter on hold at FF and 3.7 ps looser on
setup at SS than the top alone (B: top alone 14.7 to 20.1 ps of hold and 18.6
to 29.4 ps of setup, flat 6.1 to 11.4 and 22.4 to 33.1). The margins went
from +20 ps on setup and -12 ps on hold to none on setup and -9 ps on hold.
The top's hold buffers fell from 12.1% to 10.5% of its own cell area.

Sign-off's slack check of the top (``--only slack``, its own extraction) then
read hold at FF -0.2 ps on C (``g_port[1].u_egress.skid_data[250]`` into
``g_main[7].held[26]``), where the flow's routed hold ECO had left +1.6 ps, and
-0.19 ps on a layout whose ECO aimed at 3 ps and left +3.4 ps (``u_arbiter``
into ``u_control.rdata_seen[67]``, scan input). Layout E aims the ECO 6 ps
inside the flow's view (22 delay cells, +6.1 ps), and sign-off's slack check
passes it: setup +7.2 ps, hold +2.3 ps. E also keeps the trunk delay count
nearest the aim, which a review of B asked for; on E's placement that count
was the same. E is the layout signed off in run 022.

Before and after
----------------

``make clock-offsets`` on release 1.0 (before, sign-off's extraction at every
level) and on layout E (after, the top on the flow's extraction). Offsets are
each group's mean clock arrival, midway between early and late, against the
flat mean of the 45,850 core clock registers; nominal has every derate at 1.0.

==============  ==============  ==============  ==============  ==============
Group           SS derated      SS nominal      FF derated      FF nominal
                before / after  before / after  before / after  before / after
==============  ==============  ==============  ==============  ==============
top ingress     -10.9 / -8.3    -10.8 / -8.2    +13.7 / -0.0    +13.7 / -0.0
top egress      -7.0 / -0.2     -6.9 / -0.1     +17.8 / +2.9    +17.8 / +2.9
top other       -1.6 / +7.7     -1.5 / +7.8     +22.7 / +8.8    +22.7 / +8.8
lane 0          -0.2 / -10.2    -0.3 / -10.2    +0.0 / -3.3     +0.0 / -3.3
lane 1          -0.1 / -1.3     -0.1 / -1.3     -6.7 / -3.8     -6.7 / -3.8
lane 2          +5.4 / +3.9     +5.4 / +3.8     -2.6 / +0.1     -2.6 / +0.0
lane 3          -4.6 / +9.2     -4.6 / +9.2     -2.3 / +8.6     -2.3 / +8.6
route           +11.5 / -4.1    +11.5 / -4.0    -7.3 / -12.0    -7.3 / -11.9
==============  ==============  ==============  ==============  ==============

The top's egress registers moved 24.8 ps against the flat mean from SS to FF
before, and 3.1 ps after; the ingress registers 24.6 and 8.3 ps.

Reference pin of the port budgets (derated early / late):

- before: SS ``u_lane0/u_egress.gen_entry[49].held[0]`` 447.2 / 528.2 ps,
  FF ``u_lane3/u_buffer.record[14]`` 268.9 / 311.9 ps;
- after: SS ``u_lane1/u_parser.early_exception_q[2]`` 450.5 / 529.4 ps,
  FF ``u_lane2/u_ingress.parse_beat2[242]`` 265.0 / 308.8 ps.

``out_ready`` window, worst setup slack at SS and hold slack at FF, derated:

==========  =================  =================
Port        before             after
==========  =================  =================
out0_ready  +13.2 / -5.1 ps    +16.9 / +22.0 ps
out1_ready  +29.1 / -3.0 ps    +7.2 / +16.4 ps
out2_ready  +11.9 / -6.0 ps    +25.7 / +11.5 ps
out3_ready  +8.1 / -9.7 ps     +34.6 / +17.2 ps
==========  =================  =================

The hold ECO still puts delay cells on six endpoints that ``out_ready`` reaches
(``beat_taken`` of ports 0, 2 and 3, ``beat_exception`` and ``port_valid`` of
port 3, ``lane_ready`` of port 1): the flow's view holds them to 9 ps inside
their budget, which the flat window needs, and a delay cell gives about 10 ps
at FF against the 11.5 ps that the tightest port keeps. None was taken out.

Files: ``build/offsets/before``, ``build/offsets/after_e``, trial folders under
``build/exp`` (not committed); the figures above are copied from their
``offsets.txt``, ``func-*.log`` and ``paths_func_*.txt``.
