include = "signoff/paddlefish.limits.toml"
design = "designs/paddlefish_ipv6.json"
patience = 4

[files]
synth = "build/paddlefish_ipv6/synth.v"
def = "build/paddlefish_balance/final.def"
gds = "build/paddlefish_balance/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/paddlefish.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/paddlefish_shift.sdc"]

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

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave serves bursts as single transfers, NONSEQ and SEQ alike, IDLE and BUSY alike, and takes no action on protection or lock"

[[macro]]
name = "lane"
lef = "build/lane_ipv6/views/lane.lef"
lib = { slow = "build/lane_ipv6/views/lane_slow.lib", fast = "build/lane_ipv6/views/lane_fast.lib", typical = "build/lane_ipv6/views/lane_typical.lib" }

[[macro]]
name = "route"
lef = "build/route/views/route.lef"
lib = { slow = "build/route/views/route_slow.lib", fast = "build/route/views/route_fast.lib", typical = "build/route/views/route_typical.lib" }

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2]

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.first_stage"]
reason = "asynchronous core reset, taken by its two-flop synchronizer only"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
to = ["u_reset.u_fabric_sync.first_stage"]
reason = "asynchronous fabric reset, taken by its two-flop synchronizer only"

[[crossing]]
scheme = "reset"
from = ["u_reset.u_core_sync.q", "u_reset.u_fabric_sync.q"]
reason = "each domain's synchronized reset tells the other half of the bridge that its side is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_core.acknowledge", "u_bridge.u_core.up", "u_bridge.u_fabric.request", "u_reset.core_ready"]
reason = "four-phase handshake of the bridge, the core half's up state and the core-ready status bit, each a level held until seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_fabric.request_address", "u_bridge.u_fabric.request_write", "u_bridge.u_fabric.request_wdata"]
to = ["u_bridge.u_core.control_address", "u_bridge.u_core.control_write", "u_bridge.u_core.control_wdata"]
reason = "access fields held stable while the request is high, taken on the core side once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_core.response_rdata", "u_bridge.u_core.response_error"]
to = ["u_bridge.u_fabric.done_rdata", "u_bridge.u_fabric.done_error"]
reason = "answer fields held stable while the acknowledge is high, taken on the fabric side once the synchronized acknowledge is seen"

# release 1.3: release 1.2's top with its clock trimmed; every cell of release 1.2 keeps its place, trunk and tree cells
# may change threshold voltage in place, and the added cells are the trunks' delay buffers and the hold ECO's cells
[frozen]
start = "build/paddlefish_ipv6/final.def"
keep = ["ports", "logic", "placement", "pins", "pin_order", "outline"]
reason = "release 1.2's top is signed off; release 1.3 changes only its clock distribution"

