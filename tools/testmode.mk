# the test enables' run with the clock gate checker bound in: the sign-off command refuses a bench that binds into the
# design, so the run stands here, beside the sign-off bench, in the simulator
testmode_dir ?= $(realpath build)/testmode
testmode_files = $(subst rtl/clock_gate.sv,$(1),$(call rtl_files,paddlefish)) $(wildcard sim/*.sv) $(bench_files) \
	tb/clock_gate_check.sv

.PHONY: testmode-run testmode-case
testmode-run:
	mkdir -p $(testmode_dir)
	printf '%s\n' $(call testmode_files,rtl/clock_gate.sv) > $(testmode_dir)/files.f
	$(call four_state_sim,$(testmode_dir)/files.f,paddlefish_tb) +test=testmode +period_ns=1 > $(testmode_dir)/testmode.log 2>&1; \
	  status=$$?; tail -1 $(testmode_dir)/testmode.log; exit $$status
	tail -1 $(testmode_dir)/testmode.log | grep -q '^BENCH PASS$$'
	@echo "testmode-run: every clock gate passed every edge with test_mode, then scan_en, high"

# the run must fail on a copy of the clock gate whose test enable is tied low
testmode-case:
	mkdir -p $(testmode_dir)/case
	sed -f tests/testmode/test_enable_tied.sed rtl/clock_gate.sv > $(testmode_dir)/case/clock_gate.sv
	! cmp -s rtl/clock_gate.sv $(testmode_dir)/case/clock_gate.sv
	printf '%s\n' $(call testmode_files,$(testmode_dir)/case/clock_gate.sv) > $(testmode_dir)/case/files.f
	! $(call four_state_sim,$(testmode_dir)/case/files.f,paddlefish_tb) +test=testmode +period_ns=1 \
	  > $(testmode_dir)/case/testmode.log 2>&1
	grep -m1 'missed the rising edge' $(testmode_dir)/case/testmode.log
	grep '^BENCH FAIL' $(testmode_dir)/case/testmode.log
	@echo "testmode-case: the run failed with the test enable tied low"
