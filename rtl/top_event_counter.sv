module top_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic core_clk,
  input  logic rst_n,
  input  logic increment,
  output logic [WIDTH-1:0] value
);

  localparam int LOW_BITS = WIDTH / 2;

  logic [LOW_BITS-1:0] low;
  logic [WIDTH-LOW_BITS-1:0] high;
  logic low_full;

  assign value = {high, low};

  // split increment
  // low_full is kept registered, so the upper half steps in the same cycle as
  // the lower half wraps without a carry chain through all 32 bits.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      low <= '0;
      high <= '0;
      low_full <= 1'b0;
    end else if (increment) begin
      low <= low + 1'b1;
      low_full <= low == {{(LOW_BITS-1){1'b1}}, 1'b0};
      if (low_full) begin
        high <= high + 1'b1;
      end
    end
  end

endmodule
