module lane_buffer
  import paddlefish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic in_ready,
  input  logic [1:0] held_beats,
  input  logic header_done,
  output logic buffer_room,
  input  logic parse_valid,
  input  logic [255:0] realign_data,
  output logic [5:0] packet_slot,
  input  logic decision_valid,
  input  logic [3:0] decision_exception,
  input  logic [1:0] decision_rule,
  input  logic decision_drop,
  input  logic [5:0] decision_vrf,
  input  logic qfi_valid,
  input  logic [5:0] qfi,
  input  logic [4:0] inner_word,
  input  logic [2:0] extensions,
  input  logic session_hit,
  input  logic [2:0] session_way,
  input  logic [7:0] session_set,
  input  logic [1:0] session_count,
  output logic head_valid,
  output logic [5:0] head_slot,
  output logic [255:0] head_data,
  output logic [3:0] head_exception,
  output logic head_drop,
  output logic [1:0] head_rule,
  output logic [5:0] head_vrf,
  output logic head_qfi_valid,
  output logic [5:0] head_qfi,
  output logic [4:0] head_inner_word,
  output logic [2:0] head_extensions,
  output logic head_session_hit,
  output logic [2:0] head_way,
  output logic [7:0] head_set,
  output logic [1:0] head_count,
  input  logic head_take
);

  localparam int RECORD_BITS = 42;

  logic [6:0] packets;
  logic [6:0] packets_next;

  logic store_ce;
  logic store_we;
  logic [5:0] store_addr;
  logic [255:0] store_rdata;
  logic [5:0] write_slot;

  logic record_valid;
  logic [5:0] record_slot;
  logic [RECORD_BITS-1:0] record;
  logic [RECORD_BITS-1:0] record_array [64];
  logic [RECORD_BITS-1:0] head_record;
  logic [63:0] entry_clk;

  logic [6:0] published;
  logic [6:0] read_pointer;
  logic issue;
  logic fetching;
  logic arriving;
  logic [5:0] fetch_slot;
  logic [5:0] arrive_slot;
  logic head_clk;

  // occupancy counts headers from their closing beat until they reach the egress register, and the beats
  // still waiting and the one that may arrive this cycle can each close one more
  assign packets_next = packets + 7'(header_done) - 7'(head_take);
  assign buffer_room = packets_next + 7'(held_beats) + 7'(in_ready) < 7'd64;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets <= 7'd0;
    end else begin
      packets <= packets_next;
    end
  end

  // header buffer port: the realigned header is written in its fixed cycle, read-ahead fills the rest
  assign issue = (published != read_pointer) & !parse_valid & !fetching & !arriving & (!head_valid | head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_ce <= 1'b0;
      store_we <= 1'b0;
    end else begin
      store_ce <= parse_valid | issue;
      store_we <= parse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_valid) begin
      store_addr <= write_slot;
    end else if (issue) begin
      store_addr <= read_pointer[5:0];
    end
  end

  sram_64x256 u_store (
    .clk(clk),
    .ce(store_ce),
    .we(store_we),
    .addr(store_addr),
    .wdata(realign_data),
    .rdata(store_rdata)
  );

  // slots are taken in ingress order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 6'd0;
    end else if (parse_valid) begin
      write_slot <= write_slot + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (parse_valid) begin
      packet_slot <= write_slot;
    end
  end

  // per-slot result record, written one cycle after the rule decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= decision_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decision_valid) begin
      record_slot <= packet_slot;
      record <= {decision_exception, decision_drop, decision_rule, decision_vrf, qfi_valid, qfi,
                 inner_word, extensions, session_hit, session_way, session_set, session_count};
    end
  end

  for (genvar e = 0; e < 64; e++) begin : gen_entry
    logic [RECORD_BITS-1:0] held;

    clock_gate u_gate (
      .clk(clk),
      .enable(record_valid & (record_slot == 6'(e))),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      held <= record;
    end

    assign record_array[e] = held;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      published <= 7'd0;
    end else if (record_valid) begin
      published <= published + 7'd1;
    end
  end

  // read-ahead of the oldest header into the head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 7'd0;
      fetching <= 1'b0;
      arriving <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 7'd1;
      end
      fetching <= issue;
      arriving <= fetching;
      if (arriving) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_slot <= read_pointer[5:0];
    end
    if (fetching) begin
      arrive_slot <= fetch_slot;
    end
    if (arriving) begin
      head_slot <= arrive_slot;
    end
  end

  clock_gate u_head_gate (
    .clk(clk),
    .enable(arriving),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= store_rdata;
  end

  // the record is read with the header, so the merge sees registers only
  always_ff @(posedge head_clk) begin
    head_record <= record_array[arrive_slot];
  end

  assign {head_exception, head_drop, head_rule, head_vrf, head_qfi_valid, head_qfi, head_inner_word,
          head_extensions, head_session_hit, head_way, head_set, head_count} = head_record;

endmodule
