# release 1.3: release 1.2's top with its clock trimmed on sign-off's extraction; the partitions are release 1.2's (the ECO
# lane in all four places, release 1.1's route) and the top's netlist keeps its function
balance_dir = build/balance
balance_build = build/paddlefish_balance
balance_results = $(balance_build)/results/asap7/paddlefish/base
balance_start_run = $(balance_dir)/start-signoff

# sign-off's own extraction and netlist of release 1.2's top, which the trim starts from
$(balance_start_run)/parasitics/FF.spef: build/paddlefish_ipv6/final.gds build/paddlefish_ipv6/synth.v build/lane_ipv6/views/lane.lef
	mkdir -p $(balance_dir)
	$(SIGNOFF) run signoff/paddlefish_ipv6.toml --only parasitics --out $(balance_start_run) > $(balance_start_run).log 2>&1; \
	  status=$$?; tail -3 $(balance_start_run).log; test $$status -eq 0 && test -s $@ && test -s $(balance_start_run)/parasitics/SS.spef

# each level's netlist and parasitics: the ECO lane's and the route's sign-off runs, and the top's as given
balance_levels = FINAL_NETLIST_lane=build/signoff/lane_ipv6/layout/final.v \
	$(foreach corner,SS FF,FINAL_SPEF_lane_$(corner)=build/signoff/lane_ipv6/parasitics/$(corner).spef)
balance_start_top = FINAL_NETLIST_paddlefish=$(balance_start_run)/layout/final.v \
	$(foreach corner,SS FF,FINAL_SPEF_paddlefish_$(corner)=$(balance_start_run)/parasitics/$(corner).spef)
balance_final_top = FINAL_NETLIST_paddlefish=build/signoff/paddlefish_balance/layout/final.v \
	$(foreach corner,SS FF,FINAL_SPEF_paddlefish_$(corner)=build/signoff/paddlefish_balance/parasitics/$(corner).spef)

# the register groups' flat offsets before the trim, on sign-off's extraction
# the partitions' sign-off runs, whose extraction the flat figures read; make finish-paddlefish-balance runs them first
balance_partition_runs = build/signoff/lane_ipv6/parasitics/FF.spef build/signoff/route/parasitics/FF.spef

$(balance_dir)/before/offsets_FF.csv: $(balance_start_run)/parasitics/FF.spef $(balance_partition_runs)
	$(MAKE) --no-print-directory clock-offsets own_dir=build/ownchecks_ipv6 OFFSETS_DIR=$(balance_dir)/before \
	  $(balance_levels) $(balance_start_top)

# the trim's measurements at each corner, flat on the same extraction, one session a corner
balance_measure = $(balance_dir)/measure
balance_sessions = CORNER=$(1) TOP=paddlefish PARTITIONS="lane route" CLOCK=core_clk \
	NETLISTS="$(2) build/signoff/lane_ipv6/layout/final.v $(FINAL_NETLIST_route)" SDC="$(flat_sdc_func)" \
	LIBS="$(call cell_libs,$(1)) $(call flop_libs,$(1)) $(memory_libs)" SPEF_TOP=$(3) \
	SPEF_lane=build/signoff/lane_ipv6/parasitics/$(1).spef SPEF_route=$(FINAL_SPEF_route_$(1)) OUT=$(4)

# the plan from the offsets and the measurements; a plan equal to the last leaves the layout's stages standing
$(balance_dir)/plan/plan.tcl: scripts/balance/plan.py $(balance_dir)/before/offsets_FF.csv $(balance_measure)/moves_FF.csv
	mkdir -p $(@D)/fresh
	python3 scripts/balance/plan.py --offsets $(balance_dir)/before --measure $(balance_measure) --out $(@D)/fresh \
	  > $(@D)/fresh/plan.log 2>&1; status=$$?; tail -25 $(@D)/fresh/plan.log; test $$status -eq 0 || exit $$status
	for file in plan.log plan.txt plan.json plan.tcl; do cmp -s $(@D)/fresh/$$file $(@D)/$$file || cp $(@D)/fresh/$$file $(@D)/$$file; done

# the same measurements on the trimmed layout's sign-off extraction, and each trunk's stages before and after
$(balance_dir)/stages.txt: scripts/balance/stages.py $(balance_measure)/moves_FF.csv $(balance_dir)/measure_after/moves_FF.csv
	python3 scripts/balance/stages.py --before $(balance_measure) --after $(balance_dir)/measure_after | tee $@

.PHONY: balance-plan
balance-plan: $(balance_dir)/plan/plan.tcl

# the trimmed layout's views for the sign-off run, and the changes against the start
build/paddlefish_balance/final.def: $(balance_results)/6_final.def
	for view in def v gds; do cp $(balance_results)/6_final.$$view $(balance_build)/final.$$view; done
	python3 scripts/eco/rerouted_nets.py --start build/paddlefish_ipv6/final.def --final $@ \
	  --touched $(balance_results)/trim_nets_all.txt --out $(balance_build)/rerouted.txt | tee $(balance_build)/rerouted_summary.txt

