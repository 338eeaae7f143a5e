module route_level
  import paddlefish_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic in_active,
  input  logic [VRF_BITS-1:0] in_node,
  input  logic [7:0] in_byte,
  input  logic in_root_valid,
  input  logic [7:0] in_base,
  input  logic [NEXTHOP_BITS-1:0] in_hop,
  input  logic in_hop_valid,
  input  logic map_access,
  input  logic map_write,
  input  logic [VRF_BITS-1:0] map_node,
  input  logic [255:0] map_wdata,
  input  logic child_access,
  input  logic child_write,
  input  logic [7:0] child_entry,
  input  logic [63:0] child_wdata,
  output logic next_active,
  output logic [VRF_BITS-1:0] next_node,
  output logic [7:0] next_base,
  output logic [NEXTHOP_BITS-1:0] next_hop,
  output logic next_hop_valid,
  output logic [255:0] map_data,
  output logic [63:0] child_data
);

  localparam int GROUP_BITS = 16;
  localparam int GROUP_SHIFT = 4;
  localparam int GROUPS = 256 / GROUP_BITS;
  localparam int COUNT_BITS = GROUP_SHIFT + 1;

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [GROUP_BITS-1:0] bits);
    count_ones = '0;
    for (int i = 0; i < GROUP_BITS; i++) begin
      count_ones = count_ones + COUNT_BITS'(bits[i]);
    end
  endfunction

  logic map_ce;
  logic map_we;
  logic [VRF_BITS-1:0] map_addr;
  logic [255:0] map_rdata;
  logic active_s0;
  logic [7:0] byte_s0;

  logic map_load_s1;
  logic active_s1;
  logic [7:0] byte_s1;

  logic map_clk;
  logic [255:0] map_s2;
  logic active_s2;
  logic [7:0] byte_s2;
  logic [7:0] base_s2;
  logic [NEXTHOP_BITS-1:0] hop_s2;
  logic hop_valid_s2;

  logic [GROUPS-1:0] group_below_s2;
  logic [GROUPS-1:0] group_equal_s2;
  logic [GROUP_BITS-1:0] inner_below_s2;
  logic [255:0] below_bits;

  logic count_clk;
  logic [COUNT_BITS-1:0] partial_s3 [GROUPS];
  logic hit_s3;
  logic active_s3;
  logic [7:0] base_s3;
  logic [NEXTHOP_BITS-1:0] hop_s3;
  logic hop_valid_s3;

  logic [7:0] child_index;
  logic child_ce;
  logic child_we;
  logic [7:0] child_addr;
  logic [63:0] child_rdata;
  logic walk_s4;
  logic [NEXTHOP_BITS-1:0] hop_s4;
  logic hop_valid_s4;

  logic walk_s5;
  logic [NEXTHOP_BITS-1:0] hop_s5;
  logic hop_valid_s5;
  logic take_hop;

  // bitmap address, shared with table accesses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
      active_s0 <= 1'b0;
    end else begin
      map_ce <= in_active | map_access;
      map_we <= map_write;
      active_s0 <= in_active;
    end
  end

  always_ff @(posedge core_clk) begin
    map_addr <= map_access ? map_node : in_node;
    byte_s0 <= in_byte;
  end

  sram_64x256 u_bitmap (
    .clk(core_clk),
    .ce(map_ce),
    .we(map_we),
    .addr(map_addr),
    .wdata(map_wdata),
    .rdata(map_rdata)
  );

  // bitmap read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      map_load_s1 <= 1'b0;
      active_s1 <= 1'b0;
      active_s2 <= 1'b0;
    end else begin
      map_load_s1 <= map_ce & ~map_we;
      active_s1 <= active_s0;
      active_s2 <= active_s1;
    end
  end

  always_ff @(posedge core_clk) begin
    byte_s1 <= byte_s0;
    byte_s2 <= byte_s1;
  end

  // mask of the bits below the address byte, decoded while the bitmap is read
  always_ff @(posedge core_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_below_s2[g] <= byte_s1[7:GROUP_SHIFT] > (8 - GROUP_SHIFT)'(g);
      group_equal_s2[g] <= byte_s1[7:GROUP_SHIFT] == (8 - GROUP_SHIFT)'(g);
    end
    for (int j = 0; j < GROUP_BITS; j++) begin
      inner_below_s2[j] <= byte_s1[GROUP_SHIFT-1:0] > GROUP_SHIFT'(j);
    end
  end

  clock_gate u_map_gate (
    .clk(core_clk),
    .enable(map_load_s1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_s2 <= map_rdata;
  end

  assign map_data = map_s2;

  // node state, from the vrf entry on level 1
  if (LEVEL == 1) begin : g_root
    assign hop_valid_s2 = active_s2 & in_hop_valid;
    assign hop_s2 = hop_valid_s2 ? in_hop : '0;
    assign base_s2 = in_base;
  end else begin : g_carry
    logic [7:0] base_s0;
    logic [7:0] base_s1;
    logic [7:0] base_s2_reg;
    logic [NEXTHOP_BITS-1:0] hop_s0;
    logic [NEXTHOP_BITS-1:0] hop_s1;
    logic [NEXTHOP_BITS-1:0] hop_s2_reg;
    logic hop_valid_s0;
    logic hop_valid_s1;
    logic hop_valid_s2_reg;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        hop_valid_s0 <= 1'b0;
        hop_valid_s1 <= 1'b0;
        hop_valid_s2_reg <= 1'b0;
      end else begin
        hop_valid_s0 <= in_hop_valid;
        hop_valid_s1 <= hop_valid_s0;
        hop_valid_s2_reg <= hop_valid_s1;
      end
    end

    always_ff @(posedge core_clk) begin
      base_s0 <= in_base;
      base_s1 <= base_s0;
      base_s2_reg <= base_s1;
      hop_s0 <= in_hop;
      hop_s1 <= hop_s0;
      hop_s2_reg <= hop_s1;
    end

    assign base_s2 = base_s2_reg;
    assign hop_s2 = hop_s2_reg;
    assign hop_valid_s2 = hop_valid_s2_reg;
  end

  // bits below the address byte
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      below_bits[g*GROUP_BITS +: GROUP_BITS] = map_s2[g*GROUP_BITS +: GROUP_BITS]
                                             & ({GROUP_BITS{group_below_s2[g]}}
                                               | ({GROUP_BITS{group_equal_s2[g]}} & inner_below_s2));
    end
  end

  // first count cycle, one partial count per group
  clock_gate u_count_gate (
    .clk(core_clk),
    .enable(active_s2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial_s3[g] <= count_ones(below_bits[g*GROUP_BITS +: GROUP_BITS]);
    end
    hit_s3 <= map_s2[byte_s2];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active_s3 <= 1'b0;
      hop_valid_s3 <= 1'b0;
    end else begin
      active_s3 <= active_s2 & in_root_valid;
      hop_valid_s3 <= hop_valid_s2;
    end
  end

  always_ff @(posedge core_clk) begin
    base_s3 <= base_s2;
    hop_s3 <= hop_s2;
  end

  // second count cycle, sum and child base
  always_comb begin
    child_index = base_s3;
    for (int g = 0; g < GROUPS; g++) begin
      child_index = child_index + 8'(partial_s3[g]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      child_ce <= 1'b0;
      child_we <= 1'b0;
      walk_s4 <= 1'b0;
      hop_valid_s4 <= 1'b0;
    end else begin
      child_ce <= (active_s3 & hit_s3) | child_access;
      child_we <= child_write;
      walk_s4 <= active_s3 & hit_s3;
      hop_valid_s4 <= hop_valid_s3;
    end
  end

  always_ff @(posedge core_clk) begin
    child_addr <= child_access ? child_entry : child_index;
    hop_s4 <= hop_s3;
  end

  sram_256x64 u_child (
    .clk(core_clk),
    .ce(child_ce),
    .we(child_we),
    .addr(child_addr),
    .wdata(child_wdata),
    .rdata(child_rdata)
  );

  // child read
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      walk_s5 <= 1'b0;
      hop_valid_s5 <= 1'b0;
    end else begin
      walk_s5 <= walk_s4;
      hop_valid_s5 <= hop_valid_s4;
    end
  end

  always_ff @(posedge core_clk) begin
    hop_s5 <= hop_s4;
  end

  assign child_data = child_rdata;

  // next node select
  assign take_hop = walk_s5 & child_rdata[CHILD_NEXTHOP_VALID];
  assign next_hop_valid = hop_valid_s5 | take_hop;
  assign next_hop = take_hop ? child_rdata[CHILD_NEXTHOP_LSB +: NEXTHOP_BITS] : hop_s5;
  assign next_active = walk_s5 & child_rdata[CHILD_NODE_VALID];
  assign next_node = child_rdata[CHILD_NODE_LSB +: VRF_BITS];
  assign next_base = child_rdata[CHILD_BASE_LSB +: 8];

endmodule
