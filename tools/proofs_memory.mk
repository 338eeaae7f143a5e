memory_proof_dir ?= $(realpath build)/mutant-proofs-memory
SBY ?= sby

# Survivors of tools/proofs.mk that need the memories' behaviour, each proved as a miter of the original and the
# mutated unit: tests/proofs/miter_rules.py pairs the registers, couples the power-up state, models every memory
# read and asserts the rest. Only a pass of the prove mode is a proof.
MUTANT_PROOFS_MEMORY = vrf-table-ce level3-child-ce parse-spacing record-gate-63 record-gate-43
memory_route_proofs = vrf-table-ce level3-child-ce vrf-table-off
memory_lane_proofs = record-gate-63 record-gate-43

.PHONY: mutant-proofs-memory
mutant-proofs-memory:
	status=0; for proof in $(MUTANT_PROOFS_MEMORY); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-memory-$$proof || status=1; \
	done; \
	cat $(foreach proof,$(MUTANT_PROOFS_MEMORY),$(memory_proof_dir)/$(proof)/verdict.txt); exit $$status

# the registers each mutant may change, which stay apart in the miter
memory_loose_vrf-table-ce = ^u_vrf\.u_table\.u_macro\.rd_out$$|^u_vrf\.entry$$|^u_level1\.(base_s3|child_addr)$$
memory_loose_level3-child-ce = ^u_level3\.u_child\.u_macro\.rd_out$$|^u_level4\.(map_addr|g_carry\.base_s[01]|g_carry\.base_s2_reg|base_s3|child_addr)$$
memory_loose_record-gate-63 = ^gen_entry\[63\]\.(held|u_gate\.u_icg\.enable_latch)$$
memory_loose_record-gate-43 = ^gen_entry\[43\]\.(held|u_gate\.u_icg\.enable_latch)$$
memory_options_record-gate-63 = -G RECORD_SLOT=63
memory_options_record-gate-43 = -G RECORD_SLOT=43

# miter_rules.py runs inside Yosys, which writes the miter and the list of its rules
memory_miter = cd $(memory_proof_dir)/$(1) && MITER_TOP=$(2) MITER_OUT=miter.il MITER_LOOSE='$(memory_loose_$(1))' \
	MITER_OPTIONS='$(memory_options_$(1))' \
	MITER_FILES="$(3)" timeout 600 yosys -q -l miter.log -y miter_rules.py > /dev/null && cat miter.il.rules
memory_prove = cd $(memory_proof_dir)/$(1) && timeout 1200 $(SBY) -f $(2) > sby.log 2>&1; status=$$?; \
	echo "mutant-proof-memory-$(1): $$(grep -h 'DONE' sby.log)" | tee verdict.txt; exit $$status

# The route, under the top's rule of one configuration access at a time, with every memory read as its model in
# tests/proofs gives it, by k-induction
memory_module_vrf-table-ce = route_vrf
memory_module_level3-child-ce = route_level
route_miter_files = rtl/paddlefish_pkg.sv rtl/sram_256x64.sv rtl/sram_64x256.sv rtl/sram_64x28.sv rtl/clock_gate.sv \
	sim/ICGx2_ASAP7_75t_R.sv rtl/route_config.sv rtl/route_delay.sv rtl/route_level.sv rtl/route_vrf.sv rtl/route.sv \
	tests/proofs/fakeram_256x64.sv tests/proofs/fakeram7_64x256.sv tests/proofs/fakeram7_64x28.sv tests/proofs/route_miter.sv

.PHONY: $(addprefix mutant-proof-memory-,$(memory_route_proofs))
$(addprefix mutant-proof-memory-,$(memory_route_proofs)): mutant-proof-memory-%:
	rm -rf $(memory_proof_dir)/$* && mkdir -p $(memory_proof_dir)/$*
	cp $(route_miter_files) tests/proofs/miter_rules.py tests/proofs/route_memory.sby $(memory_proof_dir)/$*/
	sed $(proof_edit_$*) -e 's/^module $(memory_module_$*)$$/module $(memory_module_$*)_mutant/' $(proof_file_$*) \
	  > $(memory_proof_dir)/$*/$(memory_module_$*)_mutant.sv
	! cmp -s $(proof_file_$*) $(memory_proof_dir)/$*/$(memory_module_$*)_mutant.sv
	sed -e 's/^module route$$/module route_mutant/' -e 's/^  $(memory_module_$*) /  $(memory_module_$*)_mutant /' rtl/route.sv \
	  > $(memory_proof_dir)/$*/route_mutant.sv
	$(call memory_miter,$*,route_miter,$(notdir $(route_miter_files)) $(memory_module_$*)_mutant.sv route_mutant.sv)
	$(call memory_prove,$*,route_memory.sby)

# The lane buffer, under the lane's own rules: decision_valid made from parse_valid as the rule stage makes it,
# parse_valid never in two cycles running, and a reset first; the header store is read as its model gives it
lane_buffer_miter_files = rtl/paddlefish_pkg.sv rtl/clock_gate.sv sim/ICGx2_ASAP7_75t_R.sv rtl/sram_64x256.sv rtl/lane_buffer.sv \
	tests/proofs/fakeram7_64x256.sv tests/proofs/lane_buffer_miter.sv

