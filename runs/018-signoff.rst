Run 018: make signoff on the closed layouts
===========================================

One ``make -j2 signoff SIGNOFF_FLAGS="--record -j 7"`` in the project's
checkout on commit 93fed9d, with the tree clean. The partitions' clock tree
stages were redone (their hook had changed) and came out as before, bit for
bit; the top was rebuilt from synthesis onwards at its pinned 8 threads and
repeated pass d of run 017. Each level's run started as soon as its layout
was finished (the lane and the route side by side, then the top), followed by
the hand-off views and the project's own checks. Started 17:20, the top's run
ended 19:31 (its DRC windows took 98 minutes).

Verdicts::

  SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS route: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS paddlefish: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run checked ``goals`` against the outline now in the locked limits
(die area 21,120 / 23,013 / 140,229 um2, each at its bound's figure). DRC drew
47 of the lane's 234 windows, 51 of the route's 252 and 286 of the top's 1,428;
the rest of each die is not checked by that run, and the top's windows cover
the partitions only where they fall on them.

================================  =================  ==================  =================
Figure (sign-off)                 Lane               Route               Top
================================  =================  ==================  =================
Setup slack at SS                 +88.4 ps           +44.8 ps            +17.8 ps
Hold slack at FF                  +4.4 ps            +3.3 ps             +1.3 ps
Static drop                       0.17%              0.46%               0.50%
Utilization                       53.9%              51.4%               -
DRC markers beyond the stock      0                  0                   0
Mutants caught, all / control     96.7% / 85%        93.3% / 90%         96.7% / 90%
Lines / branches covered          100% / 100%        100% / 100%         99.6% / 99.5%
Bench time (Verilator)            38.0 s             46.3 s              46.3 s
================================  =================  ==================  =================

The bench ran longer than its 40 s aim at the route and the top with the
other level's run beside it (a note of the bench check, not a failure).

Own checks
----------

Run by the same ``make signoff`` after the views (``make views`` had already
built them on these layouts, 19:05 to 19:16, with the same rules).

Flat timing, both levels with the partitions' netlists and sign-off's SPEF
(``scripts/signoff/flat_timing.tcl``)::

  func SS  PASS setup WNS 8.1 ps, out3_ready -> g_port[3].u_egress.skid_valid
           PASS hold  WNS 21.7 ps
  func FF  PASS setup WNS 176.5 ps
           FAIL hold  WNS -9.7 ps, TNS -55.1 ps, out3_ready -> g_port[3].u_egress.port_valid
  every run: boundary setup and hold of all five partitions pass (worst hold 19.1 ps at FF, u_route outputs)

The worst path of each group at FF (from ``build/ownchecks/flat/paths_func_FF.txt``)::

  u_lane0 inputs  hold   59.2   g_port[0].u_ingress.lane_data[22] -> u_lane0/u_ingress.input_data[22]
  u_lane0 outputs hold   25.5   u_lane0/u_egress.out_data[96] -> g_port[0].u_egress.skid_data[96]
  u_route inputs  hold   82.3   u_arbiter.req_tag[4] -> u_route/port_req_tag[4]
  u_route outputs hold   19.1   u_route/rsp_valid -> u_steering.rrsp_valid[2]
  top registers   hold    1.3   u_arbiter.g_lane[1].taken[9] -> u_arbiter.makeup_hold[1]/SI
  chip inputs     hold   -9.7   out3_ready -> g_port[3].u_egress.port_valid
  chip outputs    hold   67.9   g_port[1].u_egress.g_main[3].held[9] -> out1_data[105]

Hold is closed across every partition boundary in both modes at SS and FF;
the one miss is on chip input ports into the top (``signoff/pending``, with
the three attempts of run 017). The shift mode's runs follow the functional
ones in the same make.

Clock arrival (``scripts/signoff/clock_arrival.py``, every flop and SRAM
clock pin; the table of the five partition clock ports and 33 SRAM clock pins
at SS and FF is ``runs/018-clock-arrival.csv``, written by that script)::

  PASS insertion SS  579.0 ps at u_route/u_config.g_staging[6].staged[24], at most 600 (margin 21.0)
  PASS skew SS       88.4 ps over 45850 flops and 33 memory clock pins, at most 100 (margin 11.6)
  PASS insertion FF  344.7 ps at u_arbiter.req_addr[2] (margin 255.3)
  PASS skew FF       57.7 ps (margin 42.3)

Layout budgets (``scripts/signoff/layout_budgets.py``), all pass::

  ir-drop lane 0.168%, route 0.456%, paddlefish 0.505%, total 0.961% (at most 2%)
  hold-buffer-area 7.57% of 28127 um2 (27392 buffers), under 10%; the top alone 12.9% (its final report)
  slvt-cells 1.42% of 162628 cells, at most 28%
  utilization lane 53.93%, route 51.36%; channels 10.80 to 10.82 um

The make's own lines for the checks that had ended when this record was
committed (20:09)::

  flat-timing func SS: PASS        flat-timing func FF: FAIL, 1 failed
  flat-timing shift SS: PASS       flat-timing shift FF: FAIL, 1 failed (the same hold path)
  clock-arrival: PASS              layout-budgets: PASS
  control-x: PASS                  scan-shift lane: PASS    scan-shift route: PASS

The top's scan shift, the views' check and the bad-input cases of every own
check were still running in the same make; they are not judged here.


