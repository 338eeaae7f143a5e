Paddlefish-UPF interface
========================

This document gives everything that can be seen at the ports and registers of
``paddlefish``, with the outcome wherever two requests can meet on one address
or resource. Field formats are those of :doc:`spec`.

Ports
-----

=================  ===  =====  ==========  ==========  ==================================
Port               Dir  Width  Clock       In reset    Use
=================  ===  =====  ==========  ==========  ==================================
core_clk           in   1                              core clock, 1.0 GHz
core_rst_n         in   1      async                   core reset, active low
fabric_clk         in   1                              fabric clock, 500 MHz
fabric_rst_n       in   1      async                   fabric reset, active low
in<i>_valid        in   1      core_clk                ingress beat valid, lane i
in<i>_first        in   1      core_clk                beat 0 of a header
in<i>_data         in   256    core_clk                ingress beat
in<i>_ready        out  1      core_clk    0           lane i takes a beat
out<i>_valid       out  1      core_clk    0           egress beat valid, lane i
out<i>_data        out  256    core_clk    held        realigned inner header
out<i>_result      out  64     core_clk    held        result sideband
out<i>_ready       in   1      core_clk                downstream takes the beat
ahb_hsel           in   1      fabric_clk              AHB-Lite slave select
ahb_haddr          in   32     fabric_clk              address
ahb_htrans         in   2      fabric_clk              transfer type
ahb_hwrite         in   1      fabric_clk              write
ahb_hsize          in   3      fabric_clk              size, only 2 (word) is served
ahb_hburst         in   3      fabric_clk              not used
ahb_hprot          in   4      fabric_clk              not used
ahb_hmastlock      in   1      fabric_clk              not used
ahb_hready         in   1      fabric_clk              previous transfer done
ahb_hwdata         in   32     fabric_clk              write data
ahb_hreadyout      out  1      fabric_clk  0           slave ready
ahb_hresp          out  1      fabric_clk  0           0 OKAY, 1 ERROR
ahb_hrdata         out  32     fabric_clk  held        read data
scan_en            in   1                              scan shift enable
test_mode          in   1                              holds clock gates open
scan_in            in   12     see Test                scan chain inputs
scan_out           out  12     see Test                scan chain outputs
=================  ===  =====  ==========  ==========  ==================================

``<i>`` is 0 to 3. Every output is driven by a flop. "In reset" gives the value
that an output takes once the reset of its clock domain has reached it (see
Resets); "held" marks an output without a reset, which keeps its last value and
is unknown after power-up. ``out<i>_data`` and ``out<i>_result`` have a meaning
only while ``out<i>_valid`` is high, and ``ahb_hrdata`` only in the last cycle
of a read's data phase. ``out<i>_result`` is the result word given under
Result sideband in the specification. Its exception field takes codes 0 to 11,
and from release 1.2 also code 12, INNER_IPV6, for an inner header of version 6
where earlier releases give INNER_IPV4 (8): action 2, the fields of code 8, a
route lookup of VRF 0 and address 0, and a step of ``EXCEPTIONS<i>``. ID
reads the same in every release, so software that may meet an earlier release
treats codes 8 and 12 alike for an inner version of 6.
``in<i>_ready`` stays 0 after the core reset until the
lane's table clear ends. In functional mode ``scan_en`` and ``test_mode`` are 0.

Clocks
------

==============  ==========  ===========  ==================  ==================
Clock           Functional  Scan shift   Setup uncertainty   Hold uncertainty
==============  ==========  ===========  ==================  ==================
``core_clk``    1.0 GHz     100 MHz      30 ps               8 ps
``fabric_clk``  500 MHz     100 MHz      50 ps               8 ps
==============  ==========  ===========  ==================  ==================

The two clocks are asynchronous to each other, and the block synchronizes every
crossing between them itself, so they may have any phase relation. The
constraints assume a 50% duty cycle, and the uncertainty above must cover the
jitter of the clock sources. Every flop samples on the rising edge. A reset
acts only through clocked flops, so both clocks must run during each reset and
for the time that Resets gives after it. In shift mode both clock ports carry
the shift clock.

Port timing
-----------

