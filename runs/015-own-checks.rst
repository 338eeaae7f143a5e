Run 015: the project's own checks on the signed-off layouts
===========================================================

The project's own checks (``make own-checks`` less the bad-input cases) ran on
the layouts and sign-off outputs of run 014: each level's final netlist and
extracted parasitics from its sign-off run, at 4 cores.

Flat timing (``scripts/signoff/flat_timing.tcl``), every level linked, each
partition's SPEF at each of its instances::

  func SS   FAIL setup  WNS -19.5 ps, TNS -227.4 ps, out1_ready -> g_port[1].u_egress.beat_exception
            PASS hold   WNS 21.7 ps
  func FF   PASS setup; FAIL hold WNS -0.6 ps, out2_ready -> g_port[2].u_egress.beat_exception
  shift SS  PASS
  shift FF  FAIL hold   WNS -0.6 ps, the same path
  every run: boundary setup and hold of all five partitions pass (lanes 1,080
  endpoints each, route 305; worst hold 30.0 ps at FF, worst setup 125.4 ps at SS)

The top's own run (run 014) met both paths against the top's own clock mean.
Flat, the port budgets count from the mean of all 45,850 registers, most of
them the partitions', which stand 25 ps after the top's at SS; that should make
the budgeted ``out<i>_ready`` arrive about that much later (reasoned, not
traced).

Clock arrival (``scripts/signoff/clock_arrival.py``)::

  PASS insertion SS   589.1 ps at u_route/u_level3.map_s2[118], at most 600
  FAIL skew SS        110.7 ps over 45850 flops (478.5 to 589.1), at most 100
  PASS insertion FF   338.8 ps
  PASS skew FF        36.5 ps over 45850 flops (302.3 to 338.8)

The partitions' 25 ps lag (run 013) was set from run 013's first pass, where
the lanes came 35 ps ahead at FF. Here FF has 63 ps to spare and SS misses by
11 ps, so a lag of about 12 ps balances them; not yet run.

Layout budgets (``scripts/signoff/layout_budgets.py``), all pass::

  ir-drop lane 0.168%, route 0.454% (at most 0.5%), paddlefish 0.510% (at most 1.5%), total 0.964% (at most 2%)
  hold-buffer-area 9.21% of 28604 um2, under 10%
  slvt-cells 1.25% of 169337 cells, at most 28%
  utilization lane 53.93% (54% +-1), route 51.36% (52% +-1)
  channels 10.80 to 10.82 um, at most 12

Four-state simulation of the control outputs after reset (``control-x``) and
scan shift through all 12 chains of the top (46,006 flops) and each
partition's two chains (``scan-shift``): all pass. The checks' bad-input cases
(``make own-checks-cases``) were not run again on these layouts; they last
refused their bad inputs in run 010.
