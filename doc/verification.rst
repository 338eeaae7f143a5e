Paddlefish-UPF verification
===========================

The design is verified by one self-checking testbench, ``paddlefish_tb``,
written from :doc:`spec` and :doc:`interface` and independent of the RTL. It
drives the chip's ports only. A reference model computes the result and data of
every header from the tables as software wrote them, and the bench compares each
egress beat with it, checks every AHB response (OKAY or ERROR, read data and
wait states) against the model's view of the tables and registers, and holds the
ingress, egress and AHB handshakes to their rules in every cycle. Each run is
chosen by its ``+test`` argument and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The sign-off command runs the bench in Verilator at each level: at the top with
every partition in RTL, and at the lane and at the route with that partition
in RTL and the rest of the chip around it. It also measures line and branch
coverage over all runs and draws mutants of the RTL, each of which some run must
catch.

Runs
----

===============  ================================================================
Run              Stimulus and main checks
===============  ================================================================
``workload``     four lanes at one header every four cycles, egress always
                 ready; prints ``FIGURE packet_rate_gpps``
``latency``      isolated headers, with and without a route table write in
                 flight; prints ``FIGURE latency_cycles``
``tables``       every table written and read back word by word, staging and
                 read-holding registers, ERROR cases, dense route chains and
                 prefix lengths under traffic
``exceptions``   directed headers for every exception code and the extension
                 walk limits
``backtoback``   back-to-back headers on one lane, full header buffers with
                 egress held
``routeslots``   route table writes under full load, root change of a VRF in
                 use, a header paused between its beats
``corereset``    core reset alone in mid-traffic, the session clear, AHB
                 accesses through a long core reset and the clear
``bridgereset``  each reset in every fabric cycle of a rule read; fabric reset
                 alone under full traffic
``resetrandom``  random start state, both resets, each reset in every cycle of
                 a rule write between the clocks
``testmode``     ``test_mode`` and then ``scan_en`` high alone through a core
                 reset, the clear and idle cycles; every clock gate must pass
                 every rising edge of its clock (``make testmode-run``, not a
                 run of the sign-off bench)
===============  ================================================================

Every reset that the bench applies is held low for exactly 32 ns, the minimum
of 16 ``fabric_clk`` cycles, whichever of the two resets it is and whether
alone or together.

The ``testmode`` run holds ``test_mode`` high alone and then ``scan_en`` high
alone, each for 360 core cycles with both clocks running and no traffic. Each
phase starts with a core reset, because only the reset and the clear hold
``in<i>_ready`` low, which is the enable of the lanes' input gates. Every other
gate has its enable low in the idle cycles after the clear, so in the RTL every
gate meets at least 73 rising edges with its enable low in each phase. A
checker bound into the kit's gate cell, ``ICGx2_ASAP7_75t_R``, reaches every
gate of every level, 701 in the RTL. Once either input has been high for two
fabric periods, the bench wakes every checker a quarter of a core period after
each rising edge of ``core_clk``, away from the edges of both clocks, and a
gate whose clock is high must then have its gated clock high, or the run
fails. Registers and outputs are undefined from the first phase on, so the run
judges nothing else.

The sign-off command refuses a bench that binds into the design (its design
check, ``bench/inside``), so the run is not one of the sign-off bench's nine:
``make testmode-run`` runs it in the simulator with the checker, as one of the
project's own checks, and ``make testmode-case`` ties the test enable low in a
copy of ``clock_gate`` and requires the run to fail there (701 gates report a
missed edge). With the checker and the run added to the bench list, the
sign-off mutant check alone (``--only mutants``, which leaves the design check
out) caught lane mutants 96 and 99 with ``testmode`` (run 022); no survivor of
that kind remained at route or top. In the sign-off runs
themselves, 96 and 99 stay survivors (runs 022 and 023).

No run of the sign-off bench, which sees only the ports, was found that could
catch them. Mutant 96 holds the test enable of the lane's egress response-store
entry 57 at 0, and mutant 99 the ``scan_en`` term of entry 36's. An entry is
read only for a header whose response was written into it after the last
reset, and the specification leaves the outputs undefined while either test
input is high and asks for both resets before further use. So the entry's
content before that write never reaches a port. This is reasoning on the RTL
of ``lane_egress``, not a proof.

Reset requirements
------------------

The table maps each reset requirement to the run and the check that cover it.
Sections are those of :doc:`interface` (Resets, Ingress, Egress, Meeting
requests) and of :doc:`spec` (Framing, Resets and clocks).

