Paddlefish-UPF specification
============================

Paddlefish-UPF terminates GTP-U tunnels for one 800G port group of a mobile
user-plane gateway. Four lane partitions take outer GTP-U headers from the
packet parser, check and walk them, look up the session by its TEID, select the
highest-precedence packet-detection rule of the session, and strip the outer
headers. One route partition finds the next hop of the inner IPv4 destination
in a four-level trie for each packet. The top level holds the port registers,
the route request arbiter, the response steering, an AHB-Lite slave on the
fabric clock and the control decode. The subsystem accepts one header every
four cycles on each lane, 1 Gpps at 1.0 GHz.

The block is built in ASAP7 at 1.0 GHz as a two-level hierarchy. What software
and the neighbouring blocks see at the ports and registers, and the outcome
wherever two requests meet, is specified in :doc:`interface`.

Levels
------

=========  ================  ==========================  =======  =========  ======
Level      Module            Instances                   Planned  Run 001    SRAMs
=========  ================  ==========================  =======  =========  ======
lane       ``lane``          ``u_lane0`` to ``u_lane3``  24,000   20,971     6
route      ``route``         ``u_route``                 20,000   11,140     9
top        ``paddlefish``                                10,000   17,563     0
=========  ================  ==========================  =======  =========  ======

Cell counts are for one instance, and at the top for its own cells only. The
first synthesis (run 001) came to 112,587 cells with four lanes, against the
planned 126,000. The route came to about half its plan, because its trie levels
are narrow datapaths around their memories. The top came to 1.75 times its plan,
because its eight port registers and their skid registers take about 9,400
cells: each port carries 257 to 321 bits, and ASAP7 flops have an inverted
output only. Neither level was padded or cut. The layout flow swaps every
flop for its scan twin: 8,825 in each lane, 3,525 in the route and 7,181 at the
top, 46,006 in all (run 015).

The lanes are one hardened block placed four times. Lanes 2 and 3 are mirrored
(MY), so that the route interface of every lane faces the route partition.

The parameter ``SESSION_WAYS`` of ``lane`` sets the number of session ways. Its
value is 4 (the package constant ``paddlefish_pkg::SESSION_WAYS``), giving 33
SRAM macros, and the RTL accepts values from 2 to 6. Each way adds one 256x64
macro to a lane but hardly changes its cell count: a lane synthesized with 2
and with 6 ways gave 21,034 and 21,260 cells (run 001), about 57 cells a way.
The value 4 is the one nearest both the planned size and the planned 33 macros.
The lane's way column holds at most four ways (see Lane under Floorplan), so a
larger value needs a new lane floorplan. The header rate does not depend on it.

Header processing
-----------------

Byte order
~~~~~~~~~~

A header arrives as four 256-bit beats, beat 0 first. Together they form a
128-byte window. Byte ``b`` of the window is bits ``255-8*(b%32)`` down to
``248-8*(b%32)`` of beat ``b/32``, so byte 0 is in bits 255:248 of beat 0.
Multi-byte fields are big-endian (network order). The same byte order holds for
the egress beat.

Framing
~~~~~~~

``in_first`` marks beat 0 of a header. A header is complete when its fourth
beat is taken. A beat without ``in_first`` that arrives while no header is open
(after reset, or after the fourth beat) is discarded. A beat with ``in_first``
that arrives while a header is open with fewer than four beats ends that header,
which is processed with its missing beats taken as zero and leaves with
exception code TRUNCATED. Note that such a header leaves only once the next
``in_first`` beat arrives.

Outer header checks
~~~~~~~~~~~~~~~~~~~

The window starts with an outer IPv4 header without options, a UDP header and a
GTP-U header. The first check that fails gives the exception code. Codes 1 to 4
are checked in the order of the table. Codes 5 to 7 come from the extension
header walk below, by the step at which it stops, so that a fifth header of
length 0 is EXT_CHAIN. Codes 8 and 12 are checked on the inner header that the
walk finds and exclude each other, so they take the same place in the order,
below codes 1 to 7. Codes 9 to 11 come from the session and rule lookups.
Offsets are window byte numbers.

=====================  ======================================================
Exception              Condition
=====================  ======================================================
TRUNCATED (1)          fewer than four beats, see Framing
OUTER_IPV4 (2)         byte 0 is not 0x45, or byte 9 is not 17, or the
                       fragment offset or MF bit (bytes 6 and 7, mask 0x3fff)
                       is non-zero
OUTER_UDP (3)          destination port (bytes 22 and 23) is not 2152
GTPU (4)               byte 28 bits 7:5 are not 1 (version), or byte 28
                       bit 4 (PT) is 0, or byte 29 (message type) is not 0xff
EXT_LENGTH (5)         an extension header of length 0, see below
EXT_CHAIN (6)          a fifth extension header, see below
INNER_BOUNDS (7)       the inner header would start after byte 108, or its
                       20 bytes end beyond the outer total length
                       (bytes 2 and 3)
INNER_IPV4 (8)         inner byte 0 bits 7:4 are neither 4 nor 6, or bits
                       7:4 are 4 and bits 3:0 are below 5
INNER_IPV6 (12)        inner byte 0 bits 7:4 are 6, whatever bits 3:0 hold;
                       ranks with code 8, below codes 1 to 7 and above codes
                       9 to 11
SESSION_MISS (9)       no session way holds the TEID
NO_RULE (10)           no rule of the session matches
RULE_ACTION (11)       the selected rule's action is exception (2 or 3)
=====================  ======================================================

Code 12 is given from release 1.2 on. Releases 1.0 and 1.1 give INNER_IPV4 (8)
for an inner version of 6 as for any other version but 4. Code 12 says only
that the inner version is 6: the bounds check of INNER_BOUNDS stays at the 20
bytes of an IPv4 header, and no inner byte but byte 0 changes the result for
code 12 against code 8. Codes 13 to 15 are not given. The ID register does not
name the release, so software that may meet releases before 1.2 treats codes 8
and 12 alike for an inner version of 6.

Extension header walk
~~~~~~~~~~~~~~~~~~~~~

Byte 28 holds the flags E (bit 2), S (bit 1) and PN (bit 0). When none of them
is set, the inner header starts at byte 36. Otherwise the four optional bytes
36 to 39 follow the mandatory header, and the walk starts at position 40 with
the next extension header type in byte 39. When E is clear the type byte is
not interpreted and the inner header starts at byte 40.

The walk repeats these steps while the next type is not zero, with a count of
headers seen starting at 0:

1. If four headers have been seen, the packet is EXT_CHAIN.
2. The length ``n`` is the byte at the position, in units of four bytes. If
   ``n`` is 0, the packet is EXT_LENGTH.
3. If position + 4n is above 108, the packet is INNER_BOUNDS. This also stops
   a walk that would read beyond the window.
4. If the type is 0x85 (PDU Session Container) and no QFI has been taken, the
   QFI is bits 5:0 of the byte at position + 2.
5. The next type is the byte at position + 4n - 1, the position moves to
   position + 4n, and the count rises by one.

The inner header starts at the final position, which is at most 108. Offsets are
computed 12 bits wide, so a length of 255 cannot wrap. The inner header must
also end inside the outer packet: final position + 20 must not exceed the outer
total length, or the packet is INNER_BOUNDS.

