Run 020: proofs of the nine surviving mutants under the top's rules
====================================================================

Run 016 left nine of the sign-off mutant check's survivors neither caught nor
proved: lane 4 and 100, route 7, 8, 99 and 101, top 16, 92 and 99 (lane 96
and 99 were proved there). The release run (run 019) drew the same mutants and
left the same survivors; its mutant check passes its bars at every level. No
bench run at the top reaches any of the nine, so each got two more attempts at
a proof. The RTL, the bench and the draw are unchanged.

Every result below is from the RTL in functional mode (``scan_en`` and
``test_mode`` held at 0), not from a netlist. A proof counts only as a pass of
an unbounded engine: exit 0 of the equivalence checker, or ``DONE (PASS)`` of
a SymbiYosys prove task (abc pdr or k-induction). A bounded run is no proof.

Second attempt: the equivalence checker under the access rules
---------------------------------------------------------------

``make mutant-proofs-rules`` (``tools/proofs.mk``, 600 s a target, three
threads). The wrappers in ``tb/partition_rules.sv`` hold a partition's inputs
to what the top gives it:

- ``lane_access_rule``: one configuration access open at a time. The control
  decode (``rtl/top_control.sv``) raises a partition's ``cfg_valid`` only from
  its idle state and then waits for the registered ``cfg_ack``.
- ``route_access_rule``: the same, and ``req_valid`` low beside the route's
  ``cfg_valid``, since the decode raises it only after a cycle in its slot
  state, in which the arbiter grants nothing (``rtl/top_arbiter.sv``).
- ``ahb_bridge_scope``: the reset synchronizers, the AHB slave and the bridge
  as the top wires them, so that the answer's error bit is internal.

==========================  ==========  ===========================================================
Target                      Mutant      Verdict
==========================  ==========  ===========================================================
session-read-way-rules      lane 4      INCONCLUSIVE (exit 2), no relation found in 577 s
level4-map-load-rules       route 101   INCONCLUSIVE (exit 2), 561 s
level1-map-load-rules       top 92      INCONCLUSIVE (exit 2), 562 s (835 s in a trial at 900 s)
bridge-done-error-ahb       top 16      NOT-EQUIVALENT (exit 1) at ``ahb_hreadyout``
level2-hop-reset, trial     route 99    INCONCLUSIVE (exit 2), 561 s, with 16 reset cycles
==========================  ==========  ===========================================================

Under the rules the checker found no difference at the lane's or the route's
ports, and no proof either: each needs a relation that holds only while an
access is in flight. The bridge's difference was replayed in the simulator on
both RTLs: it lowers ``fabric_rst_n`` for a single fabric edge and lets
``core_clk`` rise three times in five fabric cycles. The fabric half then
takes the acknowledge of a withdrawn access as the answer to a new read, and
the mutant answers OKAY where the original answers ERROR. Both inputs break
the specification (Resets and clocks), and the checker ticks its clocks
independently, so no wrapper can hold it to the clock ratio.

The two access rules are also checked on the top. ``make access-rule-runs``
binds a checker (``tests/proofs/access_rule_check.sv``) into the design and
runs all nine bench runs in the simulator: each ends BENCH PASS with no error
of the checker, over 6,823 configuration accesses in all (between 52 and 1,111
for each partition and run). ``make access-rule-case`` inverts the checker,
which then fails on the first access of the ``tables`` run. The checker reaches
inside the design, which the sign-off bench may not do, so it stands beside the
bench and not in it.

Third attempt: model checking of miters
---------------------------------------

Each proof is a miter of the original and the mutated RTL, built in Yosys and
proved by SymbiYosys. Registers that the mutant must leave equal are made one,
and the next state of each design is asserted equal to the other's at every
edge, which makes the sharing sound by induction; only the registers that the
mutant may change stay apart. Every output of the scope is compared in every
cycle. A memory is not kept: an enabled read returns a free word, the same
word to both designs where both read one address in one cycle, and the two
designs' memory pins are asserted equal. This allows more than a real memory
does, so it cannot pass a false claim.

Memories and record gates (``make mutant-proofs-memory``, ``tools/proofs_memory.mk``,
``tests/proofs/``, 90 s in all)::

  mutant-proof-memory-vrf-table-ce:     DONE (PASS, rc=0)   route 8, whole route, k-induction depth 20
  mutant-proof-memory-level3-child-ce:  DONE (PASS, rc=0)   route 7, whole route, depth 20
  mutant-proof-memory-parse-spacing:    DONE (PASS, rc=0)   the lane's spacing rule, whole lane, depth 12
  mutant-proof-memory-record-gate-63:   DONE (PASS, rc=0)   lane 100, lane_buffer, depth 12
  mutant-proof-memory-record-gate-43:   DONE (PASS, rc=0)   top 99, lane_buffer, depth 12

