export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export PLATFORM = asap7
export ASAP7_USE_VT = LVT RVT SLVT

# corners
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/drop_guides.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# clock tree with the memory and partition clock pins kept off it, then timing repair against the budgets of the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
# the final report times the functional mode as sign-off does
export SIGNOFF_SDC_FILES = $(PROJECT_DIR)/constraints/mode_func.sdc $(PROJECT_DIR)/constraints/$(DESIGN_NAME).sdc
export HOLD_SLACK_MARGIN = 10
# both partitions reach their registers at this mean insertion delay at SS (ps), that of the lane's own tree
export PARTITION_INSERTION = 330
export CLOCK_INSERTION_TARGET = $(PARTITION_INSERTION)

# routing
export MIN_ROUTING_LAYER = M2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