The constraints give each port an external delay, which the block's own paths
meet. Times count from the rising edge of the port's clock as it arrives at the
block's registers (the mean over all of them), not from the clock pin, so that
a neighbour whose registers are clocked at that mean sees the budget as
written. The register used as the reference, and its clock arrival, are given
in the hand-off constraints (see Views in :doc:`integration`). Every input is
driven by ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF.

An input's maximum delay is the latest that it may change after the edge and
still be taken at the next edge; its minimum of 0 means that it may change at
the edge itself. An output's maximum delay is the time that the receiver needs
before the next edge; its minimum of 0 means that the receiver needs no hold
time after the edge.

==================================  ==========  ==============  ==============
Ports                               Clock       Functional      Scan shift
                                                max / min (ps)  max / min (ps)
==================================  ==========  ==============  ==============
``in<i>_valid``, ``in<i>_first``,   core_clk    450 / 0         2000 / 0
``in<i>_data`` (in)
``in<i>_ready`` (out)               core_clk    450 / 0         2000 / 0
``out<i>_ready`` (in)               core_clk    650 / 0         2000 / 0
``out<i>_valid``, ``out<i>_data``,  core_clk    650 / 0         2000 / 0
``out<i>_result`` (out)
``ahb_*`` inputs                    fabric_clk  800 / 0         2000 / 0
``ahb_hreadyout``, ``ahb_hresp``,   fabric_clk  800 / 0         2000 / 0
``ahb_hrdata`` (out)
``scan_in[10:0]``,                  core_clk    200 / 0         2000 / 0
``scan_out[10:0]``
``scan_in[11]``, ``scan_out[11]``   fabric_clk  200 / 0         2000 / 0
``scan_en``, ``test_mode``          core_clk    held at 0       held at 1
``core_rst_n``, ``fabric_rst_n``    none        1000 to the     1000 to the
                                                synchronizer    synchronizer
==================================  ==========  ==============  ==============

Egress has 650 ps outside in each direction because the traffic manager sits
across the die with no stage to spare. The ingress budget of 450 ps applies to
``in<i>_ready`` as well, since the packet parser sits beside the north edge
with the same stage budget in both directions.
The resets are asynchronous: each reaches only its two-flop synchronizer, over
a path bounded to 1 ns from the pin, and needs no timing relation to any clock.
``scan_en`` and ``test_mode`` are constant in functional mode, and the shift
mode holds both at 1, so neither is timed as a switching input in either mode.
The scan ports carry data only while shifting, but the functional constraints
time them as well, at 200 ps outside.

Ingress
-------

A beat is taken at a rising edge of ``core_clk`` at which ``in<i>_valid`` and
``in<i>_ready`` are both high. ``in<i>_ready`` may fall in any cycle, and the
source holds its beat until it is taken. Framing by ``in<i>_first`` is given in
:doc:`spec`. Lane ``i`` stops taking beats:

- from the cycle before the core enters reset until the lane has left reset and
  finished its session clear,
