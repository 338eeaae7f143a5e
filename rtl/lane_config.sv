module lane_config
  import paddlefish_pkg::*;
#(
  parameter int WAYS = paddlefish_pkg::SESSION_WAYS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic cfg_valid,
  input  logic cfg_write,
  input  logic [13:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic cfg_error,
  output logic clear_active,
  output logic [7:0] clear_set,
  output logic table_hold,
  output logic session_request,
  output logic session_write,
  output logic [2:0] session_way,
  output logic [7:0] session_set,
  output logic [63:0] session_wdata,
  input  logic session_grant,
  input  logic session_read_valid,
  input  logic [63:0] session_rdata,
  output logic rule_request,
  output logic rule_write,
  output logic [7:0] rule_index,
  output logic [127:0] rule_wdata,
  input  logic rule_grant,
  input  logic rule_read_valid,
  input  logic [127:0] rule_rdata
);

  logic request_valid;
  logic request_write;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;

  logic session_entry;
  logic rule_entry;
  logic mapped;
  logic [1:0] word;
  logic [1:0] last_word;
  logic table_access;
  logic refused;
  logic respond_now;

  logic access_write;
  logic [31:0] access_wdata;
  logic [2:0] hold_count;

  logic [31:0] staging [3];
  logic [31:0] holding [4];
  logic holding_load;
  logic [127:0] holding_data;
  logic holding_clk;

  // request register
  always_ff @(posedge clk) begin
    request_valid <= cfg_valid;
    request_write <= cfg_write;
    request_addr <= cfg_addr;
    request_wdata <= cfg_wdata;
  end

  // decode: session way w at word 0x200 w + 2 set, rule r at word 0x1000 + 4 r
  assign session_entry = (request_addr[13:12] == LANE_TABLE_SESSION) & (request_addr[11:9] < 3'(WAYS));
  assign rule_entry = (request_addr[13:12] == LANE_TABLE_RULE) & (request_addr[11:10] == 2'd0);
  assign mapped = session_entry | rule_entry;
  assign word = session_entry ? {1'b0, request_addr[0]} : request_addr[1:0];
  assign last_word = session_entry ? 2'd1 : 2'd3;
  assign refused = !mapped | clear_active;
  assign table_access = !refused & (request_write ? word == last_word : word == 2'd0);
  assign respond_now = request_valid & !table_access;

  // session clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_set <= 8'd0;
    end else if (clear_active) begin
      clear_active <= clear_set != 8'hff;
      clear_set <= clear_set + 8'd1;
    end
  end

  // table access waiting for its port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      session_request <= 1'b0;
      rule_request <= 1'b0;
    end else begin
      if (request_valid && table_access) begin
        session_request <= session_entry;
        rule_request <= rule_entry;
      end else begin
        if (session_grant) begin
          session_request <= 1'b0;
        end
        if (rule_grant) begin
          rule_request <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && table_access) begin
      access_write <= request_write;
      access_wdata <= request_wdata;
      session_way <= request_addr[11:9];
      session_set <= request_addr[8:1];
      rule_index <= request_addr[9:2];
    end
  end

  assign session_write = access_write;
  assign rule_write = access_write;
  assign session_wdata = {access_wdata, staging[0]};
  assign rule_wdata = {access_wdata, staging[2], staging[1], staging[0]};

  // in_ready stays low for a packet slot around a rule-store access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= 3'd0;
    end else if (request_valid && table_access && rule_entry) begin
      hold_count <= 3'd4;
    end else if (hold_count != 3'd0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign table_hold = clear_active | rule_request | (hold_count != 3'd0);

  // staging register, by word position
  always_ff @(posedge clk) begin
    if (respond_now && request_write && !refused) begin
      for (int k = 0; k < 3; k++) begin
        if (word == 2'(k)) begin
          staging[k] <= request_wdata;
        end
      end
    end
  end

  // read-holding register, loaded by every word-0 read
  assign holding_load = session_read_valid | rule_read_valid;
  assign holding_data = rule_read_valid ? rule_rdata : {64'd0, session_rdata};

  clock_gate u_holding_gate (
    .clk(clk),
    .enable(holding_load),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    for (int k = 0; k < 4; k++) begin
      holding[k] <= holding_data[32*k +: 32];
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack <= respond_now | ((session_grant || rule_grant) && access_write) | holding_load;
      cfg_error <= respond_now & refused;
    end
  end

  always_ff @(posedge clk) begin
    if (holding_load) begin
      cfg_rdata <= holding_data[31:0];
    end else if (respond_now) begin
      cfg_rdata <= (request_write || refused) ? 32'd0 : holding[word];
    end else if ((session_grant || rule_grant) && access_write) begin
      cfg_rdata <= 32'd0;
    end
  end

endmodule
