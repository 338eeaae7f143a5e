Paddlefish-UPF integration notes
================================

Partition port budgets
----------------------

Every signal that crosses a partition boundary is launched by a flop and
captured by a flop, with only buffers of the top between them. A boundary path
therefore has three parts: flop to port in the launching partition, port to
port through the top, and port to flop in the capturing partition. At 1.0 GHz
with 30 ps of setup uncertainty the three share 970 ps.

=============================  =======  ============================================
Part                           Budget   Contents at SS with 5% derate
=============================  =======  ============================================
flop to port, launching side   320 ps   clock to output (about 60 ps), output
                                        buffer and wire to the pin
port to port, top              330 ps   repeated buffers over the longest route,
                                        about 300 um from a lane's edge through a
                                        channel and the south strip
port to flop, capturing side   320 ps   input buffer, wire and setup
=============================  =======  ============================================

Each partition therefore sees 650 ps outside it on every port: an output delay
of 1000 - 350 = 650 ps leaves 320 ps after uncertainty for its flop to port
paths, and an input delay of 650 ps leaves the same for its port to flop paths.
The minimum delays are 0, so each partition repairs hold on its own ports
against a launch at the same clock edge. Hold across a boundary, where the
insertion delays of the two partitions and the top differ, is judged on the
flat design.

Budgets count from the mean clock arrival at the partition's registers. The
clock plan keeps registers on the two sides of a boundary within about 30 ps of
each other, and that skew comes out of the top's 330 ps.

=================================  ==================  ===================
Ports                              Functional mode     Shift mode
=================================  ==================  ===================
data, control, configuration,      650 ps in and out,  2.0 ns in and out,
scan chains, registered reset      0 minimum           0 minimum
``scan_en``, ``test_mode``         400 ps in           2.0 ns in
=================================  ==================  ===================

``scan_en`` and ``test_mode`` are constant in functional mode, and sign-off
holds both by case analysis in each mode. The flow times one constraint set
with both signals free, so that it repairs hold on the shift paths, and there
their trees must still fit one period. The top's tree runs from the scan ports
on the east edge to the far lane in about 400 ps, which leaves each partition
570 ps for its own tree of several thousand scan enable pins and the setup of
the scan flops. Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with
5 fF, as at the top.

Clocks and resets
-----------------

``core_clk`` (1.0 GHz) and ``fabric_clk`` (500 MHz) are asynchronous to each
other, and the block synchronizes every crossing itself. ``core_rst_n`` and
``fabric_rst_n`` may be asserted and released at any time, alone or together,
and must each be held low for at least 16 fabric cycles (32 ns). After a core
reset the block is ready for traffic and table accesses once STATUS bit 0 reads
1, about 270 core cycles after release. A fabric reset alone leaves traffic
running.

Software
--------

Tables are written over the AHB-Lite port with word transfers only. Wide
entries are written word by word, with the last word committing the entry, and
read with word 0 first. Software writes a session's rules before the session
entry, children before their parent, and a VRF entry last, as
:doc:`interface` states. Each route table access costs one request slot, which
the top makes up by holding one lane's ingress for one packet slot.

Test
----

``scan_in[11:0]`` and ``scan_out[11:0]`` carry twelve chains: two for each lane,
two for the route partition, one for the top's core clock domain and one for
its fabric clock domain. In shift mode both clock ports carry the 100 MHz shift
clock and ``scan_en`` and ``test_mode`` are high.

Views
-----

Each partition is handed over as an abstract LEF with its supply pins on M6, a
Liberty view for each corner written in a timer session of its own from an SDC
without board drivers, its netlist, SPEF and SDC. The views of the placed
partitions rest on ideal clocks and are estimates until the routed views
replace them.
