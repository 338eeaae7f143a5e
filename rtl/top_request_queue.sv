module top_request_queue
  import paddlefish_pkg::*;
#(
  parameter int WIDTH = VRF_BITS + 32 + SLOT_BITS,
  parameter int DEPTH = REQUEST_CREDITS
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic [POINTER_BITS:0] count_up;
  logic [POINTER_BITS:0] count_down;
  logic count_zero;
  logic count_one;
  logic [DEPTH-1:0] entry_clk;
  logic [WIDTH-1:0] entries [DEPTH];

  // entries, one clock gate each
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clk(core_clk),
      .enable(push && write_pointer == POINTER_BITS'(k)),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      stored <= push_data;
    end

    assign entries[k] = stored;
  end

  assign head = entries[read_pointer];

  // pointers and fill
  // The fill steps by one from candidates formed off the registered count, so
  // that the late pop from the grant only selects among them.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;
  assign count_zero = count == '0;
  assign count_one = count == (POINTER_BITS+1)'(1);

  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_up;
      2'b01: count_next = count_down;
      default: count_next = count;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
      empty <= !push & (count_zero | (count_one & pop));
    end
  end

endmodule
