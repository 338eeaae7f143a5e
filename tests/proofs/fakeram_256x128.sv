module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [8-1:0] addr_in,
  input  logic [128-1:0] wd_in,
  output logic [128-1:0] rd_out
);

  // Contents are not kept: an enabled access returns a free word, and the miter gives both designs the same word
  // where both read one address in one cycle. The read register holds until the next enabled access.
  logic [128-1:0] read_word;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= read_word;
    end
  end

endmodule
