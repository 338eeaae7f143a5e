Run 010: the project's own checks on the first routed levels
============================================================

The project's own checks (``make own-checks``) ran on the routed lane and
route partitions of runs 008 and 009, with their sign-off extractions, and on
the top's routed database of run 007 (its fourth pass), which was built against
older partition views. The figures are therefore a snapshot of a top that is
not closed.

============================== ================ ================ ========
Check                          Limit            Measured         Verdict
============================== ================ ================ ========
flat setup, func SS            met              -67.6 ps         FAIL
flat hold, func SS             met              -114.6 ps        FAIL
flat hold, func FF             met              -75.5 ps         FAIL
flat setup and hold, shift     met              +495 ps setup    setup PASS
insertion, SS / FF             at most 600 ps   613.9 / 350.8    FAIL / PASS
skew across levels, SS / FF    at most 100 ps   130.8 / 107.6    FAIL
hold buffers, whole design     under 10%        9.18%            PASS
SLVT share of cells            at most 28%      2.89%            PASS
lane / route utilization       54% / 52%        56.07 / 51.44    FAIL / PASS
channels                       at most 12 um    10.80 to 10.82   PASS
static drop shared             1.5% / 0.5%      not judged       FAIL
control outputs after reset    none unknown     none in 400      PASS
scan shift, 12 top chains      clean            45,793 flops     PASS
============================== ================ ================ ========

The worst flat setup path runs from lane 3's ``cfg_rdata[8]`` to the top's
control register, and it fails at three lanes over 48 endpoints by up to
67.6 ps; the worst hold paths are the top's ingress skid registers from their
ports, the same misses as run 007. At FF, 108 boundary endpoints from the lanes
into the egress port registers miss hold by up to 12.8 ps. The latest sink is
an arbiter queue register at 613.9 ps.

The static drop budget could not be judged: the route's sign-off run had no
drop figure (run 008) and the top had no whole run. The four-state check ran on
the RTL only; the simulator refused the kit's flop models for a netlist run.

Every check was also seen to fail on its bad input in ``tests/cases``: a lane
SPEF with its clock net alone, a memory clock 650 ps late, a lane drop of
0.8%, an ``ahb_hreadyout`` left without reset, and a scan enable tied off.
