bridge_proof_dir ?= $(realpath build)/mutant-proofs-bridge
SBY ?= sby

# Top survivor 16 (bridge-done-error of tools/proofs.mk) as a miter of the AHB slave, the bridge and the top's reset
# synchronizers, original against mutant, with both clocks and both resets under the specification's rules
# (tests/proofs/bridge/bridge_miter.sv). Each task stops after 1200 s, and only a pass of a prove task is a proof.
# The verdict is the abc pdr task; the k-induction task is run as well, and its line kept, but it is not expected to
# close (tests/proofs/bridge/bridge_done_error.sby).
bridge_loose = ^u_bridge\.u_fabric\.done_error$$
bridge_files = rtl/paddlefish_pkg.sv rtl/sync_2ff.sv rtl/top_reset.sv rtl/top_ahb.sv rtl/top_bridge_core.sv \
	rtl/top_bridge_fabric.sv rtl/top_bridge.sv tests/proofs/bridge/bridge_miter.sv
bridge_mutant_files = top_bridge_fabric_mutant.sv top_bridge_mutant.sv ahb_bridge_scope.sv ahb_bridge_scope_mutant.sv

# a bad input: the answer error bit never loaded, so that every answer carries its power-up value
proof_edit_bridge-error-held = -e "s/done_error <= response_error;/done_error <= done_error;/"

# the scope as tb/partition_rules.sv has it, with the mutated fabric half below a renamed bridge
bridge_scope = sed -n '/^module ahb_bridge_scope$$/,/^endmodule/p' tb/partition_rules.sv
define bridge_miter
	rm -rf $(bridge_proof_dir)/$(1) && mkdir -p $(bridge_proof_dir)/$(1)
	cp $(bridge_files) tests/proofs/miter_rules.py tests/proofs/bridge/bridge_done_error.sby $(bridge_proof_dir)/$(1)/
	sed $(2) -e 's/^module top_bridge_fabric$$/module top_bridge_fabric_mutant/' rtl/top_bridge_fabric.sv \
	  > $(bridge_proof_dir)/$(1)/top_bridge_fabric_mutant.sv
	! cmp -s rtl/top_bridge_fabric.sv $(bridge_proof_dir)/$(1)/top_bridge_fabric_mutant.sv
	sed -e 's/^module top_bridge$$/module top_bridge_mutant/' -e 's/^  top_bridge_fabric #($$/  top_bridge_fabric_mutant #(/' \
	  rtl/top_bridge.sv > $(bridge_proof_dir)/$(1)/top_bridge_mutant.sv
	$(bridge_scope) > $(bridge_proof_dir)/$(1)/ahb_bridge_scope.sv
	$(bridge_scope) | sed -e 's/^module ahb_bridge_scope$$/module ahb_bridge_scope_mutant/' \
	  -e 's/^  top_bridge #($$/  top_bridge_mutant #(/' > $(bridge_proof_dir)/$(1)/ahb_bridge_scope_mutant.sv
	grep -q '^  top_bridge_mutant #($$' $(bridge_proof_dir)/$(1)/ahb_bridge_scope_mutant.sv
	grep -q '^  top_bridge_fabric_mutant #($$' $(bridge_proof_dir)/$(1)/top_bridge_mutant.sv
	cd $(bridge_proof_dir)/$(1) && MITER_TOP=bridge_miter MITER_OUT=miter.il MITER_LOOSE='$(bridge_loose)' \
	  MITER_FILES="$(notdir $(bridge_files)) $(bridge_mutant_files)" timeout 600 yosys -q -l miter.log -y miter_rules.py \
	  > /dev/null && cat miter.il.rules
endef

# one task of the sby file, its status line kept in verdict.txt
bridge_task = cd $(bridge_proof_dir)/$(1) && timeout 1200 $(SBY) -f -j 1 bridge_done_error.sby $(2) > $(2).log 2>&1; \
	status=$$?; echo "$(1) $(2): $$(grep -h 'DONE' $(2).log | tail -1)" | tee -a verdict.txt; test $$status = 0

.PHONY: mutant-proof-bridge
mutant-proof-bridge:
	$(call bridge_miter,done-error,$(proof_edit_bridge-done-error))
	$(call bridge_task,done-error,pdr)
	-$(call bridge_task,done-error,induction)

# the same miter has to fail, with a trace, on a mutant that changes the AHB answer
.PHONY: mutant-proof-bridge-case
mutant-proof-bridge-case:
	$(call bridge_miter,error-held,$(proof_edit_bridge-error-held))
	! ( $(call bridge_task,error-held,pdr) )
	grep -q 'DONE (FAIL' $(bridge_proof_dir)/error-held/verdict.txt