.. list-table::
   :header-rows: 1
   :widths: 30 18 16 36

   * - Requirement
     - Section
     - Run
     - Check
   * - Each reset is held for at least 16 fabric cycles, and that is enough
       for every clock, pipeline and handshake that it clears.
     - Resets; Resets and clocks
     - ``corereset``, ``bridgereset``, ``resetrandom``
     - Every pulse is 32 ns: core alone, fabric alone and both together. All
       checks below are made after such a pulse.
   * - Core reset alone: ``in<i>_ready`` low from before the lanes enter
       reset until the clear ends; ``in<i>_ready`` and STATUS bit 0 back
       within 300 core cycles.
     - Core reset alone; Ingress
     - ``corereset``, ``resetrandom``
     - Four core resets in mid-traffic, after beat 1, 2, 3 and 0 of a header.
       ``in<i>_ready`` and ``out<i>_valid`` low from the tenth cycle of reset;
       ``in<i>_ready`` low for the 256 cycles of the clear and high within
       300; STATUS polled until bit 0 rises, not before the clear ends.
   * - Headers in flight are discarded; no egress beat of a header taken
       before the reset appears after it.
     - Egress
     - ``corereset``, ``resetrandom``
     - The scoreboard drops its pending headers at the release, so any later
       beat of an old header fails as unexpected or mismatched.
   * - Beats after a reset are ignored until one carries ``in<i>_first``.
     - Framing
     - ``corereset``
     - The source keeps sending the rest of the interrupted header; the next
       100 results of each lane are compared with the model.
   * - The counters clear on a core reset, and only then.
     - Top registers; Core reset alone
     - ``corereset``, ``bridgereset``, ``resetrandom``
     - All eight counters read after the traffic drains and compared with the
       model, which clears them on core resets only.
   * - The clear empties the session ways and the VRF table and keeps the rule
       store, bitmaps and child arrays.
     - Resets and clocks
     - ``corereset``
     - 32 sets of lane 0 valid in all four ways and the end sets of the other
       lanes, looked up by headers queued in the first cycle after the release:
       every lookup misses. ``CASE3`` reads a rule, child and bitmap entry back
       unchanged and a session and VRF entry back as zero.
   * - An AHB access that needs the core gets ERROR while the core is in reset
       (one wait state) or clears (those of an error of the control decode,
       AHB-Lite slave); ID and STATUS are still served.
     - Core reset alone; Meeting requests
     - ``corereset`` (``CASE3``)
     - 26 accesses during a 2,000-cycle reset and 5 during the clear, with
       ``ahb_hready`` from another slave's data phase; wait states counted and
       held to one in reset and 7 to 9 in the clear, which is narrower than
       the interface's 6 to 9: in this test the fabric clock keeps twice the
       core period at one phase, at which 6 does not occur.
   * - An access in flight when either reset arrives ends with ERROR, and a
       write has taken effect wholly or not at all.
     - Core reset alone; Fabric reset alone; Meeting requests
     - ``resetrandom``, ``bridgereset``
     - After each disturbed access the entry is read back whole: the old or
       the new value, and the new one only if the write was not answered
       OKAY without effect; a read answered OKAY returns the entry's word.
   * - Fabric reset alone: the core keeps processing headers.
     - Fabric reset alone
     - ``bridgereset``, ``resetrandom``
     - Four fabric resets under full-rate traffic on every lane, each with a
       rule read in flight: every lane takes beats during the reset, every
       header is checked, none is lost, and the counters and rule entries
       read afterwards are those of the model.
   * - ``ahb_hreadyout`` low from the third or fourth fabric edge of a fabric
       reset until release and the core half is idle; high again within 16
       fabric cycles.
     - Fabric reset alone
     - all runs
     - Monitor in every run: ``ahb_hreadyout`` high at or after the fourth
       fabric edge of a fabric reset, or still low 16 fabric cycles after a
       release, fails.
   * - A fabric reset always ends with a two-cycle ERROR response.
     - Fabric reset alone
     - all runs
     - Monitor in every run: after each fabric release, the first cycle with
       ``ahb_hreadyout`` high must carry ``ahb_hresp`` and follow a cycle with
       ``ahb_hreadyout`` low and ``ahb_hresp`` high. The reset runs count
       these closing responses and fail if one is missing.
   * - Both resets: the first access that needs the core gets ERROR until
       STATUS bit 0 is 1.
     - Both resets
     - ``bridgereset``, ``resetrandom``
     - A session write is presented in the first fabric cycle after both
       releases and must be answered ERROR; STATUS is then polled.
   * - An access in the first cycle after each reset ends: an AHB address
       phase, and an ingress beat, which is not taken while the lane clears.
     - Resets; Ingress; Meeting requests
     - ``corereset``, ``bridgereset``, ``resetrandom``
     - Each run counts the address phases on the bus at the first fabric edge
       after a release and the beats presented at the first core edge after
       one, and fails if either count is zero. The ready and readback checks
       above judge them.
   * - From a random start state.
     - Resets and clocks
     - ``resetrandom``
     - Run with ``+verilator+rand+reset+2``, so that every register and memory
       of the design without a start value begins random. Random AHB
       transfers and 480 random beats run before both resets, unjudged; all
       checks apply from the reset on. All nine runs also start the design
       from random two-state values in ``make random-start-runs``.
   * - A reset asserted in each cycle of a transfer between the clocks.
     - Resets; Meeting requests
     - ``resetrandom``, ``bridgereset``
     - One rule write is swept: the core reset and both resets in each of
       its 33 core cycles, with a random phase inside the cycle and the fabric
       clock stretched at random; the fabric reset alone in each of its 17
       fabric cycles. One rule read is swept for each reset in each of its 15
       fabric cycles.

