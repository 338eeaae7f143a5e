FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
NUM_CORES ?= 4
# synthesis and layout repeat exactly only at a fixed thread count: each level's is pinned
NUM_CORES_lane = 4
NUM_CORES_route = 4
NUM_CORES_paddlefish = 8

# the platform's list, plus DFFHQx4, which has no scan twin; the top frees the HB delay cells, which hold repair on its
# 1,300 input and egress bits took as four to six buffers each and ran out of its buffer allowance
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
DONT_USE_lane = $(DONT_USE)
DONT_USE_route = $(DONT_USE)
DONT_USE_paddlefish = *x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp5_ASAP7* *xp75_ASAP7* *xp2_ASAP7* \
	INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# each level's sources, as its design description lists them
rtl_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
HARD_BLOCKS_paddlefish = lane route

# the tree builder spends skew on timing unless it is bounded: 25 ps keeps the registers at the ports within 30 ps of the
# mean at every level, which the input budgets count from; the top's tree takes the partitions' RVT buffer sizes with at
# most 100 um between cells, so that its stages gain from SS to FF as the partitions' do
CTS_ARGS_lane = -max_skew 25
CTS_ARGS_route = -max_skew 25
CTS_ARGS_paddlefish = -max_skew 25 -distance_between_buffers 100 -buf_list {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
	BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# the top's arbiter and long wires close only with the router's higher optimization effort
PNR_EFFORT_lane = normal
PNR_EFFORT_route = normal
PNR_EFFORT_paddlefish = high

results = build/$(1)/results/asap7/$(1)/base
.SECONDEXPANSION:
# the flow's stages run one after another: its floorplan constraints are written beside the floorplan database without a
# rule of their own, so a parallel make of an empty build asks for them before they exist
orfs = PNR_EFFORT=$(PNR_EFFORT_$(1)) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES_$(1)) DONT_USE_CELLS="$(DONT_USE_$(1))" CTS_ARGS="$(CTS_ARGS_$(1))" \
	-o $(CURDIR)/$(call results,$(1))/1_2_yosys.v -o $(CURDIR)/$(call results,$(1))/1_2_yosys.sdc

# a stage whose hooks changed is removed, so that it is redone with all that follows
redo = odb=$(call results,$(1))/$(2).odb; \
	if [ -f $$odb ] && [ -n "$$(find $(3) -newer $$odb)" ]; then echo "redo $(2)"; rm -f $$odb; fi
redo_stale = $(call redo,$(1),2_1_floorplan,flow/common.mk flow/$(1)/config.mk flow/pins.tcl flow/scan_swap.tcl \
	  $(if $(filter paddlefish,$(1)),tools/flow.mk) \
	  $(foreach block,$(HARD_BLOCKS_$(1)),build/$(block)/views/$(block).lef build/$(block)/views/$(block)_slow.lib)); \
	$(call redo,$(1),2_2_floorplan_macro,flow/macros.tcl $(if $(filter paddlefish,$(1)),flow/paddlefish/row.tcl flow/paddlefish/regions.tcl)); \
	$(call redo,$(1),2_4_floorplan_pdn,$(if $(filter paddlefish,$(1)),flow/paddlefish/pdn.tcl,flow/pdn.tcl)); \
	$(call redo,$(1),3_3_place_gp,flow/scan_stitch.tcl); \
	$(call redo,$(1),3_4_place_resized,flow/drop_guides.tcl flow/place_repair.tcl); \
	$(call redo,$(1),4_1_cts,flow/pre_cts.tcl flow/post_cts.tcl \
	  $(if $(filter paddlefish,$(1)),flow/paddlefish/trunks.tcl flow/paddlefish/trunk_delays.tcl flow/paddlefish/port_buffers.tcl)); \
	$(if $(filter paddlefish,$(1)),$(call redo,$(1),5_1_grt,flow/paddlefish/grt_hold.tcl);) \
	$(if $(filter paddlefish,$(1)),$(call redo,$(1),5_2_route,flow/paddlefish/hold_eco.tcl);) \
	$(call redo,$(1),6_final,flow/final_rc.tcl $(if $(filter paddlefish,$(1)),flow/paddlefish/mesh_rc.tcl))