.PHONY: finish-paddlefish-balance
finish-paddlefish-balance: signoff-lane_ipv6 signoff-route
	$(MAKE) --no-print-directory build/paddlefish_balance/final.def

# the patched top's synthesis is release 1.2's: the trim changes no logic
build/paddlefish_balance/synth.v: build/paddlefish_ipv6/synth.v
	mkdir -p $(@D)
	cp $< $@

.PHONY: signoff-paddlefish_balance
signoff-paddlefish_balance: finish-paddlefish-balance build/paddlefish_balance/synth.v abstract-lane-ipv6 eco-sources
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/paddlefish_balance.toml $(SIGNOFF_FLAGS) > build/signoff/paddlefish_balance.log 2>&1; \
	  echo "exit $$?" >> build/signoff/paddlefish_balance.log
	grep -E '^SIGNOFF' build/signoff/paddlefish_balance.log

# the offsets after the trim, on sign-off's extraction of the trimmed layout
.PHONY: balance-offsets
balance-offsets:
	$(MAKE) --no-print-directory clock-offsets own_dir=build/ownchecks_ipv6 OFFSETS_DIR=$(balance_dir)/after \
	  $(balance_levels) $(balance_final_top)

# release 1.3's hand-off views: the ECO lane's and the route's, with the trimmed top
balance_views = views_dir=build/views_balance views_dev=build/views-dev_balance views_build_lane=build/lane_ipv6 \
	views_results_lane=$(eco_results) views_run_lane=build/signoff/lane_ipv6 views_build_paddlefish=$(balance_build) \
	views_results_paddlefish=$(balance_results) views_run_paddlefish=build/signoff/paddlefish_balance

.PHONY: views-balance
views-balance:
	$(MAKE) --no-print-directory views ECO_VIEWS_NESTED=1 $(balance_views)

views-balance-% check-views-balance-%:
	$(MAKE) --no-print-directory $(subst -balance,,$@) ECO_VIEWS_NESTED=1 $(balance_views)

ifndef ECO_VIEWS_NESTED
views: views-balance
endif

# the project's checks on the trimmed top: release 1.2's function, the trimmed layout and its sign-off extraction
balance_own = $(eco_own) own_dir=build/ownchecks_balance testmode_dir=$(realpath build)/testmode_balance \
	$(balance_final_top) FINAL_DEF_paddlefish=$(balance_build)/final.def \
	SIGNOFF_REPORT_paddlefish=build/signoff/paddlefish_balance/report.json

.PHONY: own-checks-balance
own-checks-balance: eco-sources
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(eco_own_checks)" ECO_VIEWS_NESTED=1 $(balance_views) $(balance_own)

# the trimmed top with its trunks and their added delay buffers marked
.PHONY: picture-balance
picture-balance: build/paddlefish_balance/final.def
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(call macro_lefs,paddlefish)" DEF=$< HIGHLIGHT="*_trunk_*" \
	  PNG=$(realpath build)/paddlefish_balance/final_full.png PICTURE_WIDTH=$$(($(picture_width_paddlefish) * 5 / 2)) \
	  $(OPENROAD) -gui -exit -no_splash scripts/picture.tcl > $(balance_build)/picture.log 2>&1
	magick $(balance_build)/final_full.png -resize $(picture_width_paddlefish)x -colors 16 PNG8:$(balance_build)/paddlefish_balance.png
	test $$(stat -c %s $(balance_build)/paddlefish_balance.png) -lt 300000
	ls -l $(balance_build)/paddlefish_balance.png

# each own check's bad input, on the trimmed top's files
.PHONY: own-checks-balance-cases
own-checks-balance-cases: eco-sources
	$(MAKE) --no-print-directory own-checks-cases clock-offsets-case ECO_VIEWS_NESTED=1 $(balance_views) $(balance_own) \
	  OFFSETS_DIR=$(balance_dir)/cases $(balance_levels) $(balance_final_top)

# release 1.3's own clock targets on the trimmed top: the offsets after the trim and the own checks' flat arrival tables
balance_arrivals = $(foreach corner,SS FF,$(corner)=build/ownchecks_balance/flat/arrival_func_$(corner).csv)

.PHONY: balance-targets balance-targets-case
balance-targets:
	python3 scripts/balance/targets.py --offsets $(balance_dir)/after $(balance_arrivals)

# the trim's first trial, which put the top's other registers 10.0 and 10.7 ps after the flat mean, must be refused; its
# tables in tests/cases/trim_trial are those that make balance-offsets (scripts/signoff/clock_offsets.tcl) wrote in run 026
balance-targets-case:
	python3 scripts/balance/targets.py --offsets tests/cases/trim_trial $(balance_arrivals) > $(balance_dir)/targets_case.txt; \
	  cat $(balance_dir)/targets_case.txt; grep -q '^FAIL offset FF top other' $(balance_dir)/targets_case.txt && \
	  grep -q '^trim-targets: FAIL' $(balance_dir)/targets_case.txt && echo "balance-targets-case: the first trial was refused"
