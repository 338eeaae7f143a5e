# the lane at its own ports (tb/lane_ports_tb.sv): lanes of 2, 4 and 6 session ways through two resets, with the
# outputs in reset, requests against headers and credits, egress against responses and the table accesses checked
lane_ports_dir = build/lane_ports
lane_ports_files = $(patsubst rtl/lane_request.sv,$(1),$(call rtl_files,lane)) $(wildcard sim/*.sv) tb/lane_ports_tb.sv

.PHONY: lane-ports lane-ports-case
lane-ports:
	mkdir -p $(lane_ports_dir)
	printf '%s\n' $(call lane_ports_files,rtl/lane_request.sv) > $(lane_ports_dir)/files.f
	$(call four_state_sim,$(lane_ports_dir)/files.f,lane_ports_tb) > $(lane_ports_dir)/run.log 2>&1; \
	  status=$$?; grep -E '^(lane|BENCH)' $(lane_ports_dir)/run.log | head -30; test $$status = 0
	tail -1 $(lane_ports_dir)/run.log | grep -q '^BENCH PASS$$'

# the bench must fail on a copy of the request register whose reset value is inverted, in reset and in the cycle
# after the release, where no port of the chip shows it
lane-ports-case:
	mkdir -p $(lane_ports_dir)/case
	sed -f tests/cases/request_valid_reset.sed rtl/lane_request.sv > $(lane_ports_dir)/case/lane_request.sv
	! cmp -s rtl/lane_request.sv $(lane_ports_dir)/case/lane_request.sv
	printf '%s\n' $(call lane_ports_files,$(lane_ports_dir)/case/lane_request.sv) > $(lane_ports_dir)/case/files.f
	grep -qx '$(lane_ports_dir)/case/lane_request.sv' $(lane_ports_dir)/case/files.f
	! $(call four_state_sim,$(lane_ports_dir)/case/files.f,lane_ports_tb) > $(lane_ports_dir)/case/run.log 2>&1
	grep -m3 'rreq_valid is 1 in reset' $(lane_ports_dir)/case/run.log
	grep '^BENCH FAIL [0-9]* errors' $(lane_ports_dir)/case/run.log
	@echo "lane-ports-case: the bench failed with rreq_valid reset to 1"
