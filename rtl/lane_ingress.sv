module lane_ingress (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic in_valid,
  input  logic in_first,
  input  logic [255:0] in_data,
  output logic in_ready,
  input  logic hold,
  input  logic buffer_room,
  input  logic credit_room,
  output logic [1:0] held_beats,
  output logic lookup_start,
  output logic [31:0] lookup_teid,
  output logic lookup_kill,
  output logic [31:0] fill_teid,
  output logic header_done,
  output logic header_truncated,
  output logic [1023:0] arrival_window,
  output logic [1023:0] parse_window
);

  logic input_clk;
  logic input_valid;
  logic input_first;
  logic [255:0] input_data;
  logic input_used;
  logic input_stays;
  logic input_pending;

  logic skid_clk;
  logic skid_load;
  logic skid_valid;
  logic skid_valid_next;
  logic skid_first;
  logic [255:0] skid_data;

  logic head_valid;
  logic head_first;
  logic [255:0] head_data;
  logic take;
  logic truncating;
  logic completing;

  logic [1:0] fill_count;
  logic [1:0] parse_busy;
  logic parse_free;
  logic [2:0] fill_load;
  logic [2:0] fill_clk;
  logic [255:0] fill_beat [3];

  logic [3:0] parse_clk;
  logic [255:0] parse_beat0;
  logic [223:0] parse_beat1;
  logic [255:0] parse_beat2;
  logic [255:0] parse_beat3;

  // input register, loaded in every cycle with in_ready high
  clock_gate u_input_gate (
    .clk(clk),
    .enable(in_ready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_valid <= in_valid;
    input_first <= in_first;
    input_data <= in_data;
  end

  // the gated input register has no reset, so input_used marks its content stale
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_used <= 1'b1;
    end else begin
      if (in_ready) begin
        input_used <= 1'b0;
      end else if (take && !skid_valid) begin
        input_used <= 1'b1;
      end
    end
  end

  assign input_pending = input_valid & !input_used;

  // skid register for a beat that waits while the next one arrives
  assign skid_load = in_ready & input_pending & !take;
  assign skid_valid_next = skid_load | (skid_valid & !take);

  clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_first <= input_first;
    skid_data <= input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  // every beat still waiting after this cycle can close one header
  assign input_stays = !in_ready & input_pending & !(take & !skid_valid);
  assign held_beats = 2'(skid_valid_next) + 2'(input_stays);

  // oldest waiting beat
  assign head_valid = skid_valid | input_pending;
  assign head_first = skid_valid ? skid_first : input_first;
  assign head_data = skid_valid ? skid_data : input_data;

  // framing: a header closes on its fourth beat or on the next in_first
  assign truncating = head_valid & head_first & (fill_count != 2'd0);
  assign completing = head_valid & !head_first & (fill_count == 2'd3);
  assign parse_free = parse_busy == 2'd0;
  assign take = head_valid & (parse_free | !(truncating | completing));
  assign header_done = take & (truncating | completing);
  assign header_truncated = truncating;

  // a truncated header must not keep the rule store from the next one
  assign lookup_start = take & !head_first & (fill_count == 2'd1);
  assign lookup_teid = head_data[255:224];
  assign lookup_kill = head_valid & head_first & fill_count[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_count <= 2'd0;
    end else if (take) begin
      if (head_first) begin
        fill_count <= 2'd1;
      end else if (fill_count == 2'd3) begin
        fill_count <= 2'd0;
      end else if (fill_count != 2'd0) begin
        fill_count <= fill_count + 2'd1;
      end
    end
  end

  // the parse register is read until four cycles after it loads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_busy <= 2'd0;
    end else if (header_done) begin
      parse_busy <= 2'd3;
    end else if (!parse_free) begin
      parse_busy <= parse_busy - 2'd1;
    end
  end

  // fill register, beats 0 to 2
  assign fill_load[0] = take & head_first;
  assign fill_load[1] = take & !head_first & (fill_count == 2'd1);
  assign fill_load[2] = take & !head_first & (fill_count == 2'd2);

  for (genvar b = 0; b < 3; b++) begin : gen_fill
    clock_gate u_gate (
      .clk(clk),
      .enable(fill_load[b]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(fill_clk[b])
    );

    logic [255:0] held;

    always_ff @(posedge fill_clk[b]) begin
      held <= head_data;
    end

    assign fill_beat[b] = held;
  end

  assign fill_teid = fill_beat[1][255:224];
  assign arrival_window = {fill_beat[0], fill_beat[1], fill_beat[2], head_data};

  // parse register, loaded with the whole header when it closes
  for (genvar b = 0; b < 4; b++) begin : gen_parse_gate
    clock_gate u_gate (
      .clk(clk),
      .enable(header_done),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .gated_clk(parse_clk[b])
    );
  end

  always_ff @(posedge parse_clk[0]) begin
    parse_beat0 <= fill_beat[0];
  end

  // bytes 32 to 35 (the TEID) are never read from the parse register
  always_ff @(posedge parse_clk[1]) begin
    parse_beat1 <= fill_beat[1][223:0];
  end

  always_ff @(posedge parse_clk[2]) begin
    parse_beat2 <= fill_beat[2];
  end

  always_ff @(posedge parse_clk[3]) begin
    parse_beat3 <= head_data;
  end

  assign parse_window = {parse_beat0, 32'd0, parse_beat1, parse_beat2, parse_beat3};

  // ready: no beat in the skid register, room for the headers that waiting beats can close
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold & buffer_room & credit_room & !skid_valid_next;
    end
  end

endmodule
