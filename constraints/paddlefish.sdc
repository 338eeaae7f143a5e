create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# the clocks are asynchronous: the bridge's synchronizers take each crossing within one core period, and hold has no meaning there
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakerams have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# board drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# resets are asynchronous, each reaching only its two-flop synchronizer, which must see it within one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ingress, lanes 0 to 3
set_input_delay {*}$core -max 450 [get_ports {in?_valid in?_first in?_data*}]
set_input_delay {*}$core -min 0 [get_ports {in?_valid in?_first in?_data*}]
set_output_delay {*}$core -max 450 [get_ports {in?_ready}]
set_output_delay {*}$core -min 0 [get_ports {in?_ready}]

# egress, lanes 0 to 3
set_input_delay {*}$core -max 650 [get_ports {out?_ready}]
set_input_delay {*}$core -min 0 [get_ports {out?_ready}]
set_output_delay {*}$core -max 650 [get_ports {out?_valid out?_data* out?_result*}]
set_output_delay {*}$core -min 0 [get_ports {out?_valid out?_data* out?_result*}]

# ahb
set_input_delay {*}$fabric -max 800 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready ahb_hwdata*}]
set_output_delay {*}$fabric -max 800 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# shift enable and test mode stand still in functional mode, so their trees across the die and into the partitions
# may take the whole period
set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]

# scan chains carry data only while shifting, which the shift mode times at 10 ns; here they are timed at the functional
# clocks with 200 ps outside, so that their shift paths get hold repair and a chain's end in a far partition can reach
# the east edge; chain 11 is the fabric clock's
set fabric_chain [get_ports {scan_in[11] scan_out[11]}]
set core_chain_in [delete_from_list [get_ports scan_in*] $fabric_chain]
set core_chain_out [delete_from_list [get_ports scan_out*] $fabric_chain]
set_input_delay {*}$core -max 200 $core_chain_in
set_input_delay {*}$core -min 0 $core_chain_in
set_output_delay {*}$core -max 200 $core_chain_out
set_output_delay {*}$core -min 0 $core_chain_out
set_input_delay {*}$fabric -max 200 [get_ports {scan_in[11]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$fabric -max 200 [get_ports {scan_out[11]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[11]}]
