# scan shift off in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]
