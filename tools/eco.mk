# release 1.2's ECO on the lane runs the flow's stages and scripts in a work folder of its own, with the lane's settings
orfs_eco = PNR_EFFORT=$(PNR_EFFORT_lane) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lane/config.mk WORK_HOME=$(CURDIR)/build/lane_ipv6 \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES_lane) DONT_USE_CELLS="$(DONT_USE_lane)" CTS_ARGS="$(CTS_ARGS_lane)"

# the patched lane synthesized as release 1.1's was, for the equivalence check of the ECO's netlist
build/lane_ipv6/synth.v: tools/synth.tcl constraints/lane.sdc $(eco_src)/patched.txt
	mkdir -p build/lane_ipv6
	RTL_FILES="$(call rtl_files,lane_ipv6)" HARD_BLOCKS="" SYNTH_SDC=constraints/lane.sdc NUM_CORES=$(NUM_CORES_lane) \
	  $(GATESYN) tools/synth.tcl lane build/lane_ipv6 > build/lane_ipv6/synth.log 2>&1 || (tail -20 build/lane_ipv6/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' build/lane_ipv6/synth.log

# the top's final stage in a work folder of its own, merging the ECO lane's GDS where release 1.1's stood
orfs_eco_top = PNR_EFFORT=$(PNR_EFFORT_paddlefish) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/paddlefish/config.mk WORK_HOME=$(CURDIR)/build/paddlefish_ipv6 \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES_paddlefish) DONT_USE_CELLS="$(DONT_USE_paddlefish)" \
	CTS_ARGS="$(CTS_ARGS_paddlefish)" ADDITIONAL_GDS="$(CURDIR)/build/lane_ipv6/final.gds $(CURDIR)/build/route/final.gds"

# the patched top synthesized as release 1.1's was, with the partitions as black boxes
build/paddlefish_ipv6/synth.v: tools/synth.tcl constraints/paddlefish.sdc $(eco_src)/patched.txt
	mkdir -p build/paddlefish_ipv6
	RTL_FILES="$(call rtl_files,paddlefish_ipv6)" HARD_BLOCKS="$(HARD_BLOCKS_paddlefish)" SYNTH_SDC=constraints/paddlefish.sdc \
	  NUM_CORES=$(NUM_CORES_paddlefish) $(GATESYN) tools/synth.tcl paddlefish build/paddlefish_ipv6 \
	  > build/paddlefish_ipv6/synth.log 2>&1 || (tail -20 build/paddlefish_ipv6/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' build/paddlefish_ipv6/synth.log
