module paddlefish
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic in0_valid,
  input  logic in0_first,
  input  logic [BEAT_BITS-1:0] in0_data,
  output logic in0_ready,
  input  logic in1_valid,
  input  logic in1_first,
  input  logic [BEAT_BITS-1:0] in1_data,
  output logic in1_ready,
  input  logic in2_valid,
  input  logic in2_first,
  input  logic [BEAT_BITS-1:0] in2_data,
  output logic in2_ready,
  input  logic in3_valid,
  input  logic in3_first,
  input  logic [BEAT_BITS-1:0] in3_data,
  output logic in3_ready,
  output logic out0_valid,
  output logic [BEAT_BITS-1:0] out0_data,
  output logic [RESULT_BITS-1:0] out0_result,
  input  logic out0_ready,
  output logic out1_valid,
  output logic [BEAT_BITS-1:0] out1_data,
  output logic [RESULT_BITS-1:0] out1_result,
  input  logic out1_ready,
  output logic out2_valid,
  output logic [BEAT_BITS-1:0] out2_data,
  output logic [RESULT_BITS-1:0] out2_result,
  input  logic out2_ready,
  output logic out3_valid,
  output logic [BEAT_BITS-1:0] out3_data,
  output logic [RESULT_BITS-1:0] out3_result,
  input  logic out3_ready,
  input  logic ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [2:0] ahb_hburst,
  input  logic [3:0] ahb_hprot,
  input  logic ahb_hmastlock,
  input  logic ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int ADDRESS_BITS = 4 + CFG_ADDR_BITS;
  localparam int TARGETS = LANES + 1;
  localparam int ROUTE = LANES;

  // resets
  logic core_rst_sync_n;
  logic top_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic route_rst_n;
  logic [LANES-1:0] lane_cleared;
  logic core_ready;
  logic fabric_rst_sync_n;
  logic ahb_rst_n;

  // chip ports as arrays
  logic [LANES-1:0] port_in_valid;
  logic [LANES-1:0] port_in_first;
  logic [LANES-1:0][BEAT_BITS-1:0] port_in_data;
  logic [LANES-1:0] port_in_ready;
  logic [LANES-1:0] port_out_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] port_out_data;
  logic [LANES-1:0][RESULT_BITS-1:0] port_out_result;
  logic [LANES-1:0] port_out_ready;

  // lane ports
  logic [LANES-1:0] lane_in_valid;
  logic [LANES-1:0] lane_in_first;
  logic [LANES-1:0][BEAT_BITS-1:0] lane_in_data;
  logic [LANES-1:0] lane_in_ready;
  logic [LANES-1:0] lane_out_valid;
  logic [LANES-1:0][BEAT_BITS-1:0] lane_out_data;
  logic [LANES-1:0][RESULT_BITS-1:0] lane_out_result;
  logic [LANES-1:0] lane_out_ready;
  logic [LANES-1:0] rreq_valid;
  logic [LANES-1:0][VRF_BITS-1:0] rreq_vrf;
  logic [LANES-1:0][31:0] rreq_addr;
  logic [LANES-1:0][SLOT_BITS-1:0] rreq_slot;
  logic [LANES-1:0] rreq_credit;
  logic [LANES-1:0] rrsp_valid;
  logic [SLOT_BITS-1:0] rrsp_slot;
  logic rrsp_hit;
  logic [NEXTHOP_BITS-1:0] rrsp_nexthop;

  // route ports
  logic req_valid;
  logic [VRF_BITS-1:0] req_vrf;
  logic [31:0] req_addr;
  logic [TAG_BITS-1:0] req_tag;
  logic rsp_valid;
  logic [TAG_BITS-1:0] rsp_tag;
  logic rsp_hit;
  logic [NEXTHOP_BITS-1:0] rsp_nexthop;

  // configuration ports, lanes 0 to 3 then the route
  logic [TARGETS-1:0] cfg_valid;
  logic cfg_write;
  logic [CFG_ADDR_BITS-1:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [TARGETS-1:0] cfg_ack;
  logic [TARGETS-1:0][31:0] cfg_rdata;
  logic [TARGETS-1:0] cfg_error;

  // top units
  logic [LANES-1:0] makeup_hold;
  logic empty_slot;
  logic [LANES-1:0] beat_taken;
  logic [LANES-1:0] beat_exception;
  logic core_in_reset;
  logic core_ready_seen;
  logic bridge_start;
  logic [ADDRESS_BITS-1:0] bridge_address;
  logic bridge_write;
  logic [31:0] bridge_wdata;
  logic bridge_ready;
  logic bridge_down;
  logic bridge_done;
  logic [31:0] bridge_rdata;
  logic bridge_error;
  logic control_valid;
  logic [ADDRESS_BITS-1:0] control_address;
  logic control_write;
  logic [31:0] control_wdata;
  logic control_busy;
  logic control_response_valid;
  logic [31:0] control_rdata;
  logic control_error;

  // chip ports
  assign port_in_valid[0] = in0_valid;
  assign port_in_first[0] = in0_first;
  assign port_in_data[0] = in0_data;
  assign in0_ready = port_in_ready[0];
  assign out0_valid = port_out_valid[0];
  assign out0_data = port_out_data[0];
  assign out0_result = port_out_result[0];
  assign port_out_ready[0] = out0_ready;

  assign port_in_valid[1] = in1_valid;
  assign port_in_first[1] = in1_first;
  assign port_in_data[1] = in1_data;
  assign in1_ready = port_in_ready[1];
  assign out1_valid = port_out_valid[1];
  assign out1_data = port_out_data[1];
  assign out1_result = port_out_result[1];
  assign port_out_ready[1] = out1_ready;

  assign port_in_valid[2] = in2_valid;
  assign port_in_first[2] = in2_first;
  assign port_in_data[2] = in2_data;
  assign in2_ready = port_in_ready[2];
  assign out2_valid = port_out_valid[2];
  assign out2_data = port_out_data[2];
  assign out2_result = port_out_result[2];
  assign port_out_ready[2] = out2_ready;

  assign port_in_valid[3] = in3_valid;
  assign port_in_first[3] = in3_first;
  assign port_in_data[3] = in3_data;
  assign in3_ready = port_in_ready[3];
  assign out3_valid = port_out_valid[3];
  assign out3_data = port_out_data[3];
  assign out3_result = port_out_result[3];
  assign port_out_ready[3] = out3_ready;

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:SCAN_CHAINS-2] = 2'b00;

  // resets
  top_reset u_reset (
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .lane_in_ready(lane_in_ready),
    .core_rst_sync_n(core_rst_sync_n),
    .top_rst_n(top_rst_n),
    .lane_rst_n(lane_rst_n),
    .route_rst_n(route_rst_n),
    .lane_cleared(lane_cleared),
    .core_ready(core_ready),
    .fabric_rst_sync_n(fabric_rst_sync_n),
    .ahb_rst_n(ahb_rst_n)
  );

  // port registers
  for (genvar i = 0; i < LANES; i++) begin : g_port
    top_ingress_port u_ingress (
      .core_clk(core_clk),
      .rst_n(top_rst_n),
      .rst_sync_n(core_rst_sync_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .lane_cleared(lane_cleared[i]),
      .hold_request(makeup_hold[i]),
      .port_valid(port_in_valid[i]),
      .port_first(port_in_first[i]),
      .port_data(port_in_data[i]),
      .port_ready(port_in_ready[i]),
      .lane_valid(lane_in_valid[i]),
      .lane_first(lane_in_first[i]),
      .lane_data(lane_in_data[i]),
      .lane_ready(lane_in_ready[i])
    );

    top_egress_port u_egress (
      .core_clk(core_clk),
      .rst_n(top_rst_n),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .lane_cleared(lane_cleared[i]),
      .lane_valid(lane_out_valid[i]),
      .lane_data(lane_out_data[i]),
      .lane_result(lane_out_result[i]),
      .lane_ready(lane_out_ready[i]),
      .port_valid(port_out_valid[i]),
      .port_data(port_out_data[i]),
      .port_result(port_out_result[i]),
      .port_ready(port_out_ready[i]),
      .beat_taken(beat_taken[i]),
      .beat_exception(beat_exception[i])
    );
  end

  // route requests and responses
  top_arbiter u_arbiter (
    .core_clk(core_clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .lane_cleared(lane_cleared),
    .rreq_valid(rreq_valid),
    .rreq_vrf(rreq_vrf),
    .rreq_addr(rreq_addr),
    .rreq_slot(rreq_slot),
    .rreq_credit(rreq_credit),
    .empty_slot(empty_slot),
    .makeup_hold(makeup_hold),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag)
  );

  top_steering u_steering (
    .core_clk(core_clk),
    .rst_n(top_rst_n),
    .lane_cleared(lane_cleared),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_nexthop(rsp_nexthop),
    .rrsp_valid(rrsp_valid),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop)
  );

  // register access
  top_ahb #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_ahb (
    .fabric_clk(fabric_clk),
    .rst_n(ahb_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .core_in_reset(core_in_reset),
    .core_ready_seen(core_ready_seen),
    .bridge_start(bridge_start),
    .bridge_address(bridge_address),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_ready(bridge_ready),
    .bridge_down(bridge_down),
    .bridge_done(bridge_done),
    .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error)
  );

  top_bridge #(
    .ADDRESS_BITS(ADDRESS_BITS)
  ) u_bridge (
    .fabric_clk(fabric_clk),
    .core_clk(core_clk),
    .ahb_rst_n(ahb_rst_n),
    .fabric_rst_sync_n(fabric_rst_sync_n),
    .top_rst_n(top_rst_n),
    .core_rst_sync_n(core_rst_sync_n),
    .core_ready(core_ready),
    .core_in_reset(core_in_reset),
    .core_ready_seen(core_ready_seen),
    .start(bridge_start),
    .start_address(bridge_address),
    .start_write(bridge_write),
    .start_wdata(bridge_wdata),
    .ready(bridge_ready),
    .down(bridge_down),
    .done(bridge_done),
    .done_rdata(bridge_rdata),
    .done_error(bridge_error),
    .control_valid(control_valid),
    .control_address(control_address),
    .control_write(control_write),
    .control_wdata(control_wdata),
    .control_busy(control_busy),
    .control_response_valid(control_response_valid),
    .control_rdata(control_rdata),
    .control_error(control_error)
  );

  top_control #(
    .ADDRESS_BITS(ADDRESS_BITS),
    .TARGETS(TARGETS)
  ) u_control (
    .core_clk(core_clk),
    .rst_n(top_rst_n),
    .rst_sync_n(core_rst_sync_n),
    .core_ready(core_ready),
    .request_valid(control_valid),
    .request_address(control_address),
    .request_write(control_write),
    .request_wdata(control_wdata),
    .busy(control_busy),
    .response_valid(control_response_valid),
    .response_rdata(control_rdata),
    .response_error(control_error),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .empty_slot(empty_slot),
    .beat_taken(beat_taken),
    .beat_exception(beat_exception)
  );

  // partitions
  lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[0]),
    .in_valid(lane_in_valid[0]),
    .in_first(lane_in_first[0]),
    .in_data(lane_in_data[0]),
    .in_ready(lane_in_ready[0]),
    .out_valid(lane_out_valid[0]),
    .out_data(lane_out_data[0]),
    .out_result(lane_out_result[0]),
    .out_ready(lane_out_ready[0]),
    .rreq_valid(rreq_valid[0]),
    .rreq_vrf(rreq_vrf[0]),
    .rreq_addr(rreq_addr[0]),
    .rreq_slot(rreq_slot[0]),
    .rreq_credit(rreq_credit[0]),
    .rrsp_valid(rrsp_valid[0]),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_error(cfg_error[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[1]),
    .in_valid(lane_in_valid[1]),
    .in_first(lane_in_first[1]),
    .in_data(lane_in_data[1]),
    .in_ready(lane_in_ready[1]),
    .out_valid(lane_out_valid[1]),
    .out_data(lane_out_data[1]),
    .out_result(lane_out_result[1]),
    .out_ready(lane_out_ready[1]),
    .rreq_valid(rreq_valid[1]),
    .rreq_vrf(rreq_vrf[1]),
    .rreq_addr(rreq_addr[1]),
    .rreq_slot(rreq_slot[1]),
    .rreq_credit(rreq_credit[1]),
    .rrsp_valid(rrsp_valid[1]),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_error(cfg_error[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[2]),
    .in_valid(lane_in_valid[2]),
    .in_first(lane_in_first[2]),
    .in_data(lane_in_data[2]),
    .in_ready(lane_in_ready[2]),
    .out_valid(lane_out_valid[2]),
    .out_data(lane_out_data[2]),
    .out_result(lane_out_result[2]),
    .out_ready(lane_out_ready[2]),
    .rreq_valid(rreq_valid[2]),
    .rreq_vrf(rreq_vrf[2]),
    .rreq_addr(rreq_addr[2]),
    .rreq_slot(rreq_slot[2]),
    .rreq_credit(rreq_credit[2]),
    .rrsp_valid(rrsp_valid[2]),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_error(cfg_error[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(lane_rst_n[3]),
    .in_valid(lane_in_valid[3]),
    .in_first(lane_in_first[3]),
    .in_data(lane_in_data[3]),
    .in_ready(lane_in_ready[3]),
    .out_valid(lane_out_valid[3]),
    .out_data(lane_out_data[3]),
    .out_result(lane_out_result[3]),
    .out_ready(lane_out_ready[3]),
    .rreq_valid(rreq_valid[3]),
    .rreq_vrf(rreq_vrf[3]),
    .rreq_addr(rreq_addr[3]),
    .rreq_slot(rreq_slot[3]),
    .rreq_credit(rreq_credit[3]),
    .rrsp_valid(rrsp_valid[3]),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_error(cfg_error[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  route u_route (
    .core_clk(core_clk),
    .core_rst_n(route_rst_n),
    .req_valid(req_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_nexthop(rsp_nexthop),
    .cfg_valid(cfg_valid[ROUTE]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[ROUTE]),
    .cfg_rdata(cfg_rdata[ROUTE]),
    .cfg_error(cfg_error[ROUTE]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

endmodule
