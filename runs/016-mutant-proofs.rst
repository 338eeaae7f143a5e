Run 016: equivalence proofs of the surviving mutants
====================================================

The mutant checks were run again at each level with the bench after its reset
runs were reworked (``signoff run signoff/LEVEL.toml --only mutants``). The
draw did not move, and the same mutants survived as before:

==========  =================  =================  =============================
Level       All (of 30)        Control (of 20)    Survivors
==========  =================  =================  =============================
lane        29                 17                 4, 96, 99, 100
route       28                 18                 7, 8, 99, 101
top         29                 18, one set aside  16, 92, 99
==========  =================  =================  =============================

No bench run can reach any of them: each changes a value that no output
takes in any cycle the top can produce, or only when a clock gate's test pin
rises. Each was therefore made again by an edit of a copy of one RTL file,
synthesized, and handed to the equivalence checker against the reference of
the unmutated RTL, with the macros compared at their pins. ``make
mutant-proofs`` runs them all (``tools/proofs.mk``, here with ``NUM_CORES=3``,
each search bounded at 600 s), and each result below is the checker's verdict
line. Only exit 0 is a proof.

=====================  ============================  ==================  ======================
Target                 Mutants                       Scope               Verdict
=====================  ============================  ==================  ======================
gate-test-pins         lane 96, 99                   lane                EQUIVALENT (exit 0)
record-gate-63         lane 100                      lane                INCONCLUSIVE (exit 2)
record-gate-43         top 99                        lane                INCONCLUSIVE (exit 2)
level2-hop-reset       route 99                      route, reset rule   INCONCLUSIVE (exit 2)
level3-child-ce        route 7                       route               NOT-EQUIVALENT (exit 1)
vrf-table-ce           route 8                       route               NOT-EQUIVALENT (exit 1)
level4-map-load        route 101                     route               NOT-EQUIVALENT (exit 1)
level1-map-load        top 92                        route               NOT-EQUIVALENT (exit 1)
session-read-way       lane 4                        lane                NOT-EQUIVALENT (exit 1)
bridge-done-error      top 16                        ``top_bridge``      NOT-EQUIVALENT (exit 1)
=====================  ============================  ==================  ======================

Proved in functional mode
-------------------------

The clock-gate mutants hold a gate's test pin at 0 (``test_enable``, or
``scan_en`` inside it). The edit holds the test pin of every gate at 0, which
covers both, and the proof holds ``scan_en`` and ``test_mode`` at 0::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with
  registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
  test_mode=0; ... boxes, compared at their pins alone: 6

This is a proof in functional mode only. With either input high the gates are
held open, and the mutants would leave one gate closed. The bench can drive
``test_mode``, but the specification gives no functional outcome with every
gate held open, so no check could be written from it. The RTL has no scan
chains (they are stitched after placement), so shift is seen only in the
scan shift simulation of the netlist, where the stitched flops and not these
gates carry the chains.

Not proved
----------

Every other proof failed, and those mutants remain survivors.

The two memory-enable mutants (route 7 and 8) hold a macro's ``ce`` high. The
checker compares macros at their pins, so it stops at the pin itself
(``u_level3.u_child.u_macro.ce_in``, ``u_vrf.u_table.u_macro.ce_in``). The
extra reads change only the macro's read register in idle cycles, which the
lookups read only in their own slots. A proof would need the memories'
behaviour in the check, about 133,000 bits at the route, which was not tried.

Four mutants differ at their partition's ports only under inputs that the top
never gives, as the traces of the differences show:

- level 4 and level 1 bitmap loads (route 101, top 92): the trace sends
  ``cfg_valid`` in back-to-back cycles and beside ``req_valid``; the top sends
  one access at a time and leaves the request slot of a route table access
  empty (specification, Route table accesses and Configuration handshake).
- session read way (lane 4): the trace holds ``cfg_valid`` high in every
  cycle, so a second access changes the way before the first read returns;
  the top waits for ``cfg_ack`` before the next access.
- bridge answer error (top 16): ``done_error`` is an output of
  ``top_bridge``, and the trace shows it apart with ``done`` low; the AHB
  slave reads it only with ``done``.

The lane-buffer record gates (lane 100, top 99) load the record of
their slot while the record waits in the same slot, so the value they load is
the one they hold. At the lane's ports the checker found no difference and no
proof within 600 s. A trial at ``lane_buffer`` alone, with every input free and
outside the target, reported a difference at ``head_count``; its trace was not
read.

The level-2 hop-valid reset (route 99) loses the reset of one stage whose
input is reset one cycle earlier. At the route's own ports the checker found a
difference whose trace lowers ``core_rst_n`` for single cycles. The
specification's resets last 16 fabric cycles, and the route's reset is a
registered copy of the synchronized one, so ``route_reset_rule``
(``tb/partition_rules.sv``) stretches every low pulse to two cycles or more.
Under that rule the checker found no difference and no proof within 600 s::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share
  at 548 s; no-proof no relation between the registers was found; the reset leaves registers
  unset, so it may hold with unset_registers: chosen_after_reset

A trial of that option on this and on the record gate, outside the target,
also ended INCONCLUSIVE after 600 s. It would weaken the claim in any case, so
it is not used.

What would close them
---------------------

A proof of the context-bound mutants needs either the whole core clock domain
of the top in the check, or the top's access and slot rules as wrappers like
``route_reset_rule``. The checker found no relation between the registers for
the two mutants tried with a reset (record gates and level-2 hop-valid), so
wrappers alone are not expected to settle the others.
