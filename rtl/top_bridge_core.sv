module top_bridge_core
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic request,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic request_write,
  input  logic [31:0] request_wdata,
  output logic acknowledge,
  output logic up,
  output logic [31:0] response_rdata,
  output logic response_error,
  output logic control_valid,
  output logic [ADDRESS_BITS-1:0] control_address,
  output logic control_write,
  output logic [31:0] control_wdata,
  input  logic control_busy,
  input  logic control_response_valid,
  input  logic [31:0] control_rdata,
  input  logic control_error
);

  typedef enum logic [1:0] {
    DOWN,
    IDLE,
    BUSY,
    DONE
  } state_t;

  state_t state;
  logic request_seen;

  sync_2ff u_request_sync (
    .clk(core_clk),
    .d(request),
    .q(request_seen)
  );

  // four-phase handshake
  // After a reset the half stays DOWN until the fabric request is low and the
  // control has finished any access it started, so a request or an answer from
  // before the reset is never taken for a new one.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= DOWN;
      up <= 1'b0;
      acknowledge <= 1'b0;
      control_valid <= 1'b0;
    end else begin
      control_valid <= 1'b0;
      case (state)
        DOWN: begin
          if (!request_seen && !control_busy) begin
            state <= IDLE;
            up <= 1'b1;
          end
        end
        IDLE: begin
          if (request_seen) begin
            control_valid <= 1'b1;
            state <= BUSY;
          end
        end
        BUSY: begin
          if (control_response_valid) begin
            acknowledge <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, stable on the fabric side while the request is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_seen) begin
      control_address <= request_address;
      control_write <= request_write;
      control_wdata <= request_wdata;
    end
  end

  // answer fields, held until the next access
  always_ff @(posedge core_clk) begin
    if (state == BUSY && control_response_valid) begin
      response_rdata <= control_rdata;
      response_error <= control_error;
    end
  end

endmodule
