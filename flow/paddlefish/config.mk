include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = paddlefish
export DESIGN_NICKNAME = paddlefish
export SDC_FILE = $(PROJECT_DIR)/constraints/paddlefish_flow.sdc

# partitions routed and abstracted at their own level
PARTITIONS = lane route
export ADDITIONAL_LEFS += $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/views/$(block).lef)
export ADDITIONAL_GDS += $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/final.gds)
export SLOW_LIB_FILES += $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/views/$(block)_slow.lib)
export FAST_LIB_FILES += $(foreach block,$(PARTITIONS),$(PROJECT_DIR)/build/$(block)/views/$(block)_fast.lib)

# 12,516 sites by 758 rows: a west end of 348 sites, five partitions with 200-site channels, a south strip of 64 rows,
# where 44 rows stretched the arbiter over 150 um, and a north strip of 44 rows, where 26 rows left the ingress ports'
# hold buffers 136% of the room that routing needs
export DIE_AREA = 0 0 678.024 206.82
export CORE_AREA = 1.08 1.08 676.944 205.74
export PDN_TCL = $(FLOW_DIR)/paddlefish/pdn.tcl

# the top's registers wait at their root for the partitions' registers, each fed by a trunk of its own from the port

export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/paddlefish/grt_hold.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/paddlefish/hold_eco.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/paddlefish/mesh_rc.tcl
export SCAN_CHAINS = 10:core_clk 11:fabric_clk
