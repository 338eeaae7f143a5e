include tools/flow.mk
include tools/proofs.mk
include tools/proofs_memory.mk
include tools/proofs_bridge.mk
include tools/testmode.mk
include tests/proofs/context/context.mk

LEVELS = lane route paddlefish
OPENROAD ?= openroad
SIGNOFF ?= signoff

platform_lef = $(FLOW_HOME)/platforms/asap7/lef
macro_lefs = $(foreach macro,fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28,$(platform_lef)/$(macro).lef) \
	$(if $(filter paddlefish,$(1)),build/lane/views/lane.lef build/route/views/route.lef)
picture_width_lane = 400
picture_width_route = 500
picture_width_paddlefish = 1600
max_layer = $(shell sed -n 's/^export MAX_ROUTING_LAYER = //p' flow/$(1)/config.mk)

# a small picture of the placed layout, drawn at 2.5 times its width so that every cell shows, then reduced to 16 colours
.PHONY: picture-lane picture-route picture-paddlefish
picture-lane picture-route picture-paddlefish: picture-%: place-%
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(call macro_lefs,$*)" DEF=$(call results,$*)/3_place.def \
	  PNG=$(realpath build)/$*/picture_full.png PICTURE_WIDTH=$$(($(picture_width_$*) * 5 / 2)) \
	  $(OPENROAD) -gui -exit -no_splash scripts/picture.tcl > build/$*/picture.log 2>&1
	magick build/$*/picture_full.png -resize $(picture_width_$*)x -colors 16 PNG8:build/$*/$*.png
	test $$(stat -c %s build/$*/$*.png) -lt 300000
	ls -l build/$*/$*.png

# the same of the finished layout, with its wires
.PHONY: picture-final-lane picture-final-route picture-final-paddlefish
picture-final-lane picture-final-route picture-final-paddlefish: picture-final-%: finish-%
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(call macro_lefs,$*)" DEF=build/$*/final.def SHOW_WIRES=1 \
	  PNG=$(realpath build)/$*/final_full.png PICTURE_WIDTH=$$(($(picture_width_$*) * 5 / 2)) \
	  $(OPENROAD) -gui -exit -no_splash scripts/picture.tcl > build/$*/picture_final.log 2>&1
	magick build/$*/final_full.png -resize $(picture_width_$*)x -colors 16 PNG8:build/$*/$*_final.png
	test $$(stat -c %s build/$*/$*_final.png) -lt 300000
	ls -l build/$*/$*_final.png