The inner fields are the protocol (inner byte 9), the source address (inner
bytes 12 to 15) and the destination address (inner bytes 16 to 19).

Session lookup
~~~~~~~~~~~~~~

The TEID is bytes 32 to 35. The set index is the XOR of its four bytes
(``paddlefish_pkg::teid_hash``). Each way holds 256 entries, one per set.

=========  ============  =============================================
Bits       Field         Meaning
=========  ============  =============================================
31:0       teid          tunnel endpoint identifier
37:32      list          rule list index, 0 to 63
39:38      count         number of rules minus 1
62:40      reserved      stored, read back, not interpreted
63         valid         entry in use
=========  ============  =============================================

A way hits when its entry at the set is valid and holds the TEID. When several
ways hit, the lowest way number wins.

Packet-detection rules
~~~~~~~~~~~~~~~~~~~~~~

The rule store holds 64 lists of four rules. Rule ``k`` of list ``L`` is entry
``4L + k``. A session with count field ``c`` uses rules 0 to ``c`` of its list.

=========  ============  =================================================
Bits       Field         Meaning
=========  ============  =================================================
31:0       src           inner source prefix
63:32      dst           inner destination prefix
69:64      src_len       source prefix length, 0 matches any, above 32 as 32
71:70      reserved
77:72      dst_len       destination prefix length, as src_len
79:78      reserved
87:80      proto         inner protocol
88         proto_en      compare proto
94:89      qfi           QFI
95         qfi_en        compare QFI, which then must have been found
103:96     precedence    lower value wins
105:104    action        0 forward, 1 drop, 2 and 3 exception
111:106    reserved
117:112    vrf           VRF for the route lookup
126:118    reserved
127        valid         rule in use
=========  ============  =================================================

A rule matches when it is valid and every enabled field compares equal (a
prefix of length ``m`` compares the top ``m`` bits). The matching rule with the
lowest precedence wins, and a tie goes to the lower rule index. Reserved bits
are stored and read back but not interpreted.

Route lookup
~~~~~~~~~~~~

Every packet takes exactly one route lookup, so the responses return in request
order. A packet with a selected rule looks up that rule's VRF and the inner
destination. Any other packet looks up VRF 0 and address 0, and its route fields
are reported as zero.

The VRF table entry (28 bits):

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
17:0       default_hop     default next hop
25:18      base            child base of the level-1 root node
26         default_valid   default_hop is valid
27         valid           VRF in use
=========  ==============  ==============================================

Each level ``L`` (1 to 4) has 64 nodes, each a 256-bit bitmap, and a child array
of 256 entries. Bit ``b`` of a bitmap is bit ``b`` of the entry, so word ``w``
of the entry holds bits ``32w+31`` to ``32w``. The root node of level 1 for VRF
``v`` is node ``v``.

The child entry (64 bits):

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
17:0       hop             next hop
18         hop_valid       hop is valid
24:19      node            node of the next level
32:25      base            child base of that node
33         node_valid      a next level exists
63:34      reserved        stored, read back, not interpreted
=========  ==============  ==============================================

The lookup, in the reference model's terms:

.. code-block:: text

   if not vrf.valid: miss
   best = vrf.default_hop if vrf.default_valid else none
   node, base, active = v, vrf.base, true
   for L in 1..4:
     if active:
       b = address byte L (bits 31:24 for level 1)
       map = bitmap[L][node]
       if map[b]:
         child = child[L][(base + popcount(map[b-1:0])) mod 256]
         if child.hop_valid: best = child.hop
         if child.node_valid and L < 4: node, base = child.node, child.base
         else: active = false
       else: active = false
   hit = best is not none, next hop = best or 0

Result sideband
~~~~~~~~~~~~~~~

Each header leaves as one egress beat with a 64-bit result.

=========  ==============  ==============================================
Bits       Field           Meaning
=========  ==============  ==============================================
17:0       next_hop        route next hop, 0 on a miss
18         route_hit       the lookup found a next hop
24:19      vrf             VRF of the selected rule
30:25      qfi             QFI of the first PDU Session Container
31         qfi_valid       a QFI was found
33:32      action          0 forward, 1 drop, 2 exception
37:34      exception       exception code, 0 for none
39:38      rule            index of the selected rule in its list
40         session_hit     a way holds the TEID
43:41      way             the way that hit
51:44      set             session set index (TEID hash)
58:52      offset          inner header offset in bytes
61:59      extensions      extension headers walked
63:62      rule_count      session count field
=========  ==============  ==============================================

Which fields are filled depends on the outcome. Fields not filled are zero.

==========================  =======================================  =========
Outcome                     Fields filled                            action
==========================  =======================================  =========
exceptions 1 to 7           exception                                2
INNER_IPV4 (8)              exception, qfi, qfi_valid, offset,       2
                            extensions, set, session_hit, way,
                            rule_count
INNER_IPV6 (12)             as for 8                                 2
SESSION_MISS (9)            as for 8                                 2
NO_RULE (10)                as for 8                                 2
a rule is selected          all; exception is 11 if its action is    rule's,
                            2 or 3, else 0                           3 as 2
==========================  =======================================  =========

Egress data
~~~~~~~~~~~

For exceptions 1 to 7 the egress beat is beat 0 as received. Otherwise byte
``j`` of the egress beat is window byte ``offset + j``, or zero where
``offset + j`` is above 127.

Ordering and rate
-----------------

Headers leave each lane in the order in which they entered it, one egress beat
each. Lanes are independent. Each lane takes one beat a cycle while
``in<i>_ready`` is high, so one header every four cycles. The lane lowers its
``in_ready`` while it is in reset or clearing, while its header buffer (64
entries) is full, while it holds no free request credit, and for at least one
packet slot around each rule-store access and until that access is done. The
top's ingress port also holds the lane for one packet slot after a route table
slot (see Route table accesses). With egress held, a lane takes at most 65
headers: 64 in the buffer and one in the egress register. It counts beats still
waiting in its input registers against the buffer room, so it can stop a header
or two short of that.

Each buffer slot has a record of the packet's result fields and a response
entry in flops beside the buffer macro. The next header to leave and its record
are read ahead into a head register, so the egress register loads in the cycle
after the route response arrives. The read-ahead waits in a cycle in which a new
header is written to the buffer, so a response that arrives one cycle late can
keep a lane's later headers one cycle late while its requests wait three cycles
at the arbiter. A truncated header cancels its own session
lookup.

The session lookup starts when beat 1 is taken, whatever the gap to beats 2 and
3. The ways are read at once, and rules 0 to 3 of the list that the hit names are
read in the four cycles after the way compare, through a rule-store port that
takes no table access while they run. The rule registers hold them until the
header is complete. A header that waits between its beats therefore matches
against the rules that its session named when beat 1 was taken, old or new,
however software rewrites a freed list meanwhile, and table accesses never wait
for a header's later beats.

Latency schedule
----------------

Cycle 0 is the cycle in which the top's ingress port register takes beat 3, with
the beats arriving back to back. The cap from that edge to the edge after which
``out<i>_valid`` presents the packet is 48 cycles, without contention. The plan:

