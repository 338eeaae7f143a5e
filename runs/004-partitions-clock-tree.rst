Run 004: partition clock trees and the memory clock pins
========================================================

Both partitions were taken through the clock tree with the memories' clock pins
off the clock net, the tree bounded to 25 ps of skew and estimated on M5, and
timing repair after the tree at SS and FF with a hold margin of 10 ps. The
memory clock pins were then hung back on the register tree.

The first attempt hung each memory pin on the nearest leaf net that drives
registers. In the route partition the nearest ungated leaf driver stood 70 to
120 um from the bitmap and child arrays, so each memory clock arrived at the
end of a long leaf wire, and its inputs could not meet the 50 ps hold time of
the memory (with its 10% derate) at FF. Hold repair stopped at its buffer cap::

  u_level3.u_bitmap.u_macro/clk   587.6 slew  261.0 wire delay   (fast)
  -182.6   slack (VIOLATED)   u_level3.map_addr[2] -> u_level3.u_bitmap.u_macro/addr_in[2]
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 3096 buffers
  memory      496 endpoints, worst -182.6

Each memory clock pin now gets a BUFx12f of its own beside the pin. Its input
is taken from the tree net whose arrival brings the pin about 20 ps ahead of
the registers' mean at SS, the margin that the clock plan allows. The first
choice assumes 20 ps for the buffer and 0.2 ps a micron of wire, and two more
choices correct that by the delay measured behind the previous one
(``flow/post_cts.tcl``). The route partition's tree is then padded at its root
to the shared insertion target, which is the lane's own tree.

========================= ============== ============== ============== ==============
Route partition           Nearest leaf   Nearest branch Chosen by      Final (run 005)
                                         (own buffer)   arrival
========================= ============== ============== ============== ==============
Memory clock vs mean, SS  +40 to +45     +12 to +62     -46 to +16     -59 to +5
Hold after repair, FF     -182.6 ps      +10.0 ps       +10.0 ps       +8.8 ps
Hold endpoints repaired   1,528 (capped) 930            387            279 to 522
Hold buffers              3,096          813            970            522
========================= ============== ============== ============== ==============

The lane's memories came out 8 to 52 ps ahead of the mean at SS with one at
+38 ps, its hold repair needed 2,659 buffers, and hold closed at both corners.

The lane's tree reached 333 to 349 ps, against about 250 ps in the plan: its
clock gates are reached about 150 ps before their registers, and the ungated
branches are balanced to them. The shared insertion target was therefore set
to 330 ps at SS, and the route partition, whose own tree reached 261 to 266 ps,
waits at its root behind four buffers. What this costs the top is in run 007.
Memory clock offsets after detailed route come from ``scripts/report_final.tcl``
on extracted wires.