.PHONY: $(addprefix mutant-proof-memory-,$(memory_lane_proofs))
$(addprefix mutant-proof-memory-,$(memory_lane_proofs)): mutant-proof-memory-%:
	rm -rf $(memory_proof_dir)/$* && mkdir -p $(memory_proof_dir)/$*
	cp $(lane_buffer_miter_files) tests/proofs/miter_rules.py tests/proofs/lane_buffer_record.sby $(memory_proof_dir)/$*/
	sed $(proof_edit_$*) -e 's/^module lane_buffer$$/module lane_buffer_mutant/' rtl/lane_buffer.sv \
	  > $(memory_proof_dir)/$*/lane_buffer_mutant.sv
	! cmp -s $(proof_file_$*) $(memory_proof_dir)/$*/lane_buffer_mutant.sv
	$(call memory_miter,$*,lane_buffer_miter,$(notdir $(lane_buffer_miter_files)) lane_buffer_mutant.sv)
	$(call memory_prove,$*,lane_buffer_record.sby)

# The rule that the record-gate proofs assume, proved of the whole lane with every input free
lane_files = $(call rtl_files,lane) sim/ICGx2_ASAP7_75t_R.sv tests/proofs/fakeram_256x64.sv tests/proofs/fakeram_256x128.sv \
	tests/proofs/fakeram7_64x256.sv tests/proofs/lane_parse_spacing.sv

.PHONY: mutant-proof-memory-parse-spacing
mutant-proof-memory-parse-spacing:
	rm -rf $(memory_proof_dir)/parse-spacing && mkdir -p $(memory_proof_dir)/parse-spacing
	cp $(lane_files) tests/proofs/miter_rules.py tests/proofs/lane_parse_spacing.sby $(memory_proof_dir)/parse-spacing/
	$(call memory_miter,parse-spacing,lane_parse_spacing,$(notdir $(lane_files)))
	$(call memory_prove,parse-spacing,lane_parse_spacing.sby)

# The first attempt at the route's mutants: the equivalence checker with the memories whose pins the change reaches
# built from sim/ in both designs. It gave no answer within 900 s for vrf-table-ce and is kept to be run again.
memory_models_vrf-table-ce = fakeram7_64x28 fakeram_256x64
memory_models_level3-child-ce = fakeram_256x64 fakeram7_64x256
memory_libs = $(filter-out $(foreach macro,$(memory_models_$(1)),%/$(macro).lib),$(slow_libs))
memory_model_files = $(foreach macro,$(memory_models_$(1)),$(CURDIR)/sim/$(macro).sv)
memory_mutated = $(foreach file,$(call rtl_files,$(proof_level_$(1))),$(if $(filter $(file),$(proof_file_$(1))),mutant/rtl/$(notdir $(file)),$(CURDIR)/$(file)))

.PHONY: $(addprefix mutant-proof-memory-checker-,$(memory_route_proofs))
$(addprefix mutant-proof-memory-checker-,$(memory_route_proofs)): mutant-proof-memory-checker-%:
	rm -rf $(memory_proof_dir)/checker-$* && mkdir -p $(memory_proof_dir)/checker-$*/reference $(memory_proof_dir)/checker-$*/mutant/rtl
	sed $(proof_edit_$*) $(proof_file_$*) > $(memory_proof_dir)/checker-$*/mutant/rtl/$(notdir $(proof_file_$*))
	! cmp -s $(proof_file_$*) $(memory_proof_dir)/checker-$*/mutant/rtl/$(notdir $(proof_file_$*))
	$(GATESYN) ref --top $(proof_top_$*) $(addprefix --lib ,$(call memory_libs,$*)) \
	  --findings $(memory_proof_dir)/checker-$*/reference/findings.txt -o $(memory_proof_dir)/checker-$*/reference/design.v \
	  $(call rtl_files,$(proof_level_$*)) $(proof_extra_$*) $(call memory_model_files,$*) \
	  > $(memory_proof_dir)/checker-$*/reference.log 2>&1 || (tail -20 $(memory_proof_dir)/checker-$*/reference.log; exit 1)
	cd $(memory_proof_dir)/checker-$* && $(GATESYN) --top $(proof_top_$*) $(addprefix --lib ,$(call memory_libs,$*)) \
	  --same-polarity --registers keep --keep-power-up --mem-max-bits 16384 --threads $(NUM_CORES) \
	  --stages mutant/stages -o mutant/design.v $(call memory_mutated,$*) $(addprefix $(CURDIR)/,$(proof_extra_$*)) \
	  $(call memory_model_files,$*) > mutant.log 2>&1 || (tail -20 mutant.log; exit 1)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['reference/design.v', 'reference/design.v.boxes']" \
	  "  - ['mutant/design.v', 'reference/design.v.boxes']" \
	  "verilog_design1_top: '$(proof_top_$*)'" \
	  "verilog_design2_top: '$(proof_top_$*)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(call memory_libs,$*)))]" \
	  $(proof_job_$*) \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(call proof_clocks,$*)]" \
	  "hints: ['mutant/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 900" \
	  "budget_rss_gb: 6" \
	  "trace_vcd: 'difference.vcd'" \
	  "report_json: 'report.json'" > $(memory_proof_dir)/checker-$*/job.yaml
	cd $(memory_proof_dir)/checker-$* && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  echo "mutant-proof-memory-checker-$*: $$(grep Verdict eqcheck.log)"; exit $$status

# a bad input: the same proof of a mutant that does change the route's outputs, the VRF table never enabled, has to
# fail in its base case
proof_file_vrf-table-off = rtl/route_vrf.sv
proof_edit_vrf-table-off = -e "s/\.ce(table_ce),/.ce(1'b0),/"
memory_module_vrf-table-off = route_vrf
memory_loose_vrf-table-off = $(memory_loose_vrf-table-ce)

.PHONY: mutant-proof-memory-case
mutant-proof-memory-case:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-memory-vrf-table-off
	grep -q 'DONE (FAIL' $(memory_proof_dir)/vrf-table-off/verdict.txt
