include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = route
export DESIGN_NICKNAME = route
export SDC_FILE = $(PROJECT_DIR)/constraints/route.sdc

# 2,432 sites by 649 rows, with four rows and twenty sites of margin
export DIE_AREA = 0 0 131.328 175.23
export CORE_AREA = 1.08 1.08 130.248 174.15

export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 0:core_clk 1:core_clk
