# the layout flow's merged view: the functional constraints, with scan_en and test_mode left free so that shift paths
# get hold repair
source $::env(PROJECT_DIR)/constraints/paddlefish.sdc

# scan_en also reaches the fabric clock's scan flops, where the bound between the clocks leaves out the fabric clock's
# tree but not the core clock's latency at the reference register; it switches between shift and capture only with the
# clocks slowed for test, so that crossing takes no functional bound. Sign-off's modes hold scan_en, so only this view
# has such a path.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks fabric_clk]

# flat timing counts the chip ports' budgets from a partition's register at the flat mean, which shares only the clock
# root with the top's egress flops, where the top alone counts from one of its own registers: with both trees gaining
# alike, the out_ready paths read 8.7 ps tighter on hold at FF flat than alone, and 3.7 ps looser on setup at SS (run
# 021), so the flow closes hold 9 ps inside its budget and setup at the budget itself
set_input_delay {*}$core -min -9 [get_ports {out?_ready}]
