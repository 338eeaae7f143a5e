Run 019: the release run of release 1.0
=======================================

One ``make -j2 signoff SIGNOFF_FLAGS="--release -j 7"`` in a fresh clone of
commit 35f7adc, with ``build/`` a link to an empty folder. The make
synthesized every level, laid each out to GDS at its pinned thread count, ran
the sign-off command on each with the release bars, then built the hand-off
views and ran the project's own checks. Layouts 20:44 to 20:59, sign-off
21:02 to 23:23 (the lane and the route side by side, then the top), views and
own checks from 23:23.

Two starts came before it:

- The first, on commit d2d8083, stopped at the floorplan: with ``make -j2`` the
  flow's own make asked for the floorplan's constraints file before the
  floorplan stage had written it, a file that has no rule of its own. Run 018
  had met no such stop because its floorplans existed. Commit 35f7adc runs the
  flow's stages one after another (``make -j1`` inside), which changes no
  result.
- The second, on 35f7adc, asked for ``--record`` together with ``--release``,
  which the sign-off command refuses (a release compares its figures with
  the record and does not write it). The layouts of that start were finished
  and are the ones judged here; the make was stopped and started again
  without ``--record``. The own checks that its make had begun after the
  refusal kept running when it was stopped, beside this run's sign-off, and
  ended at 21:47 on the flow's own parasitics; this run's make ran all of them
  again after sign-off, and only those are reported.

Every layout came out identical to run 018's: the synthesized netlists and the
final DEF of lane, route and top compare equal, byte for byte, with those of
the project's build of run 018.

Verdicts::

  SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS route: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS paddlefish: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Each report says ``release: true``. The ``record`` check compared every
figure with ``runs/signoff.csv`` (16 figures at each partition, 17 at the top)
and found all within their tolerances. The ``lock`` check had no locked limits
to compare in the clone's folder and is not applicable there; the limits
files at that commit are the ones that run 018's lock check passed.

================================  =================  ==================  =================
Figure (sign-off)                 Lane               Route               Top
================================  =================  ==================  =================
Setup slack at SS                 +88.4 ps           +44.8 ps            +17.8 ps
Hold slack at FF                  +4.4 ps            +3.3 ps             +1.3 ps
Static drop                       0.168%             0.456%              0.505%
Die area                          21,120 um2         23,013 um2          140,229 um2
Utilization                       53.9%              51.4%               -
DRC markers beyond the stock      0                  0                   0
DRC windows drawn                 47 of 234          51 of 252           286 of 1,428
Mutants caught, all / control     96.7% / 85%        93.3% / 90%         96.7% / 90%
Lines / branches covered          100% / 100%        100% / 100%         99.6% / 99.5%
Bench time (Verilator)            45.7 s             47.5 s              47.4 s
================================  =================  ==================  =================

The bench took more than its 40 s aim at every level, with the other levels'
runs beside it on the machine (a note of the bench check, not a failure). The
DRC runs check only the windows drawn; the rest of each die is not checked by
this run.

Own checks
----------

Flat timing (``scripts/signoff/flat_timing.tcl``), both levels with the
partitions' netlists and sign-off's SPEF::

  flat-timing func SS: PASS    setup WNS 8.1 ps, hold WNS 21.7 ps
  flat-timing func FF: FAIL    hold WNS -9.7 ps, TNS -55.1 ps, out3_ready -> g_port[3].u_egress.port_valid
  flat-timing shift SS: PASS   setup WNS 616.9 ps, hold WNS 21.7 ps
  flat-timing shift FF: FAIL   the same hold path, -9.7 ps
  every run: boundary setup and hold of all five partitions pass (worst hold 19.1 ps at FF, u_route)

Clock arrival, layout budgets and four-state control outputs::

  PASS insertion SS   579.0 ps at u_route/u_config.g_staging[6].staged[24], at most 600 (margin 21.0)
  PASS skew SS        88.4 ps over 45850 flops and 33 memory clock pins (490.6 to 579.0)
  PASS insertion FF   344.7 ps (margin 255.3)
  PASS skew FF        57.7 ps (286.9 to 344.7)
  PASS ir-drop total  0.961% top and worst partition, at most 2.0%
  PASS hold-buffer-area  7.57% of 28127 um2 (27392 buffers), under 10%
  PASS slvt-cells     1.42% of 162628 cells, at most 28%
  PASS utilization    lane 53.93%, route 51.36%
  control-x: PASS     no control output unknown after reset

Scan shift of the final netlists, every chain traced and shifted::

  scan-shift lane: PASS        8825 of 8825 scan flops on a chain (chains of 4413 and 4412)
  scan-shift route: PASS       3525 of 3525 (chains of 1763 and 1762)
  scan-shift paddlefish: PASS  46006 of 46006, all 12 chains shifted 7153 cycles with 0 wrong bits

Hand-off views (``make views``, under ``build/views/LEVEL/``: GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at SS and FF, SDC of each mode and a
manifest), each loaded into a fresh timer session for every mode and corner::

  check-views lane: func SS, func FF, shift SS, shift FF: PASS
  check-views route: func SS, func FF, shift SS, shift FF: PASS
  check-views paddlefish: func SS, func FF, shift SS, shift FF: PASS

Bad inputs (``own-checks-cases``), each refused as it has to be::

  flat timing, a lane SPEF of the clock net alone:      FAIL parasitics, 115644 drivers without full parasitics
  clock arrival, a memory clock 650 ps late:            FAIL insertion SS 652.4 ps, FAIL skew SS 365.4 ps
  layout budgets, a lane that drops 0.8%:               FAIL ir-drop lane 0.800%
  four-state outputs, ahb_hreadyout out of the reset:   FAIL ahb_hreadyout unknown in 15 of 400 cycles
  scan shift, a lane scan enable tied low:             FAIL chain-1 shift, 76 of 130 bits wrong
  views, the lane without its SPEF:                     FAIL input
  views, a SPEF of the clock net alone:                 FAIL parasitics, FAIL reference
  views, a moved port budget:                           FAIL document, 1 line differs from the integration notes
  own-checks-cases: every bad input was refused

The make ended with exit 2, since the own checks include the flat hold miss at
FF, which stays open (``signoff/pending``). Every other own check passed.

The worst path of each group (``build/ownchecks/flat/paths_MODE_CORNER.txt``)
and the flat arrival tables are byte for byte those of run 018, so the excerpt
in ``runs/018-signoff.rst`` and the table ``runs/018-clock-arrival.csv`` (which
``scripts/signoff/clock_arrival.py`` wrote again here, equal) stand for
release 1.0.

Figures against the README
--------------------------

Every figure of the README's table that run 018 gave is the same in this run,
to the printed digit: the sign-off figures above, the flat timing, the clock
arrival and the layout budgets. The README now names this run for them.
