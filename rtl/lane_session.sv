module lane_session
  import paddlefish_pkg::*;
#(
  parameter int WAYS = paddlefish_pkg::SESSION_WAYS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic lookup_start,
  input  logic [31:0] lookup_teid,
  input  logic lookup_kill,
  input  logic [31:0] compare_teid,
  input  logic clear_active,
  input  logic [7:0] clear_set,
  input  logic access_request,
  input  logic access_write,
  input  logic [2:0] access_way,
  input  logic [7:0] access_set,
  input  logic [63:0] access_wdata,
  output logic access_grant,
  output logic access_read_valid,
  output logic [63:0] access_rdata,
  output logic found_valid,
  output logic found_hit,
  output logic [5:0] found_list,
  output logic list_hit,
  output logic [5:0] list_index,
  output logic [1:0] list_count,
  output logic session_hit,
  output logic [2:0] session_way,
  output logic [7:0] session_set,
  output logic [1:0] session_count
);

  logic [WAYS-1:0] way_ce;
  logic [WAYS-1:0] way_we;
  logic [7:0] way_addr;
  logic [63:0] way_wdata;
  logic [63:0] way_rdata [WAYS];
  logic wdata_load;
  logic wdata_clk;

  logic read_pending;
  logic read_arriving;
  logic [2:0] read_way;

  logic fetch_valid;
  logic [7:0] fetch_set;
  logic compare_valid;
  logic [7:0] compare_set;
  logic [WAYS-1:0] way_hit;
  logic [2:0] found_way;
  logic [1:0] found_count;
  logic [7:0] list_set;
  logic [2:0] list_way;
  logic copy_pending;
  logic copy_valid;

  // port: clear, then lookups, then table accesses in the free cycles
  assign access_grant = access_request & !clear_active & !lookup_start;
  assign wdata_load = clear_active | (access_grant & access_write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_ce <= '0;
      way_we <= '0;
    end else if (clear_active) begin
      way_ce <= '1;
      way_we <= '1;
    end else if (lookup_start) begin
      way_ce <= '1;
      way_we <= '0;
    end else if (access_grant) begin
      way_ce <= WAYS'(1) << access_way;
      way_we <= access_write ? WAYS'(1) << access_way : '0;
    end else begin
      way_ce <= '0;
      way_we <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_active) begin
      way_addr <= clear_set;
    end else if (lookup_start) begin
      way_addr <= teid_hash(lookup_teid);
    end else if (access_grant) begin
      way_addr <= access_set;
    end
  end

  clock_gate u_wdata_gate (
    .clk(clk),
    .enable(wdata_load),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    way_wdata <= clear_active ? 64'd0 : access_wdata;
  end

  for (genvar w = 0; w < WAYS; w++) begin : gen_way
    sram_256x64 u_way (
      .clk(clk),
      .ce(way_ce[w]),
      .we(way_we[w]),
      .addr(way_addr),
      .wdata(way_wdata),
      .rdata(way_rdata[w])
    );
  end

  // table read data two cycles after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arriving <= 1'b0;
    end else begin
      read_pending <= access_grant & !access_write;
      read_arriving <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (access_grant) begin
      read_way <= access_way;
    end
  end

  assign access_read_valid = read_arriving;

  always_comb begin
    access_rdata = way_rdata[0];
    for (int w = 1; w < WAYS; w++) begin
      if (read_way == 3'(w)) begin
        access_rdata = way_rdata[w];
      end
    end
  end

  // lookup token: the set is fetched, then compared against the TEID in the fill register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      compare_valid <= 1'b0;
      copy_pending <= 1'b0;
      copy_valid <= 1'b0;
    end else begin
      fetch_valid <= lookup_start;
      compare_valid <= fetch_valid & !lookup_kill;
      copy_pending <= found_valid;
      copy_valid <= copy_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_start) begin
      fetch_set <= teid_hash(lookup_teid);
    end
    if (fetch_valid) begin
      compare_set <= fetch_set;
    end
  end

  // way compare on the read data, lowest way first
  for (genvar w = 0; w < WAYS; w++) begin : gen_compare
    assign way_hit[w] = way_rdata[w][SES_VALID] & (way_rdata[w][SES_TEID_LSB +: 32] == compare_teid);
  end

  always_comb begin
    found_way = 3'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        found_way = 3'(w);
      end
    end
  end

  assign found_valid = compare_valid & !lookup_kill;
  assign found_hit = way_hit != '0;

  always_comb begin
    found_list = 6'd0;
    found_count = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        found_list = way_rdata[w][SES_LIST_LSB +: 6];
        found_count = way_rdata[w][SES_COUNT_LSB +: 2];
      end
    end
  end

  // entry of the lookup, read by the rule sequencer for three more cycles
  always_ff @(posedge clk) begin
    if (found_valid) begin
      list_hit <= found_hit;
      list_index <= found_list;
      list_count <= found_count;
      list_way <= found_way;
      list_set <= compare_set;
    end
  end

  // copied two cycles later for the record, because the next lookup can overwrite the list register
  // before this header reaches its rule select
  always_ff @(posedge clk) begin
    if (copy_valid) begin
      session_hit <= list_hit;
      session_way <= list_way;
      session_set <= list_set;
      session_count <= list_count;
    end
  end

endmodule
