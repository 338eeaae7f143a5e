module top_bridge_fabric
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS
) (
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic start,
  input  logic [ADDRESS_BITS-1:0] start_address,
  input  logic start_write,
  input  logic [31:0] start_wdata,
  output logic ready,
  output logic down,
  output logic done,
  output logic [31:0] done_rdata,
  output logic done_error,
  output logic request,
  output logic [ADDRESS_BITS-1:0] request_address,
  output logic request_write,
  output logic [31:0] request_wdata,
  input  logic acknowledge,
  input  logic core_up,
  input  logic [31:0] response_rdata,
  input  logic response_error
);

  typedef enum logic [1:0] {
    DOWN,
    IDLE,
    BUSY,
    DRAIN
  } state_t;

  state_t state;
  logic acknowledge_seen;
  logic core_up_seen;

  sync_2ff u_acknowledge_sync (
    .clk(fabric_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_2ff u_up_sync (
    .clk(fabric_clk),
    .d(core_up),
    .q(core_up_seen)
  );

  assign ready = state == IDLE;
  assign down = state == DOWN;

  // four-phase handshake
  // The core half drops core_up when it is reset, which ends an access in
  // flight here as well, before or after its answer, never with a stale one.
  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      state <= DOWN;
      request <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        DOWN: begin
          if (core_up_seen && !acknowledge_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            request <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (!core_up_seen) begin
            request <= 1'b0;
            state <= DOWN;
          end else if (acknowledge_seen) begin
            request <= 1'b0;
            done <= 1'b1;
            state <= DRAIN;
          end
        end
        default: begin
          if (!core_up_seen) begin
            state <= DOWN;
          end else if (!acknowledge_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, held while the request is high
  always_ff @(posedge fabric_clk) begin
    if (state == IDLE && start) begin
      request_address <= start_address;
      request_write <= start_write;
      request_wdata <= start_wdata;
    end
  end

  // answer fields, stable on the core side while acknowledge is high
  always_ff @(posedge fabric_clk) begin
    if (state == BUSY && acknowledge_seen) begin
      done_rdata <= response_rdata;
      done_error <= response_error;
    end
  end

endmodule
