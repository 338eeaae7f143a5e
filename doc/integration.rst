Paddlefish-UPF integration notes
================================

The block is handed to chip integration as one hard macro, ``paddlefish``, of
678.024 x 206.82 um. Inside it the lane partition is placed four times and the
route partition once, each hardened at its own level. The top routes signals up
to M7 and uses M8 and M9 for its own power mesh, which the chip feeds from bumps
on M9 (Power plan in :doc:`spec`). What the chip sees at the pins is specified
in :doc:`interface`.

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

Clocks
------

The chip supplies ``core_clk`` and ``fabric_clk`` as Clocks in :doc:`interface`
gives them: 1.0 GHz and 500 MHz, asynchronous to each other, and both at the
100 MHz shift clock in scan shift. The block builds its own trees from each
clock pin, so the chip's tree ends at the pin.

``core_clk`` enters through a single ``BUFx16f_ASAP7_75t_L`` beside the port,
which keeps the chip's driver out of the block's tree. Behind it the top's own
tree and a trunk of its own to each partition clock pin reach every register
and memory clock pin of both levels, as Clock plan in :doc:`spec` describes.
Measured on the flat design, with every partition's extracted parasitics:

=================================  ========  ===================  ===================  ===================  ===================
Figure                             Limit     SS (run 022)         FF (run 022)         SS, release 1.3      FF, release 1.3
                                                                                       (run 026)            (run 026)
=================================  ========  ===================  ===================  ===================  ===================
insertion, pin to any flop or      600 ps    576.0 ps             341.1 ps             586.1 ps             341.3 ps
memory clock pin
arrival at the flops                         511.4 to 576.0 ps    288.2 to 341.1 ps    519.0 to 586.1 ps    305.5 to 341.3 ps
arrival at the memory clock pins             478.2 to 528.3 ps    277.9 to 323.5 ps    500.3 to 550.4 ps    295.2 to 327.1 ps
skew across both levels            100 ps    97.8 ps              63.2 ps              85.8 ps              46.1 ps
=================================  ========  ===================  ===================  ===================  ===================

The figures count every flop and all 33 memory clock pins of both levels
(45,850 flops), from the flat design's late arrivals with the 5% derate. The
block keeps 24.0 ps of insertion and 2.2 ps of skew at SS; the clock plan in
:doc:`spec` gives the figures behind these margins. They rest in part on the
memories' typical-only timing views and are estimates.

The port budgets count from the mean clock arrival at the block's registers,
not from the pin (Port timing in :doc:`interface`). A neighbour meets them as
written when its own registers are clocked at that mean, so the chip's clock
should reach the ``core_clk`` pin earlier than the neighbours' registers by
about the block's insertion. The hand-off constraints name the reference register
and give its arrival at SS and at FF (Views). The timing models carry the
insertion in their arcs, so a chip timer that uses them sees the block's ports
as they are.

``fabric_clk`` reaches 156 flops at the west end: the AHB slave, the bridge's
fabric half and the synchronizers into the fabric clock. Their mean arrival is
75.5 ps at SS and 45.7 ps at FF (sign-off, run 019); the flat arrival table
covers the core clock only. The fabric ports' budgets count from that mean in
the same way.

Resets
------

Both resets are asynchronous and active low. The chip may assert and release
them in any order, alone or together, and needs no synchronizer of its own for
either. Each must be held low for at least 16 fabric cycles (32 ns), with both
clocks running (Resets in :doc:`interface`). No flop has an asynchronous reset,
so a reset without its clock has no effect.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Reset
     - Stage
     - Clock
     - Acts on
   * - ``core_rst_n``
     - two-flop synchronizer ``u_reset.u_core_sync``
     - core_clk
     - ingress ready at the ports, the control decode's accept
   * -
     - distribution registers, one for the top and one for each partition
     - core_clk
     - the top's core logic, the route
   * -
     - each lane's own register
     - core_clk
     - the lane's logic
   * -
     - two-flop synchronizer ``u_bridge.u_core_reset_sync``
     - fabric_clk
     - the bridge's fabric half, which then answers ERROR
   * - ``fabric_rst_n``
     - two-flop synchronizer ``u_reset.u_fabric_sync``
     - fabric_clk
     - the register below
   * -
     - distribution register ``ahb_rst_n``
     - fabric_clk
     - the AHB slave, the bridge's fabric half
   * -
     - two-flop synchronizer ``u_bridge.u_fabric_reset_sync``
     - core_clk
     - the bridge's core half

