module fakeram7_64x28 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [6-1:0] addr_in,
  input  logic [28-1:0] wd_in,
  output logic [28-1:0] rd_out
);

  logic [28-1:0] memory [0:(1<<6)-1];

  // read returns the old word on a write to the same address
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
