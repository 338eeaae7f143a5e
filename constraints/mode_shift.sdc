# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# every clock gate held open for shifting
set_case_analysis 1 [get_ports test_mode]
