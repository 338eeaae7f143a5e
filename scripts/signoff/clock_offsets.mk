# clock arrival of each register group against the flat mean, derated and nominal, with the reference pin of the port
# budgets and the out_ready window; one corner a session, the corners side by side
OFFSETS_DIR ?= $(own_dir)/offsets
offsets_corners = SS FF
offsets_netlists = $(foreach level,$(LEVELS),$(FINAL_NETLIST_$(level)))

# a session at corner $(1) into folder $(2), reading netlists $(3) and the route partition's parasitics $(4)
clock_offsets = mkdir -p $(2); \
	MODE=func CORNER=$(1) TOP=paddlefish PARTITIONS="lane route" CLOCK=core_clk NETLISTS="$(3)" SDC="$(flat_sdc_func)" \
	  LIBS="$(call cell_libs,$(1)) $(call flop_libs,$(1)) $(memory_libs)" SPEF_TOP=$(FINAL_SPEF_paddlefish_$(1)) \
	  SPEF_lane=$(FINAL_SPEF_lane_$(1)) SPEF_route=$(4) OUT=$(2) \
	  $(STA) -threads $(own_threads) -no_splash -exit scripts/signoff/clock_offsets.tcl > $(2)/offsets_$(1).log 2>&1; \
	status=$$?; $(call verdict,$(2)/offsets_$(1).log,clock-offsets); exit $$status

offsets_summary = SUMMARY_CORNERS="$(2)" OUT=$(1) tclsh scripts/signoff/clock_offsets.tcl

.PHONY: clock-offsets $(addprefix clock-offsets-,$(offsets_corners)) clock-offsets-case
clock-offsets: $(call flop_libs,SS) $(call flop_libs,FF)
	status=0; sessions=""; \
	$(foreach corner,$(offsets_corners),\
	  ($(call clock_offsets,$(corner),$(OFFSETS_DIR),$(offsets_netlists),$(FINAL_SPEF_route_$(corner)))) & sessions="$$sessions $$!";) \
	for session in $$sessions; do wait $$session || status=1; done; \
	$(call offsets_summary,$(OFFSETS_DIR),$(offsets_corners)) || status=1; \
	exit $$status

$(addprefix clock-offsets-,$(offsets_corners)): clock-offsets-%: $(call flop_libs,SS) $(call flop_libs,FF)
	$(call clock_offsets,$*,$(OFFSETS_DIR),$(offsets_netlists),$(FINAL_SPEF_route_$*))

# the table must be refused without netlists, without the route partition's parasitics, and for a corner not run
clock-offsets-case:
	mkdir -p $(OFFSETS_DIR)/cases
	@echo "clock offsets with no netlists"
	($(call clock_offsets,SS,$(OFFSETS_DIR)/cases/no_netlists,,$(FINAL_SPEF_route_SS))) \
	  > $(OFFSETS_DIR)/cases/no_netlists.txt 2>&1; \
	  status=$$?; cat $(OFFSETS_DIR)/cases/no_netlists.txt; \
	  test $$status -ne 0 && grep -q '^FAIL input .*NETLISTS is not set' $(OFFSETS_DIR)/cases/no_netlists.txt
	@echo "clock offsets with the route partition's SPEF left out"
	($(call clock_offsets,SS,$(OFFSETS_DIR)/cases/no_route_spef,$(offsets_netlists),)) \
	  > $(OFFSETS_DIR)/cases/no_route_spef.txt 2>&1; \
	  status=$$?; cat $(OFFSETS_DIR)/cases/no_route_spef.txt; \
	  test $$status -ne 0 && grep -q '^FAIL input .*partition route has no SPEF' $(OFFSETS_DIR)/cases/no_route_spef.txt
	@echo "summary of a corner whose session stopped"
	$(call offsets_summary,$(OFFSETS_DIR)/cases/no_netlists,SS) > $(OFFSETS_DIR)/cases/summary.txt 2>&1; \
	  status=$$?; cat $(OFFSETS_DIR)/cases/summary.txt; \
	  test $$status -ne 0 && grep -q '^FAIL summary SS .*offsets_SS.csv is missing' $(OFFSETS_DIR)/cases/summary.txt
	@echo "clock-offsets-case: every bad input was refused"
