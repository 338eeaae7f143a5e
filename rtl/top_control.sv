module top_control
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS,
  parameter int TARGETS = LANES + 1
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic rst_sync_n,
  input  logic core_ready,
  input  logic request_valid,
  input  logic [ADDRESS_BITS-1:0] request_address,
  input  logic request_write,
  input  logic [31:0] request_wdata,
  output logic busy,
  output logic response_valid,
  output logic [31:0] response_rdata,
  output logic response_error,
  output logic [TARGETS-1:0] cfg_valid,
  output logic cfg_write,
  output logic [CFG_ADDR_BITS-1:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [TARGETS-1:0] cfg_ack,
  input  logic [TARGETS-1:0][31:0] cfg_rdata,
  input  logic [TARGETS-1:0] cfg_error,
  output logic empty_slot,
  input  logic [LANES-1:0] beat_taken,
  input  logic [LANES-1:0] beat_exception
);

  localparam int ROUTE = LANES;
  localparam logic [3:0] REGION_TOP = 4'd0;
  localparam logic [3:0] REGION_ROUTE = 4'd5;

  typedef enum logic [1:0] {
    IDLE,
    SLOT,
    WAIT
  } state_t;

  state_t state;
  logic [TARGETS-1:0] target;
  logic target_ack;
  logic [31:0] target_rdata;
  logic target_error;
  logic [TARGETS-1:0] ack_seen;
  logic [TARGETS-1:0][31:0] rdata_seen;
  logic [TARGETS-1:0] error_seen;
  logic [LANES-1:0][31:0] packets;
  logic [LANES-1:0][31:0] exceptions;
  logic [3:0] region;
  logic [CFG_ADDR_BITS-1:0] offset;
  logic accepted;
  logic to_lane;
  logic to_route;
  logic to_packets;
  logic to_exceptions;
  logic [TARGETS-1:0] lane_select;
  logic [1:0] counter_lane;
  logic [31:0] counter_value;
  logic refused;

  // address decode
  assign region = request_address[ADDRESS_BITS-1 -: 4];
  assign offset = request_address[CFG_ADDR_BITS-1:0];
  assign accepted = core_ready & rst_sync_n;
  assign to_lane = region >= 4'd1 && region <= 4'(LANES);
  assign to_route = region == REGION_ROUTE;
  assign to_packets = region == REGION_TOP && offset[CFG_ADDR_BITS-1:2] == (CFG_ADDR_BITS-2)'(REG_PACKETS >> 4);
  assign to_exceptions = region == REGION_TOP && offset[CFG_ADDR_BITS-1:2] == (CFG_ADDR_BITS-2)'(REG_EXCEPTIONS >> 4);
  assign lane_select = TARGETS'(1) << (region - 4'd1);
  assign counter_lane = offset[1:0];
  assign counter_value = to_packets ? packets[counter_lane] : exceptions[counter_lane];
  assign refused = !accepted || !(to_lane || to_route || ((to_packets || to_exceptions) && !request_write));

  assign busy = state != IDLE;
  assign empty_slot = state == SLOT;

  // partition answers
  always_comb begin
    target_ack = |(ack_seen & target);
    target_rdata = '0;
    target_error = |(error_seen & target);
    for (int k = 0; k < TARGETS; k++) begin
      target_rdata = target_rdata | (rdata_seen[k] & {32{target[k]}});
    end
  end

  always_ff @(posedge core_clk) begin
    rdata_seen <= cfg_rdata;
    error_seen <= cfg_error;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= cfg_ack;
    end
  end

  // access sequence
  // A route access waits one cycle in SLOT, in which the arbiter grants no
  // lookup, so that cfg_valid reaches the route with req_valid low.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      target <= '0;
      cfg_valid <= '0;
      response_valid <= 1'b0;
    end else begin
      cfg_valid <= '0;
      response_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (request_valid) begin
            if (refused) begin
              response_valid <= 1'b1;
            end else if (to_lane) begin
              cfg_valid <= lane_select;
              target <= lane_select;
              state <= WAIT;
            end else if (to_route) begin
              target <= TARGETS'(1) << ROUTE;
              state <= SLOT;
            end else begin
              response_valid <= 1'b1;
            end
          end
        end
        SLOT: begin
          cfg_valid[ROUTE] <= rst_sync_n;
          state <= WAIT;
        end
        default: begin
          if (target_ack) begin
            response_valid <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // response and partition request fields
  always_ff @(posedge core_clk) begin
    if (state == IDLE && request_valid) begin
      cfg_write <= request_write;
      cfg_addr <= offset;
      cfg_wdata <= request_wdata;
      response_rdata <= counter_value;
      response_error <= refused;
    end else if (state == WAIT && target_ack) begin
      response_rdata <= target_rdata;
      response_error <= target_error;
    end
  end

  // egress counters
  for (genvar i = 0; i < LANES; i++) begin : g_counter
    top_event_counter u_packets (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .increment(beat_taken[i]),
      .value(packets[i])
    );

    top_event_counter u_exceptions (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .increment(beat_exception[i]),
      .value(exceptions[i])
    );
  end

endmodule
