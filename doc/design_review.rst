Design review
=============

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it and worked concrete cases through it. Each row
gives the failing case that was shown, its severity, the fix now in the plan and
in :doc:`spec`, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With registered macro inputs and outputs the session, rule and route
       chain came to 48 or 49 cycles against the cap of 48.
     - serious
     - Level-1 root at the VRF's own index, so the VRF and level-1 bitmap reads
       overlap; six-cycle levels with a two-cycle population count; one short
       select after a read; the header read ahead of its response; route table
       accesses carry their address on the request bus. The schedule ends in
       cycle 38.
     - bench ``latency`` (``latency_cycles``, at most 48), with and without a
       route table write in flight
   * - DR-2
     - At full load each route table access took a request slot that no idle
       slot ever drained, so latency grew by a cycle for each access.
     - minor
     - The top makes up each taken slot by holding one lane's ``in<i>_ready``
       low for one packet slot, the waiting lane that the round robin would
       serve last.
     - bench ``routeslots``: a route write every 1,000 cycles at full rate; in
       the second half of each interval no latency above the largest before
       the writes, so no lasting backlog; accepted headers counted
   * - DR-3
     - At full rate the next header's beat 1 replaced the current one before
       the walk had found the inner offset.
     - minor
     - Two header registers in ``lane_ingress``, one filling while the other is
       parsed and realigned.
     - bench ``backtoback``: alternating headers with and without a PDU Session
       Container, distinct inner headers
   * - DR-4
     - A core reset during a rule-store write left HREADYOUT low for good; a
       fabric reset alone made the next access complete early with stale data.
     - serious
     - A reset of either domain resets both bridge halves; each half starts
       with its view of the other "in reset"; an access in flight ends with
       ERROR, wholly applied or not at all; resets last at least 16 fabric
       cycles.
     - bench ``bridgereset``: each reset alone and both together in every
       fabric cycle of a rule read, and the fabric reset alone under full
       traffic; ``resetrandom``: the same in every cycle of a rule write, from
       a random start state; each followed by an access in the first cycle
       after release
   * - DR-5
     - A core reset after beats 0 and 1 misframed the lane for good, and a ready
       flop that fell only on reset took a beat that the reset then dropped.
     - serious
     - ``in<i>_first`` marks beat 0 and the lane ignores beats until one carries
       it; every ready is low from the cycle before its logic enters reset.
     - bench ``corereset``: reset at each beat position, next 100 results
       against the model
   * - DR-6
     - An extension length that put the inner header at byte 112 read beyond
       the window, and one at byte 128 wrapped a 7-bit offset to byte 0.
     - serious
     - The inner header starts at byte 108 at the latest and ends inside the
       outer length; a zero-length extension is an exception; offsets are 12
       bits wide.
     - bench ``exceptions``: extension lengths totalling 17, 18, 22 and 255
       words, a length of 0, a chain of five, outer length one byte short
   * - DR-7
     - A packet 20 cycles after release hit a session left from before the
       reset, and an AHB write 11 cycles after release was wiped by the clear.
     - minor
     - The clear counts as part of reset: ``in<i>_ready`` stays low and table
       accesses get ERROR until it ends.
     - bench ``corereset``: full session table, reset, then a packet and a
       write in the first cycle after release
   * - DR-8
     - Asynchronously asserted synchronizers fed synchronous resets, so the
       first edge could go metastable, and the flops could not be scanned.
     - minor
     - Plain two-flop synchronizers (``sync_2ff``) for both resets, scanned like
       every other flop.
     - sign-off crossings check on the reset synchronizers; bench
       ``resetrandom`` sweeps the reset phase against both clocks
   * - DR-9
     - Mask, adder tree, base and final add of the population count took about
       1,026 ps at SS against 1,000 ps.
     - serious
     - A two-cycle count inside six-cycle levels, with room for a third.
     - route placed at SS; the path from the partial-count register to the
       child address flop is read in run 003 (+62.6 ps)
   * - DR-10
     - A column of bitmap, child, bitmap and child arrays is 177.6 um tall in a
       175 um partition.
     - serious
     - Bitmaps along the outer edge and child arrays in an inner column on each
       side, with the level logic in a channel between.
     - route floorplan and placement (run 003), the early sign-off run and the
       project's floorplan check
   * - DR-11
     - Session address at 1, read at 2, register at 3 and rule addresses at 4 to
       7 put the select at 10 rather than 9.
     - minor
     - Folded into the schedule of DR-1.
     - as DR-1
   * - DR-12
     - Each session way moves the total by about 1%, so the parameter can
       hardly steer the size, and 5 or 6 ways do not fit the west column.
     - minor
     - Stated in the plan; ``SESSION_WAYS`` stays at 4 unless the first
       synthesis shows another value nearer the planned size.
     - cell count of the first synthesis, recorded with the chosen value of 4
       in run 001
   * - DR-13
     - At FF, 5% OCV on about 225 ps of non-common clock adds about 22 ps on
       some 3,000 boundary bits; with scan this costs about 6% of cell area in
       hold buffers.
     - minor
     - Hold signed off with 5% OCV at SS and FF; boundary registers within about
       30 ps of each other; the hold-buffer share counted against the 10% cap.
     - flat FF timing with derates after hold repair, hold-buffer share reported

