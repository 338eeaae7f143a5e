include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = lane
export DESIGN_NICKNAME = lane
export SDC_FILE = $(PROJECT_DIR)/constraints/lane.sdc

# 2,136 sites by 649 rows, with four rows and twenty sites of margin: 54% of the core holds the first synthesis's
# cells and taps with the macros, where the planned cell count gave 97 um
export DIE_AREA = 0 0 115.344 175.23
export CORE_AREA = 1.08 1.08 114.264 174.15

export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 0:core_clk 1:core_clk
