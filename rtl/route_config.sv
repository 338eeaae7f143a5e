module route_config
  import paddlefish_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  output logic clearing,
  output logic vrf_access,
  output logic vrf_write,
  output logic [VRF_BITS-1:0] vrf_index,
  output logic [27:0] vrf_wdata,
  output logic [3:0] map_access,
  output logic [3:0] map_write,
  output logic [VRF_BITS-1:0] root_node,
  output logic [VRF_BITS-1:0] op_node,
  output logic [255:0] map_wdata,
  output logic [3:0] child_access,
  output logic [3:0] child_write,
  output logic [7:0] child_entry,
  output logic [63:0] child_wdata,
  input  logic [27:0] vrf_entry,
  input  logic [3:0][255:0] map_data,
  input  logic [3:0][63:0] child_data
);

  localparam logic [4:0] LAST_AGE = 5'd24;
  // root entries, the route's fourth table
  localparam logic [1:0] ROUTE_TABLE_ROOT = 2'd3;

  logic [VRF_BITS-1:0] clear_index;

  logic port_open;
  logic port_vrf;
  logic port_root_map;
  logic port_entry_word;
  logic port_root;
  logic root_pending;

  logic request_valid;
  logic request_write;
  logic [CFG_ADDR_BITS-1:0] request_addr;
  logic request_refused;
  logic [31:0] last_word;

  logic [1:0] request_table;
  logic request_mapped;
  logic [3:0] position;
  logic [3:0] last_position;
  logic accepted;
  logic table_access;
  logic stage_write;
  logic holding_read;

  logic busy;
  logic [4:0] age;
  logic op_write;
  logic [1:0] op_table;
  logic [1:0] op_level;
  logic [7:0] op_index;
  logic finish;

  logic [4:0] capture_age;
  logic capture;
  logic holding_clk;
  logic [255:0] holding_source;
  logic [255:0] holding;
  logic [7:0][31:0] staging;

  // vrf clear after reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
    end else if (clearing) begin
      clear_index <= clear_index + 1'b1;
      clearing <= clear_index != '1;
    end
  end

  // The vrf and the level-1 bitmap are read straight from the input register, so their accesses are
  // decoded at the port to take the empty request slot itself.
  assign port_open = cfg_valid & ~clearing;
  assign port_vrf = cfg_addr[13:12] == ROUTE_TABLE_VRF && cfg_addr[11:6] == '0;
  assign port_root_map = cfg_addr[13:12] == ROUTE_TABLE_BITMAP && cfg_addr[11:9] == 3'd0;
  assign port_entry_word = cfg_write ? cfg_addr[2:0] == 3'd7 : cfg_addr[2:0] == 3'd0;
  // the last word of a root entry writes the VRF entry and its level-1 bitmap in the same slot
  assign port_root = cfg_write && cfg_addr[13:12] == ROUTE_TABLE_ROOT && cfg_addr[11:10] == 2'd0
                     && cfg_addr[3:0] == 4'd8;

  assign vrf_access = clearing | (port_open & (port_vrf | port_root));
  assign vrf_write = clearing | (port_open & ((port_vrf & cfg_write) | port_root));
  assign vrf_index = clearing ? clear_index : port_root ? cfg_addr[4 +: VRF_BITS] : cfg_addr[VRF_BITS-1:0];
  assign map_access[0] = port_open & ((port_root_map & port_entry_word) | port_root);
  assign map_write[0] = map_access[0] & cfg_write;
  assign root_node = port_root ? cfg_addr[4 +: VRF_BITS] : cfg_addr[3 +: VRF_BITS];

  // the bitmap of a root entry is all staged, its last word being the VRF entry
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      root_pending <= 1'b0;
    end else begin
      root_pending <= port_open & port_root;
    end
  end

  // request register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_refused <= clearing;
  end

  // the clear writes this word, so it stays zero until the clear ends
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_word <= '0;
    end else if (port_open && cfg_write) begin
      last_word <= cfg_wdata;
    end
  end

  // request decode
  assign request_table = request_addr[13:12];

  always_comb begin
    request_mapped = 1'b0;
    position = '0;
    last_position = '0;
    case (request_table)
      ROUTE_TABLE_VRF: begin
        request_mapped = request_addr[11:6] == '0;
      end
      ROUTE_TABLE_BITMAP: begin
        request_mapped = ~request_addr[11];
        position = {1'b0, request_addr[2:0]};
        last_position = 4'd7;
      end
      ROUTE_TABLE_CHILD: begin
        request_mapped = ~request_addr[11];
        position = {3'b000, request_addr[0]};
        last_position = 4'd1;
      end
      default: begin
        // root entries are written only, and read back through the VRF and bitmap tables
        request_mapped = request_write && request_addr[11:10] == 2'd0 && request_addr[3:0] <= 4'd8;
        position = request_addr[3:0];
        last_position = 4'd8;
      end
    endcase
  end

  assign accepted = request_valid & request_mapped & ~request_refused;
  assign table_access = accepted & (request_write ? position == last_position : position == '0);
  assign stage_write = accepted & request_write & (position != last_position);
  assign holding_read = accepted & ~request_write & (position != '0);

  // table access in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      age <= '0;
    end else if (table_access) begin
      busy <= 1'b1;
      age <= 5'd1;
    end else if (busy) begin
      busy <= ~finish;
      age <= age + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (table_access) begin
      op_write <= request_write;
      op_table <= request_table;
      op_level <= request_addr[10:9];
      op_index <= request_table == ROUTE_TABLE_BITMAP ? {2'b00, request_addr[8:3]} : request_addr[8:1];
    end
  end

  assign finish = busy && age == LAST_AGE;

  // level strobes, one cycle before the slot reaches each memory
  for (genvar level = 1; level < 4; level++) begin : g_map_strobe
    assign map_access[level] = busy && op_table == ROUTE_TABLE_BITMAP && op_level == 2'(level)
                               && age == 5'(6 * level - 1);
    assign map_write[level] = map_access[level] & op_write;
  end

  for (genvar level = 0; level < 4; level++) begin : g_child_strobe
    assign child_access[level] = busy && op_table == ROUTE_TABLE_CHILD && op_level == 2'(level)
                                 && age == 5'(6 * level + 3);
    assign child_write[level] = child_access[level] & op_write;
  end

  assign op_node = op_index[VRF_BITS-1:0];
  assign child_entry = op_index;

  // staging register
  assign vrf_wdata = last_word[27:0];
  assign child_wdata = {last_word, staging[0]};
  assign map_wdata = root_pending ? staging : {last_word, staging[6:0]};

  for (genvar word = 0; word < 8; word++) begin : g_staging
    logic staging_clk;
    logic [31:0] staged;

    clock_gate u_staging_gate (
      .clk(core_clk),
      .enable(stage_write && position == 4'(word)),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staged <= last_word;
    end

    assign staging[word] = staged;
  end

  // read-holding register
  always_comb begin
    case (op_table)
      ROUTE_TABLE_VRF: capture_age = 5'd1;
      ROUTE_TABLE_BITMAP: capture_age = 5'd6 * {3'b000, op_level} + 5'd1;
      default: capture_age = 5'd6 * {3'b000, op_level} + 5'd4;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= busy && !op_write && age == capture_age;
    end
  end

  always_comb begin
    case (op_table)
      ROUTE_TABLE_VRF: holding_source = {228'd0, vrf_entry};
      ROUTE_TABLE_BITMAP: holding_source = map_data[op_level];
      default: holding_source = {192'd0, child_data[op_level]};
    endcase
  end

  clock_gate u_holding_gate (
    .clk(core_clk),
    .enable(capture),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= holding_source;
  end

  // answer
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack <= (request_valid & ~table_access) | finish;
      cfg_error <= request_valid & ~accepted;
    end
  end

  always_ff @(posedge core_clk) begin
    if (holding_read) begin
      cfg_rdata <= holding[32 * position[2:0] +: 32];
    end else if (finish && !op_write) begin
      cfg_rdata <= holding[31:0];
    end else begin
      cfg_rdata <= '0;
    end
  end

endmodule
