include = "signoff/paddlefish.limits.toml"
design = "designs/paddlefish.json"
patience = 4

[files]
synth = "build/paddlefish/synth.v"
def = "build/paddlefish/final.def"
gds = "build/paddlefish/final.gds"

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
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "the slave serves bursts as single transfers and takes no action on protection or lock"

[[macro]]
name = "lane"
lef = "build/lane/views/lane.lef"
lib = { slow = "build/lane/views/lane_slow.lib", fast = "build/lane/views/lane_fast.lib", typical = "build/lane/views/lane_typical.lib" }

[[macro]]
name = "route"
lef = "build/route/views/route.lef"
lib = { slow = "build/route/views/route_slow.lib", fast = "build/route/views/route_fast.lib", typical = "build/route/views/route_typical.lib" }

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
