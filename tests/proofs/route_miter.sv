module route_miter
  import paddlefish_pkg::*;
(
  input  logic core_rst_n,
  input  logic req_valid,
  input  logic [VRF_BITS-1:0] req_vrf,
  input  logic [31:0] req_addr,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [PARTITION_CHAINS-1:0] scan_in
);

  localparam int OUTPUT_BITS = 1 + TAG_BITS + 1 + NEXTHOP_BITS + 1 + 32 + 1 + PARTITION_CHAINS;

  // core clock, one edge in two steps of the solver
  (* gclk *) logic global_clock;
  logic core_clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    core_clk <= !core_clk;
  end

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  logic [OUTPUT_BITS-1:0] reference_out;
  logic [OUTPUT_BITS-1:0] mutant_out;

  route u_reference (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rsp_valid(reference_out[0]),
    .rsp_tag(reference_out[TAG_BITS:1]),
    .rsp_hit(reference_out[TAG_BITS+1]),
    .rsp_nexthop(reference_out[TAG_BITS+NEXTHOP_BITS+1:TAG_BITS+2]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(reference_out[TAG_BITS+NEXTHOP_BITS+2]),
    .cfg_rdata(reference_out[TAG_BITS+NEXTHOP_BITS+34:TAG_BITS+NEXTHOP_BITS+3]),
    .cfg_error(reference_out[TAG_BITS+NEXTHOP_BITS+35]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(reference_out[OUTPUT_BITS-1 -: PARTITION_CHAINS])
  );

  route_mutant u_mutant (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rsp_valid(mutant_out[0]),
    .rsp_tag(mutant_out[TAG_BITS:1]),
    .rsp_hit(mutant_out[TAG_BITS+1]),
    .rsp_nexthop(mutant_out[TAG_BITS+NEXTHOP_BITS+1:TAG_BITS+2]),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(mutant_out[TAG_BITS+NEXTHOP_BITS+2]),
    .cfg_rdata(mutant_out[TAG_BITS+NEXTHOP_BITS+34:TAG_BITS+NEXTHOP_BITS+3]),
    .cfg_error(mutant_out[TAG_BITS+NEXTHOP_BITS+35]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(mutant_out[OUTPUT_BITS-1 -: PARTITION_CHAINS])
  );

  // The top's control block sends a route access as a one-cycle cfg_valid and then waits for the route's cfg_ack
  // before the next one; a reset ends the wait.
  logic waiting;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      waiting <= 1'b0;
    end else if (cfg_valid) begin
      waiting <= 1'b1;
    end else if (reference_out[TAG_BITS+NEXTHOP_BITS+2]) begin
      waiting <= 1'b0;
    end
  end

  always_comb begin
    assume (!(cfg_valid && waiting));
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Facts of the reference after the first reset, proved with the rest: one access in flight at a time, only while the
  // top waits, a table access ends at age 24, and no root entry is read. Without them induction starts from states
  // that no run reaches.
  logic in_port;
  logic in_request;
  logic in_table;

  assign in_port = u_reference.port_cfg_valid;
  assign in_request = u_reference.u_config.request_valid;
  assign in_table = u_reference.u_config.busy;

  always_comb begin
    if (started) begin
      assert (2'(in_port) + 2'(in_request) + 2'(in_table) <= 2'd1);
      if (in_port || in_request || in_table) begin
        assert (waiting);
      end
      if (in_table) begin
        assert (u_reference.u_config.age >= 5'd1 && u_reference.u_config.age <= 5'd24);
      end
      // root entries, the fourth table, are written only
      if (in_table && u_reference.u_config.op_table == 2'd3) begin
        assert (u_reference.u_config.op_write);
      end
    end
  end

  always_comb begin
    assert (mutant_out == reference_out);
  end

endmodule
