include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export SDC_FILE = $(PROJECT_DIR)/constraints/lane.sdc

# 2,192 sites by 649 rows, with four rows and twenty sites of margin: 115.3 um held 56.1% after the clock tree and
# hold repair of the first routed pass, so the core grows by that share to bring the routed lane near 53.6%, where the
# planned cell count gave 97 um
export DIE_AREA = 0 0 120.528 175.23
export CORE_AREA = 1.08 1.08 119.448 174.15

export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 0:core_clk 1:core_clk
