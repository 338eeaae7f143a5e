module route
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

  localparam int LATENCY = 24;

  logic clearing;
  logic lookup;
  logic vrf_access;
  logic vrf_write;
  logic [VRF_BITS-1:0] vrf_index;
  logic [27:0] vrf_wdata;
  logic [27:0] vrf_entry;
  logic [3:0] map_access;
  logic [3:0] map_write;
  logic [VRF_BITS-1:0] root_node;
  logic [VRF_BITS-1:0] op_node;
  logic [255:0] map_wdata;
  logic [3:0] child_access;
  logic [3:0] child_write;
  logic [7:0] child_entry;
  logic [63:0] child_wdata;
  logic [3:0][255:0] map_data;
  logic [3:0][63:0] child_data;

  logic root_valid;
  logic [7:0] root_base;
  logic [NEXTHOP_BITS-1:0] root_hop;
  logic root_hop_valid;

  logic [7:0] level_byte [2:4];
  logic level_active [1:3];
  logic [VRF_BITS-1:0] level_node [1:3];
  logic [7:0] level_base [1:3];
  logic [NEXTHOP_BITS-1:0] level_hop [1:4];
  logic level_hop_valid [1:4];

  logic [LATENCY-1:0] valid_line;

  assign scan_out = '0;

  logic port_req_valid;
  logic [VRF_BITS-1:0] port_req_vrf;
  logic [31:0] port_req_addr;
  logic [TAG_BITS-1:0] port_req_tag;
  logic port_cfg_valid;
  logic port_cfg_write;
  logic [CFG_ADDR_BITS-1:0] port_cfg_addr;
  logic [31:0] port_cfg_wdata;

  // port registers, so that no logic sits between the partition edge and a flop
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_req_valid <= 1'b0;
      port_cfg_valid <= 1'b0;
    end else begin
      port_req_valid <= req_valid;
      port_cfg_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    port_req_vrf <= req_vrf;
    port_req_addr <= req_addr;
    port_req_tag <= req_tag;
    port_cfg_write <= cfg_write;
    port_cfg_addr <= cfg_addr;
    port_cfg_wdata <= cfg_wdata;
  end

  route_config u_config (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .cfg_valid(port_cfg_valid),
    .cfg_write(port_cfg_write),
    .cfg_addr(port_cfg_addr),
    .cfg_wdata(port_cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .clearing(clearing),
    .vrf_access(vrf_access),
    .vrf_write(vrf_write),
    .vrf_index(vrf_index),
    .vrf_wdata(vrf_wdata),
    .map_access(map_access),
    .map_write(map_write),
    .root_node(root_node),
    .op_node(op_node),
    .map_wdata(map_wdata),
    .child_access(child_access),
    .child_write(child_write),
    .child_entry(child_entry),
    .child_wdata(child_wdata),
    .vrf_entry(vrf_entry),
    .map_data(map_data),
    .child_data(child_data)
  );

  // a lookup during the clear finds no vrf and answers a miss
  assign lookup = port_req_valid & ~clearing;

  route_vrf u_vrf (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lookup(lookup),
    .lookup_vrf(port_req_vrf),
    .access(vrf_access),
    .write(vrf_write),
    .index(vrf_index),
    .wdata(vrf_wdata),
    .root_valid(root_valid),
    .root_base(root_base),
    .root_hop(root_hop),
    .root_hop_valid(root_hop_valid),
    .entry(vrf_entry)
  );

  // address bytes wait for their level
  route_delay #(.WIDTH(8), .DEPTH(6)) u_byte2_delay (
    .clk(core_clk),
    .d(port_req_addr[23:16]),
    .q(level_byte[2])
  );

  route_delay #(.WIDTH(8), .DEPTH(12)) u_byte3_delay (
    .clk(core_clk),
    .d(port_req_addr[15:8]),
    .q(level_byte[3])
  );

  route_delay #(.WIDTH(8), .DEPTH(18)) u_byte4_delay (
    .clk(core_clk),
    .d(port_req_addr[7:0]),
    .q(level_byte[4])
  );

  // level 1 reads its root node at the vrf index and takes the vrf entry two cycles later
  route_level #(.LEVEL(1)) u_level1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_active(lookup),
    .in_node(port_req_vrf),
    .in_byte(port_req_addr[31:24]),
    .in_root_valid(root_valid),
    .in_base(root_base),
    .in_hop(root_hop),
    .in_hop_valid(root_hop_valid),
    .map_access(map_access[0]),
    .map_write(map_write[0]),
    .map_node(root_node),
    .map_wdata(map_wdata),
    .child_access(child_access[0]),
    .child_write(child_write[0]),
    .child_entry(child_entry),
    .child_wdata(child_wdata),
    .next_active(level_active[1]),
    .next_node(level_node[1]),
    .next_base(level_base[1]),
    .next_hop(level_hop[1]),
    .next_hop_valid(level_hop_valid[1]),
    .map_data(map_data[0]),
    .child_data(child_data[0])
  );

  route_level #(.LEVEL(2)) u_level2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_active(level_active[1]),
    .in_node(level_node[1]),
    .in_byte(level_byte[2]),
    .in_root_valid(1'b1),
    .in_base(level_base[1]),
    .in_hop(level_hop[1]),
    .in_hop_valid(level_hop_valid[1]),
    .map_access(map_access[1]),
    .map_write(map_write[1]),
    .map_node(op_node),
    .map_wdata(map_wdata),
    .child_access(child_access[1]),
    .child_write(child_write[1]),
    .child_entry(child_entry),
    .child_wdata(child_wdata),
    .next_active(level_active[2]),
    .next_node(level_node[2]),
    .next_base(level_base[2]),
    .next_hop(level_hop[2]),
    .next_hop_valid(level_hop_valid[2]),
    .map_data(map_data[1]),
    .child_data(child_data[1])
  );

  route_level #(.LEVEL(3)) u_level3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_active(level_active[2]),
    .in_node(level_node[2]),
    .in_byte(level_byte[3]),
    .in_root_valid(1'b1),
    .in_base(level_base[2]),
    .in_hop(level_hop[2]),
    .in_hop_valid(level_hop_valid[2]),
    .map_access(map_access[2]),
    .map_write(map_write[2]),
    .map_node(op_node),
    .map_wdata(map_wdata),
    .child_access(child_access[2]),
    .child_write(child_write[2]),
    .child_entry(child_entry),
    .child_wdata(child_wdata),
    .next_active(level_active[3]),
    .next_node(level_node[3]),
    .next_base(level_base[3]),
    .next_hop(level_hop[3]),
    .next_hop_valid(level_hop_valid[3]),
    .map_data(map_data[2]),
    .child_data(child_data[2])
  );

  // the last level has no next node
  route_level #(.LEVEL(4)) u_level4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .in_active(level_active[3]),
    .in_node(level_node[3]),
    .in_byte(level_byte[4]),
    .in_root_valid(1'b1),
    .in_base(level_base[3]),
    .in_hop(level_hop[3]),
    .in_hop_valid(level_hop_valid[3]),
    .map_access(map_access[3]),
    .map_write(map_write[3]),
    .map_node(op_node),
    .map_wdata(map_wdata),
    .child_access(child_access[3]),
    .child_write(child_write[3]),
    .child_entry(child_entry),
    .child_wdata(child_wdata),
    .next_active(),
    .next_node(),
    .next_base(),
    .next_hop(level_hop[4]),
    .next_hop_valid(level_hop_valid[4]),
    .map_data(map_data[3]),
    .child_data(child_data[3])
  );

  // response
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_line <= '0;
      rsp_valid <= 1'b0;
      rsp_hit <= 1'b0;
    end else begin
      valid_line <= {valid_line[LATENCY-2:0], port_req_valid};
      rsp_valid <= valid_line[LATENCY-1];
      rsp_hit <= level_hop_valid[4];
    end
  end

  always_ff @(posedge core_clk) begin
    rsp_nexthop <= level_hop[4];
  end

  route_delay #(.WIDTH(TAG_BITS), .DEPTH(LATENCY + 1)) u_tag_delay (
    .clk(core_clk),
    .d(port_req_tag),
    .q(rsp_tag)
  );

endmodule