Results
-------

Every run passes (``BENCH PASS``) at each level, with the same coverage bars
met, under ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage``
for ``lane``, ``route`` and ``paddlefish``. The reset runs print these counts
at the top level:

===============  ========  ========  ====================  ==============  =========================
Run              Core      Fabric    Beats in the first    Address phases  Fabric resets closed
                 releases  releases  cycle after release   in that cycle   with the two-cycle ERROR
===============  ========  ========  ====================  ==============  =========================
``corereset``    7         1         16                    1               1
``bridgereset``  31        35        16                    64              35
``resetrandom``  67        51        465                   116             51
===============  ========  ========  ====================  ==============  =========================

During the four fabric resets under traffic each lane took 25 to 32 beats in
the 32 cycles of the reset.

The bench has nine runs. The table gives the simulated time of each and its
processor time in Verilator, the least of three runs made one at a time on a
shared machine. The sign-off command adds the processor times as
``rtl_simulation_s`` and notes a total above 40 s.

===============  =========  ==============
Run              Simulated  Processor time
===============  =========  ==============
``workload``     16 us      2.4 s
``latency``      17 us      2.4 s
``tables``       29 us      4.3 s
``exceptions``   18 us      2.3 s
``backtoback``   17 us      2.3 s
``routeslots``   27 us      3.6 s
``corereset``    44 us      5.9 s
``bridgereset``  34 us      4.5 s
``resetrandom``  57 us      8.5 s
total            259 us     36.2 s
===============  =========  ==============

The random start of ``resetrandom`` uses Verilator's random values for
registers and memories without a start value. The same nine runs
also pass in the project's simulator from a random two-state start of the
whole design (``make random-start-runs``, seed 11), where every register,
memory and latch of ``paddlefish`` starts random before the first reset.

Release 1.2's bench
-------------------

Release 1.2 gives code 12, INNER_IPV6, where earlier releases give code 8 for
an inner version of 6. The frozen bench stays as it is; the test patch
``eco/inner_ipv6_bench.patch``, which ``make eco-sources`` applies to a copy
with the RTL patch, changes three things:

- The model gives code 12 for an inner version nibble of 6, after codes 1 to 7
  and before the test of code 8, with code 8's fields and egress beat.
- The random runs, where they drew 0x65 or 0x44 for the inner byte 0, now draw
  version 6 with a random low nibble half the time and a random byte
  otherwise, with one draw as before, so every other packet of every run is
  unchanged. Code-12 beats per run: ``workload`` 43, ``tables`` 23,
  ``backtoback`` 42, ``routeslots`` 100, ``corereset`` 15, ``bridgereset``
  15, ``resetrandom`` 142, ``latency`` none.
- ``exceptions`` adds 107 directed code-12 headers after its own part: every
  inner byte 0x00 to 0xff on a session whose catch-all rule matches, version 6
  with each low nibble on lanes 1 to 3 so that every lane's ``EXCEPTIONS``
  counter counts code 12, version 6 at every inner offset from 36 to 108,
  on 16 session misses, and on sessions that give no rule, a rule of action 2
  or 3, a drop, a precedence tie, the default route and the duplicate TEID.
  Another 31 headers put version 6 behind TRUNCATED, codes 2 to 4, EXT_LENGTH,
  EXT_CHAIN and INNER_BOUNDS, the last at each of the 17 offsets with the
  outer length one byte short. The counters are read back after them, and the
  cover check asks for every code from 1 to 12.