================================================================  =======
Step                                                              Cycle
================================================================  =======
session set from the TEID hash (beat 1)                           0
beat 3 in the lane input register                                 1
session read, way compare, rule 0 address                         2
rules 0 to 3 read and registered                                  4 to 7
match, precedence select, lane request register                   8
top request register                                              9
top arbiter register                                              10
route port register                                               11
VRF and level-1 bitmap addresses                                  12
four levels at six cycles, result select, route output register   36
top steering register                                             37
lane response register                                            38
result with the header read ahead, lane egress register           39
top egress port register                                          40
================================================================  =======


The extension walk and the inner field extraction run on the second header
register while the rules are read and deliver the inner fields by cycle 6. Two
registers were added to the plan's schedule. The route partition takes its
inputs straight into a port register, because no logic may sit between a
partition edge and its first flop. The top takes each lane's request into a
register before the round robin and the grant's select, because that logic
takes about 540 ps at SS after a wire of about 300 um from the farthest lane
(the top's first routed pass). The margin of 8 cycles covers a third population
count cycle and the queue delay that a route table access adds at full load.

Route partition
---------------

The route partition is a fixed-latency pipeline that takes one lookup each cycle
and never stalls. The request and any table access are taken straight into the
port register, and the response leaves the route output register 25 cycles
later. The VRF entry and the level-1 bitmap of node ``v`` are read in the same
cycle, from the register that follows the port register. Each level reads the bitmap,
counts the set bits below the byte's position in two cycles, adds the child base,
and reads the child entry, six cycles a level. A lookup whose bitmap bit is clear
rides the remaining levels as done, so every lookup has the same latency. Each
memory is read at a fixed stage, so the pipeline has no memory conflict.

Route table accesses
~~~~~~~~~~~~~~~~~~~~

The top's arbiter leaves one request slot empty for each access to the route's
region, whatever word it addresses, and the access rides that slot with its
table address. Words that only fill the staging register or read the
read-holding register take a slot as well, so a root entry of nine words takes
nine. A root entry's last word
writes the VRF entry and the level-1 bitmap of the same node in one slot, since
both are read in the same cycle, so that software can change the root node of a
VRF in use: the child base and the bitmap whose set bits count from it must
change together. A write reaches each
memory at the stage at which lookups read it, so a lookup sees every route
table wholly as it was before or wholly as it is after the write, as its slot is
before or after the write's slot. At full load the top makes up each taken slot
by holding one lane's ``in<i>_ready`` low for one packet slot, so the request
queues hold no lasting backlog. The hold is made only when a request was
waiting as the slot was taken, and it goes to the waiting lane that the round
robin would grant last. The hold lasts four cycles and starts in the second
cycle after the slot. The hold drains the queues, but the round robin's order
after it can differ, so at full load a lane's latency can settle at another
value from 40 to 43 cycles. Which lane is held depends on the slot's cycle
against the lanes' packet slots, so one lane can take every hold.

Top level
---------

Each ingress and egress port has a port register and one skid register, so a
beat a cycle passes with every ready registered. The egress port register is clocked
in ten groups of 32 bits, each behind a clock gate of its own, because
``out<i>_ready`` arrives 650 ps into the cycle and can reach only the gates'
enables and the valid bits. The skid register loads on every beat from the
lane, without the ready. When the ready still reached the skid register's
clock gate, it missed the gating check by 80.1 ps (run 011), since the check is
made at the gate's clock pin, well ahead of the registers' clock to which the
budget counts. Each lane has a request queue
of 8 entries in the top, matching its 8 credits, behind a request register, with
a bypass that puts a lone request from that register into the arbiter register
in the next cycle. The arbiter grants one
request a cycle, round-robin over the lanes with a waiting request. The credit
goes back to the lane (``rreq_credit``) from the arbiter register, at the edge
at which the granted request enters it. Route responses are
steered to the lane that tag bits 7:6 name through one register. One set of
configuration address and data registers drives every partition, with a valid
and an acknowledge for each.

The AHB slave hands each access to the core clock through a four-phase handshake
with two-flop synchronizers in both directions, the address and data held
stable while they cross. After a core reset, STATUS bit 0 rises once all four
lanes report their clear done and 128 cycles have passed for the route's clear
of 64 cycles.

Partition interfaces
--------------------

Every signal that crosses a partition boundary is launched by a flop, and no
combinational path crosses a level. The route takes every input straight into
its port register, and the lane every input but ``out_ready``, which reaches its
``out_valid`` flop through one gate, to hold a beat until it is taken. The top
captures two lane outputs through one level of enable logic: ``in_ready`` and
``out_valid`` into the load enables of its port registers. It takes the route
requests into a register before its arbiter. Registering ``in_ready``,
``out_valid`` and ``out_ready`` first would add a cycle to the ready loops and
to the schedule.

A beat, a request or a response crosses a boundary at an edge at which its valid
and the receiver's ready are both high, as at the chip's ports; the credit
interface of route requests has no ready. Valid and ready are flop outputs, and
each side acts on the other's in the same cycle: the top loads its ingress port
register from lane ``in_ready`` and the lane its ``out_valid`` flop from
``out_ready``. No side acts on a registered copy of the other's ready: a beat
that meets ready low stays in the sender's register until it is taken, and no
receiver keeps room for beats sent before the sender could stop.

Lane ports
~~~~~~~~~~

=====================  ====  =====  =============================================
Port                   Dir   Width  Use
=====================  ====  =====  =============================================
core_clk               in    1      clock
core_rst_n             in    1      synchronous reset, active low, registered
in_valid               in    1      ingress beat valid
in_first               in    1      beat 0 of a header
in_data                in    256    ingress beat
in_ready               out   1      beat taken when valid and ready are high
out_valid              out   1      egress beat valid
out_data               out   256    realigned inner header
out_result             out   64     result sideband
out_ready              in    1      beat taken when valid and ready are high
rreq_valid             out   1      route request, one cycle per request
rreq_vrf               out   6      VRF
rreq_addr              out   32     inner destination
rreq_slot              out   6      header buffer slot
rreq_credit            in    1      one request credit returned
rrsp_valid             in    1      route response, one cycle per response
rrsp_slot              in    6      slot of the request
rrsp_hit               in    1      next hop found
rrsp_nexthop           in    18     next hop
cfg_valid              in    1      table access, one cycle
cfg_write              in    1      write
cfg_addr               in    14     word address in the lane's region
cfg_wdata              in    32     write data
cfg_ack                out   1      access done, one cycle
cfg_rdata              out   32     read data, with cfg_ack
cfg_error              out   1      access refused, with cfg_ack
scan_en                in    1      scan shift
test_mode              in    1      clock gates open
scan_in                in    2      scan chain inputs
scan_out               out   2      scan chain outputs
=====================  ====  =====  =============================================

The lane starts with 8 request credits after reset, spends one on each
``rreq_valid`` and regains one on each ``rreq_credit``. Responses come back in
request order, one per request, and are never refused. A credit comes two or
more cycles after its request and a response 29 or more cycles after it; any
later timing is allowed.

The lane registers ``core_rst_n`` once before using it, so ``in_ready``,
``out_valid``, ``rreq_valid`` and ``cfg_ack`` are low after every ``core_clk``
edge that follows an edge at which ``core_rst_n`` was low: from the second edge
of a reset to the first edge after its release, both included. After that the
clear keeps ``in_ready`` low, and ``rreq_valid``, ``out_valid`` and ``cfg_ack``
rise only for headers taken and table accesses made after the release. The
data outputs that go with them carry no meaning while their valid is low.

Route ports
~~~~~~~~~~~

=====================  ====  =====  =============================================
Port                   Dir   Width  Use
=====================  ====  =====  =============================================
core_clk               in    1      clock
core_rst_n             in    1      synchronous reset, active low, registered
req_valid              in    1      lookup request
req_vrf                in    6      VRF
req_addr               in    32     destination address
req_tag                in    8      lane (7:6) and slot (5:0)
rsp_valid              out   1      lookup response, 26 cycles after req_valid
rsp_tag                out   8      tag of the request
rsp_hit                out   1      next hop found
rsp_nexthop            out   18     next hop
cfg_valid              in    1      table access, only in a cycle without
                                    req_valid
cfg_write, cfg_addr,   in           as for the lane
cfg_wdata
cfg_ack, cfg_rdata,    out          as for the lane
cfg_error
scan_en, test_mode,                 as for the lane
scan_in, scan_out
=====================  ====  =====  =============================================

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The top sends one access at a time to a partition (``cfg_valid`` for one cycle)
and waits for its ``cfg_ack``. A partition answers every access exactly once.
It sets ``cfg_error`` for an address that maps to no table in it, and for any
access while it is clearing its tables after reset.

Address decode
~~~~~~~~~~~~~~

The AHB slave drops ``ahb_haddr[1:0]`` and hands the word address
``ahb_haddr[19:2]`` to the core. Its top four bits (``ahb_haddr[19:16]``) name
the region, which the control decode turns into one partition's ``cfg_valid``,
and its low 14 bits become ``cfg_addr``. In each partition ``cfg_addr[13:12]``
selects the table:

=========  ==========  =======  ==================================================
Partition  Bits 13:12  Table    Other bits of ``cfg_addr``
=========  ==========  =======  ==================================================
lane       0           session  way 11:9, set 8:1, word 0
lane       1           rule     11:10 zero, rule 9:2, word 1:0
route      0           VRF      11:6 zero, VRF 5:0
route      1           bitmap   11 zero, level minus 1 10:9, node 8:3, word 2:0
route      2           child    11 zero, level minus 1 10:9, entry 8:1, word 0
route      3           root     11:10 zero, VRF 9:4, word 3:0 up to 8, writes only
=========  ==========  =======  ==================================================

Any other code is unmapped in that partition. Region 0 never reaches a
partition: ID and STATUS are answered on the fabric side, at byte offsets 0x000
and 0x004 only, and the counters by the control decode. The byte offsets that
software uses are given in :doc:`interface`.

Resets and clocks
-----------------

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 500 MHz, asynchronous to
each other. Both resets are asynchronous active-low inputs, and each is
sampled by a plain two-flop synchronizer, so that both assertion and release
are synchronous and every flop can be scanned. No flop has an asynchronous
reset. The partitions see only ``core_clk``, and their ``core_rst_n`` is a
registered copy of the top's synchronized core reset. The route uses that copy
as it arrives, and the lane registers it once more, so a lane enters and leaves
reset one cycle after the route.

Each reset must be held low for at least 16 fabric clock cycles (32 ns), with
both clocks running, because a reset acts only through clocked flops. This
covers both synchronizers, the reset distribution registers, the synchronizer
that takes each reset into the other clock, and the bridge handshake in both
directions.

After ``core_rst_n`` is released the lanes clear their session ways (256
cycles) and the route clears its VRF table (64 cycles). The clear counts as
part of reset. The rule store, bitmaps and child arrays are not cleared, and a
valid session or VRF entry written afterwards must point only to entries that
software has written.

Scan
----

Every flop is a scan flop, and every clock gate is the kit's integrated gate
with a test enable (``ICGx2_ASAP7_75t_R`` behind ``clock_gate``). The RTL holds
no scan logic. The layout flow of each level swaps every plain flop for its scan
twin after the floorplan, of the same size and threshold voltage, joins each
scan enable pin to ``scan_en``, and stitches the chains after global placement.
The clock gates take ``scan_en`` or ``test_mode`` as their test enable, so
either one holds every gate open. ``test_mode`` has no other use.

Test enables
~~~~~~~~~~~~

Every clock gate of every level, in either clock domain, has
``scan_en | test_mode`` as its test enable:

- While ``test_mode`` is high, or ``scan_en`` is high, each of the two alone,
  every clock gate passes every rising edge of its clock, whatever its
  functional enable, and every register behind a gate is clocked on each edge
  as an ungated register is.
- With both low, a gate passes an edge only in a cycle whose functional enable
  is high.
- In the RTL the two inputs reach nothing but the gates' test enables. In the
  layouts ``scan_en`` also selects the scan input of every flop.
- While either is high, the registers' contents and the block's outputs are not
  defined. The block is used again only after both resets at their minimum
  length and after its tables are written again.

The project's run ``test=testmode`` (``make testmode-run``) holds each input
high alone, with both clocks running, and fails if any clock gate's output
misses a rising edge of its clock meanwhile (see the verification notes).

In shift mode ``scan_en`` and ``test_mode`` are high and both clock ports carry
the 100 MHz shift clock. The constraints of that mode time the ports at 2 ns
outside a 10 ns period. No capture mode is constrained.

Each level stitches its own chains, one clock domain to a chain, so no chain
crosses between ``core_clk`` and ``fabric_clk`` and no lockup latch is needed.
A partition's chains run from the top's ``scan_in`` port to the partition and
back to the top's ``scan_out`` port with no top flop between, so no shift path
crosses a level either. Within a level, each shift path runs between two flops
of one clock tree, and the layout flow repairs its hold like any functional
path, because its constraints leave ``scan_en`` free and time the scan ports at
the functional clocks.

The flops of a domain are ordered by location, in a serpentine over bands of
16 rows (4.32 um), and cut into chains of equal length. Each chain is turned so
that it ends at the end nearer its ``scan_out`` pin. A chain that would end on
the first stage of a synchronizer swaps its last two flops, because that stage
may feed nothing but its second stage. ASAP7 scan flops have an inverted
output only, and each stage's ``QN`` feeds the next stage's scan input, so a
chain of odd length inverts the data that it shifts.

============  =================  ======  ========
Chain         Level and domain   Flops   Inverts
============  =================  ======  ========
0, 2, 4, 6    lanes 0 to 3       4,413   yes
1, 3, 5, 7    lanes 0 to 3       4,412   no
8             route              1,763   yes
9             route              1,762   no
10            top, core clock    7,025   yes
11            top, fabric clock  156     no
============  =================  ======  ========

The lengths are those stitched for the layouts judged in run 014, 46,006 flops
in all, which run 015 shifted through every chain. The longest chain, the top's
core chain, sets the time of one load: 7,025 shift cycles, 70.25 us at 100 MHz.

The stitch also replaces the buffers that placement put on ``scan_en`` with a
tree by location: leaves of up to 24 pins on ``BUFx4f``, branches of 8 on
``BUFx6f``, and one ``BUFx12f`` at the root. Logic that reads the enable
inverted keeps one inverter of its own.

The memories have no test logic of their own, no BIST and no bypass. Their
inputs come from scan flops, so shifting writes arbitrary data into them, and
every table must be written again after a scan test. The reset synchronizers
are scan flops like the others, so shifting does not depend on the reset
inputs.

Memories
--------

======================  =====================  ========  ========
Use                     Macro                  Per lane  In route
======================  =====================  ========  ========
session way, 256x64     ``fakeram_256x64``     4
rule store, 256x128     ``fakeram_256x128``    1
header buffer, 64x256   ``fakeram7_64x256``    1
VRF table, 64x28        ``fakeram7_64x28``               1
level bitmap, 64x256    ``fakeram7_64x256``              4
level children, 256x64  ``fakeram_256x64``               4
======================  =====================  ========  ========

Each macro sits behind a wrapper (``sram_256x64``, ``sram_256x128``,
``sram_64x256``, ``sram_64x28``) with a single port: clock, chip enable, write
enable, address, write data and read data. Read data appears after the rising
edge that follows an enabled access and holds until the next enabled access. An
enabled write also reads, and returns the word's old value. Every macro input is
driven by a flop. Read data may pass one short compare or select before its
first flop. The macros have a typical timing view only, so every
figure that rests on them is an estimate with a 10% derate on the macro.

Floorplan
---------

The floorplan follows the data. Headers enter on the north edge and leave on
the south edge, and each lane's data crosses its partition from north to south.
The outline is about three times as wide as it is tall. From west to east it
holds lane 0, lane 1, the route partition, lane 2 and lane 3 in a row, with
channels of at most 12 um between them, so that the route sits midway between
the four lanes that share it. A strip along the north edge holds the ingress
port registers, and a strip along the south edge holds the egress port
registers, the arbiter, the steering and the control decode with its
configuration registers, midway to every partition. The AHB slave, the bridge
and the reset synchronizers sit at the west end, beside the AHB-Lite pins.

The partitions route up to M6 and take their supplies on M6. The top routes
signals up to M7 and uses M8 and M9 for power. M7 is vertical, so the top can
cross a partition only vertically, and horizontal top-level buses run in the
strips.

Partition sizes
~~~~~~~~~~~~~~~

The utilization targets count macro area in. With the planned cell counts at
0.14 um2 a cell:

=========  =========  ===========  ============  ===========  ==============
Level      Cells      Cell area    Macro area    Utilization  Core area
=========  =========  ===========  ============  ===========  ==============
lane       24,000     3,360 um2    5,769 um2     54%          16,900 um2
route      20,000     2,800 um2    9,121 um2     52%          22,900 um2
=========  =========  ===========  ============  ===========  ==============

At a height near 175 um a lane is then about 97 um wide and the route about
131 um. The die is near 585 x 190 um. The outline is fixed at RTL freeze from
the cell area of the first routed pass.

The routed pass (runs 012 to 014) fixed it. The lane's first synthesis had
20,971 cells rather than 24,000, but they took more area after scan, the clock
tree and hold repair, so 54% needed a wider lane:

==========  ===================  ===================  ===========  ===========
Level       Die (um)             Core (um)            Core area    Utilization
==========  ===================  ===================  ===========  ===========
lane        120.528 x 175.23     118.368 x 173.07     20,486 um2   54.0%
route       131.328 x 175.23     129.168 x 173.07     22,355 um2   see run 014
top         678.024 x 206.82     675.864 x 204.66     138,322 um2  n/a
==========  ===================  ===================  ===========  ===========

The top's die holds the five partitions with 10.8 um channels, a west end of
18.8 um, a south strip of 17.3 um and a north strip of 12.2 um; its area is
140,229 um2.

Top
~~~

The five partitions stand on one row whose south edge is 17.28 um above the
core's. Lane 0 starts 18.792 um from the core's west edge, and every channel is
10.8 um wide (200 sites). Lanes 2 and 3 are placed mirrored (MY). The top's own
logic is held to its place by soft placement guides: each lane's ingress port
registers in the north strip above that lane, its egress port registers in the
south strip below it, the arbiter, the steering and the control decode in the
south strip between lane 1 and lane 2, under the route, and the AHB slave, the
bridge and the reset logic at the west end. A band of 2.16 um along each die
edge stays free for the port buffers.

The strips were sized by the top's routed passes (run 013). The south strip
grew from 44 to 64 rows to give the arbiter room, and the north strip from 26
rows to its present 12.15 um, after the ingress ports' hold buffers had filled
136% of the room that routing needs. The control decode first stood at the west
end, where lane 3's configuration path missed setup by 167 ps, and was moved
under the route.

Lane
~~~~

Data flows from the north edge (ingress) to the south edge (egress). The four
session ways (16.72 x 42 um each) stand in a column along the west edge, way 0
at the top, mirrored (MY) so that their pins face east. They stand 0.288 um
(six M4 tracks) apart: a fakeram's outermost pin lies 0.048 um from its edge,
and the next memory's obstruction counts as wide metal, which needs 0.072 um of
spacing. Abutted ways left three spacing violations on M4 (run 005). The column
is 168.9 um tall in a core of 173.07 um, so a fifth way does not fit. The rule
store (16.72 x 84 um) stands in the north-east corner and the header buffer
(33.25 x 46.8 um) in the south-east corner, both unmirrored (R0) with their pins
facing west. The logic lies between the two columns. The route and
configuration pins use the east edge, so lanes 2 and 3, placed mirrored, face
the route partition with them. The clock pin is at the centre of the south
edge.

Route
~~~~~

Requests enter and responses leave at the south edge. Levels 1 and 2 run up the
west side and levels 3 and 4 down the east side. On each side the two bitmaps
(33.25 x 46.8 um) stand along the outer edge and the two child arrays (16.72 x
42 um) in an inner column, with the level logic in a channel of 12 um between
them, so both macros of a level face that level's logic. A single column of
bitmap, child, bitmap and child arrays would be 177.6 um tall, more than the
partition. The VRF table (14.63 x 6 um) and the input and output registers sit
in the middle of the south edge.

=====================  ===============================  ===========  ==========
Macro                  Place                            Orientation  Pins face
=====================  ===============================  ===========  ==========
level 1 bitmap         west edge, lower tier            MY           east
level 1 child array    west inner column, lower tier    R0           west
level 2 bitmap         west edge, upper tier            MY           east
level 2 child array    west inner column, upper tier    R0           west
level 3 bitmap         east edge, upper tier            R0           west
level 3 child array    east inner column, upper tier    MY           east
level 4 bitmap         east edge, lower tier            R0           west
level 4 child array    east inner column, lower tier    MY           east
VRF table              centre of the south edge         R0           west
=====================  ===============================  ===========  ==========

The upper tier starts at the north edge of the core, and the lower tier stands
0.288 um below it, so the eight level macros stand above 79 um from the south
edge, and the VRF table and the ports share the southern part. Every fakeram has
its signal pins on its west edge in R0. That is a long edge for every memory but
the VRF table, whose pins lie on its 6 um side.

In every level a macro's lower left corner lies on 0.432 um in x, which holds
whole sites and M5 tracks, and on 2.16 um in y, which holds whole rows and M4
tracks.

Pins
~~~~

Pins are spread evenly in bus order over their span, on M5 on the north and
south edges and on M4 on the east and west edges. Spans on the east edge of a
lane are measured from its south corner, and spans on the south edge of the
route from its west corner.

=======  =========================================  ======  ==========================
Level    Ports                                      Edge    Span
=======  =========================================  ======  ==========================
lane     ``in_*``                                   north   whole width
lane     ``out_*``                                  south   two halves, either side of
                                                            the clock pin
lane     ``core_clk``                               south   centre
lane     ``rreq_*``, ``rrsp_*``                     east    8 to 58 um
lane     ``cfg_*``, ``core_rst_n``, scan ports      east    62 to 150 um
route    ``cfg_*``, ``core_rst_n``                  south   2 to 30 um
route    ``req_*``                                  south   30 um to the centre
route    ``core_clk``                               south   centre
route    ``rsp_*``                                  south   centre to 30 um from the
                                                            east corner
route    scan ports                                 south   last 28 um
top      ``in<i>_*``                                north   over lane ``i``
top      ``out<i>_*``                               south   under lane ``i``
top      ``core_clk``, then ``core_rst_n``          south   centre
top      ``fabric_clk``, ``fabric_rst_n``,          west    10 um from either corner
         ``ahb_*``
top      scan ports                                 east    along the south strip
=======  =========================================  ======  ==========================

Scan ports are ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. Each
lane's route and configuration pins face the route partition and the south
strip under it, where the arbiter, the steering and the control decode sit.
Every route pin faces the south strip, where its requests come from and its
responses go.

Clock plan
----------

Each partition builds its own tree from its ``core_clk`` pin to its flops and
SRAM clock pins, to one insertion target that lane and route share (330 ps at
SS as built). SRAM clock pins are hung on the register tree from a tap near
each memory, 20 to 40 ps ahead of the registers' mean at SS, which eases hold
on their inputs.

At the top, a buffer beside the ``core_clk`` port takes the port's net alone,
so that the board's driver sees one load and the tree's later cells leave its
timing as measured. Each partition clock pin has a trunk of its own from that
buffer: repeaters at most 90 um apart along the south strip, the last beside
the pin, and delay buffers at the trunk's head.

Top register tree
~~~~~~~~~~~~~~~~~

The chip ports' budgets count from the register nearest the mean arrival of all
registers, nine tenths of them in the partitions, so the top's own registers
must arrive with the partitions' at both corners. A partition's tree is small
RVT cells in short stages, bound by the cells' delay, and gains 1.80 times from
SS to FF (lane 308.6 / 171.8 ps, route 334.6 / 184.7 ps). The top's register
tree was built of strong LVT cells (``BUFx12f``, ``BUFx16f``, ``BUFx24``) on
stages of 70 to 125 um; on the same wire at both corners those stages gained
only 1.44 to 1.54, and the whole tree about 1.55. The top's registers then came
9 ps before the flat mean at SS and 19 ps after it at FF (run 019), which took
the window of the ``out_ready`` paths into the egress flops.

The top's register tree is now built like a partition's:

- cells: the partitions' RVT sizes, ``BUFx6f`` to ``BUFx24`` (``_R``), and the
  clock gates' ``ICGx2``; the root buffer, the delay buffers at the root and the
  trunks stay as they were;
- stage length: at most 100 um of wire between two cells of the tree;
- skew: 25 ps, as at every level.

As built at the clock tree stage of the final layout (run 021, placement
estimate, nominal, one branch from the port):

==============  ======  =====================  ========  =========  =========  =========
Part            Stages  Cells                  Wire per  SS per     FF per     Gain
                                               stage     stage      stage
==============  ======  =====================  ========  =========  =========  =========
root buffer     1       ``BUFx16f_L``          35 um     26 ps      16 ps      1.64
upper tree      7       ``BUFx24_R`` to        66-184    36-49 ps   21-30 ps   1.60-1.70
                        ``BUFx8_R``            um
gates and       4       ``BUFx6f_R`` to        22-38 um  27-41 ps   14-22 ps   1.77-2.00
leaves                  ``BUFx16f_R``,
                        ``ICGx2_R``
==============  ======  =====================  ========  =========  =========  =========

The builder counts 11 levels and 399 cells, against 13 levels and 392 cells
before. One branch below the root buffer takes 448 ps at SS and 261 ps at FF
(1.72); the tree it replaced took 376 and 244 ps (1.54) below four root delay
buffers. The new tree reaches the partitions' arrival by itself, so the root
has no delay buffer. The placement estimate puts the top's registers at a mean
of 515 ps at SS and 307 ps at FF from the port.

Each trunk waits at its head until its partition's offsets against the top's
mean at SS and at FF add up to a set aim, with the count of delay buffers that
comes nearest it. A delay buffer moves that sum by 27 to 32 ps. The placement
estimate times a trunk's wires at M5's figures, while the router gives them the
tree's non-default rule of double spacing across M4 to M7: extracted, each
micron of trunk came 0.053 ps earlier at SS and 0.039 ps at FF (run 021), which
the aim takes off. The aim is -40 ps on the corrected estimate. The top's root
waits only while a bare trunk comes later than that aim.

Routed and extracted by the sign-off command, flat (run 022, ``make
clock-offsets``), each group's mean clock arrival, midway between early and
late, against the flat mean of all 45,850 registers:

=======================  ============  ============
Group                    SS            FF
=======================  ============  ============
top ingress registers    -2.6 ps       +4.7 ps
top egress registers     +6.0 ps       +8.4 ps
top other registers      +15.7 ps      +15.5 ps
lanes 0 to 3             -8.1 to       -6.1 to
                         +9.7 ps       +8.8 ps
route                    -11.1 ps      -17.4 ps
=======================  ============  ============

The top's egress registers move 2.4 ps from SS to FF against the flat mean,
where they moved 24.8 ps before (run 019). Two routings of the same tree
placed the top's registers up to 11 ps apart (the tree's first net, about 200
um long, came out 27.5 fF in one and 31.0 fF in the other), and sign-off's
extraction puts the top's registers about 7 ps later than the flow's, so each
layout is judged on its own flat offsets.