Both the assertion and the release pass the synchronizers, so each takes effect
a few cycles after the pin changes (Resets in :doc:`interface` counts them). A
reset must be long enough for the synchronizer of the slower clock to sample it,
either at its pin or after the other domain's synchronizer: a core reset reaches
the bridge's fabric half only through ``core_clk`` and two fabric flops. That
takes at least two fabric cycles. The minimum of 16 fabric cycles covers it with
margin, and every reset that the bench applies has exactly that length (Reset
requirements in :doc:`verification`).

After the release of ``core_rst_n``, counted in core cycles from the first edge
that samples it high:

=====================================================  ===========
Step                                                   Core cycle
=====================================================  ===========
synchronizer output high                               2
top and route out of reset, route's VRF clear starts   3
lanes out of reset, session clear starts               4
session clear done (256 sets in every way)             about 260
``in<i>_ready`` high, core ready                       about 263
STATUS bit 0 reads 1                                   two or three fabric cycles later
=====================================================  ===========

The route's clear takes 64 cycles, and the top counts it done after 128, since
the route has no ready output. The lanes' clear sets the pace. The bench
requires both ``in<i>_ready`` and STATUS bit 0 within 300 core cycles.

A core reset alone restarts the data path without disturbing the fabric side,
and a fabric reset alone restarts the AHB slave without disturbing traffic.
Headers in flight at a core reset are lost, and the egress side sees no beat of
them afterwards. The block has no reset-done output: the chip sees the end of a
core reset as ``in<i>_ready`` rising, and software as STATUS bit 0.

Software
--------

Every table is written and read over the AHB-Lite port with single word
transfers, as the address map in :doc:`interface` gives it. Bring-up runs in
this order:

1. Release both resets, then poll STATUS until bit 0 is 1. ID (0x5046_0100) and
   STATUS answer at any time after the fabric reset. Any other access before
   bit 0 is 1 gets ERROR.
2. Write every trie that a VRF in use needs, from the leaves up: the bitmaps and
   child entries of level 4, then those of levels 3 and 2, then the child
   entries of level 1, and last the root entry of each VRF, which writes the
   level-1 bitmap of node ``v`` and the VRF entry ``v`` together.
3. Write the rules of every list in use, then the session entries that point to
   them, in each lane that can receive those sessions.
4. Start traffic.

The rule store, the bitmaps and the child arrays are not cleared by a reset, and
their content after power-up or a scan test is unknown. A valid session or VRF
entry must point only to entries that software has written since.

Table programming rules
~~~~~~~~~~~~~~~~~~~~~~~

- Each lane has its own session ways and rule store, and looks up only its
  own. A session that the packet parser can send to several lanes must be
  written to each of them.
- A session's set is the XOR of the four TEID bytes, and software chooses the
  way. At most ``SESSION_WAYS`` sessions share a set. If two ways hold one TEID,
  the lowest way wins.
- Rule list ``L`` holds rules ``4L`` to ``4L+3``, and a session with count field
  ``c`` uses rules 0 to ``c`` of its list. A list is freed only when no session
  points to it, because a header may see old and new rules of a list that is
  rewritten under it.
- Level-1 node ``v`` is the root of VRF ``v``. The 64 nodes of each of levels 2
  to 4 and the 256 child entries of each level are allocated by software. The children
  of a node stand at entries ``base`` to ``base + n - 1`` modulo 256, where
  ``n`` is the number of bits set in its bitmap, in the order of those bits.
- A node in use is never changed in place, because a changed bitmap moves the
  index of every child after the changed bit. Software builds the new node in
  free entries and then rewrites the one entry that points to it: the parent's
  child entry, or the root entry at level 1. A child entry's own next hop can be
  rewritten in place, since the entry is written whole.
- A VRF is taken out of use by writing its VRF entry with the valid bit clear.
- A wide entry is written word by word, every other word before the last one,
  which commits the entry, and read with word 0 first. Each partition has one
  staging register and one read-holding register, shared by all its tables, so
  two masters must not write or read wide entries of one partition at the same
  time.

Table accesses take capacity from the data path. A rule's last-word write or
word-0 read holds that lane's ingress for one packet slot and until the access
is done (the beats lost are in :doc:`interface`, Ingress). Every access to the
route's region, of any word, takes one route request slot, which the top makes
up at full load by holding one lane's ingress for one packet slot. At full load
a root entry thus costs nine packet slots, a bitmap eight, a child entry two and
a VRF entry one. Session accesses cost nothing.

Error responses
~~~~~~~~~~~~~~~

=============================================  ==============================================
ERROR for                                      Software's response
=============================================  ==============================================
size other than word, address not aligned,     none: these are faults of the software
``ahb_haddr[31:20]`` not 0, unmapped
address, write to a read-only register,
read of a root entry
access that needs the core while the core is   poll STATUS until bit 0 is 1, then repeat
in reset or clears
either reset during the access                 read the entry back: a write has taken
                                               effect wholly or not at all. After a core
                                               reset, session and VRF entries are 0