A second reading of the plan against the requirements worked five more cases
through it, without running anything. Each was then run on the design as it
stood. The bench prints a line for each, starting with ``CASE1`` to ``CASE5``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-14
     - A VRF in use could not change its root node. The child base in the VRF
       entry and the level-1 bitmap of node ``v`` are separate accesses, and
       either order pairs an old base with a new bitmap or the reverse for the
       lookups between them, so a packet to a prefix that never changed reads
       another prefix's child.
     - fixed
     - A root entry of nine words: the level-1 bitmap of node ``v`` staged in
       words 0 to 7 and the VRF entry as word 8, whose write enters both
       memories in one table slot. Both are read in the same cycle, so latency
       does not change.
     - bench ``routeslots``, ``CASE1``: a new prefix added under traffic to
       two others in the same root node, every header checked against the
       tables as before or after the slot; ERROR for a root read and for words
       9 to 15
   * - DR-15
     - A header paused between beats 1 and 2 while software moved its session
       to another rule list and gave the freed list to another session could
       be matched against that session's rules, if the rule reads waited for
       the last beat.
     - already handled
     - The session way and the four rules of its list are read in the cycles
       after beat 1, with no table access between them, and held until the
       header is complete; stated in the specification's ordering section.
     - bench ``routeslots``, ``CASE2``: a 2 us pause with the session and both
       lists rewritten in it; the header shows its session's old rules
   * - DR-16
     - Holding ``ahb_hreadyout`` low while the core is in reset cannot refuse
       an address phase that another slave's ready completes: the write would
       be lost and later answered OKAY, and a long reset would stall the bus.
     - already handled
     - The slave keeps ``ahb_hreadyout`` high with no data phase of its own
       open, takes every address phase, and ends an access that needs the core
       with ERROR: after one wait state in reset, and while the tables clear
       after the wait states of an error of the control decode (AHB-Lite slave
       in the interface).
     - bench ``corereset``, ``CASE3``: accesses through a 2,000-cycle core reset
       and the clear after it, with ``ahb_hready`` from another slave's data
       phase; a monitor in every run that ``ahb_hreadyout`` is never low
       without a data phase of this slave
   * - DR-17
     - A child entry without a way to say that no next level exists would
       send a lookup on from a leaf to node 0 of the next level, which holds
       another prefix.
     - already handled
     - The child entry has ``node_valid`` (bit 33); a clear bit ends the
       lookup at that level.
     - bench ``routeslots``, ``CASE4``: a level-1 leaf with node and base 0
       beside a level-2 prefix in node 0
   * - DR-18
     - If either side of a partition boundary acted on a registered copy of
       the other's ready, beats launched in the cycles before it could react
       would be lost or sent twice.
     - already handled
     - Both sides act on the other's flop output in the same cycle, so a beat
       crosses only at an edge with valid and ready both high; stated in the
       specification's partition interfaces.
     - bench assertions in every run on the chip's ingress and egress
       handshakes; ``backtoback``, ``CASE5``: full rate with rule-store holds
       and random egress stalls, headers in and results out counted per lane.
       The partitions' own boundaries are seen only through the chip's ports.

