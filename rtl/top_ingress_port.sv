module top_ingress_port
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic rst_n,
  input  logic rst_sync_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic lane_cleared,
  input  logic hold_request,
  input  logic port_valid,
  input  logic port_first,
  input  logic [BEAT_BITS-1:0] port_data,
  output logic port_ready,
  output logic lane_valid,
  output logic lane_first,
  output logic [BEAT_BITS-1:0] lane_data,
  input  logic lane_ready
);

  localparam int HOLD_CYCLES = BEATS;

  logic port_take;
  logic main_free;
  logic main_load;
  logic skid_load;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_first;
  logic [BEAT_BITS-1:0] skid_data;
  logic main_clk;
  logic skid_clk;
  logic [2:0] hold_left;

  // handshake
  assign port_take = port_valid & port_ready;
  assign main_free = !lane_valid | lane_ready;
  assign main_load = main_free & (skid_valid | port_take);
  assign skid_load = port_take & !main_free;
  assign skid_valid_next = !main_free & (skid_valid | port_take);

  // port register, drives the lane
  clock_gate u_main_gate (
    .clk(core_clk),
    .enable(main_load),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    lane_first <= skid_valid ? skid_first : port_first;
    lane_data <= skid_valid ? skid_data : port_data;
  end

  // skid register
  clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_first <= port_first;
    skid_data <= port_data;
  end

  // valid bits, route slot hold and ready
  // Ready takes the synchronizer output, not the reset copy, so that it is
  // already low in the last cycle before the lane enters reset.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      skid_valid <= 1'b0;
      hold_left <= '0;
      port_ready <= 1'b0;
    end else begin
      lane_valid <= !main_free | skid_valid | port_take;
      skid_valid <= skid_valid_next;
      if (hold_request) begin
        hold_left <= 3'(HOLD_CYCLES);
      end else if (hold_left != '0) begin
        hold_left <= hold_left - 1'b1;
      end
      port_ready <= !skid_valid_next & rst_sync_n & lane_cleared & !hold_request & (hold_left <= 3'd1);
    end
  end

endmodule
