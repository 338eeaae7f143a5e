module bridge_miter
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS,
  parameter int FABRIC_MIN_CORE_EDGES = 1,
  parameter int RESET_CYCLES = 16
) (
  input  logic core_rise,
  input  logic fabric_rise,
  input  logic core_rst_n,
  input  logic fabric_rst_n,
  input  logic [LANES-1:0] lane_in_ready,
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  input  logic control_busy,
  input  logic control_response_valid,
  input  logic [31:0] control_rdata,
  input  logic control_error
);

  localparam int OUTPUT_BITS = 1 + 1 + 32 + 1 + ADDRESS_BITS + 1 + 32;

  // Both clocks are registers of the solver's step. Each rises where its input allows it and falls in the next step,
  // since every flop of the scope takes the rising edge alone; the rules below set how the edges interleave.
  (* gclk *) logic global_clock;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic started = 1'b0;
  logic core_rises;
  logic fabric_rises;

  assign core_rises = core_rise && !core_clk;
  assign fabric_rises = fabric_rise && !fabric_clk;

  always_ff @(posedge global_clock) begin
    core_clk <= core_rises;
    fabric_clk <= fabric_rises;
    started <= 1'b1;
  end

  // core edges in each fabric period
  // A core edge in the same step as a fabric edge counts in the period that this fabric edge ends.
  logic [1:0] core_edges = 2'd0;
  logic [2:0] period_edges;

  assign period_edges = 3'(core_edges) + 3'(core_rises);

  always_ff @(posedge global_clock) begin
    if (fabric_rises) begin
      core_edges <= 2'd0;
    end else begin
      core_edges <= period_edges > 3'd3 ? 2'd3 : period_edges[1:0];
    end
  end

  // At 1.0 GHz against 500 MHz a fabric period holds two core edges, and one where the asynchronous edges drift past
  // each other; the rule takes the one alone and sets no upper bound, so the fabric clock may also stop.
  always_comb begin
    if (fabric_rises) begin
      assume (period_edges >= 3'(FABRIC_MIN_CORE_EDGES));
    end
  end

  // fabric edges in each low run of a reset
  logic [4:0] core_reset_cycles = 5'd0;
  logic [4:0] fabric_reset_cycles = 5'd0;
  logic core_rst_before = 1'b0;
  logic fabric_rst_before = 1'b0;

  always_ff @(posedge global_clock) begin
    core_rst_before <= core_rst_n;
    fabric_rst_before <= fabric_rst_n;
    if (core_rst_n) begin
      core_reset_cycles <= 5'd0;
    end else if (fabric_rises && core_reset_cycles != 5'(RESET_CYCLES)) begin
      core_reset_cycles <= core_reset_cycles + 5'd1;
    end
    if (fabric_rst_n) begin
      fabric_reset_cycles <= 5'd0;
    end else if (fabric_rises && fabric_reset_cycles != 5'(RESET_CYCLES)) begin
      fabric_reset_cycles <= fabric_reset_cycles + 5'd1;
    end
  end

  // both resets low at power-up; each rises only after 16 fabric edges have taken it low, with the core clock running
  // by the rule above, and falls at any step
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
      assume (!fabric_rst_n);
    end
    if (core_rst_n && !core_rst_before) begin
      assume (core_reset_cycles == 5'(RESET_CYCLES));
    end
    if (fabric_rst_n && !fabric_rst_before) begin
      assume (fabric_reset_cycles == 5'(RESET_CYCLES));
    end
  end

  // The AHB, control and lane inputs are free in every step: the slave relies on no AHB-Lite rule, and the control
  // side may answer without a request.
  logic [OUTPUT_BITS-1:0] reference_out;
  logic [OUTPUT_BITS-1:0] mutant_out;

  ahb_bridge_scope #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_reference (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .lane_in_ready(lane_in_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(reference_out[0]),
    .ahb_hresp(reference_out[1]),
    .ahb_hrdata(reference_out[33:2]),
    .control_valid(reference_out[34]),
    .control_address(reference_out[ADDRESS_BITS+34:35]),
    .control_write(reference_out[ADDRESS_BITS+35]),
    .control_wdata(reference_out[OUTPUT_BITS-1 -: 32]),
    .control_busy(control_busy),
    .control_response_valid(control_response_valid),
    .control_rdata(control_rdata),
    .control_error(control_error)
  );

  ahb_bridge_scope_mutant #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_mutant (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .lane_in_ready(lane_in_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(mutant_out[0]),
    .ahb_hresp(mutant_out[1]),
    .ahb_hrdata(mutant_out[33:2]),
    .control_valid(mutant_out[34]),
    .control_address(mutant_out[ADDRESS_BITS+34:35]),
    .control_write(mutant_out[ADDRESS_BITS+35]),
    .control_wdata(mutant_out[OUTPUT_BITS-1 -: 32]),
    .control_busy(control_busy),
    .control_response_valid(control_response_valid),
    .control_rdata(control_rdata),
    .control_error(control_error)
  );

  // The scope powers up with its reset synchronizers and distribution registers low, as a reset that has reached
  // them leaves them. The specification gives no outputs before a reset has acted, and without this the free
  // power-up state would run through a few edges of the mutated logic before the reset arrives.
  always_comb begin
    if (!started) begin
      assume (!u_reference.u_reset.u_core_sync.first_stage);
      assume (!u_reference.u_reset.core_rst_sync_n);
      assume (!u_reference.u_reset.top_rst_n);
      assume (!u_reference.u_reset.u_fabric_sync.first_stage);
      assume (!u_reference.u_reset.fabric_rst_sync_n);
      assume (!u_reference.u_reset.ahb_rst_n);
      assume (!u_reference.u_bridge.u_core_reset_sync.first_stage);
      assume (!u_reference.u_bridge.core_rst_in_fabric_n);
      assume (!u_reference.u_bridge.u_fabric_reset_sync.first_stage);
      assume (!u_reference.u_bridge.fabric_rst_in_core_n);
    end
  end

  // every output in every step
  always_comb begin
    assert (mutant_out == reference_out);
  end

endmodule