The top register tree of release 1.1 (the specification's clock plan, top
register tree) was read by a reviewer who had no part in it, with the
requirements and two trial layouts of the top. The reviewer worked the
``out_ready`` window at both corners, skew over every flop and SRAM pin,
insertion, hold at every partition boundary and the hold-buffer share through
them, measured each in flat timing, and reported the faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-19
     - Two routings of the same tree put every top register 9 to 11 ps apart:
       the tree's first net, about 200 um in two branches, routed at 27.5 fF
       in one and 31.0 fF in the other. The trunks' aim of -40 ps, set from
       one routing, left the top 7.7 ps after the flat mean in the other, the
       arbiter, steering and control decode up to 23.5 ps after it at SS, and
       132 partition-output endpoints under 20 ps of hold at FF.
     - restated
     - Release 1.3 trims the trunks and two cells of the top's tree on the
       routed top from sign-off's extraction (run 026), and adds its buffers
       after each trunk's head so that the shared first net keeps its wires: a
       trial that routed that net again put the top 3.4 ps later against the
       partitions than planned. The SS skew, 85.8 ps, is now the route's own
       spread, 18.7 ps inside of which the top's registers lie, so a shift of
       the top by 11 ps leaves it; the group offsets, with 2.5 ps to spare,
       would not hold through such a shift, and each layout keeps being judged
       by its own offsets. Not done: the first net split into short branches.
     - ``make clock-offsets`` and flat timing on every layout; run 021 gives
       both trials and the final layout, run 026 the trim's trial and
       ``make balance-offsets`` on the trimmed top
   * - DR-20
     - One trunk delay buffer moves a partition's summed offset by 27 to
       32 ps, and the flow assumed 22 ps for the first: lane 3 went from 12.3
       ps under the aim to 19.5 ps over it. One buffer more or less on a trunk
       moves the SS skew across the 100 ps limit (89.5 ps in the trial).
     - fixed
     - The first step is assumed at 28 ps, and a last buffer that leaves the
       trunk farther from the aim than before is taken out again.
     - the flow's trunk messages in the clock tree stage; the clock-arrival
       check's skew at SS and FF
   * - DR-21
     - The trunks are still ``BUFx16f_L`` on stages of 55 to 88 um and gain
       1.46 to 1.53 from SS to FF, and the register tree's first two routed
       stages 1.49 and 1.55, so one aim on the sum of the two offsets leaves
       partitions about 8 ps apart between the corners (lane 0 -20.5 / -12.4
       ps, route -13.7 / -21.1 ps in the trial).
     - restated
     - Run 026 measured the whole paths: from the shared buffer the top's
       register tree gains 1.63, the partitions' trees 1.80 and 1.81, so a
       partition matches the top at both corners only where its trunk gains
       about 1.43 (lanes) or 1.38 (route), less than any cell stage (1.60 as
       SLVT to 1.91 as RVT) and about what the wire-bound repeater stages gain
       (1.34 to 1.50). RVT trunks would widen the split. Release 1.3 lowers
       the trunks' gain with SLVT cells (lanes 1.50 to 1.55, route 1.65) and
       aims SS and FF apart by a plan over both corners; the route keeps a
       split of 12.7 ps (+5.2 ps at SS, -7.5 ps at FF against the flat mean).
       Boundary hold at FF is +12.7 ps at the least (lane 3), +17.9 ps at the
       route. The reviewer of release 1.3 measured the wire between repeaters
       at 1.01 to 1.02 (one set of RC rules serves both corners; 30.0, 15.1,
       18.2, 29.3 and 1.5 ps of wire at SS on lanes 0 to 3 and the route) and
       proposed RVT delay buffers where a partition must move later; not done,
       since a higher trunk gain moves the paths away from the top's 1.63.
     - flat boundary reports at SS and FF; ``make clock-offsets`` and ``make
       balance-offsets``; ``make build/balance/stages.txt``
   * - DR-22
     - The clock plan's limits table, the pins that set the skew and the
       flow constraints' comment on the flat mean still gave run 018's
       figures, and the level count counted the root and its delay buffers.
     - fixed
     - The specification and the flow constraints take their figures from
       run 021's final layout.
     - run 021
   * - DR-23
     - The flow's hold margin on ``out_ready`` carries the flat window: the
       trial met flat hold there by 6.1 ps with a margin of 12 ps, while the
       flow's own final view read -1.5 ps. Removing the margin on the
       proposal's reasoning would bring the miss back. The setup margin of
       20 ps was no longer needed.
     - fixed
     - The margins are derived from the final tree: flat reads these paths
       8.7 ps tighter on hold at FF and 3.7 ps looser on setup at SS than the
       top alone, so the flow holds 9 ps of hold margin and none on setup.
     - flat timing ``chip inputs`` at FF and SS; the out_ready window of
       ``make clock-offsets``

