module lane_rules
  import paddlefish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic found_valid,
  input  logic found_hit,
  input  logic [5:0] found_list,
  input  logic list_hit,
  input  logic [5:0] list_index,
  input  logic [1:0] list_count,
  input  logic access_request,
  input  logic access_write,
  input  logic [7:0] access_index,
  input  logic [127:0] access_wdata,
  output logic access_grant,
  output logic access_read_valid,
  output logic [127:0] access_rdata,
  input  logic parse_valid,
  input  logic [3:0] parse_exception,
  input  logic qfi_valid,
  input  logic [5:0] qfi,
  input  logic [7:0] inner_proto,
  input  logic [31:0] inner_src,
  input  logic [31:0] inner_dst,
  input  logic session_hit,
  output logic decision_valid,
  output logic [3:0] decision_exception,
  output logic decision_chosen,
  output logic [1:0] decision_rule,
  output logic decision_drop,
  output logic [5:0] decision_vrf
);

  typedef struct packed {
    logic valid;
    logic [31:0] src;
    logic [31:0] dst;
    logic [5:0] src_len;
    logic [5:0] dst_len;
    logic [7:0] proto;
    logic proto_en;
    logic [5:0] qfi;
    logic qfi_en;
  } match_t;

  typedef struct packed {
    match_t key;
    logic [7:0] precedence;
    logic [1:0] action;
    logic [5:0] vrf;
  } rule_t;

  logic store_ce;
  logic store_we;
  logic [7:0] store_addr;
  logic [127:0] store_wdata;
  logic [127:0] store_rdata;
  logic wdata_clk;

  logic sequence_active;
  logic [1:0] sequence_step;
  logic port_busy;
  logic lookup_read;
  logic [1:0] lookup_rule;
  logic lookup_enable;

  logic fetch_lookup;
  logic fetch_access;
  logic [1:0] fetch_rule;
  logic fetch_enable;
  logic arrive_lookup;
  logic arrive_access;
  logic [1:0] arrive_rule;
  logic arrive_enable;

  logic [3:0] rule_load;
  logic [3:0] rule_clk;
  rule_t rule [4];

  logic match_valid;
  logic select_valid;
  logic [2:0] early_match;
  logic best_any;
  logic [1:0] best_rule;
  logic [7:0] best_precedence;
  logic [1:0] best_action;
  logic [5:0] best_vrf;
  logic best_any_q;
  logic [1:0] best_rule_q;
  logic [7:0] best_precedence_q;
  logic [1:0] best_action_q;
  logic [5:0] best_vrf_q;
  logic last_match;
  logic [1:0] decision_action;
  logic use_last;
  logic any_match;

  function automatic rule_t unpack_rule(input logic [127:0] entry, input logic enable);
    rule_t value;
    value.key.valid = enable & entry[RULE_VALID];
    value.key.src = entry[RULE_SRC_LSB +: 32];
    value.key.dst = entry[RULE_DST_LSB +: 32];
    value.key.src_len = entry[RULE_SRC_LEN_LSB +: 6];
    value.key.dst_len = entry[RULE_DST_LEN_LSB +: 6];
    value.key.proto = entry[RULE_PROTO_LSB +: 8];
    value.key.proto_en = entry[RULE_PROTO_EN];
    value.key.qfi = entry[RULE_QFI_LSB +: 6];
    value.key.qfi_en = entry[RULE_QFI_EN];
    value.precedence = entry[RULE_PREC_LSB +: 8];
    value.action = entry[RULE_ACTION_LSB +: 2];
    value.vrf = entry[RULE_VRF_LSB +: 6];
    return value;
  endfunction

  // prefix compare, lengths above 32 taken as 32
  function automatic logic prefix_match(input logic [31:0] prefix, input logic [5:0] length,
                                        input logic [31:0] address);
    logic [31:0] mask;
    for (int b = 0; b < 32; b++) begin
      mask[b] = length > 6'(31 - b);
    end
    return ((prefix ^ address) & mask) == 32'd0;
  endfunction

  function automatic logic rule_match(input match_t candidate, input logic [31:0] src, input logic [31:0] dst,
                                      input logic [7:0] proto, input logic qfi_found, input logic [5:0] qfi_value);
    return candidate.valid &
           prefix_match(candidate.src, candidate.src_len, src) &
           prefix_match(candidate.dst, candidate.dst_len, dst) &
           (!candidate.proto_en | (candidate.proto == proto)) &
           (!candidate.qfi_en | (qfi_found & (candidate.qfi == qfi_value)));
  endfunction

  // rule reads: rule 0 straight from the way compare, rules 1 to 3 in the next three cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_step <= 2'd0;
    end else if (found_valid) begin
      sequence_active <= 1'b1;
      sequence_step <= 2'd1;
    end else if (sequence_active) begin
      sequence_active <= sequence_step != 2'd3;
      sequence_step <= sequence_step + 2'd1;
    end
  end

  assign lookup_read = found_valid | sequence_active;
  assign lookup_rule = found_valid ? 2'd0 : sequence_step;
  assign lookup_enable = found_valid ? found_hit : list_hit & (sequence_step <= list_count);
  assign port_busy = lookup_read;
  assign access_grant = access_request & !port_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_ce <= lookup_read ? lookup_enable : access_grant;
      store_we <= !lookup_read & access_grant & access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (found_valid) begin
      store_addr <= {found_list, 2'd0};
    end else if (sequence_active) begin
      store_addr <= {list_index, sequence_step};
    end else if (access_grant) begin
      store_addr <= access_index;
    end
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(access_grant & access_write),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    store_wdata <= access_wdata;
  end

  sram_256x128 u_store (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(store_wdata),
    .rdata(store_rdata)
  );

  // read tags follow the address into the data cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_lookup <= 1'b0;
      fetch_access <= 1'b0;
      arrive_lookup <= 1'b0;
      arrive_access <= 1'b0;
    end else begin
      fetch_lookup <= lookup_read;
      fetch_access <= !lookup_read & access_grant & !access_write;
      arrive_lookup <= fetch_lookup;
      arrive_access <= fetch_access;
    end
  end

  always_ff @(posedge clk) begin
    fetch_rule <= lookup_rule;
    fetch_enable <= lookup_enable;
    arrive_rule <= fetch_rule;
    arrive_enable <= fetch_enable;
  end

  assign access_read_valid = arrive_access;
  assign access_rdata = store_rdata;

  // rule registers by list position, loaded as invalid past the count or on a miss
  for (genvar k = 0; k < 4; k++) begin : gen_rule
    assign rule_load[k] = arrive_lookup & (arrive_rule == 2'(k));

    clock_gate u_gate (
      .clk(clk),
      .enable(rule_load[k]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(rule_clk[k])
    );

    rule_t held;

    always_ff @(posedge rule_clk[k]) begin
      held <= unpack_rule(store_rdata, arrive_enable);
    end

    assign rule[k] = held;
  end

  // rules 0 to 2 matched and ranked a cycle before rule 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      match_valid <= parse_valid;
      select_valid <= match_valid;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : gen_early_match
    assign early_match[k] = rule_match(rule[k].key, inner_src, inner_dst, inner_proto, qfi_valid, qfi);
  end

  // a tie goes to the lower rule index
  always_comb begin
    best_any = early_match != 3'd0;
    best_rule = 2'd0;
    if (early_match[0] &&
        (!early_match[1] || rule[0].precedence <= rule[1].precedence) &&
        (!early_match[2] || rule[0].precedence <= rule[2].precedence)) begin
      best_rule = 2'd0;
    end else if (early_match[1] && (!early_match[2] || rule[1].precedence <= rule[2].precedence)) begin
      best_rule = 2'd1;
    end else begin
      best_rule = 2'd2;
    end
    best_precedence = rule[best_rule].precedence;
    best_action = rule[best_rule].action;
    best_vrf = rule[best_rule].vrf;
  end

  always_ff @(posedge clk) begin
    if (match_valid) begin
      best_any_q <= best_any;
      best_rule_q <= best_rule;
      best_precedence_q <= best_precedence;
      best_action_q <= best_action;
      best_vrf_q <= best_vrf;
    end
  end

  // rule 3 and the decision
  assign last_match = rule_match(rule[3].key, inner_src, inner_dst, inner_proto, qfi_valid, qfi);
  assign use_last = last_match & (!best_any_q | (rule[3].precedence < best_precedence_q));
  assign any_match = best_any_q | last_match;

  assign decision_valid = select_valid;
  assign decision_rule = use_last ? 2'd3 : best_rule_q;
  assign decision_action = use_last ? rule[3].action : best_action_q;
  assign decision_drop = decision_action[0];
  assign decision_vrf = use_last ? rule[3].vrf : best_vrf_q;
  assign decision_chosen = (parse_exception == EXC_NONE) & session_hit & any_match;

  always_comb begin
    if (parse_exception != EXC_NONE) begin
      decision_exception = parse_exception;
    end else if (!session_hit) begin
      decision_exception = EXC_SESSION_MISS;
    end else if (!any_match) begin
      decision_exception = EXC_NO_RULE;
    end else if (decision_action[1]) begin
      decision_exception = EXC_RULE_ACTION;
    end else begin
      decision_exception = EXC_NONE;
    end
  end

endmodule
