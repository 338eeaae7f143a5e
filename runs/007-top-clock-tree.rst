Run 007: the top against the routed partitions
==============================================

The top was placed against the routed partitions' views (run 008's route
partition and the lane of run 009) and taken to a routed, filled and streamed
layout four times. Each reached zero router violations and a GDS with both
partitions merged. None closed timing.

In the first pass the tree builder took the five partition clock pins as sinks
with their own insertion from the Liberty views (about 330 ps at SS). It ran
the top's registers through a tree 12 to 15 levels deep, so that they arrived
at 560 ps, about as late as the partitions' registers, and fed the partition
pins at 175 to 250 ps::

  [INFO CTS-0901]  Latency 206.5 - 590.7 ps, skew 384.2 ps
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6166 buffers

In the second pass the partition clock pins were held off the net like the
memories and hung afterwards on the tree net that brings each one 330 ps ahead
of the top's registers, which worked to within 22 ps (u_lane1 -352.6 ps). The
top's own tree was as deep without them (583 to 593 ps), so the flat insertion
did not fall. Its trunk from the south-centre port crosses the partitions with
small repeaters: ``clkbuf_2_1_0`` alone takes 98 ps to drive 57 fF, and ten
more stages of 28 to 55 ps follow before the north strip. The third pass
bounded the top's skew at 60 ps instead of 25 ps, which took about 55 ps off
the tree and multiplied the total hold miss at SS by seven.

=================================== ============== ============== ============== ==============
Top, extracted (final_timing.txt)   Blocks as      Pins held,     Pins held,     Pins held,
                                    sinks          skew 25 ps     skew 60 ps     strong cells
=================================== ============== ============== ============== ==============
Top's own tree at CTS, SS           (balanced)     583-593 ps     522-539 ps     387-404 ps
Mean clock at registers, SS         558.1 ps       620.4 ps       575.9 ps       554.0 ps
Latest register, SS (limit 600)     604.5 ps       666.9 ps       622.8 ps       573.2 ps
Setup WNS, SS                       -106.9 ps      -233.2 ps      -169.8 ps      -157.8 ps
Setup TNS, SS                       -13.5 ns       -47.4 ns       -22.8 ns       -21.5 ns
Hold WNS / TNS, SS                  -92.4 / -6.2   -59.3 / -5.9   -60.8 / -43.8  -68.5 / -38.4
Hold WNS / TNS, FF                  -56.9 / -6.0   -45.5 / -4.5   -28.0 / -21.2  -47.8 / -26.6
Hold buffers / cell area (max 10%)  21.5%          21.8%          21.8%          22.7%
Router violations                   0              0              0              0
=================================== ============== ============== ============== ==============

Hold WNS is in ps and TNS in ns. A fourth pass kept the 60 ps bound and built
the tree from BUFx12f, BUFx16f and BUFx24 alone. The top's own tree fell to
387 to 404 ps, and the root was padded with five buffers to the 450 ps target.
The partition pins then hung 214 to 307 ps ahead of the top's registers instead
of 330 ps: a single buffer beside each pin cannot drive the 200 um or more of
wire back to the early nets near the port, and those long wires also slowed the
padding chain, which moved the mean from 458 to 579 ps at the end of the clock
tree step. The partitions' registers therefore arrive up to about 115 ps after
the top's, beyond the 100 ps allowed across the levels.

The failing endpoints of the third pass fall into three groups, and those of
the fourth alike::

  max slow  port -> shift-enable   156 endpoints, worst -169.8   (scan_en to fabric_clk SE pins)
  max slow  port -> top             22 endpoints, worst  -62.7   (out?_ready to egress clock gates)
  min slow  port -> top           1035 endpoints, worst  -60.8   (ingress, egress and AHB inputs)

The setup misses are constraints and structure rather than layout. The 1 ns
bound between the clocks also covers ``scan_en`` to the 156 scan flops of the
fabric domain, and ``scan_en`` is timed from the core clock's mean arrival
(576 ps), so its 440 ps buffer tree across the die cannot meet it. The egress
skid clock gates take ``out<i>_ready`` from the port through two gates, and the
gating check is made at the gate's clock pin, about 215 ps ahead of the
registers' mean to which the 650 ps budget counts. The hold misses are the
port registers, which arrive behind the mean that the input budgets count
from: in the second pass the lane 0 ingress skid register saw the clock at
635 ps, against 581 ps at the reference register of the input delays. Hold
repair stopped at its buffer cap with twice the planned share of area.

The fourth pass was made again on the lane's final views (run 009, one more
output buffer), with the same settings: setup -147.6 ps (TNS -22.4 ns) at SS,
hold -57.8 ps at SS and -65.5 ps at FF (TNS -44.1 and -46.0 ns), registers at
a mean of 561.7 ps and at most 603.5 ps, hold buffers 22.7% of the cell area,
no router violations, and 1,389 gcell edges over the adjusted capacity, each
with free tracks.

The database left in ``build/paddlefish`` is that repeat of the fourth pass.
The top is not ready for sign-off. Each partition pin needs a trunk of its own
from the port, with repeaters along the south strip, ahead of the padding for
the top's registers; the port registers need to arrive at the mean; and the
two constraint questions above are open.
