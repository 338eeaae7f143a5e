proof_dir ?= $(realpath build)/mutant-proofs
proof_libs = $(addprefix --lib ,$(slow_libs))
scan_held = "constants: {scan_en: 0, test_mode: 0}"

MUTANT_PROOFS = gate-test-pins record-gate-63 record-gate-43 level2-hop-reset level3-child-ce vrf-table-ce \
	level4-map-load level1-map-load session-read-way bridge-done-error

# the same mutants under the top's access rules, or at a scope where the top reads the mutated value, as wrappers
# in tb/partition_rules.sv
MUTANT_PROOFS_RULES = session-read-way-rules level4-map-load-rules level1-map-load-rules bridge-done-error-ahb
proof_rules_limits = "budget_rss_gb: 6"

# every clock gate's test pin stuck at 0, which covers one gate's test_enable or scan_en stuck at 0
proof_file_gate-test-pins = rtl/clock_gate.sv
proof_edit_gate-test-pins = -e "s/assign test_enable = scan_en | test_mode;/assign test_enable = 1'b0;/"
proof_level_gate-test-pins = lane
proof_top_gate-test-pins = lane
proof_job_gate-test-pins = "mode: replace" $(scan_held)

# the clock gate of one buffer record loads whenever the record slot names it, valid or not
proof_file_record-gate-63 = rtl/lane_buffer.sv
proof_edit_record-gate-63 = -e "s/\.enable(record_valid & (record_slot == 6'(e)))/.enable((e == 63 || record_valid) \& (record_slot == 6'(e)))/"
proof_level_record-gate-63 = lane
proof_top_record-gate-63 = lane
proof_job_record-gate-63 = "mode: reset" "reset: {core_rst_n: 0}" "reset_cycles: 3" $(scan_held)

proof_file_record-gate-43 = rtl/lane_buffer.sv
proof_edit_record-gate-43 = -e "s/\.enable(record_valid & (record_slot == 6'(e)))/.enable((e == 43 || record_valid) \& (record_slot == 6'(e)))/"
proof_level_record-gate-43 = lane
proof_top_record-gate-43 = lane
proof_job_record-gate-43 = $(proof_job_record-gate-63)

# level 2's second hop-valid stage without its reset, under the top's rule that a route reset lasts two cycles
# or more
proof_file_level2-hop-reset = rtl/route_level.sv
proof_edit_level2-hop-reset = -e "s/hop_valid_s1 <= 1'b0;/hop_valid_s1 <= LEVEL == 2 ? hop_valid_s0 : 1'b0;/"
proof_level_level2-hop-reset = route
proof_top_level2-hop-reset = route_reset_rule
proof_extra_level2-hop-reset = tb/partition_rules.sv
proof_job_level2-hop-reset = "mode: reset" "reset: {core_rst_n: 0}" "reset_cycles: 2" $(scan_held)

# memory enables held high: level 3's child array and the VRF table
proof_file_level3-child-ce = rtl/route_level.sv
proof_edit_level3-child-ce = -e "s/\.ce(child_ce),/.ce(LEVEL == 3 ? 1'b1 : child_ce),/"
proof_level_level3-child-ce = route
proof_top_level3-child-ce = route
proof_job_level3-child-ce = $(proof_job_level2-hop-reset)

proof_file_vrf-table-ce = rtl/route_vrf.sv
proof_edit_vrf-table-ce = -e "s/\.ce(table_ce),/.ce(1'b1),/"
proof_level_vrf-table-ce = route
proof_top_vrf-table-ce = route
proof_job_vrf-table-ce = $(proof_job_level2-hop-reset)

# the bitmap register loads after a bitmap write too (level 4), or in every cycle (level 1)
proof_file_level4-map-load = rtl/route_level.sv
proof_edit_level4-map-load = -e "s/map_load_s1 <= map_ce & ~map_we;/map_load_s1 <= map_ce \& (LEVEL == 4 ? 1'b1 : ~map_we);/"
proof_level_level4-map-load = route
proof_top_level4-map-load = route
proof_job_level4-map-load = $(proof_job_level2-hop-reset)

proof_file_level1-map-load = rtl/route_level.sv
proof_edit_level1-map-load = -e "s/map_load_s1 <= map_ce & ~map_we;/map_load_s1 <= LEVEL == 1 ? 1'b1 : map_ce \& ~map_we;/"
proof_level_level1-map-load = route
proof_top_level1-map-load = route
proof_job_level1-map-load = $(proof_job_level2-hop-reset)

# the way of a session read is taken in every cycle but the grant
proof_file_session-read-way = rtl/lane_session.sv
proof_edit_session-read-way = -e "s/^    if (access_grant) begin$$/    if (!access_grant) begin/"
proof_level_session-read-way = lane
proof_top_session-read-way = lane
proof_job_session-read-way = $(proof_job_record-gate-63)

