include = "signoff/lane.limits.toml"
design = "designs/lane_ipv6.json"
patience = 3

[files]
synth = "build/lane_ipv6/synth.v"
def = "build/lane_ipv6/final.def"
gds = "build/lane_ipv6/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/lane_shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# release 1.2: the inner IPv6 exception as an all-layer ECO on release 1.1's routed lane, which has no spare cells; the
# new cells take free sites and only their nets and those that they join are routed again
[frozen]
start = "build/lane/final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "release 1.1's lane is signed off; the change adds logic in the parser only"

# the ECO's own targets: the nibble's 48 gates, the outer-exception AND4, the version terms and the AO31 into bit 2
[[goal]]
figure = "cells_added"
max = 53

# the release's cells keep their places, sizes and being: new cells take free sites only
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 53 new nets and the 101 that they join (19 walk positions, 76 window bits, the four outer-exception register
# outputs, and exception bits 3 and 2), and 33 neighbours whose wires the router moved near the new pins
[[goal]]
figure = "nets_rerouted"
max = 187
