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

The partitions' SDC views set the budgets below on each port group. An entry
gives the minimum and the maximum external delay in ps, and n/a marks a group
with no port in that direction. The hand-off check compares this table with the
SDC views line for line, so neither can change alone.

=========  ==============  ===========================  =============  ==============  ========  =========
Partition  Group           Ports                        Functional in  Functional out  Shift in  Shift out
=========  ==============  ===========================  =============  ==============  ========  =========
lane       ingress         ``in_*``                     0 / 650        0 / 650         0 / 2000  0 / 2000
lane       egress          ``out_*``                    0 / 650        0 / 650         0 / 2000  0 / 2000
lane       route request   ``rreq_*``                   0 / 650        0 / 650         0 / 2000  0 / 2000
lane       route response  ``rrsp_*``                   0 / 650        n/a             0 / 2000  n/a
lane       configuration   ``cfg_*``                    0 / 650        0 / 650         0 / 2000  0 / 2000
lane       reset           ``core_rst_n``               0 / 650        n/a             0 / 2000  n/a
lane       scan chains     ``scan_in*``, ``scan_out*``  0 / 650        0 / 650         0 / 2000  0 / 2000
lane       scan control    ``scan_en``, ``test_mode``   0 / 400        n/a             0 / 2000  n/a
route      route request   ``req_*``                    0 / 650        n/a             0 / 2000  n/a
route      route response  ``rsp_*``                    n/a            0 / 650         n/a       0 / 2000
route      configuration   ``cfg_*``                    0 / 650        0 / 650         0 / 2000  0 / 2000
route      reset           ``core_rst_n``               0 / 650        n/a             0 / 2000  n/a
route      scan chains     ``scan_in*``, ``scan_out*``  0 / 650        0 / 650         0 / 2000  0 / 2000
route      scan control    ``scan_en``, ``test_mode``   0 / 400        n/a             0 / 2000  n/a
=========  ==============  ===========================  =============  ==============  ========  =========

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

Every level is handed over from its routed layout as one set of views, the two
partitions for placement in the top and the top for placement in the chip.
``make views`` writes them under ``build/views/LEVEL/``, with a manifest that
gives each file's size, checksum and source.

==================================  ==================================================
File                                Contents
==================================  ==================================================
``LEVEL.gds``                       layout; the top's holds the partitions' layouts
``LEVEL.lef``                       abstract: outline, pins, and every layer in use
                                    blocked over the die
``LEVEL_SS.lib``, ``_TT``, ``_FF``  timing model of the functional mode at each corner
``LEVEL.v``                         final netlist
``LEVEL_SS.spef``, ``_FF``          extracted parasitics of the final netlist
``LEVEL_func.sdc``, ``_shift.sdc``  constraints of each mode, standing alone
==================================  ==================================================

The SPEF comes from the sign-off extraction where sign-off ran on the same
layout, and from the layout flow's final extraction otherwise, and the manifest
says which. The kit has one set of RC rules, so both corners carry the same
parasitics.

Each SDC view joins the mode's case analysis and the level's constraints, and
propagates the clocks. Port delays in the project's constraints count from the
register nearest the mean clock arrival, which a procedure of the sign-off
installation finds on the loaded layout. The views name that register as the
reference pin of each clock's port delays instead, so they read the same in any
timer, and a comment above it gives the clock arrival there and the mean over
all registers, at SS and at FF. The register is chosen with both corners
loaded, and at hand-off it lay within 1.5 ps of the mean at each corner in
every level.

The timing models are written one corner to a session, since with several
corners loaded the fast model takes the slow clock-to-output times. They are
written from the functional SDC view without its driving cells, because the
model would otherwise count the clock port's driver into every arc. The top's
models contain the partitions through their own models.

The top's GDS is the layout flow's stream, into which it merges the partitions'
GDS. KLayout confirms, with every hand-off, that each partition's cell in it
equals the partition's own GDS (shape count, instance count and outline) and is
placed four times for the lane and once for the route. The kit gives the
fakeram memories an abstract and a Liberty view only, so every memory is an
empty cell in every GDS, and chip integration must replace the 33 memories with
real macros of the same names and pins before DRC, LVS or fill. Figures that
rest on the memories' typical-only timing are estimates.

``make check-views`` loads each level's views, and nothing else but the kit, into
a fresh timer session for each mode at SS and at FF, the top with the
partitions' models and abstracts. A level passes when its abstract and its
timing model carry exactly the netlist's ports, the SDC reads without a
warning, every net with loads has parasitics, the clock reference of the SDC
is found at the written arrival, and no endpoint is unconstrained. The timer
counts the first stages of the two reset synchronizers as unconstrained,
because only the asynchronous reset ports reach them. They pass because their
path carries the set_max_delay bound of the top's constraints. The worst setup
and hold paths are reported for the record, since sign-off judges the slack. ``make check-views-case`` shows
the check failing on the lane's views without their SPEF, and the budget
comparison failing on an egress output delay moved to 600 ps.
