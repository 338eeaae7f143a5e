Run 009: whole sign-off runs of the routed lane
===============================================

The lane of run 005, rebuilt with the fixes of run 006, went through a whole
sign-off run. Timing, clocks, DRC, LVS, routing, power and the static drop
passed. One port had no buffer::

  FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]

The scan stitching joins the last flop of chain 1 straight to ``scan_out[1]``.
``flow/pre_cts.tcl`` now puts a BUFx2 of its own, kept through the repairs
(``set_dont_touch``), on every output port that no buffer drives. Only
``scan_out[1]`` of the lane needed one; the route partition's layout was
unchanged, so run 008 stands for it. The first run was stopped once the fix was
in, and the rebuilt lane was run again whole (``--record``, 4 cores,
42 minutes)::

  SIGNOFF FAIL lane (not signed off): 25 passed; failed: mutants, gatesim
  fail synth/test=workload: fails from seed3, ones: %Error: route.sv:306: Assertion failed
        in paddlefish_tb.dut.u_route
  fail all: 56.667 % (at least 85), 17 of 30 caught
  fail control: 60 % (at least 70), 12 of 20 caught

Neither failure comes from the layout. The gate-level run fails in the same way
on the synthesized netlist as on the final one, from the random and the
all-ones start states, on an assertion in the route partition's RTL. The mutant
score belongs to the bench. The assertion and the bench have changed since,
and the lane has not been run again.

====================================== ======================= =====================
Figure                                 Flow (report_final)     Sign-off
====================================== ======================= =====================
Setup slack, SS / FF                   +83.7 / +204.4 ps       +85.9 / +205.3 ps
Hold slack, SS / FF                    +2.1 / +0.7 ps          +6.2 / +2.0 ps
Mean clock arrival, SS                 308.8 ps                308.3 ps
Registers at the ports vs mean, SS     n/a                     15.3 ps (limit 50)
Clock slew at registers, TT            n/a                     34.4 ps (limit 60)
Static drop                            n/a                     0.35% (limit 0.5%)
Power                                  n/a                     35.9 mW
Hold buffers / cell area               308 / 5,152 um2 (6.0%)  n/a
Router and DRC violations              0                       0 (44 of 216 windows)
Wire length                            246,652 um              247,321 um
====================================== ======================= =====================

Hold at FF is the thinnest margin of the partitions, 2 ps with the flow's
10 ps repair margin; sign-off and the flow agree within 4 ps. The memories'
clock pins arrive 55 ps ahead of the registers' mean to 11 ps behind it at SS,
against at most 40 ps ahead in the plan (the session way fed from the far end
of the column is the early one).

Unchecked here: flat timing with the top, and DRC outside the 44 windows that
the deck drew.
