# release 1.2: the inner IPv6 exception, made as an ECO on release 1.1's routed lane; the frozen design's sources stay as
# they are, and the patched copy lives under build/eco/src
eco_src = build/eco/src
ECO_PATCHES = eco/inner_ipv6_rtl.patch eco/inner_ipv6_bench.patch

# the copy is rewritten file by file, only where its content changed, so that a new checkout leaves later stages alone
.PHONY: eco-sources
eco-sources: $(eco_src)/patched.txt

$(eco_src)/patched.txt: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf build/eco/staging
	mkdir -p build/eco/staging $(eco_src)
	cp -r rtl tb build/eco/staging/
	for patch in $(ECO_PATCHES); do [ -s $$patch ] || { echo "empty patch $$patch"; exit 1; }; patch -s -p1 -d build/eco/staging --no-backup-if-mismatch < $$patch || exit 1; done
	rsync -rc --delete build/eco/staging/ $(eco_src)/
	diff -rq rtl $(eco_src)/rtl | sed 's/^Files \([^ ]*\) and .*/patched \1/' > $@.new || true
	diff -rq tb $(eco_src)/tb | sed 's/^Files \([^ ]*\) and .*/patched \1/' >> $@.new || true
	mv $@.new $@
	cat $@

# the patched bench's runs of the sign-off command, on the patched RTL
.PHONY: eco-bench
eco-bench: eco-sources
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/lane_ipv6.toml --only design,bench --out build/signoff/lane_ipv6-bench \
	  > build/signoff/lane_ipv6-bench.log 2>&1; status=$$?; grep -E '^(SIGNOFF|FAIL|  FAIL)' build/signoff/lane_ipv6-bench.log; exit $$status

# the ECO's layout stages, in the lane's flow with a work folder of their own: the logic change, placement and routing
# of the touched nets from release 1.1's final database, then the finishing stage of the flow
eco_results = build/lane_ipv6/results/asap7/lane/base

