module top_bridge
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS
) (
  input  logic fabric_clk,
  input  logic core_clk,
  input  logic ahb_rst_n,
  input  logic fabric_rst_sync_n,
  input  logic top_rst_n,
  input  logic core_rst_sync_n,
  input  logic core_ready,
  output logic core_in_reset,
  output logic core_ready_seen,
  input  logic start,
  input  logic [ADDRESS_BITS-1:0] start_address,
  input  logic start_write,
  input  logic [31:0] start_wdata,
  output logic ready,
  output logic down,
  output logic done,
  output logic [31:0] done_rdata,
  output logic done_error,
  output logic control_valid,
  output logic [ADDRESS_BITS-1:0] control_address,
  output logic control_write,
  output logic [31:0] control_wdata,
  input  logic control_busy,
  input  logic control_response_valid,
  input  logic [31:0] control_rdata,
  input  logic control_error
);

  logic core_rst_in_fabric_n;
  logic fabric_rst_in_core_n;
  logic fabric_half_rst_n;
  logic core_half_rst_n;
  logic request;
  logic [ADDRESS_BITS-1:0] request_address;
  logic request_write;
  logic [31:0] request_wdata;
  logic acknowledge;
  logic core_up;
  logic [31:0] response_rdata;
  logic response_error;

  // each reset into the other clock
  sync_2ff u_core_reset_sync (
    .clk(fabric_clk),
    .d(core_rst_sync_n),
    .q(core_rst_in_fabric_n)
  );

  sync_2ff u_fabric_reset_sync (
    .clk(core_clk),
    .d(fabric_rst_sync_n),
    .q(fabric_rst_in_core_n)
  );

  assign fabric_half_rst_n = ahb_rst_n & core_rst_in_fabric_n;
  assign core_half_rst_n = top_rst_n & fabric_rst_in_core_n;
  assign core_in_reset = !core_rst_in_fabric_n;

  // core ready for STATUS
  sync_2ff u_ready_sync (
    .clk(fabric_clk),
    .d(core_ready),
    .q(core_ready_seen)
  );

  // halves
  top_bridge_fabric #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_fabric (
    .fabric_clk(fabric_clk),
    .rst_n(fabric_half_rst_n),
    .start(start),
    .start_address(start_address),
    .start_write(start_write),
    .start_wdata(start_wdata),
    .ready(ready),
    .down(down),
    .done(done),
    .done_rdata(done_rdata),
    .done_error(done_error),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .core_up(core_up),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  top_bridge_core #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_core (
    .core_clk(core_clk),
    .rst_n(core_half_rst_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .up(core_up),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .control_valid(control_valid),
    .control_address(control_address),
    .control_write(control_write),
    .control_wdata(control_wdata),
    .control_busy(control_busy),
    .control_response_valid(control_response_valid),
    .control_rdata(control_rdata),
    .control_error(control_error)
  );

endmodule