=============================================  ==============================================

An ERROR on a word other than the last leaves that word unstaged, so software
writes the whole entry again. After a core reset software writes the session
and VRF entries again (root entries where the level-1 bitmap may have changed).
The rules and the trie nodes keep their content unless a write to them was cut
off by the reset, in which case that entry holds its old or its new value.

Test
----

The block is full scan, with twelve chains on ``scan_in[11:0]`` and
``scan_out[11:0]``, whose pins stand on the east edge beside the south strip.
Scan in :doc:`spec` says how the chains are built, and Test in :doc:`interface`
gives the ports.

==========  ==========  =================  ======  ========
Chain       Clock       Level              Flops   Inverts
==========  ==========  =================  ======  ========
0, 2, 4, 6  core_clk    lanes 0 to 3       4,413   yes
1, 3, 5, 7  core_clk    lanes 0 to 3       4,412   no
8           core_clk    route              1,763   yes
9           core_clk    route              1,762   no
10          core_clk    top                7,025   yes
11          fabric_clk  top                156     no
==========  ==========  =================  ======  ========

Lane ``i`` carries chains ``2i`` and ``2i+1``. The lengths are those of
releases 1.0 and 1.1 (runs 019 and 023), 46,006 flops in all, which each
run's shift simulation of the final netlists traced through every chain. A chain inverts when its length is odd,
because every stage shifts through the flop's inverted output. A partition's
chains pass through the top with no flop of the top in them.

To shift, hold ``test_mode`` and ``scan_en`` at 1 and run both clocks at
100 MHz. The constraints of that mode give the scan ports 2 ns outside a
10 ns period. All chains shift in parallel, and the top's core chain sets the
length of a load: 7,025 cycles, 70.25 us. ``test_mode`` and ``scan_en`` must be
0 in functional mode, and both are static there.

Capture is not a constrained mode. A capture at the shift frequency with
``test_mode`` high clocks every register through open clock gates, on the
functional data paths and the tree as built, whose hold is timed in the
functional mode (the flat design meets hold at FF by 2.3 ps, run 022). At-speed
capture has not been analysed. Paths between the two
clock domains pass only through synchronizers and have no hold analysis in
any mode, so a pattern should capture the two domains in separate cycles, or
mask the synchronizers' first stages. The reset pins act as data into their
synchronizers in capture and should be held high unless a pattern means to
test them.

The memories have no BIST, no bypass and no test model, so ATPG treats them as
black boxes.
Their inputs come from scan flops, so shifting writes arbitrary data into them.
After a scan test, the chip applies a core reset, and software writes every
table again before traffic.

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

Release 1.2's views stand beside release 1.1's under ``build/views_ipv6/LEVEL/``,
from the ECO lane's layout and sign-off run and the assembled top's GDS; ``make
views`` writes both sets. Against release 1.1 (run 024):

==========  ==============================================================
Level       Views that differ
==========  ==============================================================
lane        GDS, netlist, SPEF at SS and FF, the timing models (the same
            arcs; the minimum period at SS rose from 898.0 to 936.2 ps, the
            ECO's path being the lane's slowest, and no other value of the
            SS and FF models moved by more than 0.6 ps), and the SDC views,
            whose port budgets now count from another register at the mean
            arrival (``u_ingress.parse_beat0[36]``, 307.0 ps at SS); the LEF
            is the same, byte for byte
route       none
paddlefish  GDS, which carries the ECO lane four times, and the timing
            models, which contain the lane's; the SPEF differs only in its
            date line, and the LEF, netlist and SDC views are the same
==========  ==============================================================

Release 1.3's views stand under ``build/views_balance/LEVEL/``, from the ECO
lane's and the route's layouts and sign-off runs and the trimmed top (``make
views-balance``; ``make views`` writes all three sets). Against release 1.2
(run 026) the lane's and the route's views are the same, byte for byte, and
the top's differ in its GDS, netlist and SPEF (the trim's cells and nets), its
timing models and its SDC views, whose port budgets count from another
register at the mean arrival of the top's own 7,025 registers
(``u_arbiter.g_lane[2].u_queue.g_entry[2].stored[1]``, 501.6 ps at SS and 301.1
ps at FF, where release 1.2's was at 503.1 and 301.7 ps); its LEF is the same.
Flat, the trim moves the port budgets' reference register 4.4 ps later at SS
and 6.4 ps at FF: the chip's inputs lose that much setup at SS and gain it in
hold at FF, and its outputs the other way round (the clock plan's clock trim).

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
