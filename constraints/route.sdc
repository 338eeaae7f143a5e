create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the fakerams have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port is flop to flop through the top, so 650 ps outside leaves about 320 ps inside
# lookup request and response
set_input_delay {*}$outside -max 650 [get_ports {req_*}]
set_input_delay {*}$outside -min 0 [get_ports {req_*}]
set_output_delay {*}$outside -max 650 [get_ports {rsp_*}]
set_output_delay {*}$outside -min 0 [get_ports {rsp_*}]

# configuration
set_input_delay {*}$outside -max 650 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$outside -max 650 [get_ports {cfg_ack cfg_rdata* cfg_error}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata* cfg_error}]

# registered reset and scan chains
set_input_delay {*}$outside -max 650 [get_ports {core_rst_n scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {core_rst_n scan_in*}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]

# shift enable and test mode stand still in functional mode; their trees share the period with the top's, which
# crosses the die from its east edge in about 400 ps
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
