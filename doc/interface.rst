Paddlefish-UPF interface
========================

This document gives everything that can be seen at the ports and registers of
``paddlefish``, with the outcome wherever two requests can meet on one address
or resource. Field formats are those of :doc:`spec`.

Ports
-----

=======================  ====  =====  ==========  ==================================
Port                     Dir   Width  Clock       Use
=======================  ====  =====  ==========  ==================================
core_clk                 in    1                  core clock, 1.0 GHz
core_rst_n               in    1      async       core reset, active low
fabric_clk               in    1                  fabric clock, 500 MHz
fabric_rst_n             in    1      async       fabric reset, active low
in<i>_valid              in    1      core_clk    ingress beat valid, lane i
in<i>_first              in    1      core_clk    beat 0 of a header
in<i>_data               in    256    core_clk    ingress beat
in<i>_ready              out   1      core_clk    lane i takes a beat
out<i>_valid             out   1      core_clk    egress beat valid, lane i
out<i>_data              out   256    core_clk    realigned inner header
out<i>_result            out   64     core_clk    result sideband
out<i>_ready             in    1      core_clk    downstream takes the beat
ahb_hsel                 in    1      fabric_clk  AHB-Lite slave select
ahb_haddr                in    32     fabric_clk  address
ahb_htrans               in    2      fabric_clk  transfer type
ahb_hwrite               in    1      fabric_clk  write
ahb_hsize                in    3      fabric_clk  size, only 2 (word) is served
ahb_hburst               in    3      fabric_clk  not used
ahb_hprot                in    4      fabric_clk  not used
ahb_hmastlock            in    1      fabric_clk  not used
ahb_hready               in    1      fabric_clk  previous transfer done
ahb_hwdata               in    32     fabric_clk  write data
ahb_hreadyout            out   1      fabric_clk  slave ready
ahb_hresp                out   1      fabric_clk  0 OKAY, 1 ERROR
ahb_hrdata               out   32     fabric_clk  read data
scan_en                  in    1                  scan shift enable
test_mode                in    1                  holds clock gates open
scan_in                  in    12                 scan chain inputs
scan_out                 out   12                 scan chain outputs
=======================  ====  =====  ==========  ==================================

``<i>`` is 0 to 3. Every output is driven by a flop. In functional mode
``scan_en`` and ``test_mode`` are 0.

Ingress
-------

A beat is taken at a rising edge of ``core_clk`` at which ``in<i>_valid`` and
``in<i>_ready`` are both high. ``in<i>_ready`` may fall in any cycle, and the
source holds its beat until it is taken. Framing by ``in<i>_first`` is given in
:doc:`spec`. ``in<i>_ready`` is low:

- from the cycle before the core enters reset until the lane has left reset and
  finished its session clear,
- while the lane's header buffer is full (egress back-pressure): with
  ``out<i>_ready`` held low, 66 headers are taken on lane i, 65 in the lane
  and one in the top's egress port registers,
- for one packet slot (at least four cycles) around each rule-store access of
  that lane,
- for one packet slot when the top takes a route slot for a route table access
  at full load, the waiting lane that the arbiter would serve last.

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
are high. IDLE and BUSY get a zero-wait OKAY. ``ahb_hburst``, ``ahb_hprot`` and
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
wait states until it is done. At a fabric clock of 500 MHz these are 6 to 7 for
a counter, 7 to 9 for an error that the core side decides, 9 to 13 for a
session or rule access and 17 to 23 for a route table access. The slave takes
one transfer at a time.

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

===========  ==============  ======  ============================================
Offset       Name            Access  Content
===========  ==============  ======  ============================================
0x000        ID              RO      0x5046_0100
0x004        STATUS          RO      bit 0: core ready (out of reset, every
                                     table clear done); other bits 0
0x010+4i     PACKETS<i>      RO      egress beats taken on lane i, wraps at 2^32
0x020+4i     EXCEPTIONS<i>   RO      of those, beats with action exception
===========  ==============  ======  ============================================

Any other offset in region 0 is unmapped. The counters are cleared by a core
reset.

Lane tables (region 1 + i)
~~~~~~~~~~~~~~~~~~~~~~~~~~

================  ===========================  =====================
Table             Byte offset                  Words per entry
================  ===========================  =====================
session way w     0x0000 + 0x800 w + 8 set     2
rule r            0x4000 + 16 r                4
================  ===========================  =====================

Ways numbered ``SESSION_WAYS`` and above, and offsets beyond the tables, are
unmapped.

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
word are not stored and read as 0.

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

Resets
------

Each reset must be held low for at least 16 cycles of ``fabric_clk`` (32 ns).

Core reset alone
~~~~~~~~~~~~~~~~

``in<i>_ready`` falls in the cycle before the lanes enter reset. Every header in
flight is discarded and the counters clear. After release, each lane clears its
session ways and the route its VRF table. ``in<i>_ready`` and STATUS bit 0 rise
within 300 core cycles of the release of ``core_rst_n``. Until then every AHB
access that needs the core gets ERROR. The AHB slave and the fabric clock
domain keep running. An AHB access in flight when the core reset arrives ends
with ERROR. A write in flight has then been applied wholly or not at all.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The core keeps processing headers. An AHB access in flight ends with ERROR, and
a write in flight has been applied wholly or not at all. ``ahb_hreadyout`` is
low from the third or fourth fabric edge after ``fabric_rst_n`` falls until the
reset is released and the core half of the bridge is idle, and the slave takes
no transfer in that time. ``ahb_hreadyout`` is high again within 16 fabric
cycles after ``fabric_rst_n`` is released, with ``core_clk`` running. The slave
cannot tell whether a data phase was left open by the reset, so it always ends
the reset with a two-cycle ERROR response, which a master without a transfer in
its data phase ignores.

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
                                            after one wait state in reset and 7 to 9
                                            while the core clears.
Ingress beat while the lane clears          not taken (``in<i>_ready`` low).
==========================================  ==========================================
