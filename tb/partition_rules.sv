// route with every low pulse of its core reset at least two cycles long
module route_reset_rule
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic req_valid,
  input  logic [VRF_BITS-1:0] req_vrf,
  input  logic [31:0] req_addr,
  input  logic [TAG_BITS-1:0] req_tag,
  output logic rsp_valid,
  output logic [TAG_BITS-1:0] rsp_tag,
  output logic rsp_hit,
  output logic [NEXTHOP_BITS-1:0] rsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  logic reset_held_n;
  logic route_rst_n;

  // A reset that the top passes on is the registered copy of a synchronized reset held for at least 16
  // fabric cycles, so a pulse of one cycle never reaches the route.
  always_ff @(posedge core_clk) begin
    reset_held_n <= core_rst_n;
  end

  assign route_rst_n = core_rst_n & reset_held_n;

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
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// lane with one configuration access open at a time
module lane_access_rule
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic in_valid,
  input  logic in_first,
  input  logic [BEAT_BITS-1:0] in_data,
  output logic in_ready,
  output logic out_valid,
  output logic [BEAT_BITS-1:0] out_data,
  output logic [RESULT_BITS-1:0] out_result,
  input  logic out_ready,
  output logic rreq_valid,
  output logic [VRF_BITS-1:0] rreq_vrf,
  output logic [31:0] rreq_addr,
  output logic [SLOT_BITS-1:0] rreq_slot,
  input  logic rreq_credit,
  input  logic rrsp_valid,
  input  logic [SLOT_BITS-1:0] rrsp_slot,
  input  logic rrsp_hit,
  input  logic [NEXTHOP_BITS-1:0] rrsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  logic access_open;
  logic access_valid;

  // The control decode sends a lane access only from its idle state and then waits for the registered
  // cfg_ack, and a core reset ends that wait, so no second cfg_valid reaches the lane before the answer.
  assign access_valid = cfg_valid & ~access_open;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || cfg_ack) begin
      access_open <= 1'b0;
    end else if (access_valid) begin
      access_open <= 1'b1;
    end
  end

  lane u_lane (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_result(out_result),
    .out_ready(out_ready),
    .rreq_valid(rreq_valid),
    .rreq_vrf(rreq_vrf),
    .rreq_addr(rreq_addr),
    .rreq_slot(rreq_slot),
    .rreq_credit(rreq_credit),
    .rrsp_valid(rrsp_valid),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(access_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// route with one configuration access open at a time, each in an empty request slot
module route_access_rule
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic req_valid,
  input  logic [VRF_BITS-1:0] req_vrf,
  input  logic [31:0] req_addr,
  input  logic [TAG_BITS-1:0] req_tag,
  output logic rsp_valid,
  output logic [TAG_BITS-1:0] rsp_tag,
  output logic rsp_hit,
  output logic [NEXTHOP_BITS-1:0] rsp_nexthop,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [PARTITION_CHAINS-1:0] scan_in,
  output logic [PARTITION_CHAINS-1:0] scan_out
);

  logic access_open;
  logic access_valid;
  logic lookup_valid;

  // The control decode waits for the registered cfg_ack before its next access, and raises the route's
  // cfg_valid only after a cycle in SLOT, in which the arbiter grants nothing, so req_valid is low beside it.
  assign access_valid = cfg_valid & ~access_open;
  assign lookup_valid = req_valid & ~access_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || cfg_ack) begin
      access_open <= 1'b0;
    end else if (access_valid) begin
      access_open <= 1'b1;
    end
  end

  route u_route (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .req_valid(lookup_valid),
    .req_vrf(req_vrf),
    .req_addr(req_addr),
    .req_tag(req_tag),
    .rsp_valid(rsp_valid),
    .rsp_tag(rsp_tag),
    .rsp_hit(rsp_hit),
    .rsp_nexthop(rsp_nexthop),
    .cfg_valid(access_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule

// AHB slave and bridge with the resets that reach them, joined as in the top
module ahb_bridge_scope
  import paddlefish_pkg::*;
#(
  parameter int ADDRESS_BITS = 4 + CFG_ADDR_BITS
) (
  input  logic fabric_clk,
  input  logic core_clk,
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
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic control_valid,
  output logic [ADDRESS_BITS-1:0] control_address,
  output logic control_write,
  output logic [31:0] control_wdata,
  input  logic control_busy,
  input  logic control_response_valid,
  input  logic [31:0] control_rdata,
  input  logic control_error
);

  logic core_rst_sync_n;
  logic top_rst_n;
  logic [LANES-1:0] lane_rst_n;
  logic route_rst_n;
  logic [LANES-1:0] lane_cleared;
  logic core_ready;
  logic fabric_rst_sync_n;
  logic ahb_rst_n;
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

  // The resets pass through the top's own synchronizers and distribution registers, so each half of the bridge
  // sees a reset only as register outputs of its own clock, never as a pulse that no edge of that clock samples.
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

endmodule
