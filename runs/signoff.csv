name,figure,value
lane,bench_packet_rate_gpps,1
lane,cell_area_um2,5151.54
lane,core_area_um2,19588.8
lane,die_area_um2,20211.7
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.001966
lane,period_ns,1
lane,power_mw,35.8991
lane,setup_slack_ns,0.08586
lane,synth_cells,20965
lane,timed_endpoints,37788
lane,wire_length_um,247321
route,cell_area_um2,2280.9
route,core_area_um2,22355.1
route,die_area_um2,23012.6
route,excepted_endpoints,0
route,exceptions,4
route,hold_slack_ns,0.008693
route,period_ns,1
route,setup_slack_ns,0.042961
route,synth_cells,11131
route,timed_endpoints,16888
route,wire_length_um,235242
