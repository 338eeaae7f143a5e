Run 003: every level through detailed placement
===============================================

Each level ran from synthesis through floorplan, macro and pin placement,
power grid, scan flop swap, global placement with scan stitching, one setup
repair with ideal clocks, and detailed placement. Timing is at SS with scan
flops, clock gates, 5% OCV (10% on the macros), 30 ps setup uncertainty and the
port budgets, with ideal clocks.

The lane outline of 97 x 175 um from the plan placed at 64% with the real RTL
(run 002), so the lane was widened to 115.3 x 175.2 um for 54%. The die is then
657 x 196 um rather than about 585 x 190.

=========== ============== ============== ================ ===================================
Level       Worst setup    Failing ends   Utilization      Closest path (depth)
=========== ============== ============== ================ ===================================
lane        +49.6 ps       0              54.1% (54)       rule 0 held -> best_precedence (16)
route       +62.6 ps       0              51.0% (52)       level 3 partial count -> child
                                                           address (11)
top         +68.7 ps       0              n/a              lane 3 rreq_valid -> arbiter
                                                           register (15)
=========== ============== ============== ================ ===================================

From ``paths.txt`` of each level::

  49.6   16  5  u_rules.gen_rule[0] -> u_rules   .../held[43] / u_rules.best_precedence_q[5]
  62.6   11  2  u_level3 -> u_level3             u_level3.partial_s3[9][1] / u_level3.child_addr[7]
  68.7   15  3  top -> u_arbiter                 u_lane3/rreq_valid / u_arbiter.req_addr[31]

The route's two-cycle population count (review finding DR-9) is its worst path,
from the partial-count register to the child address flop, with 62.6 ps left.

The early sign-off run passes on all three placed DEFs in both modes (lock,
placement taps, sdc, constrained, exceptions), and the floorplan check passes
on all three, with 8,825 scan flops on two chains in each lane.

Not checked here: clock trees, hold, routing, drop and everything after
placement. The top was placed against views of the placed partitions, whose
timing rests on ideal clocks.

Pictures of the placed levels: ``003-lane.png``, ``003-route.png`` and
``003-paddlefish.png``, made by ``make picture-LEVEL``.

Early sign-off excerpt (lane)::

  PASS  placement    2 of 2 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  19 of 19 items passed
  PASS  sdc          20 of 20 items passed
  SIGNOFF PARTIAL lane (not signed off): 5 passed
