module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [8-1:0] addr_in,
  input  logic [64-1:0] wd_in,
  output logic [64-1:0] rd_out
);

  logic [64-1:0] memory [0:(1<<8)-1];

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
