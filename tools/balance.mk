# release 1.3's clock trim: the measurements run flat in laypnr, half a minute a corner where sta takes eight; the trim,
# the top's hold ECO after it and the refill run as the flow's scripts in laypnr, in a work folder of their own, on a copy
# of release 1.2's routed top (release 1.1's top database, with the ECO lane's GDS merged at the end)
orfs_balance = PNR_EFFORT=$(PNR_EFFORT_paddlefish) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/paddlefish/config.mk WORK_HOME=$(CURDIR)/$(balance_build) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES_paddlefish) DONT_USE_CELLS="$(DONT_USE_paddlefish)" \
	CTS_ARGS="$(CTS_ARGS_paddlefish)" ADDITIONAL_GDS="$(CURDIR)/build/lane_ipv6/final.gds $(CURDIR)/build/route/final.gds"
balance_logs = $(balance_build)/logs/asap7/paddlefish/base

# both corners side by side, each a session of its own
$(balance_measure)/moves_FF.csv: flow/balance/measure.tcl $(balance_start_run)/parasitics/FF.spef \
	$(call flop_libs,SS) $(call flop_libs,FF) $(balance_partition_runs)
	mkdir -p $(balance_measure)
	status=0; sessions=""; \
	$(foreach corner,SS FF,($(call balance_sessions,$(corner),$(balance_start_run)/layout/final.v,$(balance_start_run)/parasitics/$(corner).spef,$(balance_measure)) \
	  $(LAYPNR) -exit -no_init flow/balance/measure.tcl > $(balance_measure)/measure_$(corner).log 2>&1) & sessions="$$sessions $$!";) \
	for session in $$sessions; do wait $$session || status=1; done; \
	grep -hE '^(FAIL|trim-measure)' $(balance_measure)/measure_SS.log $(balance_measure)/measure_FF.log; exit $$status

.PHONY: balance-measure
balance-measure: $(balance_measure)/moves_FF.csv

$(balance_dir)/measure_after/moves_FF.csv: flow/balance/measure.tcl build/signoff/paddlefish_balance/parasitics/FF.spef \
	build/signoff/paddlefish_balance/layout/final.v \
	$(call flop_libs,SS) $(call flop_libs,FF)
	mkdir -p $(@D)
	status=0; sessions=""; \
	$(foreach corner,SS FF,($(call balance_sessions,$(corner),build/signoff/paddlefish_balance/layout/final.v,build/signoff/paddlefish_balance/parasitics/$(corner).spef,$(@D)) \
	  $(LAYPNR) -exit -no_init flow/balance/measure.tcl > $(@D)/measure_$(corner).log 2>&1) & sessions="$$sessions $$!";) \
	for session in $$sessions; do wait $$session || status=1; done; \
	grep -hE '^(FAIL|trim-measure)' $(@D)/measure_SS.log $(@D)/measure_FF.log; exit $$status

# the trim on a copy of the routed start, then the hold ECO, then the fill
$(balance_results)/trim_1_route.odb: flow/balance/apply.tcl $(balance_dir)/plan/plan.tcl | finish-paddlefish
	mkdir -p $(balance_results) $(balance_logs)
	cp $(call results,paddlefish)/6_final.odb $(balance_results)/trim_0_start.odb
	cp $(call results,paddlefish)/6_final.sdc $(balance_results)/trim_0_start.sdc
	$(call orfs_balance) run RUN_SCRIPT=$(CURDIR)/flow/balance/apply.tcl RUN_LOG_NAME_STEM=trim_1_route \
	  TRIM_PLAN=$(CURDIR)/$(balance_dir)/plan/plan.tcl > /dev/null || { grep -E 'ERROR' $(balance_logs)/trim_1_route.log; exit 1; }
	grep -E 'FLW-005[367]|DRT-0199' $(balance_logs)/trim_1_route.log

$(balance_results)/trim_2_hold.odb: flow/balance/hold.tcl $(balance_results)/trim_1_route.odb
	$(call orfs_balance) run RUN_SCRIPT=$(CURDIR)/flow/balance/hold.tcl RUN_LOG_NAME_STEM=trim_2_hold > /dev/null || \
	  { grep -E 'ERROR' $(balance_logs)/trim_2_hold.log; exit 1; }
	grep -E 'FLW-00?6[02]' $(balance_logs)/trim_2_hold.log

$(balance_results)/5_route.odb: flow/balance/fill.tcl $(balance_results)/trim_2_hold.odb
	$(call orfs_balance) run RUN_SCRIPT=$(CURDIR)/flow/balance/fill.tcl RUN_LOG_NAME_STEM=trim_3_fill > /dev/null || \
	  { grep -E 'ERROR' $(balance_logs)/trim_3_fill.log; exit 1; }
	grep -E 'FLW-007[12]' $(balance_logs)/trim_3_fill.log

# the flow's finishing stage: extraction, the final report, the netlist and the GDS with both partitions merged
$(balance_results)/6_final.def: $(balance_results)/5_route.odb
	$(call orfs_balance) do-finish > $(balance_build)/finish.log 2>&1 || { tail -20 $(balance_build)/finish.log; exit 1; }
	$(call orfs_balance) do-gds > $(balance_build)/gds.log 2>&1 || { tail -20 $(balance_build)/gds.log; exit 1; }
	{ cat $(balance_results)/trim_nets.txt; sed -n 's/^route //p' $(balance_results)/trim_hold.txt; } | sort -u \
	  > $(balance_results)/trim_nets_all.txt
	$(call orfs_balance) run RUN_SCRIPT=$(CURDIR)/scripts/report_final.tcl RUN_LOG_NAME_STEM=final_timing > /dev/null
	grep -E '^(slow|fast|typical|cell area)' $(balance_logs)/final_timing.log | tee $(balance_build)/final_timing.txt
