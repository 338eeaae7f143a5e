views_dir = build/views
views_dev = build/views-dev
views_threads = 4
views_partitions = lane route
views_corners = SS TT FF
views_modes = func shift

# each level's layout folder, flow results and sign-off run; release 1.2's views take the ECO's in their place
$(foreach level,$(LEVELS),$(eval views_build_$(level) ?= build/$(level)))
$(foreach level,$(LEVELS),$(eval views_results_$(level) ?= $$(call results,$(level))))
$(foreach level,$(LEVELS),$(eval views_run_$(level) ?= build/signoff/$(level)))

# kit views, with the partitions' own hand-off views under the top
views_lefs = $(asap7_lef)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(asap7_lef)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach memory,$(memories),$(asap7_lef)/$(memory).lef) \
	$(if $(filter paddlefish,$(1)),$(foreach block,$(views_partitions),$(views_dir)/$(block)/$(block).lef))
views_libs = $(call cell_libs,$(2)) $(views_flop_libs_$(2)) $(memory_libs) \
	$(if $(filter paddlefish,$(1)),$(foreach block,$(views_partitions),$(views_dir)/$(block)/$(block)_$(2).lib))

# the project's copies of the flop libraries drop the clock gates' condition, which the timer misreads in shift mode; the
# typical corner serves only the functional timing model and takes the kit's own
views_flop_libs_SS = $(call flop_libs,SS)
views_flop_libs_FF = $(call flop_libs,FF)
views_flop_libs_TT = $(foreach vt,LVT RVT SLVT,$(asap7_lib)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

# sign-off's extraction where it ran on this layout, else the flow's
views_signoff = $(shell [ $(views_run_$(1))/parasitics/SS.spef -nt $(views_build_$(1))/final.def ] && echo yes)
views_netlist_source = $(if $(call views_signoff,$(1)),$(views_run_$(1))/layout/final.v,$(views_results_$(1))/6_final.v)
views_spef_source = $(if $(call views_signoff,$(1)),$(views_run_$(1))/parasitics/$(2).spef,$(views_results_$(1))/6_final.spef)
views_spef_note = $(if $(call views_signoff,$(1)),sign-off's extraction at $(2),the flow's extraction$(if $(filter TT,$(2)),, used for both corners))
views_sdc_func = constraints/mode_func.sdc constraints/$(1).sdc
views_sdc_shift = constraints/mode_shift.sdc constraints/$(1)_shift.sdc

.PHONY: views $(addprefix views-,$(LEVELS))
views: $(addprefix views-,$(LEVELS))

$(foreach level,$(LEVELS),$(eval views-$(level): $(views_dir)/$(level)/manifest.txt))

# netlist and parasitics as the layout left them
$(foreach level,$(LEVELS),$(eval $(views_dir)/$(level)/$(level).v: $(call views_netlist_source,$(level)) ; \
	mkdir -p $$(@D) $(views_dev)/$(level) && cp $$< $$@))
$(foreach level,$(LEVELS),$(foreach corner,SS FF,$(eval $(views_dir)/$(level)/$(level)_$(corner).spef: \
	$(call views_spef_source,$(level),$(corner)) ; mkdir -p $$(@D) && cp $$< $$@)))

$(foreach partition,$(views_partitions),$(eval $(views_dir)/$(partition)/$(partition).gds: $(views_build_$(partition))/final.gds ; \
	mkdir -p $$(@D) && cp $$< $$@))

# the top's GDS carries the partitions, which the flow merged in; the memories have no GDS in the kit
$(views_dir)/paddlefish/paddlefish.gds: $(views_build_paddlefish)/final.gds $(foreach block,$(views_partitions),$(views_dir)/$(block)/$(block).gds)
	mkdir -p $(@D) $(views_dev)/paddlefish
	python3 scripts/views/check_gds.py --top paddlefish --gds $< $(addprefix --memory ,$(memories)) \
	  $(foreach block,$(views_partitions),--partition $(block)=$(views_dir)/$(block)/$(block).gds) \
	  > $(views_dev)/paddlefish/gds.txt; status=$$?; cat $(views_dev)/paddlefish/gds.txt; exit $$status
	cp $< $@

# each mode's constraints with the clock references that the project's SDC finds on the routed layout
define views_sdc
$(views_dir)/$(1)/$(1)_$(2).sdc: $(views_dir)/$(1)/$(1).v $(views_dir)/$(1)/$(1)_SS.spef $(views_dir)/$(1)/$(1)_FF.spef \
	  $(views_sdc_$(2)) scripts/views/write_sdc.tcl $(call views_lefs,$(1)) $(call views_libs,$(1),SS) $(call views_libs,$(1),FF)
	@echo "constraints of $(1) in $(2) mode, log $(views_dev)/$(1)/sdc_$(2).log"
	@DESIGN=$(1) LEFS="$(call views_lefs,$(1))" LIBS_SS="$(call views_libs,$(1),SS)" LIBS_FF="$(call views_libs,$(1),FF)" \
	  NETLIST=$(views_dir)/$(1)/$(1).v SPEF_SS=$(views_dir)/$(1)/$(1)_SS.spef SPEF_FF=$(views_dir)/$(1)/$(1)_FF.spef \
	  SDC="$(views_sdc_$(2))" OUT=$$@ \
	  $(OPENROAD) -threads $(views_threads) -no_splash -exit scripts/views/write_sdc.tcl > $(views_dev)/$(1)/sdc_$(2).log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(views_dev)/$(1)/sdc_$(2).log || tail -5 $(views_dev)/$(1)/sdc_$(2).log; exit 1; }
	grep '^reference' $(views_dev)/$(1)/sdc_$(2).log