# feed points of the bump plan: 16 um pads on a 43.2 um grid, VDD and VSS alternating, each feeding the M9 strap of its
# net under its centre at three points; written by scripts/bump_sources.py from the top's floorplan DEF
[power]
sources.VDD = [["M9", 9.080, 8.780], ["M9", 9.080, 14.000], ["M9", 9.080, 20.000], ["M9", 9.080, 94.400], ["M9", 9.080, 100.400], ["M9", 9.080, 106.400], ["M9", 9.080, 180.800], ["M9", 9.080, 186.800], ["M9", 9.080, 192.800], ["M9", 52.280, 51.200], ["M9", 52.280, 57.200], ["M9", 52.280, 63.200], ["M9", 52.280, 137.600], ["M9", 52.280, 143.600], ["M9", 52.280, 149.600], ["M9", 95.480, 8.780], ["M9", 95.480, 14.000], ["M9", 95.480, 20.000], ["M9", 95.480, 94.400], ["M9", 95.480, 100.400], ["M9", 95.480, 106.400], ["M9", 95.480, 180.800], ["M9", 95.480, 186.800], ["M9", 95.480, 192.800], ["M9", 138.680, 51.200], ["M9", 138.680, 57.200], ["M9", 138.680, 63.200], ["M9", 138.680, 137.600], ["M9", 138.680, 143.600], ["M9", 138.680, 149.600], ["M9", 181.880, 8.780], ["M9", 181.880, 14.000], ["M9", 181.880, 20.000], ["M9", 181.880, 94.400], ["M9", 181.880, 100.400], ["M9", 181.880, 106.400], ["M9", 181.880, 180.800], ["M9", 181.880, 186.800], ["M9", 181.880, 192.800], ["M9", 225.080, 51.200], ["M9", 225.080, 57.200], ["M9", 225.080, 63.200], ["M9", 225.080, 137.600], ["M9", 225.080, 143.600], ["M9", 225.080, 149.600], ["M9", 268.280, 8.780], ["M9", 268.280, 14.000], ["M9", 268.280, 20.000], ["M9", 268.280, 94.400], ["M9", 268.280, 100.400], ["M9", 268.280, 106.400], ["M9", 268.280, 180.800], ["M9", 268.280, 186.800], ["M9", 268.280, 192.800], ["M9", 311.480, 51.200], ["M9", 311.480, 57.200], ["M9", 311.480, 63.200], ["M9", 311.480, 137.600], ["M9", 311.480, 143.600], ["M9", 311.480, 149.600], ["M9", 354.680, 8.780], ["M9", 354.680, 14.000], ["M9", 354.680, 20.000], ["M9", 354.680, 94.400], ["M9", 354.680, 100.400], ["M9", 354.680, 106.400], ["M9", 354.680, 180.800], ["M9", 354.680, 186.800], ["M9", 354.680, 192.800], ["M9", 397.880, 51.200], ["M9", 397.880, 57.200], ["M9", 397.880, 63.200], ["M9", 397.880, 137.600], ["M9", 397.880, 143.600], ["M9", 397.880, 149.600], ["M9", 441.080, 8.780], ["M9", 441.080, 14.000], ["M9", 441.080, 20.000], ["M9", 441.080, 94.400], ["M9", 441.080, 100.400], ["M9", 441.080, 106.400], ["M9", 441.080, 180.800], ["M9", 441.080, 186.800], ["M9", 441.080, 192.800], ["M9", 484.280, 51.200], ["M9", 484.280, 57.200], ["M9", 484.280, 63.200], ["M9", 484.280, 137.600], ["M9", 484.280, 143.600], ["M9", 484.280, 149.600], ["M9", 527.480, 8.780], ["M9", 527.480, 14.000], ["M9", 527.480, 20.000], ["M9", 527.480, 94.400], ["M9", 527.480, 100.400], ["M9", 527.480, 106.400], ["M9", 527.480, 180.800], ["M9", 527.480, 186.800], ["M9", 527.480, 192.800], ["M9", 570.680, 51.200], ["M9", 570.680, 57.200], ["M9", 570.680, 63.200], ["M9", 570.680, 137.600], ["M9", 570.680, 143.600], ["M9", 570.680, 149.600], ["M9", 613.880, 8.780], ["M9", 613.880, 14.000], ["M9", 613.880, 20.000], ["M9", 613.880, 94.400], ["M9", 613.880, 100.400], ["M9", 613.880, 106.400], ["M9", 613.880, 180.800], ["M9", 613.880, 186.800], ["M9", 613.880, 192.800], ["M9", 657.080, 51.200], ["M9", 657.080, 57.200], ["M9", 657.080, 63.200], ["M9", 657.080, 137.600], ["M9", 657.080, 143.600], ["M9", 657.080, 149.600]]
sources.VSS = [["M9", 6.480, 51.200], ["M9", 6.480, 57.200], ["M9", 6.480, 63.200], ["M9", 6.480, 137.600], ["M9", 6.480, 143.600], ["M9", 6.480, 149.600], ["M9", 49.680, 8.000], ["M9", 49.680, 14.000], ["M9", 49.680, 20.000], ["M9", 49.680, 94.400], ["M9", 49.680, 100.400], ["M9", 49.680, 106.400], ["M9", 49.680, 180.800], ["M9", 49.680, 186.800], ["M9", 49.680, 192.800], ["M9", 92.880, 51.200], ["M9", 92.880, 57.200], ["M9", 92.880, 63.200], ["M9", 92.880, 137.600], ["M9", 92.880, 143.600], ["M9", 92.880, 149.600], ["M9", 136.080, 8.000], ["M9", 136.080, 14.000], ["M9", 136.080, 20.000], ["M9", 136.080, 94.400], ["M9", 136.080, 100.400], ["M9", 136.080, 106.400], ["M9", 136.080, 180.800], ["M9", 136.080, 186.800], ["M9", 136.080, 192.800], ["M9", 179.280, 51.200], ["M9", 179.280, 57.200], ["M9", 179.280, 63.200], ["M9", 179.280, 137.600], ["M9", 179.280, 143.600], ["M9", 179.280, 149.600], ["M9", 222.480, 8.000], ["M9", 222.480, 14.000], ["M9", 222.480, 20.000], ["M9", 222.480, 94.400], ["M9", 222.480, 100.400], ["M9", 222.480, 106.400], ["M9", 222.480, 180.800], ["M9", 222.480, 186.800], ["M9", 222.480, 192.800], ["M9", 265.680, 51.200], ["M9", 265.680, 57.200], ["M9", 265.680, 63.200], ["M9", 265.680, 137.600], ["M9", 265.680, 143.600], ["M9", 265.680, 149.600], ["M9", 308.880, 8.000], ["M9", 308.880, 14.000], ["M9", 308.880, 20.000], ["M9", 308.880, 94.400], ["M9", 308.880, 100.400], ["M9", 308.880, 106.400], ["M9", 308.880, 180.800], ["M9", 308.880, 186.800], ["M9", 308.880, 192.800], ["M9", 352.080, 51.200], ["M9", 352.080, 57.200], ["M9", 352.080, 63.200], ["M9", 352.080, 137.600], ["M9", 352.080, 143.600], ["M9", 352.080, 149.600], ["M9", 395.280, 8.000], ["M9", 395.280, 14.000], ["M9", 395.280, 20.000], ["M9", 395.280, 94.400], ["M9", 395.280, 100.400], ["M9", 395.280, 106.400], ["M9", 395.280, 180.800], ["M9", 395.280, 186.800], ["M9", 395.280, 192.800], ["M9", 438.480, 51.200], ["M9", 438.480, 57.200], ["M9", 438.480, 63.200], ["M9", 438.480, 137.600], ["M9", 438.480, 143.600], ["M9", 438.480, 149.600], ["M9", 481.680, 8.000], ["M9", 481.680, 14.000], ["M9", 481.680, 20.000], ["M9", 481.680, 94.400], ["M9", 481.680, 100.400], ["M9", 481.680, 106.400], ["M9", 481.680, 180.800], ["M9", 481.680, 186.800], ["M9", 481.680, 192.800], ["M9", 524.880, 51.200], ["M9", 524.880, 57.200], ["M9", 524.880, 63.200], ["M9", 524.880, 137.600], ["M9", 524.880, 143.600], ["M9", 524.880, 149.600], ["M9", 568.080, 8.000], ["M9", 568.080, 14.000], ["M9", 568.080, 20.000], ["M9", 568.080, 94.400], ["M9", 568.080, 100.400], ["M9", 568.080, 106.400], ["M9", 568.080, 180.800], ["M9", 568.080, 186.800], ["M9", 568.080, 192.800], ["M9", 611.280, 51.200], ["M9", 611.280, 57.200], ["M9", 611.280, 63.200], ["M9", 611.280, 137.600], ["M9", 611.280, 143.600], ["M9", 611.280, 149.600], ["M9", 654.480, 8.000], ["M9", 654.480, 14.000], ["M9", 654.480, 20.000], ["M9", 654.480, 94.400], ["M9", 654.480, 100.400], ["M9", 654.480, 106.400], ["M9", 654.480, 180.800], ["M9", 654.480, 186.800], ["M9", 654.480, 192.800]]

# the trim's plan (run 026): 7 delay buffers after the trunks' heads and 24 cells swapped to another threshold voltage
# in place, then 8 delay cells of the hold ECO; the 27 nets of the added cells and 69 neighbours whose wires the router
# moved near the new pins are routed again
[[goal]]
figure = "cells_added"
max = 15

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 96