Limits and margins, over every flop and SRAM clock pin of both levels, from
the flat arrival tables of run 022:

====================  =========  ================  ================
Figure                Limit      SS                FF
====================  =========  ================  ================
insertion, port to    600 ps     576.0 ps          341.1 ps
any sink                         (margin 24.0)     (margin 258.9)
skew across both      100 ps     97.8 ps           63.2 ps
levels                           (margin 2.2)      (margin 36.8)
====================  =========  ================  ================

At SS the skew runs from the route's level-2 child SRAM tap (478.2 ps) to lane
3's latest registers (576.0 ps); at FF from the route's VRF table tap (277.9
ps) to the top's control decode (341.1 ps). One trunk delay buffer more or
less moves a partition by 13 to 22 ps, more than the skew margin at SS, which is
why the count is the one nearest the aim.

The port budgets count from the register at the mean arrival of all
registers. Flat, that register is a partition's and shares only the clock root
with the top's egress flops; for the top alone it is one of the top's own. With
the trees gaining alike, the ``out_ready`` paths read 8.7 ps tighter on hold at
FF flat than alone and 3.7 ps looser on setup at SS, so the flow closes their
hold 9 ps inside the budget and their setup at the budget. Flat on sign-off's
extraction read the chip's ingress paths up to 11.8 ps tighter on hold at FF
than the flow's view (``in3_valid``, run 022), so the routed hold ECO holds
them 12 ps inside their budget.

