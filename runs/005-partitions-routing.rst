Run 005: partition routing, stacked memories and the pin spread
===============================================================

Both partitions routed globally without overflow and went to detailed routing
on M2 to M6 with the antenna repair and filler cells of the flow. The first
detailed routes did not close::

  route: Violations left: 5 Metal Spacing on M4, 3 Short on M4, 1 Outside Die on M4.
  lane:  Violations left: 3 Metal Spacing on M4.
  Metal Spacing  net:_3157_  inst:u_session.gen_way[3].u_way.u_macro  (17.99, 44.64) on M4

Every spacing marker lay where two memories abut in a column: the outermost
pin of a fakeram lies 0.048 um from its edge, and the next memory's M4
obstruction counts as wide metal, which needs 0.072 um. The router's own
finishing step gave up on all three lane markers. Memories stacked in a column
now stand 0.288 um (six M4 tracks) apart in ``flow/macros.tcl``. The lane's
way column grows to 168.9 um and the route's columns by the same gap.

The marker outside the die was the route's ``core_rst_n`` pin at x = 0.012 um.
``flow/pins.tcl`` spread ports with an integer division where both ends were
integers, so the 82 configuration ports of the route and the 56 request and
response ports of the lane were all asked for one place and the pin placer
pushed them apart around it. The spacing is now computed in floating point,
which spreads them over their planned span.

========== ================= ================= ================ =================
Level      Violations before Violations after  Overflow after   Wire length (um)
========== ================= ================= ================ =================
route      9                 0                 0 (24 edges)     235,242
lane       3                 0                 0                246,652
========== ================= ================= ================ =================

The route partition's global route ends with 24 gcell edges one track over
the capacity that the layer adjustment leaves, each with free tracks, and no
edge short of real tracks; the lane's ends with none.

Detailed routing on 4 threads took under a minute for each partition.
Nothing is checked here beyond the router's own checker; the sign-off runs
(006, 008, 009) hold the layouts to the DRC deck.
