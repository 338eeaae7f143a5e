module lane_request
  import paddlefish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic in_ready,
  input  logic [1:0] held_beats,
  input  logic header_done,
  output logic credit_room,
  input  logic decision_valid,
  input  logic decision_chosen,
  input  logic [5:0] decision_vrf,
  input  logic [31:0] inner_dst,
  input  logic [5:0] packet_slot,
  input  logic rreq_credit,
  output logic rreq_valid,
  output logic [5:0] rreq_vrf,
  output logic [31:0] rreq_addr,
  output logic [5:0] rreq_slot
);

  logic credit_return;
  logic [3:0] credits;
  logic [3:0] credits_next;

  // a credit is taken when a header closes, so its request never waits
  always_ff @(posedge clk) begin
    credit_return <= rreq_credit;
  end

  assign credits_next = credits - 4'(header_done) + 4'(credit_return);
  assign credit_room = credits_next > 4'(held_beats) + 4'(in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(REQUEST_CREDITS);
    end else begin
      credits <= credits_next;
    end
  end

  // request register, with VRF 0 and address 0 for headers without a selected rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rreq_valid <= 1'b0;
    end else begin
      rreq_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      rreq_vrf <= decision_chosen ? decision_vrf : 6'd0;
      rreq_addr <= decision_chosen ? inner_dst : 32'd0;
      rreq_slot <= packet_slot;
    end
  end

endmodule