# a DEF beside each saved stage, for the open tools and the early sign-off run
write_defs = for stage in $(2); do \
	  [ $(call results,$(1))/$$stage.def -nt $(call results,$(1))/$$stage.odb ] || \
	  STAGE=$(call results,$(1))/$$stage $(LAYPNR) -exit -no_init scripts/write_def.tcl > /dev/null || exit 1; \
	done

.PHONY: synth-lane synth-route synth-paddlefish
synth-lane synth-route synth-paddlefish: synth-%: build/%/synth.v

# a level's source list, rewritten only when it changes, so that an edit of the bench's part of its design description
# leaves the netlist standing
build/%/design_files.txt: designs/%.json
	mkdir -p $(@D)
	python3 -c "import json; print('\n'.join(json.load(open('$<'))['files']))" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/synth.v: tools/synth.tcl constraints/%.sdc build/%/design_files.txt $$(call rtl_files,$$*)
	mkdir -p build/$*
	RTL_FILES="$(or $(RTL_FILES),$(call rtl_files,$*))" HARD_BLOCKS="$(HARD_BLOCKS_$*)" SYNTH_SDC=constraints/$*.sdc NUM_CORES=$(NUM_CORES_$*) \
	  $(GATESYN) tools/synth.tcl $* build/$* > build/$*/synth.log 2>&1 || (tail -20 build/$*/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' build/$*/synth.log

# the netlist and its constraints enter the flow as its synthesis results
define flow_input
$(call results,$(1))/1_2_yosys.v: build/$(1)/synth.v constraints/$(1).sdc $(wildcard constraints/$(1)_flow.sdc)
	mkdir -p $$(@D)
	cp build/$(1)/synth.v $$@
	cp $(or $(wildcard constraints/$(1)_flow.sdc),constraints/$(1).sdc) $$(@D)/1_2_yosys.sdc
	rm -f $$(@D)/1_synth.odb
endef
$(foreach level,lane route paddlefish,$(eval $(call flow_input,$(level))))
.SECONDARY:

.PHONY: floorplan-lane floorplan-route floorplan-paddlefish
floorplan-lane floorplan-route floorplan-paddlefish: floorplan-%: $$(call results,$$*)/1_2_yosys.v
	$(call redo_stale,$*)
	$(call orfs,$*) floorplan
	$(call write_defs,$*,2_floorplan)

.PHONY: place-lane place-route place-paddlefish
place-lane place-route place-paddlefish: place-%: $$(call results,$$*)/1_2_yosys.v
	$(call redo_stale,$*)
	$(call orfs,$*) place
	$(call write_defs,$*,2_floorplan 3_3_place_gp 3_4_place_resized 3_place)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_paths.tcl RUN_LOG_NAME_STEM=paths > /dev/null
	sed -n '/^worst slack/,$$p' build/$*/logs/asap7/$*/base/paths.log > build/$*/paths.txt
	head -3 build/$*/paths.txt

place-paddlefish: abstract-lane abstract-route

# clock tree, routing and the finished layout, each stage saved with a DEF and netlist beside it; the flow streams the GDS
# anew, with a new date, on every call, so the final views are copied only when the layout changed, which keeps a sign-off
# run's inputs still
.PHONY: cts-lane cts-route cts-paddlefish
cts-lane cts-route cts-paddlefish: cts-%: place-%
	$(call redo_stale,$*)
	$(call orfs,$*) cts
	$(call write_defs,$*,4_cts)

.PHONY: route-lane route-route route-paddlefish
route-lane route-route route-paddlefish: route-%: cts-%
	$(call orfs,$*) route
	$(call write_defs,$*,5_1_grt 5_route)

.PHONY: finish-lane finish-route finish-paddlefish
finish-lane finish-route finish-paddlefish: finish-%: route-%
	$(call orfs,$*) finish
	[ -f build/$*/final.gds ] && cmp -s $(call results,$*)/6_final.def build/$*/final.def || \
	  for view in def gds v; do cp $(call results,$*)/6_final.$$view build/$*/final.$$view; done
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=final_timing > /dev/null
	grep -E '^(slow|fast|typical|cell area)' build/$*/logs/asap7/$*/base/final_timing.log | tee build/$*/final_timing.txt

# the core clock's tree of a saved stage, part by part and level by level: cells, fanout, wire and stage delay at SS and
# FF without derates, on the placement estimate, or on the flow's extraction for the finished layout
TREE_STAGE ?= 4_1_cts
.PHONY: clock-tree-levels-paddlefish
clock-tree-levels-paddlefish:
	$(call orfs,paddlefish) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_levels.tcl RUN_LOG_NAME_STEM=tree_levels_$(TREE_STAGE) \
	  TREE_STAGE=$(TREE_STAGE) > /dev/null
	sed -n '/^part /,$$p' build/paddlefish/logs/asap7/paddlefish/base/tree_levels_$(TREE_STAGE).log \
	  | tee build/paddlefish/tree_levels_$(TREE_STAGE).txt
	grep -q register-tree build/paddlefish/tree_levels_$(TREE_STAGE).txt

# global placement only, as far as CI takes the main partition
.PHONY: global-place-lane
global-place-lane: $(call results,lane)/1_2_yosys.v
	$(call redo_stale,lane)
	$(call orfs,lane) $(CURDIR)/$(call results,lane)/3_3_place_gp.odb
	$(call write_defs,lane,2_floorplan 3_3_place_gp)

# a partition's hand-off views from its finished layout: LEF, Liberty at each corner, netlist, SPEF and an SDC without the
# board drivers, which would else count into every arc of the timing views
.PHONY: abstract-lane abstract-route
abstract-lane abstract-route: abstract-%: finish-%
	mkdir -p build/$*/views
	[ build/$*/views/$*.lef -nt build/$*/final.def ] && [ build/$*/views/$*.lef -nt constraints/$*.sdc ] || { \
	  grep -v set_driving_cell constraints/$*.sdc > build/$*/views/$*.sdc && \
	  for corner in slow fast typical; do \
	    $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	      VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/build/$*/views > /dev/null || exit 1; \
	  done && \
	  cp build/$*/final.v build/$*/views/$*.v && \
	  cp $(call results,$*)/6_final.spef build/$*/views/$*.spef; }
	ls build/$*/views

# equivalence of the last netlist of the CI flow with the RTL, in functional mode: scan_en held at 0, scan outputs off both
lib_dir = $(FLOW_HOME)/platforms/asap7/lib/NLDM
comma = ,
space = $(subst ,, )
slow_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(lib_dir)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(lib_dir)/$(macro).lib)
eqcheck_dir = $(realpath build)/lane/eqcheck

