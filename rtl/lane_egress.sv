module lane_egress
  import paddlefish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic rrsp_valid,
  input  logic [5:0] rrsp_slot,
  input  logic rrsp_hit,
  input  logic [17:0] rrsp_nexthop,
  input  logic head_valid,
  input  logic [5:0] head_slot,
  input  logic [255:0] head_data,
  input  logic [3:0] head_exception,
  input  logic head_drop,
  input  logic [1:0] head_rule,
  input  logic [5:0] head_vrf,
  input  logic head_qfi_valid,
  input  logic [5:0] head_qfi,
  input  logic [4:0] head_inner_word,
  input  logic [2:0] head_extensions,
  input  logic head_session_hit,
  input  logic [2:0] head_way,
  input  logic [7:0] head_set,
  input  logic [1:0] head_count,
  output logic head_take,
  output logic out_valid,
  output logic [255:0] out_data,
  output logic [63:0] out_result,
  input  logic out_ready
);

  logic response_valid;
  logic [5:0] response_slot;
  logic [18:0] response;
  logic [6:0] answers;
  logic answer_valid;
  logic [18:0] answer;
  logic [18:0] stored [64];
  logic [63:0] stored_clk;
  logic [18:0] picked;
  logic chosen;
  logic filled;
  logic [63:0] result;
  logic out_clk;

  // response register
  always_ff @(posedge clk) begin
    response_valid <= rrsp_valid;
    response_slot <= rrsp_slot;
    response <= {rrsp_hit, rrsp_nexthop};
  end

  // responses come back in request order, so answers counts those whose header has not left yet and the
  // answer register holds the oldest of them, and the next response is the head's while it is empty
  assign head_take = head_valid & !out_valid & (answer_valid | response_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answers <= 7'd0;
      answer_valid <= 1'b0;
    end else begin
      answers <= answers + 7'(response_valid) - 7'(head_take);
      if (head_take) begin
        answer_valid <= (answers >= 7'd2) | ((answers == 7'd1) & response_valid);
      end else if (response_valid) begin
        answer_valid <= 1'b1;
      end
    end
  end

  // the next header's response is read from its slot ahead of the merge
  always_ff @(posedge clk) begin
    if (head_take) begin
      answer <= (answers >= 7'd2) ? stored[head_slot + 6'd1] : response;
    end else if (!answer_valid && response_valid) begin
      answer <= response;
    end
  end

  // every response is kept by slot, also one that goes straight to the egress register
  for (genvar e = 0; e < 64; e++) begin : gen_entry
    logic [18:0] held;

    clock_gate u_gate (
      .clk(clk),
      .enable(response_valid & (response_slot == 6'(e))),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(stored_clk[e])
    );

    always_ff @(posedge stored_clk[e]) begin
      held <= response;
    end

    assign stored[e] = held;
  end

  // result assembly, with zero in the fields that the outcome does not fill
  assign picked = answer_valid ? answer : response;
  assign chosen = (head_exception == EXC_NONE) | (head_exception == EXC_RULE_ACTION);
  assign filled = (head_exception == EXC_NONE) | (head_exception >= EXC_INNER_IPV4);

  always_comb begin
    result = '0;
    result[RES_NEXTHOP_LSB +: 18] = chosen ? picked[17:0] : 18'd0;
    result[RES_ROUTE_HIT] = chosen & picked[18];
    result[RES_VRF_LSB +: 6] = chosen ? head_vrf : 6'd0;
    result[RES_QFI_LSB +: 6] = filled ? head_qfi : 6'd0;
    result[RES_QFI_VALID] = filled & head_qfi_valid;
    result[RES_ACTION_LSB +: 2] = (head_exception != EXC_NONE) ? ACTION_EXCEPTION : {1'b0, head_drop};
    result[RES_EXCEPTION_LSB +: 4] = head_exception;
    result[RES_RULE_LSB +: 2] = chosen ? head_rule : 2'd0;
    result[RES_SESSION_HIT] = filled & head_session_hit;
    result[RES_WAY_LSB +: 3] = filled ? head_way : 3'd0;
    result[RES_SET_LSB +: 8] = filled ? head_set : 8'd0;
    result[RES_OFFSET_LSB +: 7] = filled ? {head_inner_word, 2'b00} : 7'd0;
    result[RES_EXT_COUNT_LSB +: 3] = filled ? head_extensions : 3'd0;
    result[RES_RULE_COUNT_LSB +: 2] = filled ? head_count : 2'd0;
  end

  // out_ready reaches only the valid bit, because the data register loads only while it is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_take | (out_valid & !out_ready);
    end
  end

  clock_gate u_out_gate (
    .clk(clk),
    .enable(head_take),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_data;
    out_result <= result;
  end

endmodule
