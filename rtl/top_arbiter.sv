module top_arbiter
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [LANES-1:0] lane_cleared,
  input  logic [LANES-1:0] rreq_valid,
  input  logic [LANES-1:0][VRF_BITS-1:0] rreq_vrf,
  input  logic [LANES-1:0][31:0] rreq_addr,
  input  logic [LANES-1:0][SLOT_BITS-1:0] rreq_slot,
  output logic [LANES-1:0] rreq_credit,
  input  logic empty_slot,
  output logic [LANES-1:0] makeup_hold,
  output logic req_valid,
  output logic [VRF_BITS-1:0] req_vrf,
  output logic [31:0] req_addr,
  output logic [TAG_BITS-1:0] req_tag
);

  localparam int REQUEST_BITS = VRF_BITS + 32 + SLOT_BITS;
  localparam int LANE_BITS = TAG_BITS - SLOT_BITS;

  logic [LANES-1:0] arrival;
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] queue_empty;
  logic [LANES-1:0] push;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] grant;
  logic [LANES-1:0][REQUEST_BITS-1:0] incoming;
  logic [LANES-1:0][REQUEST_BITS-1:0] head;
  logic [LANES-1:0][REQUEST_BITS-1:0] candidate;
  logic [REQUEST_BITS-1:0] selected;
  logic [LANE_BITS-1:0] selected_lane;
  logic [LANES-1:0] after_last;
  logic [LANES-1:0] masked_waiting;
  logic [LANES-1:0] second_pass;
  logic [LANES-1:0] makeup_lane;

  // request registers and queues
  // Each lane's request is taken into a flop at the top's edge, since the
  // round robin and the select behind it are too deep for a path from a lane
  // 300 um away. A request goes from there straight to the arbiter register
  // when its queue is empty and its lane wins, so an uncontended request
  // spends two cycles in the top.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic request_clk;
    logic [REQUEST_BITS-1:0] taken;

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        arrival[i] <= 1'b0;
      end else begin
        arrival[i] <= rreq_valid[i] & lane_cleared[i];
      end
    end

    clock_gate u_request_gate (
      .clk(core_clk),
      .enable(rreq_valid[i]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(request_clk)
    );

    always_ff @(posedge request_clk) begin
      taken <= {rreq_vrf[i], rreq_addr[i], rreq_slot[i]};
    end

    assign incoming[i] = taken;
    assign waiting[i] = arrival[i] | !queue_empty[i];
    assign push[i] = arrival[i] & !(grant[i] & queue_empty[i]);
    assign pop[i] = grant[i] & !queue_empty[i];
    assign candidate[i] = queue_empty[i] ? incoming[i] : head[i];

    top_request_queue u_queue (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .push(push[i]),
      .push_data(incoming[i]),
      .pop(pop[i]),
      .empty(queue_empty[i]),
      .head(head[i])
    );
  end

  // round-robin grant, none in a slot kept empty for a route table access
  // The lanes after the last winner are kept as a registered mask, so the
  // grant is two priority picks on the waiting bits.
  always_comb begin
    masked_waiting = waiting & after_last;
    grant = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (masked_waiting != '0) begin
        if (masked_waiting[i]) begin
          grant = LANES'(1) << i;
        end
      end else if (waiting[i]) begin
        grant = LANES'(1) << i;
      end
    end
    if (empty_slot) begin
      grant = '0;
    end
  end

  always_comb begin
    selected_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (grant[i]) begin
        selected_lane = LANE_BITS'(i);
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int i = 0; i < LANES; i++) begin
      selected = selected | (candidate[i] & {REQUEST_BITS{grant[i]}});
    end
  end

  // arbiter register, credits and mask
  always_ff @(posedge core_clk) begin
    req_vrf <= selected[REQUEST_BITS-1 -: VRF_BITS];
    req_addr <= selected[SLOT_BITS +: 32];
    req_tag <= {selected_lane, selected[SLOT_BITS-1:0]};
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rreq_credit <= '0;
      after_last <= '1;
    end else begin
      req_valid <= |grant;
      rreq_credit <= grant;
      if (|grant) begin
        after_last <= ~((grant << 1) - 1'b1);
      end
    end
  end

  // make-up holds
  // Hold the waiting lane that the round robin would grant last: its request is
  // the one pushed into its next packet slot, and after the hold it is granted
  // first. Holding another lane drains the queues too, but leaves the lane
  // granted last one cycle late for good, as its header read-ahead has no slack.
  always_comb begin
    second_pass = waiting & ~after_last;
    makeup_lane = '0;
    for (int i = 0; i < LANES; i++) begin
      if (second_pass != '0) begin
        if (second_pass[i]) begin
          makeup_lane = LANES'(1) << i;
        end
      end else if (waiting[i]) begin
        makeup_lane = LANES'(1) << i;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      makeup_hold <= '0;
    end else begin
      makeup_hold <= empty_slot ? makeup_lane : '0;
    end
  end

endmodule
