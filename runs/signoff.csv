name,figure,value
lane,bench_latency_cycles,40
lane,bench_packet_rate_gpps,1
lane,cell_area_um2,5213.01
lane,core_area_um2,20485.9
lane,die_area_um2,21120.1
lane,excepted_endpoints,0
lane,exceptions,4
lane,hold_slack_ns,0.004421
lane,period_ns,1
lane,power_mw,35.9523
lane,setup_slack_ns,0.088418
lane,synth_cells,20965
lane,timed_endpoints,37788
lane,wire_length_um,252412
lane_ipv6,bench_latency_cycles,40
lane_ipv6,bench_packet_rate_gpps,1
lane_ipv6,cell_area_um2,5220.25
lane_ipv6,core_area_um2,20485.9
lane_ipv6,die_area_um2,21120.1
lane_ipv6,excepted_endpoints,0
lane_ipv6,exceptions,4
lane_ipv6,hold_slack_ns,0.004362
lane_ipv6,period_ns,1
lane_ipv6,power_mw,35.9557
lane_ipv6,setup_slack_ns,0.074032
lane_ipv6,synth_cells,21003
lane_ipv6,timed_endpoints,37788
lane_ipv6,wire_length_um,253427
paddlefish,bench_latency_cycles,40
paddlefish,bench_packet_rate_gpps,1
paddlefish,cell_area_um2,4872.23
paddlefish,core_area_um2,138322
paddlefish,die_area_um2,140229
paddlefish,excepted_endpoints,368
paddlefish,exceptions,16
paddlefish,hold_slack_ns,0.002342
paddlefish,max_delays_ns,1
paddlefish,period_ns,1
paddlefish,power_mw,7.07204
paddlefish,setup_slack_ns,0.007214
paddlefish,synth_cells,17734
paddlefish,timed_endpoints,34460
paddlefish,wire_length_um,394675
paddlefish_balance,bench_latency_cycles,40
paddlefish_balance,bench_packet_rate_gpps,1
paddlefish_balance,cell_area_um2,4873.51
paddlefish_balance,core_area_um2,138322
paddlefish_balance,die_area_um2,140229
paddlefish_balance,excepted_endpoints,368
paddlefish_balance,exceptions,16
paddlefish_balance,hold_slack_ns,0.00445
paddlefish_balance,max_delays_ns,1
paddlefish_balance,period_ns,1
paddlefish_balance,power_mw,7.11947
paddlefish_balance,setup_slack_ns,0.009874
paddlefish_balance,synth_cells,17734
paddlefish_balance,timed_endpoints,34460
paddlefish_balance,wire_length_um,394730
paddlefish_ipv6,bench_latency_cycles,40
paddlefish_ipv6,bench_packet_rate_gpps,1
paddlefish_ipv6,cell_area_um2,4872.23
paddlefish_ipv6,core_area_um2,138322
paddlefish_ipv6,die_area_um2,140229
paddlefish_ipv6,excepted_endpoints,368
paddlefish_ipv6,exceptions,16
paddlefish_ipv6,hold_slack_ns,0.002342
paddlefish_ipv6,max_delays_ns,1
paddlefish_ipv6,period_ns,1
paddlefish_ipv6,power_mw,7.07248
paddlefish_ipv6,setup_slack_ns,0.007214
paddlefish_ipv6,synth_cells,17734
paddlefish_ipv6,timed_endpoints,34460
paddlefish_ipv6,wire_length_um,394675
route,bench_latency_cycles,40
route,bench_packet_rate_gpps,1
route,cell_area_um2,2262.79
route,core_area_um2,22355.1
route,die_area_um2,23012.6
route,excepted_endpoints,0
route,exceptions,4
route,hold_slack_ns,0.003261
route,period_ns,1
route,power_mw,51.8231
route,setup_slack_ns,0.044842
route,synth_cells,11250
route,timed_endpoints,17022
route,wire_length_um,244546
