module lane_parser
  import paddlefish_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic header_done,
  input  logic header_truncated,
  input  logic [1023:0] arrival_window,
  input  logic [1023:0] parse_window,
  output logic parse_valid,
  output logic [3:0] parse_exception,
  output logic [4:0] inner_word,
  output logic [2:0] extensions,
  output logic qfi_valid,
  output logic [5:0] qfi,
  output logic [7:0] inner_proto,
  output logic [31:0] inner_src,
  output logic [31:0] inner_dst,
  output logic realign_beat0,
  output logic [LAST_INNER_OFFSET/4:9] realign_word
);

  // positions are 4-byte words of the window (9 is byte 36, 10 is byte 40, 27 is byte 108)
  localparam int FIRST = 9;
  localparam int WALK_FIRST = 10;
  localparam int LAST = LAST_INNER_OFFSET / 4;
  localparam int JUMPS = (LAST - WALK_FIRST) * (LAST - WALK_FIRST + 1) / 2;

  typedef struct packed {
    logic [LAST:FIRST] position;
    logic [2:0] count;
    logic [LAST:WALK_FIRST] containers;
  } walk_t;

  function automatic logic [7:0] window_byte(input logic [1023:0] window, input int index);
    return window[1023-8*index -: 8];
  endfunction

  // byte at a fixed distance from a one-hot word position
  function automatic logic [7:0] byte_after(input logic [1023:0] window, input logic [LAST:FIRST] position,
                                            input int offset);
    logic [7:0] value;
    value = 8'd0;
    for (int w = FIRST; w <= LAST; w++) begin
      value = value | ({8{position[w]}} & window_byte(window, 4*w + offset));
    end
    return value;
  endfunction

  // bit of the jump table that says a header at word from ends at word to
  function automatic int jump_index(input int from, input int to);
    int index;
    index = 0;
    for (int w = WALK_FIRST; w < from; w++) begin
      index += LAST - w;
    end
    return index + to - from - 1;
  endfunction

  // a header that cannot advance keeps the walk where it is, so a stopped walk needs no state of its own
  function automatic walk_t walk_step(
    input walk_t state,
    input logic [LAST:WALK_FIRST] advance,
    input logic [LAST:WALK_FIRST] container,
    input logic [JUMPS-1:0] jump
  );
    walk_t next;
    logic [LAST:FIRST] here;
    logic [LAST:FIRST] target;
    logic moving;
    next = state;
    here = state.position;
    target = '0;
    for (int to = WALK_FIRST + 1; to <= LAST; to++) begin
      for (int from = WALK_FIRST; from < to; from++) begin
        target[to] = target[to] | (here[from] & jump[jump_index(from, to)]);
      end
    end
    moving = (here[LAST:WALK_FIRST] & advance) != '0;
    next.position = target | (here & ~{advance, 1'b0});
    next.count = state.count + 3'(moving);
    next.containers = state.containers | (here[LAST:WALK_FIRST] & container);
    return next;
  endfunction

  logic [15:0] total_length;
  logic [2:0] gtpu_version;
  logic gtpu_protocol_type;
  logic [2:0] gtpu_flags;
  logic [3:0] early_exception;
  logic [LAST:WALK_FIRST] type_zero;
  logic [LAST:WALK_FIRST] type_pdu;
  logic [LAST:WALK_FIRST] length_zero;
  logic [LAST:WALK_FIRST] length_over;
  logic [LAST:WALK_FIRST] advance;
  logic [LAST:WALK_FIRST] container;
  logic [JUMPS-1:0] jump;
  logic [LAST:FIRST] fits;

  logic precompute_clk;
  logic precompute_valid;
  logic [3:0] early_exception_q;
  logic options_present_q;
  logic [LAST:WALK_FIRST] type_zero_q;
  logic [LAST:WALK_FIRST] length_zero_q;
  logic [LAST:WALK_FIRST] length_over_q;
  logic [LAST:WALK_FIRST] advance_q;
  logic [LAST:WALK_FIRST] container_q;
  logic [JUMPS-1:0] jump_q;
  logic [LAST:FIRST] fits_q;

  walk_t walk_start;
  walk_t walk_first;
  walk_t walk_half;
  walk_t walk_half_q;
  walk_t walk_third;
  walk_t walk_done;
  walk_t walk_done_q;
  logic half_valid;
  logic done_valid;

  logic [LAST:FIRST] here;
  logic type_pending;
  logic chain;
  logic short_length;
  logic past_window;
  logic fits_here;
  logic [7:0] inner_version;
  logic [7:0] inner_protocol;
  logic [31:0] inner_source;
  logic [31:0] inner_destination;
  logic [LAST:WALK_FIRST] first_container;
  logic [5:0] qfi_field;
  logic inner_bad;
  logic [4:0] here_word;
  logic [3:0] code;
  logic stop_early;
  logic result_clk;

  // outer header checks and per-position tables, taken as the header closes
  assign total_length = {window_byte(arrival_window, 2), window_byte(arrival_window, 3)};
  assign gtpu_version = arrival_window[1023-8*28 -: 3];
  assign gtpu_protocol_type = arrival_window[1023-8*28-3];
  assign gtpu_flags = arrival_window[1023-8*28-5 -: 3];

  always_comb begin
    if (header_truncated) begin
      early_exception = EXC_TRUNCATED;
    end else if (window_byte(arrival_window, 0) != 8'h45 ||
                 window_byte(arrival_window, 9) != 8'd17 ||
                 ({window_byte(arrival_window, 6), window_byte(arrival_window, 7)} & 16'h3fff) != 16'd0) begin
      early_exception = EXC_OUTER_IPV4;
    end else if ({window_byte(arrival_window, 22), window_byte(arrival_window, 23)} != GTPU_PORT) begin
      early_exception = EXC_OUTER_UDP;
    end else if (gtpu_version != 3'd1 || !gtpu_protocol_type ||
                 window_byte(arrival_window, 29) != GTPU_GPDU) begin
      early_exception = EXC_GTPU;
    end else begin
      early_exception = EXC_NONE;
    end
  end

  // with E clear the type byte 39 is not read, which is the same as a type of zero there
  always_comb begin
    jump = '0;
    for (int w = WALK_FIRST; w <= LAST; w++) begin
      type_zero[w] = window_byte(arrival_window, 4*w - 1) == 8'h00;
      type_pdu[w] = window_byte(arrival_window, 4*w - 1) == PDU_SESSION_CONTAINER;
      length_zero[w] = window_byte(arrival_window, 4*w) == 8'd0;
      length_over[w] = window_byte(arrival_window, 4*w) > 8'(LAST - w);
    end
    type_zero[WALK_FIRST] = type_zero[WALK_FIRST] | !gtpu_flags[2];
    for (int w = WALK_FIRST; w <= LAST; w++) begin
      advance[w] = !type_zero[w] & !length_zero[w] & !length_over[w];
      container[w] = advance[w] & type_pdu[w];
      for (int to = w + 1; to <= LAST; to++) begin
        jump[jump_index(w, to)] = advance[w] & (window_byte(arrival_window, 4*w) == 8'(to - w));
      end
    end
    for (int w = FIRST; w <= LAST; w++) begin
      fits[w] = total_length >= 16'(4*w + 20);
    end
  end

  clock_gate u_precompute_gate (
    .clk(clk),
    .enable(header_done),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(precompute_clk)
  );

  always_ff @(posedge precompute_clk) begin
    early_exception_q <= early_exception;
    options_present_q <= gtpu_flags != 3'd0;
    type_zero_q <= type_zero;
    length_zero_q <= length_zero;
    length_over_q <= length_over;
    advance_q <= advance;
    container_q <= container;
    jump_q <= jump;
    fits_q <= fits;
  end

  // extension walk, two headers a cycle
  always_comb begin
    walk_start = '0;
    walk_start.position[WALK_FIRST] = options_present_q;
    walk_start.position[FIRST] = !options_present_q;
  end

  assign walk_first = walk_step(walk_start, advance_q, container_q, jump_q);
  assign walk_half = walk_step(walk_first, advance_q, container_q, jump_q);
  assign walk_third = walk_step(walk_half_q, advance_q, container_q, jump_q);
  assign walk_done = walk_step(walk_third, advance_q, container_q, jump_q);

  // the walk registers follow the precompute register, which holds for four cycles
  always_ff @(posedge clk) begin
    walk_half_q <= walk_half;
    walk_done_q <= walk_done;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      precompute_valid <= 1'b0;
      half_valid <= 1'b0;
      done_valid <= 1'b0;
      parse_valid <= 1'b0;
    end else begin
      precompute_valid <= header_done;
      half_valid <= precompute_valid;
      done_valid <= half_valid;
      parse_valid <= done_valid;
    end
  end

  // where the walk stopped tells why: a type of zero ends it, otherwise a fifth header, a zero length
  // or a header past byte 108
  assign here = walk_done_q.position;
  assign type_pending = !here[FIRST] & ((here[LAST:WALK_FIRST] & type_zero_q) == '0);
  assign chain = type_pending & (walk_done_q.count == 3'd4);
  assign short_length = type_pending & ((here[LAST:WALK_FIRST] & length_zero_q) != '0);
  assign past_window = type_pending & ((here[LAST:WALK_FIRST] & length_over_q) != '0);
  assign fits_here = (here & fits_q) != '0;

  // inner fields at the final position
  assign inner_version = byte_after(parse_window, here, 0);
  assign inner_protocol = byte_after(parse_window, here, 9);

  for (genvar k = 0; k < 4; k++) begin : gen_address_byte
    assign inner_source[31-8*k -: 8] = byte_after(parse_window, here, 12 + k);
    assign inner_destination[31-8*k -: 8] = byte_after(parse_window, here, 16 + k);
  end

  // the walk only moves forward, so the first PDU Session Container is the lowest one walked, and its QFI
  // is bits 5:0 of the byte two after its start
  always_comb begin
    first_container = '0;
    for (int w = LAST; w >= WALK_FIRST; w--) begin
      if (walk_done_q.containers[w]) begin
        first_container = '0;
        first_container[w] = 1'b1;
      end
    end
    qfi_field = 6'd0;
    for (int w = WALK_FIRST; w <= LAST; w++) begin
      qfi_field = qfi_field | ({6{first_container[w]}} & parse_window[1023-8*(4*w+2)-2 -: 6]);
    end
  end

  always_comb begin
    here_word = 5'd0;
    for (int w = FIRST; w <= LAST; w++) begin
      here_word = here_word | ({5{here[w]}} & 5'(w));
    end
  end

  assign inner_bad = (inner_version[7:4] != 4'd4) | (inner_version[3:0] < 4'd5);

  assign stop_early = (early_exception_q != EXC_NONE) | type_pending | !fits_here;

  always_comb begin
    if (early_exception_q != EXC_NONE) begin
      code = early_exception_q;
    end else if (chain) begin
      code = EXC_EXT_CHAIN;
    end else if (short_length) begin
      code = EXC_EXT_LENGTH;
    end else if (past_window || !fits_here) begin
      code = EXC_INNER_BOUNDS;
    end else if (inner_bad) begin
      code = EXC_INNER_IPV4;
    end else begin
      code = EXC_NONE;
    end
  end

  // parse results, held until the next header reaches this stage
  clock_gate u_result_gate (
    .clk(clk),
    .enable(done_valid),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    parse_exception <= code;
    inner_word <= here_word;
    extensions <= walk_done_q.count;
    qfi_valid <= walk_done_q.containers != '0;
    qfi <= qfi_field;
    inner_proto <= inner_protocol;
    inner_src <= inner_source;
    inner_dst <= inner_destination;
    realign_beat0 <= stop_early;
    realign_word <= stop_early ? '0 : here;
  end

endmodule