Hold buffers must stay under 10% of cell area. The top repairs hold once its
tree is built and, after routing, by an ECO on the extracted layout, aimed 6 ps
inside the flow's view because sign-off's extraction read the top's own hold up
to 3.6 ps shorter (run 021); it does
not repair hold at global routing, whose estimate puts its tree up to 50 ps
late at FF (run 017).

Clock trim
~~~~~~~~~~

Release 1.3 trims the top's clock distribution of release 1.2 on sign-off's
own extraction, so that the skew holds with room to spare; the figures above
are release 1.1's and 1.2's. The partitions, the top's placement and its
function are release 1.2's.

What has to track from SS to FF is the whole path from the buffer that the
trunks and the top's tree share to each register, not each trunk alone. From
that buffer's input the top's register tree gains 1.63 to the late mean of its
registers (530.9 ps at SS, 324.9 ps at FF after the trim), while the
partitions' own trees gain 1.80 (lanes, 328.3 / 182.9 ps) and 1.81 (route,
348.0 / 192.5 ps). A partition's whole path matches the top's at both corners
only where its trunk, the shared buffer included, gains about 1.43 (lanes) or
1.38 (route), which is less than the trees gain, not as much. The wire-bound
repeater stages of 55 to 88 um, whose wire takes 9 ps at SS and FF alike, gain
1.34 to 1.50; the cell-bound delay buffers gain 1.60 as SLVT, 1.74 as LVT and
1.91 as RVT. These delay buffers are the stages that cannot be made to track:
no cell of the library gains as little as the trunks need. The trim lowers
each trunk's gain toward it with SLVT cells, to 1.50 to 1.55 for the lanes
(1.53 to 1.63 before) and 1.65 for the route (1.71). The route, whose tree is
the deepest, is left with the widest split between the corners: +5.2 ps at SS
and -7.5 ps at FF against the flat mean, 12.7 ps apart, where it stood at
-11.2 and -17.5 ps, 6.3 ps apart, before; the plan spends that split to bring
both corners within the target. Making the trunks RVT, as DR-21 proposed,
would have raised their gain, away from what the paths need.