# the bridge's answer error bit loads in every fabric cycle but the one that takes the answer
proof_file_bridge-done-error = rtl/top_bridge_fabric.sv
proof_edit_bridge-done-error = -e "/done_error <= response_error;/d" \
	-e "s/^endmodule/  always_ff @(posedge fabric_clk) begin\n    if (!(state == BUSY \&\& acknowledge_seen)) begin\n      done_error <= response_error;\n    end\n  end\n\nendmodule/"
proof_level_bridge-done-error = paddlefish
proof_top_bridge-done-error = top_bridge
proof_clocks_bridge-done-error = 'fabric_clk', 'core_clk'
proof_job_bridge-done-error = "mode: reset" "reset: {ahb_rst_n: 0, fabric_rst_sync_n: 0, top_rst_n: 0, core_rst_sync_n: 0}" \
	"reset_cycles: 4" "control_rule: off" "crossings: best_effort"

# one configuration access open at a time
proof_file_session-read-way-rules = $(proof_file_session-read-way)
proof_edit_session-read-way-rules = $(proof_edit_session-read-way)
proof_level_session-read-way-rules = lane
proof_top_session-read-way-rules = lane_access_rule
proof_extra_session-read-way-rules = tb/partition_rules.sv
proof_job_session-read-way-rules = $(proof_job_session-read-way) $(proof_rules_limits)

# one configuration access open at a time, each with req_valid low beside it
proof_file_level4-map-load-rules = $(proof_file_level4-map-load)
proof_edit_level4-map-load-rules = $(proof_edit_level4-map-load)
proof_level_level4-map-load-rules = route
proof_top_level4-map-load-rules = route_access_rule
proof_extra_level4-map-load-rules = tb/partition_rules.sv
proof_job_level4-map-load-rules = $(proof_job_level4-map-load) $(proof_rules_limits)

proof_file_level1-map-load-rules = $(proof_file_level1-map-load)
proof_edit_level1-map-load-rules = $(proof_edit_level1-map-load)
proof_level_level1-map-load-rules = route
proof_top_level1-map-load-rules = route_access_rule
proof_extra_level1-map-load-rules = tb/partition_rules.sv
proof_job_level1-map-load-rules = $(proof_job_level1-map-load) $(proof_rules_limits)

# done_error seen only where the AHB slave reads it, behind the top's reset synchronizers
proof_file_bridge-done-error-ahb = $(proof_file_bridge-done-error)
proof_edit_bridge-done-error-ahb = $(proof_edit_bridge-done-error)
proof_level_bridge-done-error-ahb = paddlefish
proof_top_bridge-done-error-ahb = ahb_bridge_scope
proof_extra_bridge-done-error-ahb = tb/partition_rules.sv
proof_clocks_bridge-done-error-ahb = $(proof_clocks_bridge-done-error)
proof_job_bridge-done-error-ahb = "mode: reset" "reset: {core_rst_n: 0, fabric_rst_n: 0}" "reset_cycles: 4" \
	"control_rule: off" "crossings: best_effort" $(proof_rules_limits)

proof_clocks = $(or $(proof_clocks_$(1)),'core_clk')
proof_mutated = $(foreach file,$(call rtl_files,$(proof_level_$(1))),$(if $(filter $(file),$(proof_file_$(1))),mutant/rtl/$(notdir $(file)),$(CURDIR)/$(file)))

