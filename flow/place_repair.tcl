# setup repair of the placed netlist under ideal clocks, ahead of legalization: long wires at the top need strong
# repeaters, which the design-rule repair before it does not choose; hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