The trim is a stage of its own on release 1.2's routed top (``make
finish-paddlefish-balance``):

- ``make clock-offsets`` gives each register group's offset against the flat
  mean at SS and FF on sign-off's extraction of the start;
- a measurement, flat on the same extraction, one session a corner, reads what
  each move does: each trunk cell swapped to another threshold voltage, a
  delay buffer added after a trunk's head (its delay read off the trunks' own
  delay buffers), and each cell of the top's tree that clocks 200 registers or
  more of one top group alone swapped to a faster threshold voltage;
- a plan picks the moves that bring every group nearest the flat mean at both
  corners with the SS skew at the least that the groups' own spreads allow
  (the route's 86.4 ps), swaps being preferred to added cells;
- the stage applies the plan by query: swaps keep each cell's place, pins and
  wires; added buffers take free sites after each trunk's head, so that the
  net that the shared buffer drives to the top's tree keeps its wires, and
  only their nets are routed again; the top's routed hold ECO then runs again.

A swap or an added buffer moves a trunk by 3 to 9 ps at SS and 1 to 11 ps at
FF, where one delay buffer of release 1.2 moved it by 13 to 22 ps.

Trunk stages, flat on sign-off's extraction, late arrival from one cell's
input to the next one's, before and after the trim (run 026, ``make
build/balance/stages.txt``):

