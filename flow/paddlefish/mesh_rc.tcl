# the platform gives M8 and M9 no resistance, which stops the drop analysis of the mesh: take the extraction rules'
# resistance, and M7's capacitance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

source $::env(FLOW_DIR)/final_rc.tcl
