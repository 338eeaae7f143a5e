module top_egress_port
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic lane_cleared,
  input  logic lane_valid,
  input  logic [BEAT_BITS-1:0] lane_data,
  input  logic [RESULT_BITS-1:0] lane_result,
  output logic lane_ready,
  output logic port_valid,
  output logic [BEAT_BITS-1:0] port_data,
  output logic [RESULT_BITS-1:0] port_result,
  input  logic port_ready,
  output logic beat_taken,
  output logic beat_exception
);

  logic lane_take;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid;
  logic skid_valid_next;
  logic [BEAT_BITS-1:0] skid_data;
  logic [RESULT_BITS-1:0] skid_result;
  localparam int PORT_BITS = BEAT_BITS + RESULT_BITS;
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = PORT_BITS / GROUP_BITS;

  logic [GROUPS-1:0] main_clk;
  logic skid_clk;
  logic [PORT_BITS-1:0] main_next;
  logic [PORT_BITS-1:0] main_q;

  // handshake
  assign lane_take = lane_valid & lane_ready;
  assign main_free = !port_valid | port_ready;
  assign main_load = main_free & (skid_valid | lane_take);
  // the skid register takes every beat from the lane: while it holds one, lane_ready is low and nothing overwrites it
  assign skid_load = lane_take;
  assign skid_valid_next = !main_free & (skid_valid | lane_take);

  // port register, drives the chip outputs
  // port_ready reaches only the gate enables and the valid bits, because it arrives 650 ps into the cycle and cannot
  // fan out to 320 load selects. Each gate clocks 32 bits, so that it stands near the end of the tree and its enable is
  // checked close to the registers' clock, to which the port budget counts.
  assign main_next = skid_valid ? {skid_result, skid_data} : {lane_result, lane_data};

  for (genvar g = 0; g < GROUPS; g++) begin : g_main
    clock_gate u_main_gate (
      .clk(core_clk),
      .enable(main_load),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(main_clk[g])
    );

    logic [GROUP_BITS-1:0] held;

    always_ff @(posedge main_clk[g]) begin
      held <= main_next[g*GROUP_BITS +: GROUP_BITS];
    end

    assign main_q[g*GROUP_BITS +: GROUP_BITS] = held;
  end

  assign port_data = main_q[BEAT_BITS-1:0];
  assign port_result = main_q[PORT_BITS-1:BEAT_BITS];

  // skid register
  clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= lane_data;
    skid_result <= lane_result;
  end

  // valid bits and ready
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      lane_ready <= 1'b0;
    end else begin
      port_valid <= !main_free | skid_valid | lane_take;
      skid_valid <= skid_valid_next;
      lane_ready <= !skid_valid_next & lane_cleared;
    end
  end

  // counter events
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
      beat_exception <= 1'b0;
    end else begin
      beat_taken <= port_valid & port_ready;
      beat_exception <= port_valid & port_ready & port_result[RES_ACTION_LSB+1];
    end
  end

endmodule
