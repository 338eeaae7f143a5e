Run 017: closure passes a to e, by class of miss
================================================

Five layouts of the top (a to e) and one of the route, each judged by
``signoff run --only parasitics,slack,clocks`` and by the project's flat
timing at SS and FF; the lane's layout is the one signed off in run 014 and
came out unchanged. Flow: 8 cores for the top, 4 for each partition. The
whole sign-off of the pass that closed is run 018.

DRC at the top (M4.W.3 over the route's VRF table)
--------------------------------------------------

Before (run 014)::

  fail rule/M4.W.3: 248 of 'M4 vertical width may not be an even integer multiple of its minimum width'
        at (348.96, 25.56) in paddlefish, ...

Cause: the VRF table's M5 straps were 0.312 um wide, so each M4-M5 via array
drew an M4 shape 0.096 um tall over the table's pin bars. Fix: the table's
straps take the macros' width again (0.12 um) at twice the density (0.54 um
pitch), so that each M6 strap meets twice the cuts. The route's drop, judged
by ``--only ir`` on the new route layout, is 0.456% (at most 0.5), with the
worst cell at the north edge (36.2, 172.5), not over the table; with the
narrow straps at the macros' pitch it had been 0.59%.

Windows: a level's DRC runs on a sample of 10 um windows, 36 of them or a
fifth, whichever is more. The route's run 014 drew 51 of 252, none over the
table; the top's drew 286 of 1,428 and found the markers. What the sample leaves
out is unchecked by that level's run. As a look at the table alone, the flow's
KLayout deck was run on a 23 x 12 um clip of the new route GDS around the
table: no M4.W.3 marker; the other markers there are the deck's stock rules
and cells cut by the clip. That clip run is no sign-off. The top's whole run
(run 018) judges its own windows.

Constraints that depended on the environment
--------------------------------------------

``constraints/paddlefish.sdc`` no longer tests the flow's environment. The
false path from ``scan_en`` and ``test_mode`` to the fabric clock, which only a
view with ``scan_en`` free has, moved with its reason into
``constraints/paddlefish_flow.sdc``, which sources the mode constraints and
which only the layout flow reads (its ``SDC_FILE``). Sign-off reads
``mode_func.sdc`` and ``paddlefish.sdc`` as before. The same file holds the
margins on ``out_ready`` described under flat timing.

The flow's final report and sign-off
------------------------------------

Before: the flow's final report read -22.8 ps on the egress-to-output paths
where sign-off met them. Two differences were found and removed:

- The technology LEF gives the cut layers no resistance, so the flow's
  extraction left every via out; sign-off's extraction sets each cut's
  resistance. ``flow/final_rc.tcl`` now sets the same figures before the
  flow's extraction, at every level, so the partitions' views also carry them.
- The final report read the layout flow's constraints, with ``scan_en`` and
  ``test_mode`` free; it now reads the functional mode's files, as sign-off
  does.

After (flow's final report against sign-off's slack check, same layout):

========  ==================  ==================  ==================  ==================
Pass      setup SS            hold SS             setup FF            hold FF
========  ==================  ==================  ==================  ==================
a         +12.0 / +16.8       -6.7 / -6.2         +154.9 / +154.7     -16.2 / -18.3
c         +20.8 / +27.6       +22.4 / +26.1       +159.2 / +156.6     +9.2 / +3.5
========  ==================  ==================  ==================  ==================

The route (pass a): setup at SS +40.1 / +44.8, hold at FF +5.8 / +3.3. The
two readings are within 7 ps on every figure.

Clock arrival
-------------

Before (run 015): skew 110.7 ps at SS over the flops alone, 36.5 ps at FF. The
check now takes every flop and every memory clock pin of both levels; on the
run 015 layout that reads 110.7 ps at SS and 47.1 ps at FF (the route's VRF
table is the earliest sink at FF).

Trace, from the flat runs: a partition's own tree is built of small cells and
gains 1.79 times from SS to FF (lane 308.6 / 171.8 ps); the top's tree and the
trunks, long wires driven by strong cells, gain about 1.57 times (the top's
mean 500.4 / 318.7 ps in run 015). Balanced at SS, a partition therefore
comes about 24 ps early at FF. Run 013 had aimed the partitions 25 ps late at
SS from one corner. Three more causes showed in pass a:

- The clock port's board driver (BUFx2) drove the port's net directly. Each
  delay buffer added at a trunk head lightened that net and sped the whole top
  tree up: its mean fell 14 ps at SS between the balancing and the end of the
  stage, so the partitions came that much later than aimed.
