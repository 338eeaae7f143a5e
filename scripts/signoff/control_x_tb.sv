module control_x_tb;
  import paddlefish_pkg::*;

  localparam int RESET_FABRIC_CYCLES = 16;
  localparam real FABRIC_PERIOD_NS = 2.0;
  localparam int CHECKED_CORE_CYCLES = 400;
  localparam int CONTROLS = 2 * LANES + 2;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fabric_rst_n = 1'b1;
  logic [LANES-1:0] in_valid = '0;
  logic [LANES-1:0] in_first = '0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic [LANES-1:0] in_ready;
  logic [LANES-1:0] out_valid;
  logic [LANES-1:0] out_ready = '1;
  logic [LANES-1:0][BEAT_BITS-1:0] out_data;
  logic [LANES-1:0][RESULT_BITS-1:0] out_result;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic [CONTROLS-1:0] controls;
  string names [CONTROLS];
  int unknown [CONTROLS];
  int failed;

  // clocks at their functional periods, with unrelated phases
  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;
  end

  paddlefish dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in0_valid(in_valid[0]),
    .in0_first(in_first[0]),
    .in0_data(in_data),
    .in0_ready(in_ready[0]),
    .in1_valid(in_valid[1]),
    .in1_first(in_first[1]),
    .in1_data(in_data),
    .in1_ready(in_ready[1]),
    .in2_valid(in_valid[2]),
    .in2_first(in_first[2]),
    .in2_data(in_data),
    .in2_ready(in_ready[2]),
    .in3_valid(in_valid[3]),
    .in3_first(in_first[3]),
    .in3_data(in_data),
    .in3_ready(in_ready[3]),
    .out0_valid(out_valid[0]),
    .out0_data(out_data[0]),
    .out0_result(out_result[0]),
    .out0_ready(out_ready[0]),
    .out1_valid(out_valid[1]),
    .out1_data(out_data[1]),
    .out1_result(out_result[1]),
    .out1_ready(out_ready[1]),
    .out2_valid(out_valid[2]),
    .out2_data(out_data[2]),
    .out2_result(out_result[2]),
    .out2_ready(out_ready[2]),
    .out3_valid(out_valid[3]),
    .out3_data(out_data[3]),
    .out3_result(out_result[3]),
    .out3_ready(out_ready[3]),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  assign controls = {ahb_hresp, ahb_hreadyout, out_valid, in_ready};

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      names[lane] = $sformatf("in%0d_ready", lane);
      names[LANES + lane] = $sformatf("out%0d_valid", lane);
    end
    names[2 * LANES] = "ahb_hreadyout";
    names[2 * LANES + 1] = "ahb_hresp";

    // both resets together, at their minimum length, from a start in which every register is unknown
    #0.1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_FABRIC_CYCLES * FABRIC_PERIOD_NS);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // every control output sampled between core edges, through the table clear and beyond
    repeat (CHECKED_CORE_CYCLES) begin
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown[index] == 0) begin
            $display("unknown %s at %0t ps", names[index], $time);
          end
          unknown[index]++;
        end
      end
    end

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s %s unknown in %0d of %0d core cycles after release, now %b",
               unknown[index] ? "FAIL" : "PASS", names[index], unknown[index], CHECKED_CORE_CYCLES, controls[index]);
      failed += unknown[index] != 0;
    end
    if (failed) begin
      $error("control-x: FAIL, %0d outputs unknown after both resets", failed);
    end else begin
      $display("control-x: PASS");
    end
    $finish;
  end

endmodule
