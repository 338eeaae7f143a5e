module clock_gate_check (
  input logic clock,
  input logic gated_clock
);

  timeunit 1ns;
  timeprecision 1ps;

  int misses = 0;

  // A gate is woken only by the bench top's gate_check, because a process per gate and clock edge slowed every run
  // of the bench by a quarter. Only its first miss is printed, since a gate held shut misses every edge.
  always @(paddlefish_tb.gate_check) begin
    if (clock === 1'b1 && gated_clock !== 1'b1) begin
      if (misses == 0) begin
        $error("%m: gated clock missed the rising edge of its clock before %0.3f ns with the test enable high",
               $realtime);
      end
      misses++;
      paddlefish_tb.bench.errors++;
    end
  end

endmodule

// the kit's cell keeps its name in the RTL, in flattened RTL and in netlists
bind ICGx2_ASAP7_75t_R clock_gate_check u_clock_gate_check (
  .clock(CLK),
  .gated_clock(GCLK)
);
