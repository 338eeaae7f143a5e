context_proof_dir ?= $(realpath build)/mutant-proofs-context
SBY ?= sby
YOSYS ?= yosys
CONTEXT_TASK ?= pdr
CONTEXT_LIMIT_S ?= 1200

CONTEXT_PROOFS = session-read-way level4-map-load level1-map-load level2-hop-reset
CONTEXT_CONTROLS = session-read-way-wrong session-read-way-short-reset level2-hop-reset-short-reset

context_files = tests/proofs/context/cell_stubs.sv tb/partition_rules.sv tests/proofs/context/context_rules.sv

# The mutants are the edits of tools/proofs.mk. Each proof is a miter of the whole partition twice, original and
# mutated, under the top's rules; only the registers named here may differ between the two.
context_top_session-read-way = lane_context_rule
context_loose_session-read-way = ^u_rule\.u_lane\.u_session\.read_way$$

context_top_level4-map-load = route_context_rule
context_loose_level4-map-load = ^u_rule\.u_route\.u_level4\.(map_load_s1|map_s2)$$

context_top_level1-map-load = route_context_rule
context_loose_level1-map-load = ^u_rule\.u_route\.u_level1\.(map_load_s1|map_s2)$$

# the reset rule alone, as in tools/proofs.mk: any configuration access and lookup
context_top_level2-hop-reset = route_reset_rule
context_loose_level2-hop-reset = ^u_route\.u_level2\.g_carry\.hop_valid_s1$$

# Controls, which must fail: a wrong way for every session read, and two of the mutants with resets of one cycle.
proof_file_session-read-way-wrong = rtl/lane_session.sv
proof_edit_session-read-way-wrong = -e "s/read_way <= access_way;/read_way <= access_way ^ 3'd1;/"
proof_level_session-read-way-wrong = lane
context_top_session-read-way-wrong = lane_context_rule
context_loose_session-read-way-wrong = $(context_loose_session-read-way)

proof_file_session-read-way-short-reset = $(proof_file_session-read-way)
proof_edit_session-read-way-short-reset = $(proof_edit_session-read-way)
proof_level_session-read-way-short-reset = lane
context_top_session-read-way-short-reset = lane_access_rule
context_loose_session-read-way-short-reset = ^u_lane\.u_session\.read_way$$

proof_file_level2-hop-reset-short-reset = $(proof_file_level2-hop-reset)
proof_edit_level2-hop-reset-short-reset = $(proof_edit_level2-hop-reset)
proof_level_level2-hop-reset-short-reset = route
context_top_level2-hop-reset-short-reset = route
context_loose_level2-hop-reset-short-reset = ^u_level2\.g_carry\.hop_valid_s1$$

context_mutated = $(foreach file,$(call rtl_files,$(proof_level_$(1))),$(if $(filter $(file),$(proof_file_$(1))),$(context_proof_dir)/$(1)/gate/$(notdir $(file)),$(file)))

.PHONY: mutant-proofs-context
mutant-proofs-context:
	status=0; for proof in $(CONTEXT_PROOFS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-context-$$proof || status=1; \
	done; \
	cat $(foreach proof,$(CONTEXT_PROOFS),$(context_proof_dir)/$(proof)/verdict.txt); exit $$status

# a control passes when the engine returns a counterexample
.PHONY: mutant-proofs-context-controls
mutant-proofs-context-controls:
	status=0; for proof in $(CONTEXT_CONTROLS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-context-$$proof; \
	  grep -q 'DONE (FAIL' $(context_proof_dir)/$$proof/verdict.txt || status=1; \
	done; \
	cat $(foreach proof,$(CONTEXT_CONTROLS),$(context_proof_dir)/$(proof)/verdict.txt); exit $$status

# Only a pass of a prove task is a proof. The miter's pairs of registers are listed in miter.il.pairs.
.PHONY: $(addprefix mutant-proof-context-,$(CONTEXT_PROOFS) $(CONTEXT_CONTROLS))
$(addprefix mutant-proof-context-,$(CONTEXT_PROOFS) $(CONTEXT_CONTROLS)): mutant-proof-context-%:
	rm -rf $(context_proof_dir)/$* && mkdir -p $(context_proof_dir)/$*/gate
	sed $(proof_edit_$*) $(proof_file_$*) > $(context_proof_dir)/$*/gate/$(notdir $(proof_file_$*))
	! cmp -s $(proof_file_$*) $(context_proof_dir)/$*/gate/$(notdir $(proof_file_$*))
	MITER_TOP=$(context_top_$*) MITER_LOOSE='$(context_loose_$*)' MITER_STUBS=tests/proofs/context/cell_stubs.sv \
	  MITER_GOLD_FILES="$(call rtl_files,$(proof_level_$*)) $(context_files)" \
	  MITER_GATE_FILES="$(call context_mutated,$*) $(context_files)" MITER_OUT=$(context_proof_dir)/$*/miter.il \
	  timeout 900 $(YOSYS) -q -l $(context_proof_dir)/$*/miter.log -y tests/proofs/context/context_miter.py \
	  > $(context_proof_dir)/$*/miter.out 2>&1 || (tail -20 $(context_proof_dir)/$*/miter.out; exit 1)
	cp tests/proofs/context/context.sby $(context_proof_dir)/$*/
	cd $(context_proof_dir)/$* && (ulimit -v 6000000; timeout $(CONTEXT_LIMIT_S) $(SBY) -f context.sby $(CONTEXT_TASK) > sby.log 2>&1); \
	  status=$$?; verdict=$$(grep -h 'DONE' sby.log); \
	  echo "mutant-proof-context-$*: $(CONTEXT_TASK): $${verdict:-no verdict, exit $$status}" | tee verdict.txt; exit $$status
