module lane_parse_spacing (
  input  logic core_rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [255:0] in_data,
  input  logic out_ready,
  input  logic rreq_credit,
  input  logic rrsp_valid,
  input  logic [5:0] rrsp_slot,
  input  logic rrsp_hit,
  input  logic [17:0] rrsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [1:0] scan_in
);

  // core clock, one edge in two steps of the solver
  (* gclk *) logic global_clock;
  logic core_clk = 1'b0;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge global_clock) begin
    core_clk <= !core_clk;
  end

  always_ff @(posedge core_clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  lane u_lane (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .out_ready(out_ready),
    .rreq_credit(rreq_credit),
    .rrsp_valid(rrsp_valid),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .scan_in(scan_in),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_ready(),
    .out_valid(),
    .out_data(),
    .out_result(),
    .rreq_valid(),
    .rreq_vrf(),
    .rreq_addr(),
    .rreq_slot(),
    .cfg_ack(),
    .cfg_rdata(),
    .cfg_error(),
    .scan_out()
  );

  // the lane's reset is a registered copy of core_rst_n, so the input is held low for the first two edges
  always_comb begin
    if (edges < 2'd2) begin
      assume (!core_rst_n);
    end
  end

  // once reset, parse_valid never rises in two cycles running
  logic parse_valid_last;

  always_ff @(posedge core_clk) begin
    parse_valid_last <= u_lane.parse_valid;
  end

  always_comb begin
    if (edges == 2'd3) begin
      assert (!(u_lane.parse_valid && parse_valid_last));
    end
  end

endmodule