endef
$(foreach level,$(LEVELS),$(foreach mode,$(views_modes),$(eval $(call views_sdc,$(level),$(mode)))))

# the timing views take no board driver, which would count into every arc
$(foreach level,$(LEVELS),$(eval $(views_dev)/$(level)/$(level)_model.sdc: $(views_dir)/$(level)/$(level)_func.sdc ; \
	grep -v set_driving_cell $$< > $$@))

include tools/views.mk

# what each file is and where it came from
views_files = $(1).gds $(1).lef $(foreach corner,$(views_corners),$(1)_$(corner).lib) $(1).v \
	$(foreach corner,SS FF,$(1)_$(corner).spef) $(foreach mode,$(views_modes),$(1)_$(mode).sdc)

define views_manifest
$(views_dir)/$(1)/manifest.txt: $(addprefix $(views_dir)/$(1)/,$(call views_files,$(1))) scripts/views/manifest.py
	python3 scripts/views/manifest.py --level $(1) --dir $(views_dir)/$(1) --out $$@ \
	  "$(1).gds=$(views_build_$(1))/final.gds$(if $(filter paddlefish,$(1)), with $(subst $(space), and ,$(views_partitions)) merged in by the flow and checked by scripts/views/check_gds.py)" \
	  "$(1).lef=abstract of $(views_results_$(1))/6_final.odb by scripts/views/write_model.tcl" \
	  $(foreach corner,$(views_corners),"$(1)_$(corner).lib=timing model of $(views_results_$(1))/6_final.odb in functional mode, \
	    with $(call views_spef_source,$(1),$(corner)) ($(call views_spef_note,$(1),$(corner))) and $(1)_func.sdc without its driving cells") \
	  "$(1).v=$(call views_netlist_source,$(1))" \
	  $(foreach corner,SS FF,"$(1)_$(corner).spef=$(call views_spef_source,$(1),$(corner)) ($(call views_spef_note,$(1),$(corner)))") \
	  $(foreach mode,$(views_modes),"$(1)_$(mode).sdc=scripts/views/write_sdc.tcl from $(subst $(space), and ,$(views_sdc_$(mode))) on $(1).v, $(1)_SS.spef and $(1)_FF.spef")
	cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call views_manifest,$(level))))

# a fresh timer session a level, mode and corner, on nothing but the views and the kit
check_views = LEVEL=$(1) MODE=$(2) CORNER=$(3) VIEWS=$(4) LEFS="$(call views_lefs,$(1))" LIBS="$(call views_libs,$(1),$(3))" \
	OUT=$(5) $(OPENROAD) -threads 1 -no_splash -exit scripts/views/check_views.tcl
views_runs = func-SS func-FF shift-SS shift-FF
check_views_run = $(call check_views,$(1),$(firstword $(subst -, ,$(2))),$(lastword $(subst -, ,$(2))),$(views_dir)/$(1),$(views_dev)/check)

.PHONY: check-views $(addprefix check-views-,$(LEVELS))
check-views:
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-views-$$level || status=1; done; \
	$(MAKE) --no-print-directory port-budgets || status=1; exit $$status

