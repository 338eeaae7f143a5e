// route with every low pulse of its core reset at least two cycles long
module route_reset_rule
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

  // A reset that the top passes on is the registered copy of a synchronized reset held for at least 16
  // fabric cycles, so a pulse of one cycle never reaches the route.
  always_ff @(posedge core_clk) begin
    reset_held_n <= core_rst_n;
  end

  assign route_rst_n = core_rst_n & reset_held_n;

  route u_route (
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
