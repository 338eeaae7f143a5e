Run 011: whole sign-off run of the top
======================================

The top as left by run 007 (its fourth pass, on the final views of runs 008
and 009) went through a whole sign-off run (8 cores). The partitions are timed
by their Liberty views, not flat. Bench, gate-level simulation, coverage,
mutants, equivalence, LVS, DRC (264 of 1,320 windows), routing, clocks, power,
the bench figures (1.0 Gpps, 39 cycles) and the constraint checks passed;
timing, slew and the configuration-side checks failed (70 minutes, most of it
DRC)::

  fail setup/func/SS: -0.08014 ns, out2_ready to g_port[2].u_egress.u_skid_gate.u_icg/ENA; 17 of 15496 endpoints miss
  fail hold/func/SS: -0.063207 ns, in1_data[178] to g_port[1].u_ingress.skid_data[178]$_DFF_P_/D; 1280 of 15488 endpoints miss
  fail hold/func/FF: -0.064732 ns, u_arbiter.req_addr[20]$_DFF_P_/QN to ...stored[2]$_DFF_P_/SI; 1910 of 15488 endpoints miss
  fail slew/func/SS: 5 pins over; worst held_clock_buffer_36826/A 0.4325 ns (at most 0.32)
  fail fed/VDD: has no block pin (define_pdn_grid -pins) and no power.sources
  fail unlisted/func: 92 crossings with no [[crossing]] entry
  fail unread_input: ahb_htrans[0]

The setup and hold misses are those of run 007: the egress skid clock gates
checked at their early clock pin against the 650 ps budget of ``out<i>_ready``,
and the port and shift registers that the hold repair left at its buffer cap.
The five slew misses are the inputs of the buffers that feed the partition
clock pins: each is fed from a tree net near the port over 200 um or more of
wire, with no repeater on the way, which is the same fault that left those pins
up to 130 ps late in run 007. The feed points of the grid, the crossing list
and the unread AHB input are entries of the sign-off configuration, not of the
layout; the drop check could not run without the feed points.

======================= ============================== ==========================
Check                   Figure                         Cause
======================= ============================== ==========================
slack, setup SS         -80.1 ps, 17 endpoints         port-fed clock gates
slack, hold SS / FF     -63.2 / -64.7 ps               hold buffers capped
electrical, slew SS     432.5 ps against 320 ps        partition clock feed
grid, ir                not fed                        no power.sources
crossings               92 unlisted                    configuration
structure               ahb_htrans[0] unread           configuration
======================= ============================== ==========================

The record check failed as well, since the run was not made with ``--record``.
Unchecked: flat timing across the levels, the drop, and the levels check,
which needs both partitions to pass first.
