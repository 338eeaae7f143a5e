module lane_realign
  import paddlefish_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic test_mode,
  input  logic parse_valid,
  input  logic realign_beat0,
  input  logic [LAST_INNER_OFFSET/4:9] realign_word,
  input  logic [1023:0] parse_window,
  output logic [255:0] realign_data
);

  localparam int FIRST = 9;
  localparam int LAST = LAST_INNER_OFFSET / 4;

  logic [255:0] shifted;
  logic data_clk;

  function automatic logic [31:0] window_word(input logic [1023:0] window, input int index);
    return window[1023-32*index -: 32];
  endfunction

  // word k of the beat is window word offset + k, zero past word 31; the select is one-hot
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      shifted[255-32*k -: 32] = {32{realign_beat0}} & window_word(parse_window, k);
      for (int w = FIRST; w <= LAST; w++) begin
        if (w + k <= 31) begin
          shifted[255-32*k -: 32] = shifted[255-32*k -: 32] | ({32{realign_word[w]}} & window_word(parse_window, w + k));
        end
      end
    end
  end

  // the buffer write data register
  clock_gate u_data_gate (
    .clk(clk),
    .enable(parse_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    realign_data <= shifted;
  end

endmodule
