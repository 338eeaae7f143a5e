# the layout flow's merged view: the functional constraints, with scan_en and test_mode left free so that shift paths
# get hold repair
source $::env(PROJECT_DIR)/constraints/paddlefish.sdc

# scan_en also reaches the fabric clock's scan flops, where the bound between the clocks leaves out the fabric clock's
# tree but not the core clock's latency at the reference register; it switches between shift and capture only with the
# clocks slowed for test, so that crossing takes no functional bound. Sign-off's modes hold scan_en, so only this view
# has such a path.
set_false_path -setup -from [get_ports {scan_en test_mode}] -to [get_clocks fabric_clk]

# flat timing counts the chip ports' budgets from the mean of every level's registers, which the partitions move about
# 10 ps later at SS and 20 ps earlier at FF than the top's own mean; out_ready reaches its egress flops through two
# gates, with little room either way, so the flow closes it part of that inside its budget: wider margins traded the
# miss between the corners (run 017)
set_input_delay {*}$core -max 670 [get_ports {out?_ready}]
set_input_delay {*}$core -min -12 [get_ports {out?_ready}]