Release 1.2's exception INNER_IPV6 (the specification's outer header checks
and result sideband, and the interface's ports) was read by a reviewer who had
no part in it, with the requirements, the RTL patch and the downstream RTL.
The reviewer worked version 6 with every low nibble, version 6 behind
INNER_BOUNDS, EXT_CHAIN, EXT_LENGTH, TRUNCATED and codes 2 to 4, version 6 on
a session miss and on a session whose rules would match, the old versions as
regression cases, the egress beat, the route request and the counter through
the text and through small simulations of the patched parser, found each of
those sound in the RTL, and reported the faults below, all in the text. The
patched bench runs are those of ``eco/inner_ipv6_bench.patch`` on the patched
RTL (``make eco-bench``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Status
     - Fix
     - Covered by
   * - DR-24
     - The INNER_IPV4 row read "bits 7:4 are not 4, or bits 3:0 are below 5,
       and bits 7:4 are not 6", which can be grouped two ways: read as "A or
       (B and C)", inner byte 0x65 meets both codes 8 and 12.
     - fixed
     - The row gives "bits 7:4 are neither 4 nor 6, or bits 7:4 are 4 and
       bits 3:0 are below 5", and the INNER_IPV6 row stands beside it.
     - ``exceptions``: every inner byte 0x00 to 0xff on a session whose
       catch-all rule matches, each result from the model
   * - DR-25
     - Nothing at the ports or registers names the release: ID reads
       0x5046_0100 in releases 1.0, 1.1 and 1.2, so software that must serve
       more than one release cannot know whether an inner version of 6 gives
       code 8 or code 12.
     - open
     - The specification and the interface say that ID does not name the
       release and that such software treats codes 8 and 12 alike for an inner
       version of 6. A new ID value would change the top's RTL, outside the
       lane's ECO, and is not done.
     - the specification's text only
   * - DR-26
     - Where code 12 ranks against codes 9 to 11 was only implied: the table
       listed it after 11, and the package constant stood after
       RULE_ACTION under the comment "highest priority first", while the RTL
       gives 12 ahead of 9, 10 and 11 (version 6 on a session miss gives 12).
     - fixed
     - The INNER_IPV6 row follows the INNER_IPV4 row and says that it ranks
       with code 8, below codes 1 to 7 and above 9 to 11; the RTL patch puts
       the constant after INNER_IPV4 with a comment that says so.
     - ``exceptions``: version 6 on 16 session misses, and on sessions that
       give no rule, a rule of action 2 or 3 and a drop
   * - DR-27
     - "No field of an IPv6 header is read" holds for the result only: the
       lane still reads inner bytes 9 and 12 to 19 into the rule compare,
       and the result then masks them.
     - fixed
     - The specification says that no inner byte but byte 0 changes the
       result for code 12 against code 8.
     - ``exceptions``: version 6 on sessions whose rules would match the
       bytes read as IPv4, with vrf, rule and next hop zero

Release 1.3's clock trim (the specification's clock plan, clock trim) was read
by a reviewer who had no part in it, with the requirements, the trim's
scripts, the plan, the offsets before and after, the flat timing of the
trimmed top and its sign-off run. The reviewer measured arrival and slew along
the shared root, the trunks and the swapped cells, traced every path into and
out of the two swapped cells' cones, and found sound: the after-table against
the plan (within 1.5 ps, the route at SS), the one-at-a-time swaps against the
whole trunk (within 0.9 ps), the added buffers' stages (14.9 to 15.3 ps at SS
against 15.5 measured), the top-tree swaps (-10.16 and -5.88 ps against -10.19
and -6.03), setup into the cones at SS (106.4 ps or more) and hold out of them
at FF (4.4 ps or more), and the flat mean's move and the ``out_ready`` window.
The faults:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Status
     - Fix
     - Covered by
   * - DR-28
     - No check held release 1.3's own targets: the clock-arrival check
       bounds the skew at 100 ps, the offsets summary fails only on missing
       rows, and the goals count cells and nets. The first trial, with the
       top's other registers 10.0 ps after the flat mean at SS and 10.7 ps at
       FF, passed every check that it reached.
     - fixed
     - ``make balance-targets`` holds every group within 10 ps of the flat
       mean at SS and FF, the skew at 89 ps at SS and 63.2 ps at FF and the
       insertion at 600 ps at SS; ``make signoff`` runs it.
     - ``balance-targets-case``: the first trial's offsets are refused
   * - DR-29
     - The trunk stage table and the measurements after the trim were those
       of the first trial, whose rerouted root net gave the shared buffer's
       stage 28.2 to 29.7 ps.
     - fixed
     - Both were measured again on the delivered layout (the shared stage
       28.2 ps before and after), and the measurements after the trim now
       depend on the trimmed netlist as well as its parasitics.
     - ``make build/balance/stages.txt``
   * - DR-30
     - The router moved the wires of the shared root net and of five leaf
       clock nets of the arbiter as neighbours of the new cells (69
       neighbours in all); the first trial's rerouted root net raised the
       slew at the top tree's first buffer from 19.9 to 28.7 ps and moved the
       whole top tree 7.0 ps at SS. The goals bound counts, not which nets.
     - open
     - On the delivered layout the root net is 5.34 fF and 1,110 ohm against
       5.37 fF and 1,116 ohm, and the top tree's first input moved 0.02 ps;
       the flat figures include the leaf nets' moves. Not done: keeping the
       root and the top tree's nets out of the ECO's routes, a bound on the
       first buffer's arrival and slew, and a check of the changed cells and
       nets against the plan.
     - ``scripts/eco/rerouted_nets.py`` lists every rerouted net
   * - DR-31
     - The plan counts the late derate twice: the measurements read late
       arrivals, which carry the 1.05 derate, and the plan takes them as
       midway shifts and scales them by 1.05 again for the late extremes.
       The route's trunk moved its late arrival 22.3 ps at SS and its midway
       mean 20.9 ps; the route came 1.5 ps earlier than planned.
     - open
     - Midway shifts are the late ones over 1.05, and the late extremes move
       by the late ones. Not done in release 1.3, since a changed model gives
       another plan and another layout than the one signed off; the next
       trim takes it.
     - ``make balance-offsets`` against ``build/balance/plan/plan.txt``
   * - DR-32
     - The plan moves a group's late extremes by the group's mean shift,
       while the two swapped cells clock 1,346 of the 2,365 top other
       registers: the FF skew's latest pin, ``u_control.cfg_wdata[21]``,
       lies outside both cones and moved +0.2 ps where the plan moved it
       -2.2 ps (FF skew 46.1 ps against 43.8 planned).
     - open
     - Move each register's extreme by its own cone's shift. Not done in
       release 1.3, for the reason of DR-31.
     - ``make balance-targets``
   * - DR-33
     - The flow's margins on the ``out_ready`` paths (9 ps of hold) and the
       chip's ingress paths (12 ps) were derived when the top's registers
       sat 9.6 ps (FF) and 6.6 ps (SS) after the flat mean; after the trim
       they sit 2.6 and 0.7 ps after it, so a new routing of the top would
       repair hold about 7 ps beyond need.
     - open
     - Release 1.3 does not lay the top out again; a later relayout derives
       the margins from its own flat offsets. The trimmed layout's flat hold
       meets at FF: ``out_ready`` +10.8 ps, the chip's inputs +10.8 ps.
     - ``make clock-offsets``; flat timing
