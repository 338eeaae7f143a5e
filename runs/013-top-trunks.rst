Run 013: the top with a clock trunk to each partition
=====================================================

Run 011 left the top 80 ps short of setup and 64 ps short of hold, with the
partitions' clock pins fed over 200 um of unrepeated wire (432 ps of slew) and
their registers up to 115 ps after the top's. Twelve passes of the top followed,
each to a routed layout at 4 cores (6 to 15 minutes a pass), on the partitions
of run 012.

Changes, in the order the paths called for them
-----------------------------------------------

1. Clock. Each partition clock pin gets its own trunk from the port: BUFx16f
   repeaters at most 90 um apart along the south strip, the last beside the pin
   (``flow/paddlefish/trunks.tcl``). The top's tree is built without the
   partitions, from strong cells, to 25 ps of skew; its root then waits for
   the latest partition, and each trunk waits at its head until that
   partition's registers come 25 ps after the top's mean at SS
   (``trunk_delays.tcl``). At 50 um the repeaters took 26 ps a stage; at 90 um
   the farthest lane's trunk has five.
2. RTL, from the paths of the first pass: lane requests enter a register before
   the arbiter (the round robin behind a 300 um wire missed by 147 ps; latency
   40 cycles), and the egress port register has ten clock gates of 32 bits, so
   that ``out<i>_ready`` meets its gating check near the registers' clock
   (run 011: -80.1 ps).
3. Constraints: ``scan_en`` into the fabric clock's scan flops takes no
   functional bound (it had pulled repair onto a 440 ps tree across the die),
   and the scan ports get 200 ps outside in functional mode.
4. Floorplan: the control decode moved under the route, midway to every
   partition (lane 3's configuration path from the west end had missed by
   167 ps); the south strip grew from 44 to 64 rows and the north strip from 26
   to 44, so the outline is 678.024 x 206.82 um.
5. Hold: the HB delay cells are freed at the top, where hold repair on 1,300
   input and egress bits had taken four to six buffers each and stopped at its
   allowance; every input port keeps a buffer of its own.

Passes
------

Slack in ps from the flow's final report (extracted, SS setup, SS / FF hold).
The sign-off command times the top against the partitions' Liberty views.

====  =====================================  ========  ===========  =============  ========
Pass  Change                                 Setup     Hold         Hold buffers   Overflow
====  =====================================  ========  ===========  =============  ========
a     trunks at 50 um, tree skew 25 ps       -167.7    -67.0/-44.2  23.0% (cap)    1,578
c     trunks at 90 um, control under route   -162.5    +9.1/-9.5    18.5%          1,578
d     higher repair effort, control north    -33.9     -137/-124    21.2% (cap)    2,180
f     HB cells, north strip 44 rows          -99.8     -389/-254    18.3%          n/a
g     south strip 64 rows, control south     +10.6     +23.8/+7.4   19.4%          25
h     route with 2.7 um M6 pins              +18.3     +13.8/-4.7   20.0%          n/a
i     partitions with near memory taps       -15.6     +16.3/+4.5   19.8%          10
j     a buffer on every input port           -8.4      +8.1/-11.0   18.1%          n/a
k     port buffers no delay cells            -7.1      +14.3/-1.3   20.1% (cap)    n/a
l     second hold pass, 30% allowance        -22.8     +27.0/+6.6   21.1%          n/a
====  =====================================  ========  ===========  =============  ========

Pass b stopped on a kept cell that the next repeater had to drive; pass e was
stopped in detailed routing with 2,532 violations left in its fifth iteration,
where the north strip's hold buffers filled 136% of the room that routing
needs. The hold misses of passes d and f are ``scan_en`` only: it was timed
from the port in d, and in f its late and early delays, given with different
references, left the early one without the mean's latency. The setup misses of
a to f are ``scan_en``, the arbiter, and the paths from the control decode
while it sat at the west end or above the route. In pass i the flow's report
missed 15.6 ps on the egress port registers into the data outputs; sign-off's
``--only slack,electrical,clocks`` on that layout passed slack and failed
electrical on seven AHB inputs whose buffers placement repair had taken away,
which pass j put back.

Pass j's whole sign-off run found 1,268 combinational loops and as many
driver conflicts on the outputs, and every such output unequal to the RTL. With
the delay cells free, port buffering had drawn HB1xp67 for 2,137 ports; the
output buffering then saw no buffer, added a second one and moved the port to
a new net, which left the old net with the port's name in the DEF, so the
netlist read back from the DEF shorted it to the port. Pass k counts delay
cells as port buffers and swaps them for BUFx2; its whole run passed every
check but one hold endpoint at FF (``out0_ready`` into the egress skid valid
bit, -5.0 ps), since hold repair had again used its whole allowance. Pass l
adds a second hold pass with a 30% allowance (829 more buffers). The flow's
report then misses 22.8 ps on the egress port registers into the data outputs,
where sign-off's timing finds the worst setup slack at +22.4 ps; pass l is the layout
judged in run 014.

Pass j's clock, from the flow's report: the top's registers at a mean of 464.6
ps (SS) and 291.5 ps (FF); the lanes' registers aimed at 25 to 35 ps after the
top's mean at SS, the route's at 23 ps. Global routing left overflow on a few
edges only and the router finished with no violation.
