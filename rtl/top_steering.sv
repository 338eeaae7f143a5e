module top_steering
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic [LANES-1:0] lane_cleared,
  input  logic rsp_valid,
  input  logic [TAG_BITS-1:0] rsp_tag,
  input  logic rsp_hit,
  input  logic [NEXTHOP_BITS-1:0] rsp_nexthop,
  output logic [LANES-1:0] rrsp_valid,
  output logic [SLOT_BITS-1:0] rrsp_slot,
  output logic rrsp_hit,
  output logic [NEXTHOP_BITS-1:0] rrsp_nexthop
);

  // response fields, shared by the lanes
  always_ff @(posedge core_clk) begin
    rrsp_slot <= rsp_tag[SLOT_BITS-1:0];
    rrsp_hit <= rsp_hit;
    rrsp_nexthop <= rsp_nexthop;
  end

  // valid to the lane that the tag names
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rrsp_valid <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        rrsp_valid[i] <= rsp_valid & (rsp_tag[TAG_BITS-1:SLOT_BITS] == 2'(i)) & lane_cleared[i];
      end
    end
  end

endmodule
