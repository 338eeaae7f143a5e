module top_reset
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic fabric_clk,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic [LANES-1:0] lane_in_ready,
  output logic core_rst_sync_n,
  output logic top_rst_n,
  output logic [LANES-1:0] lane_rst_n,
  output logic route_rst_n,
  output logic [LANES-1:0] lane_cleared,
  output logic core_ready,
  output logic fabric_rst_sync_n,
  output logic ahb_rst_n
);

  // The route has no ready output, so its 64-cycle clear is counted done after
  // twice that many cycles.
  localparam int ROUTE_CLEAR_WAIT_BITS = 8;

  logic [ROUTE_CLEAR_WAIT_BITS-1:0] route_clear_wait;
  logic [LANES-1:0] lane_seen_low;

  // synchronizers
  sync_2ff u_core_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_sync_n)
  );

  sync_2ff u_fabric_sync (
    .clk(fabric_clk),
    .d(fabric_rst_n),
    .q(fabric_rst_sync_n)
  );

  // core distribution, one register per partition
  always_ff @(posedge core_clk) begin
    top_rst_n <= core_rst_sync_n;
    lane_rst_n <= {LANES{core_rst_sync_n}};
    route_rst_n <= core_rst_sync_n;
  end

  // fabric distribution
  always_ff @(posedge fabric_clk) begin
    ahb_rst_n <= fabric_rst_sync_n;
  end

  // end of the table clears
  // A lane counts as cleared once its in_ready has been seen low and then high
  // after the reset, so a lane that registers its reset once more cannot pass
  // its pre-reset ready for the end of its clear.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      route_clear_wait <= '0;
      lane_seen_low <= '0;
      lane_cleared <= '0;
      core_ready <= 1'b0;
    end else begin
      if (!route_clear_wait[ROUTE_CLEAR_WAIT_BITS-1]) begin
        route_clear_wait <= route_clear_wait + 1'b1;
      end
      lane_seen_low <= lane_seen_low | ~lane_in_ready;
      lane_cleared <= lane_cleared | (lane_seen_low & lane_in_ready);
      core_ready <= core_rst_sync_n & route_clear_wait[ROUTE_CLEAR_WAIT_BITS-1] & (&lane_cleared);
    end
  end

endmodule