.PHONY: equivalence-lane
equivalence-lane: global-place-lane
	rm -rf $(eqcheck_dir) && mkdir -p $(eqcheck_dir)/reference $(eqcheck_dir)/layout
	$(GATESYN) ref --top lane $(addprefix --lib ,$(slow_libs)) --remove-port scan_out \
	  --findings $(eqcheck_dir)/reference/findings.txt -o $(eqcheck_dir)/reference/lane.v $(call rtl_files,lane) \
	  > $(eqcheck_dir)/reference.log 2>&1 || (tail -20 $(eqcheck_dir)/reference.log; exit 1)
	STAGE=$(call results,lane)/3_3_place_gp NETLIST=$(eqcheck_dir)/layout/lane.v \
	  $(LAYPNR) -exit -no_init scripts/strip_scan_outputs.tcl > $(eqcheck_dir)/layout.log 2>&1
	cp -r build/lane/stages $(eqcheck_dir)/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/lane.v', 'reference/lane.v.boxes']" \
	  "  - ['layout/lane.v', 'reference/lane.v.boxes']" \
	  "verilog_design1_top: 'lane'" \
	  "verilog_design2_top: 'lane'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(slow_libs)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk']" \
	  "constants: {scan_en: 0}" \
	  "ignored_cells: ['TAPCELL*']" \
	  "hints: ['stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" > $(eqcheck_dir)/job.yaml
	cd $(eqcheck_dir) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

# four-state simulation of a file list around the bench's top module, which exits 1 on an error
POPPY ?= poppy
four_state_sim = $(POPPY) sim --timescale 1ns/1ps --threads $(NUM_CORES) --seed 1 -f $(1) --top $(2)