=====  ==================  ============  ===================================  =========  ========  =========  ========  ===========  ==========
Trunk  Stages              Cells before  Cells after                          SS before  SS after  FF before  FF after  Gain before  Gain after
=====  ==================  ============  ===================================  =========  ========  =========  ========  ===========  ==========
lane0  delay buffers, 1    1 BUFx4f_L    1 BUFx4f_SL                          23.7       18.1      13.6       10.9      1.74         1.66
lane0  added buffers, 2    -             2 BUFx4f_SL                          -          33.3      -          20.7      -            1.61
lane0  repeater stages, 3  3 BUFx16f_L   2 BUFx16f_SL, 1 BUFx16f_L            112.0      102.5     77.5       74.4      1.45         1.38
lane0  last stage, 1       1 BUFx16f_L   1 BUFx16f_L                          27.1       27.1      16.5       16.5      1.64         1.64
lane0  whole trunk                                                            190.9      209.2     124.4      139.4     1.53         1.50
lane1  delay buffers, 4    4 BUFx4f_L    4 BUFx4f_SL                          76.4       64.8      43.5       40.0      1.76         1.62
lane1  added buffers, 2    -             2 BUFx4f_SL                          -          30.2      -          18.8      -            1.61
lane1  repeater stages, 2  2 BUFx16f_L   2 BUFx16f_SL                         65.3       56.5      44.1       41.3      1.48         1.37
lane1  last stage, 1       1 BUFx16f_L   1 BUFx16f_L                          25.2       24.8      15.5       15.5      1.63         1.60
lane1  whole trunk                                                            195.0      204.6     119.8      132.3     1.63         1.55
lane2  delay buffers, 4    4 BUFx4f_L    3 BUFx4f_SL, 1 BUFx4f_L              77.3       67.9      43.9       40.9      1.76         1.66
lane2  added buffers, 1    -             1 BUFx4f_SL                          -          15.3      -          9.5       -            1.61
lane2  repeater stages, 2  2 BUFx16f_L   2 BUFx16f_SL                         70.0       60.7      47.9       44.8      1.46         1.35
lane2  last stage, 1       1 BUFx16f_L   1 BUFx16f_L                          26.4       26.0      16.1       16.1      1.64         1.61
lane2  whole trunk                                                            201.7      198.0     124.7      128.1     1.62         1.55
lane3  delay buffers, 1    1 BUFx4f_L    1 BUFx4f_SL                          23.3       19.5      13.4       11.9      1.74         1.64
lane3  repeater stages, 4  4 BUFx16f_L   1 BUFx16f_SL, 3 BUFx16f_L            133.5      129.2     90.2       89.1      1.48         1.45
lane3  last stage, 1       1 BUFx16f_L   1 BUFx16f_L                          25.0       25.0      15.5       15.5      1.61         1.61
lane3  whole trunk                                                            210.0      201.9     135.9      133.3     1.55         1.51
route  delay buffers, 5    5 BUFx4f_L    1 BUFx4f_R, 3 BUFx4f_SL, 1 BUFx4f_L  94.1       92.1      53.5       53.8      1.76         1.71
route  added buffers, 2    -             2 BUFx4f_SL                          -          30.5      -          18.6      -            1.64
route  repeater stages, 1  1 BUFx16f_L   1 BUFx16f_SL                         23.2       20.1      14.3       13.4      1.62         1.50
route  last stage, 1       1 BUFx16f_L   1 BUFx16f_SL                         20.2       17.1      12.2       11.3      1.66         1.51
route  whole trunk                                                            165.8      188.0     96.9       114.0     1.71         1.65
=====  ==================  ============  ===================================  =========  ========  =========  ========  ===========  ==========

Offsets of each group's mean against the flat mean of all 45,850 registers,
midway between early and late, derated (run 026, ``make clock-offsets`` before
and ``make balance-offsets`` after):