.PHONY: mutant-proofs
mutant-proofs:
	status=0; for proof in $(MUTANT_PROOFS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$proof || status=1; done; \
	grep -H Verdict $(foreach proof,$(MUTANT_PROOFS),$(proof_dir)/$(proof)/eqcheck.log); exit $$status

.PHONY: mutant-proofs-rules
mutant-proofs-rules:
	status=0; for proof in $(MUTANT_PROOFS_RULES); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$proof || status=1; done; \
	grep -H Verdict $(foreach proof,$(MUTANT_PROOFS_RULES),$(proof_dir)/$(proof)/eqcheck.log); exit $$status

# Each mutant is an edit of a copy of one RTL file, synthesized and proved against the reference of the RTL at
# the scope named, with the macros compared at their pins. Only exit 0 of the checker is a proof, and the trace
# of a difference is kept beside its log.
.PHONY: $(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOFS_RULES))
$(addprefix mutant-proof-,$(MUTANT_PROOFS) $(MUTANT_PROOFS_RULES)): mutant-proof-%:
	rm -rf $(proof_dir)/$* && mkdir -p $(proof_dir)/$*/reference $(proof_dir)/$*/mutant/rtl
	sed $(proof_edit_$*) $(proof_file_$*) > $(proof_dir)/$*/mutant/rtl/$(notdir $(proof_file_$*))
	! cmp -s $(proof_file_$*) $(proof_dir)/$*/mutant/rtl/$(notdir $(proof_file_$*))
	$(GATESYN) ref --top $(proof_top_$*) $(proof_libs) --findings $(proof_dir)/$*/reference/findings.txt \
	  -o $(proof_dir)/$*/reference/design.v $(call rtl_files,$(proof_level_$*)) $(proof_extra_$*) \
	  > $(proof_dir)/$*/reference.log 2>&1 || (tail -20 $(proof_dir)/$*/reference.log; exit 1)
	cd $(proof_dir)/$* && $(GATESYN) --top $(proof_top_$*) $(proof_libs) --same-polarity --registers keep \
	  --keep-power-up --threads $(NUM_CORES) --stages mutant/stages -o mutant/design.v \
	  $(call proof_mutated,$*) $(addprefix $(CURDIR)/,$(proof_extra_$*)) > mutant.log 2>&1 || (tail -20 mutant.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/design.v', 'reference/design.v.boxes']" \
	  "  - ['mutant/design.v', 'reference/design.v.boxes']" \
	  "verilog_design1_top: '$(proof_top_$*)'" \
	  "verilog_design2_top: '$(proof_top_$*)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(slow_libs)))]" \
	  $(proof_job_$*) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call proof_clocks,$*)]" \
	  "hints: ['mutant/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 600" \
	  "trace_vcd: 'difference.vcd'" \
	  "report_json: 'report.json'" > $(proof_dir)/$*/job.yaml
	cd $(proof_dir)/$* && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "mutant-proof-$*: $$(grep Verdict eqcheck.log)"; exit $$status

# every bench run in the simulator from a random two-state start of the design, which the seed picks
RANDOM_START_SEED ?= 11
random_start_dir ?= $(realpath build)/random-start
bench_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/paddlefish.json'))['bench']['files']))")
bench_runs = $(shell python3 -c "import json; print(' '.join(a.split()[0] for a in json.load(open('designs/paddlefish.json'))['bench']['plusargs']))")

.PHONY: random-start-runs
random-start-runs:
	mkdir -p $(random_start_dir)
	printf '%s\n' $(call rtl_files,paddlefish) $(wildcard sim/*.sv) $(bench_files) > $(random_start_dir)/files.f
	status=0; for run in $(bench_runs); do \
	  log=$(random_start_dir)/$${run#+test=}.log; \
	  $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(NUM_CORES) --seed 1 -f $(random_start_dir)/files.f --top paddlefish_tb \
	    --two-state=random:$(RANDOM_START_SEED) --two-state-module paddlefish $$run +period_ns=1 > $$log 2>&1; \
	  tail -1 $$log | grep -q '^BENCH PASS$$' || status=1; \
	  echo "$$run: $$(grep -h '^BENCH' $$log)"; \
	done; exit $$status

# every bench run with the checker of the top's access rules bound into the design, which the partitions' proofs
# assume; the checker inverted has to fail on the first run
access_rule_dir ?= $(realpath build)/access-rule
access_rule_files = $(call rtl_files,paddlefish) $(wildcard sim/*.sv) tests/proofs/access_rule_check.sv $(1) $(bench_files)

.PHONY: access-rule-runs
access-rule-runs:
	mkdir -p $(access_rule_dir)
	printf '%s\n' $(call access_rule_files,tests/proofs/access_rule_bind.sv) > $(access_rule_dir)/files.f
	status=0; for run in $(bench_runs); do \
	  log=$(access_rule_dir)/$${run#+test=}.log; \
	  $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(NUM_CORES) --seed 1 -f $(access_rule_dir)/files.f --top paddlefish_tb \
	    $$run +period_ns=1 > $$log 2>&1 || status=1; \
	  grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log && grep -q '^RULE accesses' $$log || status=1; \
	  echo "$$run: $$(grep -h '^BENCH' $$log | tail -1), $$(grep -h '^RULE' $$log)"; \
	done; exit $$status

.PHONY: access-rule-case
access-rule-case:
	mkdir -p $(access_rule_dir)/case
	sed "s/\.INVERT(1'b0)/.INVERT(1'b1)/" tests/proofs/access_rule_bind.sv > $(access_rule_dir)/case/access_rule_bind.sv
	! cmp -s tests/proofs/access_rule_bind.sv $(access_rule_dir)/case/access_rule_bind.sv
	printf '%s\n' $(call access_rule_files,$(access_rule_dir)/case/access_rule_bind.sv) > $(access_rule_dir)/case/files.f
	! $(POPPY) sim --timescale 1ns/1ps --threads 1 --build-threads $(NUM_CORES) --seed 1 -f $(access_rule_dir)/case/files.f \
	  --top paddlefish_tb +test=tables +period_ns=1 > $(access_rule_dir)/case/tables.log 2>&1
	grep -m1 'cfg_valid' $(access_rule_dir)/case/tables.log
