module lane_buffer_miter #(
  parameter int RECORD_SLOT = 63
) (
  input  logic rst_n,
  input  logic in_ready,
  input  logic [1:0] held_beats,
  input  logic header_done,
  input  logic parse_valid,
  input  logic [255:0] realign_data,
  input  logic [3:0] decision_exception,
  input  logic [1:0] decision_rule,
  input  logic decision_drop,
  input  logic [5:0] decision_vrf,
  input  logic qfi_valid,
  input  logic [5:0] qfi,
  input  logic [4:0] inner_word,
  input  logic [2:0] extensions,
  input  logic session_hit,
  input  logic [2:0] session_way,
  input  logic [7:0] session_set,
  input  logic [1:0] session_count,
  input  logic head_take
);

  localparam int OUTPUT_BITS = 1 + 6 + 256 + 4 + 1 + 2 + 6 + 1 + 6 + 5 + 3 + 1 + 3 + 8 + 2;

  // core clock, one edge in two steps of the solver
  (* gclk *) logic global_clock;
  logic clk = 1'b0;
  logic started = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // decision_valid as the rule stage makes it: parse_valid two cycles later, cleared by the same reset
  logic match_valid;
  logic select_valid;
  logic parse_valid_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      match_valid <= parse_valid;
      select_valid <= match_valid;
    end
  end

  always_ff @(posedge clk) begin
    parse_valid_last <= parse_valid;
  end

  logic [OUTPUT_BITS-1:0] reference_out;
  logic [OUTPUT_BITS-1:0] mutant_out;
  logic [6:0] reference_side;
  logic [6:0] mutant_side;

  lane_buffer u_reference (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_ready(in_ready),
    .held_beats(held_beats),
    .header_done(header_done),
    .buffer_room(reference_side[0]),
    .parse_valid(parse_valid),
    .realign_data(realign_data),
    .packet_slot(reference_side[6:1]),
    .decision_valid(select_valid),
    .decision_exception(decision_exception),
    .decision_rule(decision_rule),
    .decision_drop(decision_drop),
    .decision_vrf(decision_vrf),
    .qfi_valid(qfi_valid),
    .qfi(qfi),
    .inner_word(inner_word),
    .extensions(extensions),
    .session_hit(session_hit),
    .session_way(session_way),
    .session_set(session_set),
    .session_count(session_count),
    .head_valid(reference_out[0]),
    .head_slot(reference_out[6:1]),
    .head_data(reference_out[262:7]),
    .head_exception(reference_out[266:263]),
    .head_drop(reference_out[267]),
    .head_rule(reference_out[269:268]),
    .head_vrf(reference_out[275:270]),
    .head_qfi_valid(reference_out[276]),
    .head_qfi(reference_out[282:277]),
    .head_inner_word(reference_out[287:283]),
    .head_extensions(reference_out[290:288]),
    .head_session_hit(reference_out[291]),
    .head_way(reference_out[294:292]),
    .head_set(reference_out[302:295]),
    .head_count(reference_out[304:303]),
    .head_take(head_take)
  );

  lane_buffer_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .in_ready(in_ready),
    .held_beats(held_beats),
    .header_done(header_done),
    .buffer_room(mutant_side[0]),
    .parse_valid(parse_valid),
    .realign_data(realign_data),
    .packet_slot(mutant_side[6:1]),
    .decision_valid(select_valid),
    .decision_exception(decision_exception),
    .decision_rule(decision_rule),
    .decision_drop(decision_drop),
    .decision_vrf(decision_vrf),
    .qfi_valid(qfi_valid),
    .qfi(qfi),
    .inner_word(inner_word),
    .extensions(extensions),
    .session_hit(session_hit),
    .session_way(session_way),
    .session_set(session_set),
    .session_count(session_count),
    .head_valid(mutant_out[0]),
    .head_slot(mutant_out[6:1]),
    .head_data(mutant_out[262:7]),
    .head_exception(mutant_out[266:263]),
    .head_drop(mutant_out[267]),
    .head_rule(mutant_out[269:268]),
    .head_vrf(mutant_out[275:270]),
    .head_qfi_valid(mutant_out[276]),
    .head_qfi(mutant_out[282:277]),
    .head_inner_word(mutant_out[287:283]),
    .head_extensions(mutant_out[290:288]),
    .head_session_hit(mutant_out[291]),
    .head_way(mutant_out[294:292]),
    .head_set(mutant_out[302:295]),
    .head_count(mutant_out[304:303]),
    .head_take(head_take)
  );

  // a reset at the first edge
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The lane never raises parse_valid in two cycles running, as lane_parse_spacing.sv proves of it; the slot of a
  // decision is right only under this rule.
  always_comb begin
    assume (!(parse_valid && parse_valid_last));
  end

  // Facts of the reference after the first reset, proved with the rest, with which induction needs no more than a
  // few cycles: decisions in flight take the slots after the published ones in order, a fetch or an arrival is of
  // the slot before the read pointer, and the mutated record differs, or is about to, only before its slot is first
  // published after a reset.
  logic [5:0] published_slot;
  logic [5:0] read_slot;
  logic record_apart;
  logic record_pending;

  assign published_slot = u_reference.published[5:0];
  assign read_slot = u_reference.read_pointer[5:0];
  assign record_apart = u_mutant.gen_entry[RECORD_SLOT].held != u_reference.gen_entry[RECORD_SLOT].held;
  assign record_pending = u_reference.record_slot == 6'(RECORD_SLOT) && !u_reference.record_valid
                          && u_reference.record != u_reference.gen_entry[RECORD_SLOT].held;

  always_comb begin
    if (started) begin
      assert (u_reference.write_slot == published_slot + 6'(u_reference.record_valid) + 6'(select_valid) + 6'(match_valid));
      if (select_valid) begin
        assert (u_reference.packet_slot == published_slot + 6'(u_reference.record_valid));
      end
      if (u_reference.record_valid) begin
        assert (u_reference.record_slot == published_slot);
      end
      if (match_valid) begin
        assert (parse_valid_last);
      end
      assert (!(match_valid && select_valid));
      assert (!(select_valid && u_reference.record_valid));
      assert (!(u_reference.fetching && u_reference.arriving));
      if (u_reference.fetching) begin
        assert (u_reference.fetch_slot == read_slot - 6'd1);
      end
      if (u_reference.arriving) begin
        assert (u_reference.arrive_slot == read_slot - 6'd1);
      end
      if (record_apart || record_pending) begin
        assert (u_reference.read_pointer <= u_reference.published && u_reference.published <= 7'(RECORD_SLOT));
        if (u_reference.fetching || u_reference.arriving) begin
          assert (u_reference.read_pointer >= 7'd1);
        end
      end
    end
  end

  always_comb begin
    assert (mutant_out == reference_out);
    assert (mutant_side == reference_side);
  end

endmodule
