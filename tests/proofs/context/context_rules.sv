// lane under the top's configuration rules, with every low pulse of its core reset at least two cycles long
module lane_context_rule
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [RESULT_BITS-1:0] out_result,
  input  logic out_ready,
  output logic rreq_valid,
  output logic [VRF_BITS-1:0] rreq_vrf,
  output logic [31:0] rreq_addr,
  output logic [SLOT_BITS-1:0] rreq_slot,
  input  logic rreq_credit,
  input  logic rrsp_valid,
  input  logic [SLOT_BITS-1:0] rrsp_slot,
  input  logic rrsp_hit,
  input  logic [NEXTHOP_BITS-1:0] rrsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  logic reset_held_n;
  logic lane_rst_n;

  // The top's control and the lane take their resets from one register stage, and a reset lasts 16 cycles or
  // more. The lane registers its reset once more, so after a pulse of one cycle it could still answer an access
  // that the access rule has already closed, and let the next access start beside that answer.
  always_ff @(posedge core_clk) begin
    reset_held_n <= core_rst_n;
  end

  assign lane_rst_n = core_rst_n & reset_held_n;

  lane_access_rule u_rule (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_result(out_result),
    .out_ready(out_ready),
    .rreq_valid(rreq_valid),
    .rreq_vrf(rreq_vrf),
    .rreq_addr(rreq_addr),
    .rreq_slot(rreq_slot),
    .rreq_credit(rreq_credit),
    .rrsp_valid(rrsp_valid),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// route under the top's configuration rules, with every low pulse of its core reset at least two cycles long
module route_context_rule
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic req_valid,
  input  logic [VRF_BITS-1:0] req_vrf,
  input  logic [31:0] req_addr,
  input  logic [TAG_BITS-1:0] req_tag,
  output logic rsp_valid,
  output logic [TAG_BITS-1:0] rsp_tag,
  output logic rsp_hit,
  output logic [NEXTHOP_BITS-1:0] rsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  logic reset_held_n;
  logic route_rst_n;

  // The top passes a reset on as a registered copy of its synchronized reset, held for 16 cycles or more, so a
  // pulse of one cycle never reaches the route and a cut-off access is reset in both the top and the route.
  always_ff @(posedge core_clk) begin
    reset_held_n <= core_rst_n;
  end

  assign route_rst_n = core_rst_n & reset_held_n;

  route_access_rule u_rule (
    .core_clk(core_clk),
    .core_rst_n(route_rst_n),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_nexthop(rsp_nexthop),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