$(eco_results)/eco_2_route.odb: flow/eco/inner_ipv6.tcl | finish-lane
	mkdir -p $(eco_results)
	cp $(call results,lane)/6_final.odb $(eco_results)/eco_0_start.odb
	cp $(call results,lane)/6_final.sdc $(eco_results)/eco_0_start.sdc
	$(call orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/eco/inner_ipv6.tcl RUN_LOG_NAME_STEM=eco_1_route > /dev/null || \
	  { grep -E 'ERROR' build/lane_ipv6/logs/asap7/lane/base/eco_1_route.log; exit 1; }
	grep -E 'FLW-003|DRT-0199' build/lane_ipv6/logs/asap7/lane/base/eco_1_route.log

.PHONY: eco-route-lane
eco-route-lane: $(eco_results)/eco_2_route.odb

$(eco_results)/5_route.odb: flow/eco/inner_ipv6_fill.tcl $(eco_results)/eco_2_route.odb
	$(call orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/eco/inner_ipv6_fill.tcl RUN_LOG_NAME_STEM=eco_2_fill > /dev/null || \
	  { grep -E 'ERROR' build/lane_ipv6/logs/asap7/lane/base/eco_2_fill.log; exit 1; }
	grep -E 'FLW-003' build/lane_ipv6/logs/asap7/lane/base/eco_2_fill.log

# the flow's finishing stage on the ECO's database: fill, extraction, the final report, the netlist and the GDS
build/lane_ipv6/final.def: $(eco_results)/5_route.odb
	$(call orfs_eco) do-finish > build/lane_ipv6/finish.log 2>&1 || { tail -20 build/lane_ipv6/finish.log; exit 1; }
	$(call orfs_eco) do-gds > build/lane_ipv6/gds.log 2>&1 || { tail -20 build/lane_ipv6/gds.log; exit 1; }
	for view in gds v def; do cp $(eco_results)/6_final.$$view build/lane_ipv6/final.$$view; done
	$(call orfs_eco) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=final_timing > /dev/null
	grep -E '^(slow|fast|typical|cell area)' build/lane_ipv6/logs/asap7/lane/base/final_timing.log \
	  | tee build/lane_ipv6/final_timing.txt
	python3 scripts/eco/rerouted_nets.py --start build/lane/final.def --final $@ --touched $(eco_results)/eco_nets.txt \
	  --out build/lane_ipv6/rerouted.txt | tee build/lane_ipv6/rerouted_summary.txt

.PHONY: finish-lane-ipv6
finish-lane-ipv6: build/lane_ipv6/final.def

# the ECO lane's abstract and timing views, as release 1.1's were written, for the assembled top
build/lane_ipv6/views/lane.lef: build/lane_ipv6/final.def constraints/lane.sdc flow/abstract.tcl
	mkdir -p build/lane_ipv6/views
	grep -v set_driving_cell constraints/lane.sdc > build/lane_ipv6/views/lane.sdc
	for corner in slow fast typical; do \
	  $(call orfs_eco) run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    VIEW_CORNER=$$corner VIEW_DIR=$(CURDIR)/build/lane_ipv6/views > /dev/null || exit 1; \
	done
	cp build/lane_ipv6/final.v build/lane_ipv6/views/lane.v
	cp $(eco_results)/6_final.spef build/lane_ipv6/views/lane.spef
	ls build/lane_ipv6/views

.PHONY: abstract-lane-ipv6
abstract-lane-ipv6: build/lane_ipv6/views/lane.lef

# the assembled top: release 1.1's top layout as it stands, with the ECO lane in all four places; only the GDS is
# merged anew, since the lane's outline, pins and abstract are unchanged
eco_top_results = build/paddlefish_ipv6/results/asap7/paddlefish/base

build/paddlefish_ipv6/final.gds: build/lane_ipv6/final.def build/lane_ipv6/views/lane.lef | finish-paddlefish
	cmp build/lane/views/lane.lef build/lane_ipv6/views/lane.lef
	mkdir -p $(eco_top_results) build/paddlefish_ipv6/logs/asap7/paddlefish/base
	cp $(call results,paddlefish)/6_final.def $(eco_top_results)/6_final.def
	cp build/paddlefish/final.def build/paddlefish/final.v build/paddlefish_ipv6/
	$(call orfs_eco_top) do-gds > build/paddlefish_ipv6/gds.log 2>&1 || { tail -20 build/paddlefish_ipv6/gds.log; exit 1; }
	cp $(eco_top_results)/6_final.gds $@

.PHONY: finish-paddlefish-ipv6
finish-paddlefish-ipv6: build/paddlefish_ipv6/final.gds

# release 1.2's hand-off views beside release 1.1's: the ECO lane's layout and sign-off run, the top's GDS with the ECO
# lane merged in and the top's sign-off run; the top's own database and the route are release 1.1's
eco_views = views_dir=build/views_ipv6 views_dev=build/views-dev_ipv6 views_build_lane=build/lane_ipv6 \
	views_results_lane=$(eco_results) views_run_lane=build/signoff/lane_ipv6 views_build_paddlefish=build/paddlefish_ipv6 \
	views_run_paddlefish=build/signoff/paddlefish_ipv6

.PHONY: views-ipv6
views-ipv6:
	$(MAKE) --no-print-directory views ECO_VIEWS_NESTED=1 $(eco_views)

# one level's views, or its check
views-ipv6-% check-views-ipv6-%:
	$(MAKE) --no-print-directory $(subst -ipv6,,$@) ECO_VIEWS_NESTED=1 $(eco_views)

# the project's checks on the assembled top with the ECO lane: its netlist and sign-off's extraction in flat timing,
# the patched RTL in the four-state runs, and the views above
eco_bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/paddlefish_ipv6.json'))['bench']['files']))")
eco_own_checks = flat-timing clock-arrival layout-budgets control-x scan-shift testmode-run check-views
eco_own = own_dir=build/ownchecks_ipv6 testmode_dir=$(realpath build)/testmode_ipv6 \
	FINAL_NETLIST_lane=build/signoff/lane_ipv6/layout/final.v FINAL_NETLIST_paddlefish=build/signoff/paddlefish_ipv6/layout/final.v \
	$(foreach corner,SS FF,FINAL_SPEF_lane_$(corner)=build/signoff/lane_ipv6/parasitics/$(corner).spef \
	  FINAL_SPEF_paddlefish_$(corner)=build/signoff/paddlefish_ipv6/parasitics/$(corner).spef) \
	FINAL_DEF_lane=build/lane_ipv6/final.def FINAL_DEF_paddlefish=build/paddlefish_ipv6/final.def \
	SIGNOFF_REPORT_lane=build/signoff/lane_ipv6/report.json SIGNOFF_REPORT_paddlefish=build/signoff/paddlefish_ipv6/report.json \
	'control_x_files=$$(call rtl_files,paddlefish_ipv6) $$(wildcard sim/*.sv) scripts/signoff/control_x_tb.sv' \
	'testmode_files=$$(subst $(eco_src)/rtl/clock_gate.sv,$$(1),$$(call rtl_files,paddlefish_ipv6)) $$(wildcard sim/*.sv) \
	  $$(eco_bench_files) tb/clock_gate_check.sv'

.PHONY: own-checks-ipv6
own-checks-ipv6: eco-sources
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(eco_own_checks)" ECO_VIEWS_NESTED=1 $(eco_views) $(eco_own)

# the command's runs on the ECO's two configurations
.PHONY: signoff-lane_ipv6 signoff-paddlefish_ipv6
signoff-lane_ipv6: finish-lane-ipv6 build/lane_ipv6/synth.v eco-sources
signoff-paddlefish_ipv6: finish-paddlefish-ipv6 build/paddlefish_ipv6/synth.v abstract-lane-ipv6 eco-sources
signoff-lane_ipv6 signoff-paddlefish_ipv6:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$(@:signoff-%=%).toml $(SIGNOFF_FLAGS) > build/signoff/$(@:signoff-%=%).log 2>&1; \
	  echo "exit $$?" >> build/signoff/$(@:signoff-%=%).log
	grep -E '^SIGNOFF' build/signoff/$(@:signoff-%=%).log

# make views builds both releases' views; the nested call that builds the ECO's names itself
ifndef ECO_VIEWS_NESTED
views: views-ipv6
endif

# the patched bench on the frozen RTL, with the patched package, whose one change is the new constant: every run must
# fail, and only on code-12 beats seen as code 8
eco_frozen_dir ?= build/eco/frozen
eco_frozen_tests = exceptions workload

.PHONY: eco-bench-frozen
eco-bench-frozen: eco-sources
	mkdir -p $(eco_frozen_dir)
	python3 -c "import json; design = json.load(open('designs/lane_ipv6.json')); print('\n'.join(design['files'] + design['bench']['files']))" \
	  | sed -e 's|^$(eco_src)/rtl/|rtl/|' -e 's|^rtl/paddlefish_pkg.sv$$|$(eco_src)/rtl/paddlefish_pkg.sv|' > $(eco_frozen_dir)/files.f
	ls sim/*.sv >> $(eco_frozen_dir)/files.f
	status=0; for test in $(eco_frozen_tests); do \
	  $(call four_state_sim,$(eco_frozen_dir)/files.f,paddlefish_tb) +test=$$test > $(eco_frozen_dir)/$$test.log 2>&1; \
	  awk -f tests/eco/frozen_check.awk $(eco_frozen_dir)/$$test.log || status=1; \
	done; exit $$status

# the check must refuse the patched RTL, on which the patched bench passes
.PHONY: eco-bench-frozen-case
eco-bench-frozen-case: eco-sources
	mkdir -p build/eco/frozen-case
	python3 -c "import json; design = json.load(open('designs/lane_ipv6.json')); print('\n'.join(design['files'] + design['bench']['files']))" \
	  > build/eco/frozen-case/files.f
	ls sim/*.sv >> build/eco/frozen-case/files.f
	$(call four_state_sim,build/eco/frozen-case/files.f,paddlefish_tb) +test=exceptions > build/eco/frozen-case/exceptions.log 2>&1
	! awk -f tests/eco/frozen_check.awk build/eco/frozen-case/exceptions.log
	@echo "eco-bench-frozen-case: the check refused a run with no code-12 miss"

# the ECO lane's cells, with the new cells and nets marked
.PHONY: picture-lane-ipv6
picture-lane-ipv6: build/lane_ipv6/final.def
	QT_QPA_PLATFORM=offscreen MACRO_LEFS="$(call macro_lefs,lane)" DEF=build/lane_ipv6/final.def \
	  HIGHLIGHT='eco_ipv6_*' PNG=$(realpath build)/lane_ipv6/eco_full.png PICTURE_WIDTH=$$(($(picture_width_lane) * 5 / 2)) \
	  $(OPENROAD) -gui -exit -no_splash scripts/picture.tcl > build/lane_ipv6/picture.log 2>&1
	magick build/lane_ipv6/eco_full.png -resize $(picture_width_lane)x -colors 16 PNG8:build/lane_ipv6/lane_ipv6.png
	test $$(stat -c %s build/lane_ipv6/lane_ipv6.png) -lt 300000
	ls -l build/lane_ipv6/lane_ipv6.png

# the flow's DRC deck on the ECO's region of the start and final lane GDS, since the sign-off deck's drawn windows need
# not cover it; the spacing rules of M4 to M7 that the technology LEF does not give the router, which every routed wire
# can break, are reported and judge nothing
eco_drc_not_judged = $(foreach layer,4 5 6 7,$(foreach rule,3 4 5,M$(layer).S.$(rule)))
eco_drc_region = $(PYTHON_EXE) scripts/eco/drc_region.py --start build/lane/final.gds --def build/lane_ipv6/final.def \
	--prefix eco_ipv6_ --top lane --deck $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc --not-judged $(eco_drc_not_judged)

.PHONY: eco-drc-region eco-drc-region-case
eco-drc-region: build/lane_ipv6/final.def
	$(eco_drc_region) --final build/lane_ipv6/final.gds --out build/lane_ipv6/drc_region | tee build/lane_ipv6/drc_region.txt
	grep -q '^drc-region: PASS' build/lane_ipv6/drc_region.txt

# the check must fail on the ECO GDS with an M3 sliver of 10 nm in the middle of the region
eco-drc-region-case: build/lane_ipv6/final.def
	mkdir -p build/eco/drc-case
	$(PYTHON_EXE) tests/eco/plant_sliver.py build/lane_ipv6/final.gds lane 61.0 108.0 build/eco/drc-case/final.gds
	$(eco_drc_region) --final build/eco/drc-case/final.gds --out build/eco/drc-case > build/eco/drc-case/drc_region.txt; \
	  cat build/eco/drc-case/drc_region.txt; grep -q '^FAIL M3.W.1' build/eco/drc-case/drc_region.txt
	@echo "eco-drc-region-case: the planted sliver was refused"

# the ECO's own checks in make signoff: the patched bench against the frozen RTL and the deck on the ECO's region
.PHONY: eco-checks
eco-checks:
	status=0; for check in eco-top-unchanged eco-top-unchanged-case eco-bench-frozen eco-bench-frozen-case eco-drc-region; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# the assembled top's own layout and netlist must be release 1.1's, byte for byte: this stands in for the frozen check,
# which refuses a final layout equal to its start
eco_top_unchanged = for view in def v; do \
	  if cmp -s build/paddlefish/final.$$view $(1)/final.$$view; then echo "PASS $$view: equal to release 1.1's"; \
	  else echo "FAIL $$view: differs from release 1.1's"; status=1; fi; done

.PHONY: eco-top-unchanged eco-top-unchanged-case
eco-top-unchanged: build/paddlefish_ipv6/final.gds
	@status=0; $(call eco_top_unchanged,build/paddlefish_ipv6); \
	  echo "eco-top-unchanged: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# the check must fail on a copy of the top whose first placed cell moved by one site
eco-top-unchanged-case: build/paddlefish_ipv6/final.gds
	mkdir -p build/eco/top-case
	cp build/paddlefish_ipv6/final.v build/eco/top-case/final.v
	awk '!moved && /^ *- .* \+ PLACED \( [0-9]+ [0-9]+ \)/ { $$(NF-4) += 54; moved = 1 } { print }' \
	  build/paddlefish_ipv6/final.def > build/eco/top-case/final.def
	@status=0; $(call eco_top_unchanged,build/eco/top-case) > build/eco/top-case/result.txt; cat build/eco/top-case/result.txt
	grep -q '^FAIL def' build/eco/top-case/result.txt && grep -q '^PASS v' build/eco/top-case/result.txt
	@echo "eco-top-unchanged-case: the moved cell was refused"