# the four runs of a level side by side, a thread each
$(addprefix check-views-,$(LEVELS)): check-views-%: $(call flop_libs,SS) $(call flop_libs,FF)
	mkdir -p $(views_dev)/check
	@echo "views of $* in $(views_runs), logs $(views_dev)/check/$*_*.log"
	@$(foreach run,$(views_runs),$(call check_views_run,$*,$(run)) > $(views_dev)/check/$*_$(run).log 2>&1 &) wait
	status=0; for run in $(views_runs); do \
	  grep -E '^(PASS|FAIL|     |check-views)' $(views_dev)/check/$*_$$run.log || tail -5 $(views_dev)/check/$*_$$run.log; \
	  grep -q "^check-views $* .*: PASS" $(views_dev)/check/$*_$$run.log || status=1; \
	done; \
	echo "$$([ $$status = 0 ] && echo PASS || echo FAIL) $*"; exit $$status

# the partitions' port budgets against the table of the integration notes
port_budgets = tclsh scripts/views/port_budgets.tcl --out $(1) --doc doc/integration.rst $(2)

.PHONY: port-budgets
port-budgets:
	$(call port_budgets,$(views_dir)/port_budgets.rst,$(foreach block,$(views_partitions),$(block) $(views_dir)/$(block)))

# the check refuses a lane whose SPEF is left out or holds the clock net alone, and the table refuses an egress budget
# that moved
case_dir = $(views_dev)/cases

.PHONY: check-views-case
check-views-case: $(call flop_libs,SS) $(foreach block,$(views_partitions),$(views_dir)/$(block)/manifest.txt)
	rm -rf $(case_dir) && mkdir -p $(case_dir)/no_spef/lane $(case_dir)/clock_only/lane $(case_dir)/budget/lane $(case_dir)/budget/route
	for file in $(filter-out lane_SS.spef,$(call views_files,lane)); do \
	  ln -s $(realpath $(views_dir))/lane/$$file $(case_dir)/no_spef/lane/$$file; \
	  ln -s $(realpath $(views_dir))/lane/$$file $(case_dir)/clock_only/lane/$$file; done
	ln -s $(realpath tests/cases/clock_only.spef) $(case_dir)/clock_only/lane/lane_SS.spef
	@echo "check of the lane's views at func SS, without their SPEF and with a SPEF of the clock net alone"
	@$(call check_views,lane,func,SS,$(case_dir)/no_spef/lane,$(case_dir)/no_spef) > $(case_dir)/no_spef.txt 2>&1 & \
	  $(call check_views,lane,func,SS,$(case_dir)/clock_only/lane,$(case_dir)/clock_only) > $(case_dir)/clock_only.txt 2>&1 & wait
	@echo "views of the lane without their SPEF"
	grep -E '^(PASS|FAIL|check-views)' $(case_dir)/no_spef.txt; \
	  grep -q '^FAIL input  *missing: [^,]*/lane_SS.spef$$' $(case_dir)/no_spef.txt && grep -q '^check-views lane func SS: FAIL' $(case_dir)/no_spef.txt
	@echo "views of the lane with a SPEF that holds the clock net alone"
	grep -E '^(PASS|FAIL|check-views)' $(case_dir)/clock_only.txt; \
	  grep -q '^FAIL parasitics' $(case_dir)/clock_only.txt && grep -q '^check-views lane func SS: FAIL' $(case_dir)/clock_only.txt
	@echo "port budgets with the lane's egress output delay moved to 600 ps"
	sed -f tests/cases/egress_budget.sed $(views_dir)/lane/lane_func.sdc > $(case_dir)/budget/lane/lane_func.sdc
	for file in lane/lane.lef lane/lane_shift.sdc route/route.lef route/route_func.sdc route/route_shift.sdc; do \
	  ln -s $(realpath $(views_dir))/$$file $(case_dir)/budget/$$file; done
	$(call port_budgets,$(case_dir)/port_budgets.rst,lane $(case_dir)/budget/lane route $(case_dir)/budget/route) \
	  > $(case_dir)/port_budgets.txt; cat $(case_dir)/port_budgets.txt; \
	  grep -q '^FAIL document .* [1-9][0-9]* lines differ' $(case_dir)/port_budgets.txt
	@echo "check-views-case: every bad input was refused"