The route proofs assume the one-access rule above and prove, as lemmas of the
original, that at most one table access is in flight and that it runs from
age 1 to 24. Without the rule, a bitmap read followed one cycle later by a VRF
read would capture ``entry`` from an idle read; this was reasoned and not run.
The record-gate proofs are at ``lane_buffer``, whose outputs feed only lane
logic that is the same in both designs, and assume two facts of the lane:
``decision_valid`` made from ``parse_valid`` exactly as ``lane_rules`` makes it,
and ``parse_valid`` never high in two cycles running, which the
``parse-spacing`` proof shows of the whole lane with every input free. Run 016's
difference at ``head_count`` came from a trace that drove ``decision_valid``
apart from ``parse_valid``, which the lane cannot do. The equivalence checker
with the memories built from their models (71,136 registers) gave no answer in
900 s (``mutant-proof-memory-checker-vrf-table-ce``).

The bridge (``make mutant-proof-bridge``, ``tools/proofs_bridge.mk``,
``tests/proofs/bridge/``)::

  done-error pdr:        DONE (PASS, rc=0)      top 16, ahb_bridge_scope, abc pdr, 24 s
  done-error induction:  DONE (UNKNOWN, rc=4)   k-induction to depth 40 does not close

Its rules, from the specification (Resets and clocks): each fabric period
holds at least one rising edge of ``core_clk``, with no upper bound; each reset
is low at power-up and rises only after 16 fabric edges have sampled it low;
the AHB and control inputs are free in every step. The reset synchronizer and
distribution flops start low, as a reset leaves them. Runs without the clock
rule, or with resets of 1, 2 or 4 fabric cycles, fail; resets of 5 cycles and
more pass.

The partitions' context mutants (``make mutant-proofs-context``,
``tests/proofs/context/``, 12 minutes)::

  session-read-way:   pdr DONE (PASS, rc=0)   lane 4, whole lane, 66 s
  level4-map-load:    pdr DONE (PASS, rc=0)   route 101, whole route, 296 s
  level1-map-load:    pdr DONE (PASS, rc=0)   top 92, whole route, 336 s
  level2-hop-reset:   pdr DONE (PASS, rc=0)   route 99, whole route, 2 s (k-induction passes too)

The lane and route proofs run under ``lane_context_rule`` and
``route_context_rule`` (``tests/proofs/context/context_rules.sv``): the access
wrappers above inside the reset stretch of ``route_reset_rule``, so that every
reset lasts two cycles or more. The access wrapper alone was incomplete: after
a reset of one cycle the lane, which registers its reset once more, still
answered an access that the wrapper had closed, and a chain of such accesses
changed the way before a read returned. The top resets the control decode and
the partitions from one register stage and holds every reset for 16 cycles or
more, so the stretch is a rule that it keeps.

Bad inputs
----------

Each miter was seen to fail on an edit that does change the outputs:

- ``make mutant-proof-memory-case``: the VRF table never enabled, FAIL at step 3
  (a write mismatch).
- ``make mutant-proof-bridge-case``: the answer's error bit never loaded, FAIL;
  its trace keeps the clock and reset rules and gives a different AHB answer.
- ``make mutant-proofs-context-controls``: a session read that always takes the
  wrong way fails at step 264 (the first read after the 256-cycle clear); lane 4
  under the access wrapper alone fails at step 265; route 99 with resets of one
  cycle fails at step 75.

Survivors
---------

==========  ======================================  ===================================  ===================
Mutant      Change                                  Proof                                Scope
==========  ======================================  ===================================  ===================
lane 4      read way taken but at the grant         context, pdr                         lane
lane 100    record 63 loads while not valid         memory miter, k-induction            lane_buffer
route 7     level 3 child memory always enabled     memory miter, k-induction            route
route 8     VRF table always enabled                memory miter, k-induction            route
route 99    level 2 hop-valid stage not reset       context, pdr and k-induction         route
route 101   level 4 bitmap loads after a write      context, pdr                         route
top 16      answer error loads but at the answer    bridge miter, pdr                    AHB slave, bridge
top 92      level 1 bitmap loads in every cycle     context, pdr                         route
top 99      record 43 loads while not valid         memory miter, k-induction            lane_buffer
==========  ======================================  ===================================  ===================

What the proofs do not cover
----------------------------

- Functional mode only, and the RTL only.
- Each claim holds under its rules, which are assumed and not proved at the
  top: the one-access rule and the empty request slot were read in the top's
  RTL and are held on every bench run by ``make access-rule-runs``, which is
  simulation and not a proof; the reset lengths and the clock ratio are the
  specification's.
- Lane 4 is compared from the end of a three-cycle reset, so that registers
  without a reset hold the same unknown value in both designs. Compared from
  power-up it fails at step 1: a read in flight at power-up loads the holding
  register from another way during the reset. That value is undefined to
  software after power-up (interface notes, Wide entries). The three route
  context proofs also pass from power-up.
- Two miter builders stand side by side, ``tests/proofs/miter_rules.py`` and
  ``tests/proofs/context/context_miter.py``, with overlapping work; every proof
  here rests on one of them, and the bad-input cases are their only test.
- The bridge needs the specification's clock ratio and reset length for its
  own correctness, not only for this mutant: under a stopped core clock or a
  reset of a few fabric cycles, the unmutated bridge also answers a new read
  with the acknowledge of a withdrawn access.