=======================  ==========  ==========  ==========  ==========
Group                    SS before   SS after    FF before   FF after
=======================  ==========  ==========  ==========  ==========
top ingress registers    -2.7 ps     -7.1 ps     +4.6 ps     -1.7 ps
top egress registers     +5.9 ps     +1.5 ps     +8.3 ps     +2.0 ps
top other registers      +15.6 ps    +6.6 ps     +15.4 ps    +7.1 ps
lane 0                   -8.1 ps     +4.8 ps     -1.9 ps     +6.0 ps
lane 1                   -4.4 ps     +0.4 ps     -6.1 ps     -0.6 ps
lane 2                   +1.9 ps     -5.7 ps     -1.5 ps     -4.5 ps
lane 3                   +9.8 ps     -2.1 ps     +8.8 ps     +0.1 ps
route                    -11.2 ps    +5.2 ps     -17.5 ps    -7.5 ps
flat mean                496.4 ps    500.9 ps    292.2 ps    298.5 ps
=======================  ==========  ==========  ==========  ==========

The top's other registers are the arbiter, the steering, the control decode,
the bridge and the reset synchronizers; the trim makes two buffers of the
arbiter's branch LVT (``clkbuf_5_4_0_core_clk`` and ``clkbuf_6_3__f_core_clk``,
whose cones hold top other registers alone), which brings 686 of the 2,365
10.2 ps earlier at SS and 5.3 ps at FF, and 660 others 6.0 and 2.1 ps earlier. The plan predicted every offset
within 0.6 ps of these but the route's at SS, which came 1.5 ps earlier than
predicted; its cause was not traced. A first trial added its buffers before each trunk's
head, which routed the shared buffer's net again: the top's registers then
came 3.4 ps later against the partitions than planned, and its other
registers 10.7 ps after the flat mean at FF (run 026), the effect that DR-19
describes. The flat mean moves 4.4 ps later at SS and 6.4 ps at FF, and with
it the port budgets' reference register.

Limits and margins after the trim, over every flop and SRAM clock pin of both
levels, from the flat arrival tables (run 026, ``make own-checks-balance``):

====================  =========  ================  ================
Figure                Target     SS                FF
====================  =========  ================  ================
insertion, port to    600 ps     586.1 ps          341.3 ps
any sink                         (release 1.2:     (341.1)
                                 576.0)
skew across both      89 ps at   85.8 ps           46.1 ps
levels                SS, 63.2   (97.9)            (63.2)
                      ps at FF
====================  =========  ================  ================

At SS the skew now runs from the route's level-2 child SRAM tap (500.3 ps) to
the route's latest registers (586.1 ps): it is the route's own spread, the
least that the partitions allow, and no other group reaches either end. At FF
it runs from the route's VRF table tap (295.2 ps) to the top's control decode
(341.3 ps). A shift of the top's registers by the 9 to 11 ps that two routings
of its tree gave (DR-19) leaves the SS skew where it is, since the top's
registers lie 26 ps inside the route's ends; the offsets, with 2.5 ps to spare
at the tightest group, would not hold through such a shift. ``make balance-targets`` holds every
group within 10 ps of the flat mean at SS and FF, the skew at 89 ps at SS and
63.2 ps at FF and the insertion at 600 ps at SS.

The trim makes two cells of the arbiter's branch faster and moves every
partition, so the top's routed hold ECO runs again after it: 8 scan inputs in
the arbiter and the steering came within its 6 ps margin in the flow's view
(worst +3.5 ps) and took an ``HB1xp67_ASAP7_75t_R`` each. Flat, hold at FF is
+4.4 ps at the least (release 1.2: +2.3 ps), and every partition boundary
+12.7 ps or more (+2.6 ps at the route before). The top's hold buffers are
10.5% of its cell area in the flow's report, which counts the flow's own hold
buffers alone, as in release 1.2; counting the hold ECOs' delay cells too, they
are 11.54% against release 1.2's 11.53%, and 7.11% over the whole design.

Power plan
----------

Each partition has its own grid up to M6, with its supply pins on M6. The top
adds M7 straps over the partitions and a mesh on M8 and M9, fed at bump
locations on M9. The static drop limit of 2% per rail is shared as 1.5% for the
top and 0.5% for each partition, because the drops of the two levels add: a
partition's drop is measured from its M6 pins, and the top's from the bumps to
those pins. The plan counts 2.5 mW for each SRAM at full access rate. The power
check with the bench's activity found the VRF table, which is read for every
lookup, drawing 5.3 mW in its 14.6 x 6 um (run 012), the densest load in the
design.

Partition grid, the lane and the route alike except where noted:

======  ===========  ============  ===========  ==========================================
Layer   Width (um)   Pitch (um)    Offset (um)  Use
======  ===========  ============  ===========  ==========================================
M1, M2  0.018        0.54          0            rails along the cell rows
M5      0.12         5.4           0.3          straps over the core, pairs 0.072 um apart
M5      0.12         1.08          0.3          over every memory but the VRF table, with
                                                a halo of 1.08 um
M5      0.12         0.54          0.3          over the route's VRF table, with a halo
                                                of 1.08 um
M6      0.288        5.4 (lane),   0.513        straps, pairs 0.096 um apart, that are the
                     2.7 (route)                partition's supply pins
======  ===========  ============  ===========  ==========================================

The rails connect to M5 through M2, and M5 to M6. The memories' supply bars on
M4 connect to the M5 straps over them.

Top grid:

======  ===========  ============  ===========  ==========================================
Layer   Width (um)   Pitch (um)    Offset (um)  Use
======  ===========  ============  ===========  ==========================================
M1, M2  0.018        0.54          0            rails where the top has rows
M5      0.12         5.4           0.3          straps where the top has rows
M6      0.288        5.4           0.513        straps where the top has rows
M7      0.544        10.8          2.7          straps over the whole die, meeting each
                                                partition's M6 pins
M8      1.6          21.6          5.4          mesh, pairs 1.0 um apart
M9      1.6          21.6          5.4          mesh, pairs 1.0 um apart, fed at the bumps
======  ===========  ============  ===========  ==========================================

The V6 and V8 arrays use a cut pitch of 0.078 um and 0.114 um, because arrays at
the default pitch break the deck's cut spacing. The platform gives M8 and M9 no
resistance, which stops the drop analysis of the mesh, so the layout flow takes
their resistance from the extraction rules and their capacitance from M7's.

The VRF table, read in every lookup, draws its current through the cuts between
its M4 bars, the M5 straps and the M6 pins, so the route's grid has more cuts
there: M5 straps over the table at half the memories' pitch (0.54 um), so that
each M6 strap over it meets twice as many cuts, and M6 pins at half the lane's
pitch. With the core grid alone the route dropped 1.56% at the table (run 012).

The drop analysis feeds the top from a bump plan of 16 um pads on a 43.2 um
square grid, VDD and VSS alternating, each pad feeding the M9 strap of its net
under its centre at three points 6 um apart, 120 points a rail. The chip's bump
map must feed the top's M9 at least as densely for the top's figure to hold.

=========  ======  ============  ========================
Level      Limit   Static drop   Runs
=========  ======  ============  ========================
lane       0.5%    0.168%        018, 019, 023, 025
route      0.5%    0.456%        017, 018, 019, 023, 025
top        1.5%    0.531%        022, 023, 025, 026
together   2%      0.987%        022, 023, 025, 026
=========  ======  ============  ========================

The memories' power comes from their typical-only views, so these drops are
estimates.
