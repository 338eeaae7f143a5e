Run 006: first whole sign-off run of the route partition
========================================================

The first routed route partition (runs 004 and 005) went through a whole
sign-off run. Setup (+43 ps) and hold (+8.7 ps) passed at every corner and
mode, as did DRC (on 51 of 252 windows), LVS, routing, clocks and electrical.
Every check that reads the final netlist failed before it started::

  ERROR rtl   yosys exited with 1: final.v:22894: ERROR: Cannot add cell `\scan_en_tree_1'
              because a signal with the same name was already created at final.v:5165
  FAIL  parasitics  293 of 15700 loaded nets have no or partial parasitics: scan_en_tree_1, ...

The shift-enable tree of ``flow/scan_stitch.tcl`` named each buffer after the
net that it drives. DEF allows that, and Verilog does not. The buffers are now
named ``scan_en_tree_N_buffer``, and the clock buffers that ``flow/post_cts.tcl``
adds take names apart from their nets for the same reason. No instance in the
final netlists of either partition now shares its name with a net.

=================== ================= =================
Check               Run 006           Run 008
=================== ================= =================
rtl, equiv          error (netlist)   see run 008
parasitics          fail, 293 nets    pass
slack               pass              pass
drc                 pass              pass
=================== ================= =================

The bench, coverage, mutants, gate-level simulation, power and drop checks did
not run in either run: the route's configuration has no model for
``fakeram_256x128``, which the top-level bench instantiates in every lane, so
the bench does not build. The record check failed because runs/signoff.csv had
no row for the route partition.