# the placed layouts and the flow's settings against the floorplan and scan targets
check_floorplan = MACRO_LEFS="$(call macro_lefs,$(1))" DEF=$(2) MAX_ROUTING_LAYER=$(call max_layer,$(1)) \
	$(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | grep -E '^(PASS|FAIL|check-floorplan)'

.PHONY: check-floorplan
check-floorplan:
	status=0; for level in $(LEVELS); do \
	  def=build/$$level/results/asap7/$$level/base/3_place.def; \
	  if [ ! -f $$def ]; then echo "FAIL $$level: no placed layout, run make place-$$level"; status=1; continue; fi; \
	  $(MAKE) --no-print-directory check-floorplan-one LEVEL=$$level DEF=$$def | tee build/$$level/check_floorplan.txt; \
	  grep -q "check-floorplan $$level: PASS" build/$$level/check_floorplan.txt || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan-case || status=1; \
	exit $$status

.PHONY: check-floorplan-one
check-floorplan-one:
	$(call check_floorplan,$(LEVEL),$(DEF))

# the check must fail on a lane with one session way turned to face the die edge and an ingress pin moved south
.PHONY: check-floorplan-case
check-floorplan-case:
	mkdir -p build/lane/cases
	MACRO_LEFS="$(call macro_lefs,lane)" DEF=$(or $(CASE_DEF),$(call results,lane)/3_place.def) OUT=build/lane/cases/flipped_way.def \
	  $(OPENROAD) -exit -no_splash tests/cases/flipped_way.tcl > build/lane/cases/flipped_way.log 2>&1
	$(call check_floorplan,lane,build/lane/cases/flipped_way.def) > build/lane/cases/flipped_way.txt; \
	  cat build/lane/cases/flipped_way.txt; \
	  grep -q '^FAIL macro-orientation' build/lane/cases/flipped_way.txt && \
	  grep -q '^FAIL pin-sides' build/lane/cases/flipped_way.txt && \
	  grep -q 'check-floorplan lane: FAIL' build/lane/cases/flipped_way.txt && \
	  echo "check-floorplan-case: the bad floorplan was refused"

# CI: the lane through global placement, with its constraints and taps judged early and the floorplan checked
.PHONY: ci-flow
ci-flow: global-place-lane
	$(SIGNOFF) run signoff/lane.toml --early $(call results,lane)/3_3_place_gp.def
	$(call check_floorplan,lane,$(call results,lane)/3_3_place_gp.def) | tee build/lane/ci_check_floorplan.txt
	grep -q 'check-floorplan lane: PASS' build/lane/ci_check_floorplan.txt
include ci.mk
include lane_ports.mk
include eco.mk
include tools/eco.mk

# sign-off of release 1.3: the ECO lane, the route and the trimmed top, each judged by the command as soon as its layout
# is finished, with release 1.1's levels and release 1.2's top built as the layouts they start from; then the views and
# the project's own checks of the trimmed top, the offsets that the trim reached and the ECO lane's checks; each verdict
# stands in build/signoff/NAME.log
CONFIGURATIONS = lane_ipv6 route paddlefish_balance

.PHONY: signoff $(addprefix signoff-,$(LEVELS))
signoff: $(addprefix signoff-,$(CONFIGURATIONS))
	status=0; \
	for name in $(CONFIGURATIONS); do grep '^SIGNOFF' build/signoff/$$name.log; grep -q '^SIGNOFF PASS' build/signoff/$$name.log || status=1; done; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

.PHONY: signoff-checks
signoff-checks:
	status=0; \
	$(MAKE) --no-print-directory views-balance || status=1; \
	$(MAKE) --no-print-directory own-checks-balance > build/own_checks_balance.log 2>&1 || status=1; \
	cat build/own_checks_balance.log; \
	$(MAKE) --no-print-directory balance-offsets || status=1; \
	$(MAKE) --no-print-directory balance-targets balance-targets-case || status=1; \
	$(MAKE) --no-print-directory own-checks-balance-cases > build/own_checks_balance_cases.log 2>&1 || status=1; \
	tail -3 build/own_checks_balance_cases.log; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# releases 1.1 and 1.2, each level judged again with both releases' views and own checks, under a target of their own
EARLIER_CONFIGURATIONS = $(LEVELS) lane_ipv6 paddlefish_ipv6

.PHONY: signoff-earlier signoff-earlier-checks
signoff-earlier: $(addprefix signoff-,$(EARLIER_CONFIGURATIONS))
	status=0; \
	for name in $(EARLIER_CONFIGURATIONS); do grep '^SIGNOFF' build/signoff/$$name.log; grep -q '^SIGNOFF PASS' build/signoff/$$name.log || status=1; done; \
	$(MAKE) --no-print-directory signoff-earlier-checks || status=1; \
	exit $$status

# the views of both releases, then the own checks on the two tops side by side, each into its log, then the ECO's checks
signoff-earlier-checks:
	status=0; \
	$(MAKE) --no-print-directory views views-ipv6 ECO_VIEWS_NESTED=1 || status=1; \
	$(MAKE) --no-print-directory own-checks > build/own_checks.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory own-checks-ipv6 > build/own_checks_ipv6.log 2>&1 & eco=$$!; \
	wait $$release || status=1; wait $$eco || status=1; \
	cat build/own_checks.log build/own_checks_ipv6.log; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

$(addprefix signoff-,$(LEVELS)): signoff-%: finish-%
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml $(SIGNOFF_FLAGS) > build/signoff/$*.log 2>&1; echo "exit $$?" >> build/signoff/$*.log
	grep -E '^SIGNOFF' build/signoff/$*.log

# the project's own checks, each going on past the failures of the others
OWN_CHECKS = flat-timing clock-arrival layout-budgets control-x scan-shift testmode-run check-views own-checks-cases
.PHONY: own-checks
own-checks:
	status=0; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

own_dir = build/ownchecks
own_threads = 4
STA ?= sta
asap7_lib = $(FLOW_HOME)/platforms/asap7/lib/NLDM
asap7_lef = $(FLOW_HOME)/platforms/asap7/lef
memories = fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeram7_64x28
verdict = grep -E '^(PASS|FAIL|$(2))' $(1) || tail -5 $(1)

# each level's final netlist and parasitics: sign-off's own extraction where it has run on this layout, else the flow's
signoff_spef = build/signoff/$(1)/parasitics/$(2).spef
signoff_current = $(shell [ $(call signoff_spef,$(1),SS) -nt build/$(1)/final.def ] && echo yes)
final_spef = $(if $(call signoff_current,$(1)),$(call signoff_spef,$(1),$(2)),$(call results,$(1))/6_final.spef)
final_netlist = $(if $(call signoff_current,$(1)),build/signoff/$(1)/layout/final.v,$(call results,$(1))/6_final.v)
$(foreach level,$(LEVELS),$(eval FINAL_NETLIST_$(level) ?= $$(call final_netlist,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,SS FF,$(eval FINAL_SPEF_$(level)_$(corner) ?= $$(call final_spef,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval FINAL_DEF_$(level) ?= build/$(level)/final.def))
$(foreach level,$(LEVELS),$(eval SIGNOFF_REPORT_$(level) ?= build/signoff/$(level)/report.json))

# OpenSTA passes no rising edge through a clock gate whose enable is held at 1, and scan_en and test_mode hold every gate
# of the design so in shift mode: the timer reads copies of the flop libraries without the condition on the gate's output
$(own_dir)/liberty/%.lib: $(asap7_lib)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

cell_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(asap7_lib)/asap7sc7p5t_$(group).lib.gz))
flop_libs = $(foreach vt,LVT RVT SLVT,$(own_dir)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
memory_libs = $(foreach memory,$(memories),$(asap7_lib)/$(memory).lib)

# flat timing of the three levels, one mode and corner a session
FLAT_RUNS = func-SS func-FF shift-SS shift-FF
flat_mode = $(firstword $(subst -, ,$*))
flat_corner = $(lastword $(subst -, ,$*))
flat_sdc_func = constraints/mode_func.sdc constraints/paddlefish.sdc
flat_sdc_shift = constraints/mode_shift.sdc constraints/paddlefish_shift.sdc
FLAT_DIR ?= $(own_dir)/flat

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing:
	status=0; for run in $(FLAT_RUNS); do $(MAKE) --no-print-directory flat-timing-$$run || status=1; done; exit $$status

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(call flop_libs,SS) $(call flop_libs,FF)
	mkdir -p $(FLAT_DIR)
	MODE=$(flat_mode) CORNER=$(flat_corner) TOP=paddlefish PARTITIONS="lane route" CLOCK=core_clk \
	  NETLISTS="$(foreach level,$(LEVELS),$(FINAL_NETLIST_$(level)))" SDC="$(flat_sdc_$(flat_mode))" \
	  LIBS="$(call cell_libs,$(flat_corner)) $(call flop_libs,$(flat_corner)) $(memory_libs)" \
	  SPEF_TOP=$(FINAL_SPEF_paddlefish_$(flat_corner)) SPEF_lane=$(FINAL_SPEF_lane_$(flat_corner)) \
	  SPEF_route=$(FINAL_SPEF_route_$(flat_corner)) OUT=$(FLAT_DIR) \
	  $(STA) -threads $(own_threads) -no_splash -exit scripts/signoff/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; \
	  status=$$?; $(call verdict,$(FLAT_DIR)/$*.log,flat-timing); exit $$status

# clock arrival at the partition clock ports and memory clock pins in the flat functional runs
.PHONY: clock-arrival
clock-arrival:
	python3 scripts/signoff/clock_arrival.py --table $(own_dir)/clock_arrival.csv --excerpt $(own_dir)/clock_arrival.txt \
	  SS=$(FLAT_DIR)/arrival_func_SS.csv FF=$(FLAT_DIR)/arrival_func_FF.csv

# hold buffers, SLVT cells, utilization, channels and the static drop shared between the levels
layout_budgets = python3 scripts/signoff/layout_budgets.py --top paddlefish \
	--lef $(asap7_lef)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(asap7_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach memory,$(memories),$(asap7_lef)/$(memory).lef) build/lane/views/lane.lef build/route/views/route.lef \
	--def $(foreach level,$(LEVELS),$(level)=$(FINAL_DEF_$(level))) --report $(1)

.PHONY: layout-budgets
layout-budgets:
	$(call layout_budgets,$(foreach level,$(LEVELS),$(level)=$(SIGNOFF_REPORT_$(level))))

# no control output unknown after both resets at their minimum length, in four states from unknown registers
control_x_files = $(call rtl_files,paddlefish) $(wildcard sim/*.sv) scripts/signoff/control_x_tb.sv

.PHONY: control-x
control-x:
	mkdir -p $(own_dir)/control_x
	printf '%s\n' $(control_x_files) > $(own_dir)/control_x/files.f
	$(call four_state_sim,$(own_dir)/control_x/files.f,control_x_tb) > $(own_dir)/control_x/sim.log 2>&1; \
	  status=$$?; $(call verdict,$(own_dir)/control_x/sim.log,control-x); exit $$status

# a pattern shifted through every chain of each level's final netlist, with the partitions' netlists under the top
scan_netlists_lane = $(FINAL_NETLIST_lane)
scan_netlists_route = $(FINAL_NETLIST_route)
scan_netlists_paddlefish = $(FINAL_NETLIST_paddlefish) $(FINAL_NETLIST_lane) $(FINAL_NETLIST_route)
scan_models = $(own_dir)/cells/asap7_cells.v $(wildcard sim/*.sv)
scan_shift = python3 scripts/signoff/scan_shift.py --top $(1) --netlist $(2) --models $(scan_models) --out $(3) --jobs $(own_threads)

# the cells' functions from Liberty, for the simulator; the clock gate, which that leaves out, is modelled in sim/
model_libs = $(call cell_libs,SS) $(foreach vt,LVT RVT SLVT,$(asap7_lib)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(own_dir)/cells/asap7_cells.v:
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(model_libs),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

.PHONY: scan-shift $(addprefix scan-shift-,$(LEVELS))
scan-shift:
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory scan-shift-$$level || status=1; done; exit $$status

$(addprefix scan-shift-,$(LEVELS)): scan-shift-%: $(own_dir)/cells/asap7_cells.v
	$(call scan_shift,$*,$(scan_netlists_$*),$(own_dir)/scan/$*)

# each check refuses a bad input kept in tests/cases
.PHONY: own-checks-cases
own-checks-cases: $(own_dir)/cells/asap7_cells.v
	mkdir -p $(own_dir)/cases
	@echo "flat timing with a lane SPEF that holds the clock net alone"
	$(MAKE) --no-print-directory flat-timing-func-SS FINAL_SPEF_lane_SS=tests/cases/clock_only.spef \
	  FLAT_DIR=$(own_dir)/cases/flat > $(own_dir)/cases/flat_timing.txt 2>&1; \
	  cat $(own_dir)/cases/flat_timing.txt; grep -q '^FAIL parasitics' $(own_dir)/cases/flat_timing.txt
	@echo "clock arrival with a memory clock 650 ps late and a lane register 110 ps late"
	python3 scripts/signoff/clock_arrival.py --table $(own_dir)/cases/clock_arrival.csv \
	  --excerpt $(own_dir)/cases/clock_arrival.txt SS=tests/cases/late_memory_clock.csv > $(own_dir)/cases/clock_arrival.txt; \
	  cat $(own_dir)/cases/clock_arrival.txt; grep -q '^FAIL insertion SS' $(own_dir)/cases/clock_arrival.txt && \
	  grep -q '^FAIL skew SS' $(own_dir)/cases/clock_arrival.txt
	@echo "layout budgets with a lane that drops 0.8%"
	$(call layout_budgets,lane=tests/cases/ir_drop_over.json route=$(SIGNOFF_REPORT_route) \
	  paddlefish=$(SIGNOFF_REPORT_paddlefish)) > $(own_dir)/cases/layout_budgets.txt; \
	  cat $(own_dir)/cases/layout_budgets.txt; grep -q '^FAIL ir-drop lane .*0.800%' $(own_dir)/cases/layout_budgets.txt
	@echo "four-state reset with ahb_hreadyout left out of the reset"
	test "$(words $(filter %rtl/top_ahb.sv,$(control_x_files)))" = 1
	sed -f tests/cases/hreadyout_unreset.sed $(filter %rtl/top_ahb.sv,$(control_x_files)) > $(own_dir)/cases/top_ahb.sv
	printf '%s\n' $(patsubst %rtl/top_ahb.sv,$(own_dir)/cases/top_ahb.sv,$(control_x_files)) > $(own_dir)/cases/control_x.f
	$(call four_state_sim,$(own_dir)/cases/control_x.f,control_x_tb) > $(own_dir)/cases/control_x.log 2>&1; \
	  $(call verdict,$(own_dir)/cases/control_x.log,control-x); grep -q '^FAIL ahb_hreadyout' $(own_dir)/cases/control_x.log
	@echo "scan shift with the shift enable of the lane's first scan flop tied low"
	sed -f tests/cases/scan_enable_tied.sed $(FINAL_NETLIST_lane) > $(own_dir)/cases/lane.v
	$(call scan_shift,lane,$(own_dir)/cases/lane.v,$(own_dir)/cases/scan) > $(own_dir)/cases/scan_shift.txt; \
	  cat $(own_dir)/cases/scan_shift.txt; grep -q '^FAIL chain-[0-9]* shift' $(own_dir)/cases/scan_shift.txt
	$(MAKE) --no-print-directory check-views-case
	$(MAKE) --no-print-directory testmode-case
	@echo "own-checks-cases: every bad input was refused"

# hand-off views and their own check
include views.mk
include scripts/signoff/clock_offsets.mk
# release 1.3's rules last, since their prerequisites name the flop libraries, the flat runs' files and the views defined
# above
include balance.mk
include tools/balance.mk