- while its header buffer is full (egress back-pressure),
- for one packet slot (four cycles) around each rule-store access of that lane
  (a rule's last-word write or word-0 read), and until that access is done: 4
  to 8 cycles, so that at full rate, where lookups keep the rule store busy,
  the lane loses 5 to 8 beats for each such access,
- for one packet slot when the top takes a request slot for an access to the
  route's region while a lookup request is waiting, the lane being the waiting
  one that the arbiter would serve last.

The top's ingress port register and its skid register take up to two more beats
after the lane stops, so ``in<i>_ready`` at the pin can fall later and for
fewer cycles than the lane stops, while the beats lost at full rate are the
same. The hold for a route slot is made at the port itself and keeps
``in<i>_ready`` low for four cycles.

With ``out<i>_ready`` held low, lane ``i`` takes at most 67 headers: 64 in its
header buffer, one in its egress register, and two in the top's egress port and
skid registers. The lane counts beats that still wait in its input registers
against its buffer room, so it can stop one or two headers short of that.
Beats of the next header can wait meanwhile in the ingress registers of the top
and the lane.

Egress
------

``out<i>_valid``, ``out<i>_data`` and ``out<i>_result`` hold until a rising edge
at which ``out<i>_ready`` is high. Each header taken on lane ``i`` gives exactly
one egress beat on lane ``i``, in ingress order. A core reset discards the
headers in flight: ``out<i>_valid`` falls in the cycle after the reset reaches
the egress port, whether or not the beat was taken, and no beat of a header
taken before the reset appears after it.

Latency, from the edge at which the ingress port takes beat 3 to the edge after
which ``out<i>_valid`` presents that header, is at most 48 cycles with egress
ready and no other traffic (40 by the schedule of :doc:`spec`).

AHB-Lite slave
--------------

The slave serves single word transfers. A transfer is taken in its address
phase when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` (NONSEQ or SEQ)
are high and the slave's own ``ahb_hreadyout`` is high. IDLE and BUSY get a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and
``ahb_hmastlock`` are ignored, so a burst is served as single transfers.

A transfer gets a two-cycle ERROR response (``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high) when:

- ``ahb_hsize`` is not 2, or ``ahb_haddr[1:0]`` is not 0,
- the address maps to no register or table,
- a write goes to a read-only register,
- it needs the core (every address but ID and STATUS) while the core is in
  reset or clearing its tables,
- either reset arrives while it is in flight.

Other transfers get OKAY. ID and STATUS answer with one wait state, and errors
that the fabric side decides (size, alignment, ``ahb_haddr[31:20]``, writes to
ID or STATUS) at once. Every other access crosses to the core clock and inserts
wait states until it is done. At a fabric clock of 500 MHz these are 6 to 9 for
a counter and for an error of the control decode (an address in region 0 or 6
to 15 that maps to no register, a write to a counter, any access while the core
clears), 8 to 16 for an access to a lane region (the upper end for a rule-store
access under traffic on that lane) and 9 to 24 for an access to the route region
(21 to 24 for a table access), including words that only stage or read the
holding register and addresses that the partition refuses. An access whose
address phase ends at the edge that ends the previous core-side access's data
phase takes two more than one whose address phase ends two or more fabric
cycles after that edge, and one ending one cycle after it takes one more; the
ranges include these. A synchronizer's first
stage that goes metastable can add one more for each crossing of the bridge's
handshake that it delays. The slave takes one transfer at a time.

Address map
~~~~~~~~~~~

``ahb_haddr[31:20]`` must be 0. ``ahb_haddr[19:16]`` selects the region.

========  =============  ===============================
Region    Base           Contents
========  =============  ===============================
0         0x0000_0000    top registers
1 to 4    0x0001_0000    lane 0 to lane 3 tables, 0x1_0000 apart
5         0x0005_0000    route tables
6 to 15                  unmapped
========  =============  ===============================

Top registers
~~~~~~~~~~~~~

===========  ==============  ======  ===========  ================================
Offset       Name            Access  Reset        Content
===========  ==============  ======  ===========  ================================
0x000        ID              RO      0x5046_0100  constant
0x004        STATUS          RO      0            bit 0: core ready (out of reset,
                                                  every table clear done); other
                                                  bits 0
0x010+4i     PACKETS<i>      RO      0            egress beats taken on lane i,
                                                  wraps at 2^32
0x020+4i     EXCEPTIONS<i>   RO      0            of those, beats with action
                                                  exception
===========  ==============  ======  ===========  ================================

Any other offset in region 0 is unmapped. ID and STATUS are served on the fabric
side, so they answer while the core is in reset or clears. STATUS bit 0 reaches
the fabric clock through a two-flop synchronizer, so it rises two or three
fabric cycles after the core is ready. The counters are cleared by a core reset
and by nothing else, and a fabric reset leaves them counting. A counter steps one
cycle after the edge at which its port took the beat. A counter read needs the
core, so it gets ERROR while the core is in reset or clears.

Lane tables (region 1 + i)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===========================  =====================
Table             Byte offset                  Words per entry
================  ===========================  =====================
session way w     0x0000 + 0x800 w + 8 set     2
rule r            0x4000 + 16 r                4
================  ===========================  =====================

Ways numbered ``SESSION_WAYS`` and above, and offsets beyond the tables, are
unmapped. A core reset clears every session entry to 0 (not valid). The rule
store keeps its content through a reset and is unknown after power-up.

Route tables (region 5)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===========================================  ==========
Table                  Byte offset                                  Words
=====================  ===========================================  ==========
VRF v                  0x0000 + 4 v (v < 64)                        1
bitmap, level L, n     0x4000 + 0x800 (L-1) + 32 n (n < 64)         8
child, level L, e      0x8000 + 0x800 (L-1) + 8 e (e < 256)         2
root, VRF v            0xC000 + 64 v (v < 64), written only         9
=====================  ===========================================  ==========

A root entry joins the level-1 bitmap of node ``v`` (words 0 to 7) and the VRF
entry ``v`` (word 8), so that the root node of a VRF in use can change in one
step: its last word writes both tables in one route table slot. The two are read
back through the VRF and bitmap tables. A read of a root word, and a write of
words 9 to 15, gets ERROR.

Word ``k`` of an entry holds entry bits ``32k+31`` to ``32k``. Bits 31:28 of a VRF
word are not stored and read as 0. A core reset clears every VRF entry to 0
(not valid). The bitmaps and child arrays keep their content through a reset
and are unknown after power-up.

Wide entries
~~~~~~~~~~~~

Each partition has one staging register and one read-holding register. A write
to any word but the last of an entry goes to the staging register at that word's
position. A write to the last word writes the whole entry (the staged words and
the last word) into the table at the last word's address. The staged words are
those last written at each position in that partition, whatever entry they were
addressed to. A VRF entry has one word, which is also its last.

A read of word 0 reads the entry from the table into the read-holding register
and returns word 0. A read of any other word returns that word of the
read-holding register, as loaded by the last word-0 read in that partition, of
whatever table. Words above the width of the entry last loaded read as 0.

An access answered ERROR changes neither register, unless a reset cut it off
(see Resets). Neither register is reset. After power-up, and after any reset
that cut off a sequence of word accesses, their content is unknown to software,
which must write every word of an entry before its last word and read word 0
before the others.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asynchronous and active low. Either may
be asserted and released at any time, alone or together. Each must be held low
for at least 16 cycles of ``fabric_clk`` (32 ns), with both clocks running. A
shorter pulse can reach one clock domain and not the other, and is not allowed.
Edges are counted below from the first rising edge of the clock named that
samples the reset low, or high after its release. A synchronizer's first stage
that goes metastable can add one edge to any of these counts.

=========================  ====================  ====================  ====================
Request                    Core in reset         Core clearing         Fabric in reset
=========================  ====================  ====================  ====================
ingress beat               not taken             not taken             taken as usual
AHB access to ID or        OKAY after one wait   OKAY after one wait   not taken
STATUS                     state                 state                 (``ahb_hreadyout``
                                                                       low)
any other AHB access       ERROR after one wait  ERROR after the wait  not taken
                           state                 states of an error    (``ahb_hreadyout``
                                                 of the control        low)
                                                 decode (AHB-Lite
                                                 slave)
egress beat                none                  none                  given as usual
=========================  ====================  ====================  ====================

Core reset alone
~~~~~~~~~~~~~~~~

``in<i>_ready`` is low from the third ``core_clk`` edge of the reset, which is
the cycle before the top's port registers and the route enter reset. The lanes
enter reset one cycle after them. ``out<i>_valid`` is low from the fourth edge.
Every header in flight is discarded and the counters clear. After release, each
lane clears its session ways and the route its VRF table. ``in<i>_ready`` and
STATUS bit 0 rise within 300 core cycles of the release of ``core_rst_n``
(about 265 by the RTL's count). Until then every AHB access that needs the core
gets ERROR. The AHB slave and the fabric clock domain keep running. An AHB
access in flight when the core reset arrives ends with ERROR. A write in flight
has then been applied wholly or not at all. The core synchronizer's output falls
at the second ``core_clk`` edge of the reset and reaches the bridge's fabric
half at the third ``fabric_clk`` edge after that. An access is in flight if its
data phase has not ended by the fourth ``fabric_clk`` edge after the
synchronizer's output falls; one that has ended by then ends with OKAY and has
taken effect.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The core keeps processing headers. An AHB access in flight ends with ERROR, and
a write in flight has been applied wholly or not at all. An access is in flight
if its data phase has not ended by the fourth ``fabric_clk`` edge of the reset,
at which the reset reaches the slave and the bridge's fabric half; one that has
ended by then ends with OKAY and has taken effect. ``ahb_hreadyout`` is
low from the fourth ``fabric_clk`` edge of the reset until the reset is released
and the core half of the bridge is idle, and the slave takes no transfer in
that time. ``ahb_hreadyout`` is high again within 16 fabric cycles after
``fabric_rst_n`` is released, with ``core_clk`` running. The slave cannot tell
whether a data phase was left open by the reset, so it always ends the reset
with a two-cycle ERROR response, which a master without a transfer in its data
phase ignores.

Both resets
~~~~~~~~~~~

Both sides behave as above. The first access after both releases that needs the
core gets ERROR until STATUS bit 0 is 1.

Meeting requests
----------------

==========================================  ==========================================
Case                                        Outcome
==========================================  ==========================================
Table write and a lookup of the same entry  The lookup sees the whole entry either as
                                            before or as after the write, never a mix.
                                            A header whose beat 0 is taken after the
                                            write's OKAY sees the new entry. A header
                                            whose egress beat was taken before the
                                            write's address phase saw the old one.
                                            Between those the order is free.
Rule list changed while a header reads it   Each rule is seen whole, but a header may
                                            see old and new rules of one list.
                                            Software writes a session's rules before
                                            the session entry that points to them.
Session or rules rewritten while a header   The header reads its session entry as
waits between its beats                     soon as beat 1 is taken, and its rules
                                            in the four cycles after that with
                                            no access between them. It keeps what it
                                            read, whatever is written before its
                                            beats 2 and 3 arrive, so it sees the old
                                            or the new rules of its own session,
                                            never those of the session that a freed
                                            list was given to. Table accesses are
                                            never held for a header's later beats.
Two ways hold one TEID                      The lowest way number wins.
Route write in flight                       Every lookup sees all route tables as
                                            before or as after the write, by its slot.
                                            Software writes children before the parent
                                            that points to them, and a VRF entry last.
Root node of a VRF in use changed           Software writes the new children, then the
                                            root entry, whose VRF entry (child base)
                                            and level-1 bitmap enter in one slot; a
                                            lookup sees both old or both new. Writing
                                            the bitmap and the VRF entry apart can
                                            pair an old base with a new bitmap.
Two partitions' staging registers           Independent: each partition has its own.
Read-holding register after another read    Word-0 reads replace it; the other words
                                            always come from the latest.
Core reset during a table write             ERROR; the entry holds the whole old or the
                                            whole new value, or is cleared by the reset
                                            clear where it is a session or VRF entry.
Fabric reset during a table write           ERROR; the entry holds the whole old or the
                                            whole new value.
AHB access while the core is in reset or    ERROR, nothing written. The slave keeps
clears                                      ``ahb_hreadyout`` high while no data phase
                                            of its own is open, takes the address
                                            phase, and ends the data phase with ERROR
                                            after one wait state in reset and, while
                                            the core clears, after the wait states of
                                            an error of the control decode (AHB-Lite
                                            slave).
Ingress beat while the lane clears          not taken (``in<i>_ready`` low).
==========================================  ==========================================

Test
----

``scan_en`` and ``test_mode`` are 0 in functional mode. ``scan_in`` is then
ignored, and each ``scan_out`` bit follows the last flop of its chain.

==========  ============  =========================================
Bit ``k``   Clock         Chain
==========  ============  =========================================
0 to 7      core_clk      lane ``k/2``, its chain ``k mod 2``
8, 9        core_clk      route, its chains 0 and 1
10          core_clk      the top's own core clock flops
11          fabric_clk    the top's fabric clock flops
==========  ============  =========================================

In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks carry the
100 MHz shift clock. Each flop of chain ``k`` takes its scan input at the
rising edge of the chain's clock, ``scan_in[k]`` is taken at that edge, and
``scan_out[k]`` changes after it. ``scan_en`` selects the scan inputs of every
flop and opens every clock gate. ``test_mode`` alone opens every clock gate and
changes nothing else, so a capture with ``test_mode`` high clocks every register
in every cycle. The reset inputs do not disturb shifting, because the reset
synchronizers are scan flops like the others. Chain lengths, the order of the
flops and the test procedure are given under Test in :doc:`integration`.
