module top_ahb
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS
) (
  input  logic fabric_clk,
  input  logic rst_n,
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic core_in_reset,
  input  logic core_ready_seen,
  output logic bridge_start,
  output logic [ADDRESS_BITS-1:0] bridge_address,
  output logic bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic bridge_ready,
  input  logic bridge_down,
  input  logic bridge_done,
  input  logic [31:0] bridge_rdata,
  input  logic bridge_error
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [2:0] {
    WAKE,
    READY,
    LOCAL,
    FORWARD,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  logic take;
  logic misformed;
  logic local_register;
  logic status_selected;
  logic [31:0] local_rdata;

  // address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1] & ahb_hreadyout;
  assign misformed = ahb_hsize != SIZE_WORD || ahb_haddr[1:0] != 2'd0 || ahb_haddr[31:20] != 12'd0;
  assign local_register = ahb_haddr[19:12] == 8'd0 && (ahb_haddr[11:0] == REG_ID || ahb_haddr[11:0] == REG_STATUS);
  assign local_rdata = status_selected ? {31'd0, core_ready_seen} : ID_VALUE;

  // write data is on the bus in the data phase, held through its wait states
  assign bridge_start = state == FORWARD && bridge_ready;
  assign bridge_wdata = ahb_hwdata;

  // responses
  // After a fabric reset the slave stays in WAKE with HREADYOUT low until the
  // bridge is up, or the core is itself in reset, and then ends the data phase
  // that the reset cut off with an ERROR.
  always_ff @(posedge fabric_clk) begin
    if (!rst_n) begin
      state <= WAKE;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        WAKE: begin
          if (bridge_ready || core_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end
        LOCAL: begin
          state <= READY;
          ahb_hreadyout <= 1'b1;
        end
        FORWARD: begin
          if (bridge_down) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (bridge_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (bridge_done && bridge_error) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (bridge_done) begin
            state <= READY;
            ahb_hreadyout <= 1'b1;
          end else if (bridge_down) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          ahb_hresp <= 1'b0;
          if (!take) begin
            state <= READY;
          end else if (misformed || (local_register && ahb_hwrite)) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (local_register) begin
            state <= LOCAL;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= FORWARD;
            ahb_hreadyout <= 1'b0;
          end
        end
      endcase
    end
  end

  // transfer fields and read data
  always_ff @(posedge fabric_clk) begin
    if (take) begin
      bridge_address <= ahb_haddr[ADDRESS_BITS+1:2];
      bridge_write <= ahb_hwrite;
      status_selected <= ahb_haddr[11:0] == REG_STATUS;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state == LOCAL) begin
      ahb_hrdata <= local_rdata;
    end else if (state == WAIT && bridge_done) begin
      ahb_hrdata <= bridge_rdata;
    end
  end

endmodule
