module route_vrf
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic lookup,
  input  logic [VRF_BITS-1:0] lookup_vrf,
  input  logic access,
  input  logic write,
  input  logic [VRF_BITS-1:0] index,
  input  logic [27:0] wdata,
  output logic root_valid,
  output logic [7:0] root_base,
  output logic [NEXTHOP_BITS-1:0] root_hop,
  output logic root_hop_valid,
  output logic [27:0] entry
);

  logic table_ce;
  logic table_we;
  logic [VRF_BITS-1:0] table_addr;
  logic [27:0] table_rdata;

  // vrf address, shared with table accesses and the clear
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= lookup | access;
      table_we <= write;
    end
  end

  always_ff @(posedge core_clk) begin
    table_addr <= access ? index : lookup_vrf;
  end

  sram_64x28 u_table (
    .clk(core_clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(wdata),
    .rdata(table_rdata)
  );

  always_ff @(posedge core_clk) begin
    entry <= table_rdata;
  end

  assign root_valid = entry[VRF_VALID];
  assign root_base = entry[VRF_BASE_LSB +: 8];
  assign root_hop = entry[VRF_NEXTHOP_LSB +: NEXTHOP_BITS];
  assign root_hop_valid = entry[VRF_VALID] & entry[VRF_DEFAULT_VALID];

endmodule