In run 024 the patched bench passed all nine runs on the patched RTL under
the sign-off command (``make eco-bench``, and the whole sign-off run of the
lane's ECO configuration), with 100% of 581 lines and 224 branches covered
and the same mutant survivors as the frozen lane. ``make eco-bench-frozen``
runs ``exceptions`` and ``workload`` of the patched bench on the frozen RTL,
with the patched package for the new constant, and passes only if each run
fails on its code-12 beats alone: 111 of 111 errors in ``exceptions`` and 43
of 43 in ``workload`` are a code 12 seen as 8, with every other field and the
data equal. ``make eco-bench-frozen-case`` shows that check refusing a run of
the patched RTL, which has no such miss. The patch adds 9.6% to the
instructions of ``exceptions`` (18 to 20 us simulated) and 1.0% to the whole
bench.

Lane port bench
---------------

The lane is handed to integration as a hard block, so its own ports have
rules that the chip's ports cannot always show. The top's request register
takes a lane's ``rreq_valid`` only once it has seen that lane's ``in_ready``
low and then high after a reset, which is after the lane's clear
(``top_reset`` and ``top_arbiter``, read in the RTL). A lane whose request
register were high in reset and in the cycle after the release would so reach
neither the route nor any port of the chip, and no run of ``paddlefish_tb``
can catch it: with the request register reset to 1 in a copy, the sign-off
command's design and bench checks passed all nine runs.

``lane_ports_tb`` drives the lane's ports alone, in the project's simulator
(``make lane-ports``, part of ``make ci``). Three lanes of 2, 4 and 6 session
ways run side by side, each with its own sender, route side and table
accesses, through two core resets of 20 cycles: one from an unknown start and
one while headers, requests and responses are in flight. Every header is four
beats of random data, with random gaps before and inside headers, and egress
is ready three cycles in four. The route side returns each credit 2 to 6
cycles after its request and each response 29 to 45 cycles after it, in
request order; in the second run it holds every credit back for 150 cycles
after the twentieth header. Each lane's checks:

- after every edge that follows an edge at which ``core_rst_n`` was low,
  ``in_ready``, ``out_valid``, ``rreq_valid`` and ``cfg_ack`` are low, and
  after that none of them is unknown;
- ``in_ready`` stays low for at least the 256 cycles of the clear and rises
  within 512;
- no request comes before the header that it serves (requests since the
  release never outnumber the headers taken), and they never exceed the 8
  credits that the lane starts with plus those returned; while the credits
  are held, 8 requests are open at once;
- no egress beat comes before the response of its header;
- every table access is answered exactly once within 100 cycles: refused
  while the lane clears and for a session way numbered ``SESSION_WAYS``,
  accepted for way 0, set 0, for the last way, set 255, and for rule 0, the
  two session entries reading 0 after the clear;
- at the end of the second run, headers taken, requests, responses and egress
  beats are equal in number.

``make lane-ports-case`` inverts the reset value of the request register in a
copy of ``lane_request`` and requires the bench to fail with ``rreq_valid``
high in reset. The bench checks counts and timing at the ports, not the
results or data of the headers, which ``paddlefish_tb`` compares with its
model; its headers are random data.

Surviving mutants
-----------------

The mutant checks leave the survivors below at each level, none of which a
bench run can reach. Each is proved to change no output of its scope in
functional mode, under the rules that the top keeps at that scope. The
commands, verdicts, rules and what the proofs leave out are in the run records
*Equivalence proofs of the surviving mutants* (lane 96 and 99) and *Proofs of
the nine surviving mutants under the top's rules* (the rest).

=============  =====================================================  ==================================
Level, number  Change                                                 Proof, scope and rules
=============  =====================================================  ==================================
lane 96, 99    a clock gate's test pin held at 0                      equivalence checker, lane, with
                                                                      ``scan_en`` and ``test_mode`` at 0;
                                                                      caught with either high by
                                                                      ``make testmode-run``
lane 100,      a buffer record's clock gate enabled by its slot       memory miter, k-induction,
top 99         alone                                                  ``lane_buffer`` under the lane's
                                                                      own spacing rule, proved apart
lane 4         a session read's way taken in every cycle but the      miter, abc pdr, lane; one access
               grant                                                  open at a time, resets of two
                                                                      cycles or more
route 99       one stage of level 2's hop-valid without reset         miter, abc pdr, route; resets of
                                                                      two cycles or more
route 7, 8     a child array's or the VRF table's enable held high    memory miter, k-induction, route;
                                                                      one access open at a time
route 101,     level 4's bitmap register loaded after a write too,    miter, abc pdr, route; one access
top 92         level 1's in every cycle                               open at a time, in an empty request
                                                                      slot, resets of two cycles or more
top 16         the bridge's answer error loaded in every cycle but    two-clock miter, abc pdr, AHB slave
               the one that takes it                                  with the bridge; a core edge in
                                                                      every fabric period, resets of 16
                                                                      fabric cycles
=============  =====================================================  ==================================