- The placement estimate of the top's long clock wires differs from the routed
  layout, putting the partitions about 15 ps early at SS and 10 ps at FF
  against the flat run (pass b, after the first fix).
- The aim used SS only.

Fixes: a buffer beside the port takes the port's net alone, so that later
cells on the tree leave its timing as measured; each partition's trunk is
delayed until its offsets at SS and FF add up to -25 ps (the estimate's bias,
measured in pass b), and the top's root waits only while a bare trunk comes
later than that. The route's late registers (+42 ps over its own mean) and the
memories' early taps set the rest of the spread.

=====  =================  =================  ===========================  ============================
Pass   skew SS            skew FF            insertion SS (limit 600)     partitions against the top
=====  =================  =================  ===========================  ============================
015    110.7 (FAIL)       47.1               589.1                        SS +36 to +54, FF -9 to +8
a      101.4 (FAIL)       41.1               579.9                        SS +23 to +39, FF -16 to -7
b      96.5               38.4               578.3                        SS +23 to +38, FF -8 to +2
c/d    87.9               62.8               579.0                        SS +3 to +19, FF -28 to -18
=====  =================  =================  ===========================  ============================

Figures are late, derated arrivals of the flat runs (ps); passes c and d share
their clock tree.

Hold repair at the top
----------------------

Before: the top's hold buffers were 22.7% of its own cell area in run 007 and
22.7% again in pass c (1,274.8 of 5,610.1 um2). Trace: 8,363 were inserted when
the tree was built and 8,794 at global routing, where 2,285 endpoints missed
hold by 1.4 ps on average and the repair spent its whole allowance, about 5,500
buffers of it while the total negative slack stood still. The global router's
estimate put the top's clock tree later at FF than routing did: for one
lane-to-egress path the capture clock read 356.9 ps at global routing, 327.5 ps
when the tree was built and 307.8 ps routed, so the buffers bought hold that
routing gave back (that path ended 115 ps over its requirement). Fix: no hold
repair at global routing at the top (``flow/paddlefish/grt_hold.tcl``), with
the setup repair there keeping the hold buffers; hold is repaired once the
tree is built, and after routing a scripted ECO on the routed database
(``flow/paddlefish/hold_eco.tcl``) puts delay cells at the D pins still short
on extracted wires, where their setup slack allows, and routes only their nets
again.

After (pass d): the top's hold buffers 648.2 um2, 12.9% of its cell area; the
ECO found 12 inputs short (worst -18.1 ps) and left hold +0.9 ps in the flow's
view; the flow's final report reads setup +10.9 ps at SS and hold +4.9 ps at
FF. The lanes' share is 6.6% and the route's 2.9% (their final reports); the
whole design's is given by the layout budgets check in run 018.

Flat timing
-----------

Before (run 015): setup -19.5 ps at SS from ``out1_ready`` into
``g_port[1].u_egress.beat_exception``, hold -0.6 ps at FF from ``out2_ready``
into the same flop. Trace (pass a, sign-off and flat reports): the path is
``out_ready`` through its input buffer, an AND3 (and an AND2 for
``beat_exception``) into the flop, 37 ps at FF. The port's budget counts from
the register at the mean arrival of the level's registers: in the top's own
view the top's registers; in the flat view every register of both levels,
nine tenths of them inside the partitions. The partitions' offsets against
the top (above) move that reference later at SS and earlier at FF, and the
window of these few endpoints (``beat_taken``, ``beat_exception``,
``skid_valid``, ``port_valid``, ``lane_ready`` of each egress port) narrows by
as much. Since the offsets differ by about 35 ps between the corners (the
trees' gains above), that loss is about 30 ps whatever the aim.

Fixes: the flow's own constraints hold ``out_ready`` that much inside its
budget (max 660 ps, min -28 ps, from the flat runs of passes c and d), and the
hold ECO settles what the repairs before routing leave.

=====  ==============================  ===================================
Pass   flat setup SS                   flat hold FF
=====  ==============================  ===================================
015    -19.5 out1_ready -> beat_exc.   -0.6 out2_ready -> beat_exception
a      -10.1 out0_ready -> skid_valid  -28.3 out3_ready -> beat_taken
c      +19.0                           -15.4 out3_ready -> port_valid
d      +8.1                            -9.7 out3_ready -> port_valid
=====  ==============================  ===================================

Every partition boundary met setup and hold in every pass (worst boundary hold
35.5 ps at SS in pass a).

Hold margin
-----------

Sign-off's hold at FF: lane +4.4 ps (run 014, unchanged layout), route +3.3 ps
(pass a), top +3.5 ps (pass c), each after the 8 ps uncertainty.
