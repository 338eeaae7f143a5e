// The lane at its own ports, as the hard block is handed to integration (specification: Lane ports, Resets and
// clocks, Ordering and rate; interface: Lane tables). Three lanes of 2, 4 and 6 session ways run side by side, each
// with its own sender, route side and table accesses, through two resets: one from an unknown start and one while
// headers are in flight. Each lane's unit checks that
// - in every cycle after an edge at which core_rst_n had already been low at the edge before (the lane registers
//   its reset once), in_ready, out_valid, rreq_valid and cfg_ack are low, and after that no valid output is unknown;
// - in_ready stays low for the 256 cycles of the session clear after each release;
// - every request follows a header taken since the release, and no request goes beyond the 8 credits that the lane
//   starts with plus those returned;
// - no egress beat comes before the route response of its header;
// - every table access is answered exactly once, refused while the lane clears, refused for a way numbered
//   SESSION_WAYS or above, and a session entry reads 0 after the clear;
// - at the end, headers, requests, responses and egress beats are equal in number.
// The route side returns each credit 2 to 6 cycles after its request and each response 29 to 45 cycles after it,
// in request order, as the specification allows.

module lane_ports_unit #(
  parameter int WAYS = 4
) (
  input  logic core_clk,
  input  logic core_rst_n,
  output int   sent,
  output bit   done,
  output int   errors
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int FIRST_HEADERS = 120;
  localparam int SECOND_HEADERS = 100;
  localparam int ANSWER_CYCLES = 100;
  localparam int HOLD_AFTER = 20;
  localparam int HOLD_CYCLES = 150;

  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [255:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic [63:0] out_result;
  logic out_ready = 1'b0;
  logic rreq_valid;
  logic [5:0] rreq_vrf;
  logic [31:0] rreq_addr;
  logic [5:0] rreq_slot;
  logic rreq_credit = 1'b0;
  logic rrsp_valid = 1'b0;
  logic [5:0] rrsp_slot = '0;
  logic rrsp_hit = 1'b0;
  logic [17:0] rrsp_nexthop = '0;
  logic cfg_valid = 1'b0;
  logic cfg_write = 1'b0;
  logic [13:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_error;
  logic [1:0] scan_out;

  lane #(
    .SESSION_WAYS(WAYS)
  ) dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_result(out_result),
    .out_ready(out_ready),
    .rreq_valid(rreq_valid),
    .rreq_vrf(rreq_vrf),
    .rreq_addr(rreq_addr),
    .rreq_slot(rreq_slot),
    .rreq_credit(rreq_credit),
    .rrsp_valid(rrsp_valid),
    .rrsp_slot(rrsp_slot),
    .rrsp_hit(rrsp_hit),
    .rrsp_nexthop(rrsp_nexthop),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'b00),
    .scan_out(scan_out)
  );

  // core_rst_n as sampled at the last edge and at the one before, since the lane registers it once
  logic reset_last;
  logic reset_before;

  always @(posedge core_clk) begin
    reset_before <= reset_last;
    reset_last <= core_rst_n;
  end

  typedef enum int {IN_RESET, CLEARING, ACCESSES, TRAFFIC, DRAIN, FINISHED} phase_t;

  typedef struct {
    logic write;
    logic [13:0] addr;
    bit error;
    bit check_data;
    string what;
  } access_t;

  phase_t phase = IN_RESET;
  int runs = 0;
  longint cycle = 0;
  longint released_at = 0;
  int headers_target = 0;
  int beat = 0;
  int gap = 0;
  int beats_taken = 0;
  int headers_taken = 0;
  int requests = 0;
  int credits_returned = 0;
  int responses = 0;
  int egress = 0;
  bit take_pending = 1'b0;
  bit fresh = 1'b0;
  bit egress_pending = 1'b0;
  longint credit_due [$];
  longint response_due [$];
  logic [5:0] response_slot [$];
  longint last_credit = 0;
  longint last_response = 0;
  access_t accesses [$];
  bit access_open = 1'b0;
  access_t access_now;
  longint access_sent = 0;
  longint hold_until = 0;
  int most_open = 0;

  function automatic void fail(input string message);
    if (errors < 20) begin
      $display("BENCH FAIL lane with %0d ways, cycle %0d: %s", WAYS, cycle, message);
    end
    errors++;
  endfunction

  function automatic void forget();
    in_valid = 1'b0;
    in_first = 1'b0;
    out_ready = 1'b0;
    rreq_credit = 1'b0;
    rrsp_valid = 1'b0;
    cfg_valid = 1'b0;
    beat = 0;
    gap = 0;
    beats_taken = 0;
    headers_taken = 0;
    requests = 0;
    credits_returned = 0;
    responses = 0;
    egress = 0;
    take_pending = 1'b0;
    egress_pending = 1'b0;
    credit_due.delete();
    response_due.delete();
    response_slot.delete();
    last_credit = 0;
    last_response = 0;
    accesses.delete();
    access_open = 1'b0;
    sent = 0;
    hold_until = 0;
    most_open = 0;
  endfunction

  function automatic access_t access(input logic [13:0] addr, input bit error, input bit check_data,
                                     input string what);
    access_t item;
    item.write = 1'b0;
    item.addr = addr;
    item.error = error;
    item.check_data = check_data;
    item.what = what;
    return item;
  endfunction

  function automatic logic [255:0] noise();
    logic [255:0] data;
    for (int k = 0; k < 8; k++) begin
      data[32*k +: 32] = $urandom;
    end
    return data;
  endfunction

  function automatic int between(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Inputs change at the falling edge. A handshake whose valid and ready are high now is taken at the next rising
  // edge and counted at the falling edge after it.
  always @(negedge core_clk) begin
    longint due;
    cycle++;

    // handshakes taken at the rising edge just passed
    fresh = 1'b0;
    if (take_pending) begin
      fresh = 1'b1;
      beats_taken++;
      if (beat == 3) begin
        headers_taken++;
        beat = 0;
        sent++;
        gap = ($urandom % 4 == 0) ? between(1, 3) : 0;
      end else begin
        beat++;
        gap = ($urandom % 8 == 0) ? 1 : 0;
      end
      take_pending = 1'b0;
    end
    if (egress_pending) begin
      egress++;
      if (egress > responses) begin
        fail($sformatf("egress beat %0d before the route response of its header (%0d responses given)", egress,
                       responses));
      end
      egress_pending = 1'b0;
    end

    // the outputs in and right after reset
    if (reset_before === 1'b0) begin
      if (in_ready !== 1'b0) fail($sformatf("in_ready is %b in reset", in_ready));
      if (out_valid !== 1'b0) fail($sformatf("out_valid is %b in reset", out_valid));
      if (rreq_valid !== 1'b0) fail($sformatf("rreq_valid is %b in reset", rreq_valid));
      if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack is %b in reset", cfg_ack));
    end else if (reset_before === 1'b1) begin
      if ($isunknown({in_ready, out_valid, rreq_valid, cfg_ack})) begin
        fail($sformatf("a valid output is unknown after reset: in_ready %b, out_valid %b, rreq_valid %b, cfg_ack %b",
                       in_ready, out_valid, rreq_valid, cfg_ack));
      end
    end

    if (reset_last === 1'b0) begin
      if (phase != IN_RESET) begin
        $display("lane with %0d ways: run %0d cut by a reset at cycle %0d, %0d headers, %0d requests, %0d egress beats",
                 WAYS, runs + 1, cycle, headers_taken, requests, egress);
        runs++;
      end
      phase = IN_RESET;
      forget();
    end else if (reset_last === 1'b1) begin
      if (phase == IN_RESET) begin
        phase = CLEARING;
        released_at = cycle;
        headers_target = (runs == 0) ? FIRST_HEADERS : SECOND_HEADERS;
        accesses.push_back(access(14'h0000, 1'b1, 1'b0, "a session read while the lane clears"));
      end

      // requests and credits
      if (rreq_valid === 1'b1) begin
        requests++;
        if (requests > headers_taken) begin
          fail($sformatf("request %0d with %0d headers taken since the release", requests, headers_taken));
        end
        if (requests - credits_returned > CREDITS) begin
          fail($sformatf("request %0d with %0d credits returned, beyond the %0d that the lane starts with",
                         requests, credits_returned, CREDITS));
        end
        if (requests - credits_returned > most_open) begin
          most_open = requests - credits_returned;
        end
        due = cycle + between(2, 6);
        last_credit = (due > last_credit) ? due : last_credit + 1;
        credit_due.push_back(last_credit);
        due = cycle + between(29, 45);
        last_response = (due > last_response) ? due : last_response + 1;
        response_due.push_back(last_response);
        response_slot.push_back(rreq_slot);
      end

      // table accesses, one at a time
      if (access_open && cfg_ack === 1'b1) begin
        if (cfg_error !== access_now.error) begin
          fail($sformatf("%s answered with cfg_error %b", access_now.what, cfg_error));
        end
        if (access_now.check_data && cfg_rdata !== 32'd0) begin
          fail($sformatf("%s read %h", access_now.what, cfg_rdata));
        end
        access_open = 1'b0;
      end else if (cfg_ack === 1'b1) begin
        fail("cfg_ack with no access waiting");
      end else if (access_open && cycle - access_sent > ANSWER_CYCLES) begin
        fail($sformatf("%s had no answer in %0d cycles", access_now.what, ANSWER_CYCLES));
        access_open = 1'b0;
      end

      case (phase)
        CLEARING: begin
          if (in_ready === 1'b1) begin
            if (cycle - released_at < CLEAR_CYCLES) begin
              fail($sformatf("in_ready rose %0d cycles after the release, before the %0d-cycle clear ended",
                             cycle - released_at, CLEAR_CYCLES));
            end
            phase = ACCESSES;
            accesses.push_back(access(14'h0000, 1'b0, 1'b1, "a read of way 0, set 0 after the clear"));
            accesses.push_back(access(14'((WAYS - 1) << 9) | 14'h01fe, 1'b0, 1'b1,
                                      $sformatf("a read of way %0d, set 255 after the clear", WAYS - 1)));
            if (WAYS < 8) begin
              accesses.push_back(access(14'(WAYS << 9), 1'b1, 1'b0, $sformatf("a read of way %0d", WAYS)));
            end
            accesses.push_back(access(14'h1000, 1'b0, 1'b0, "a read of rule 0"));
          end else if (cycle - released_at > 2 * CLEAR_CYCLES) begin
            fail($sformatf("in_ready still low %0d cycles after the release", cycle - released_at));
            phase = FINISHED;
          end
        end
        ACCESSES: begin
          if (!access_open && accesses.size() == 0) begin
            phase = TRAFFIC;
          end
        end
        TRAFFIC: begin
          // the second run holds every credit back for a while, so that the lane spends all it has
          if (runs == 1 && sent == HOLD_AFTER && hold_until == 0) begin
            hold_until = cycle + HOLD_CYCLES;
          end
          if (sent == headers_target) begin
            phase = DRAIN;
          end
        end
        DRAIN: begin
          if (egress == headers_taken && response_due.size() == 0 && credit_due.size() == 0) begin
            if (requests != headers_taken || responses != headers_taken) begin
              fail($sformatf("%0d headers taken, %0d requests, %0d responses, %0d egress beats",
                             headers_taken, requests, responses, egress));
            end
            if (most_open != CREDITS) begin
              fail($sformatf("at most %0d requests open while the credits were held, not %0d", most_open,
                             CREDITS));
            end
            $display("lane with %0d ways: run %0d ended at cycle %0d, %0d headers, %0d requests, %0d egress beats",
                     WAYS, runs + 1, cycle, headers_taken, requests, egress);
            phase = FINISHED;
          end else if (cycle - released_at > 20000) begin
            fail($sformatf("no drain: %0d headers taken, %0d requests, %0d responses, %0d egress beats",
                           headers_taken, requests, responses, egress));
            phase = FINISHED;
          end
        end
        default: begin
        end
      endcase

      // inputs for the next edge
      cfg_valid = 1'b0;
      if (!access_open && accesses.size() != 0 && $urandom % 2 == 0) begin
        access_now = accesses.pop_front();
        cfg_valid = 1'b1;
        cfg_write = access_now.write;
        cfg_addr = access_now.addr;
        cfg_wdata = $urandom;
        access_open = 1'b1;
        access_sent = cycle;
      end

      rreq_credit = 1'b0;
      if (credit_due.size() != 0 && credit_due[0] <= cycle && cycle >= hold_until) begin
        void'(credit_due.pop_front());
        rreq_credit = 1'b1;
        credits_returned++;
      end

      rrsp_valid = 1'b0;
      if (response_due.size() != 0 && response_due[0] == cycle) begin
        void'(response_due.pop_front());
        rrsp_valid = 1'b1;
        rrsp_slot = response_slot.pop_front();
        rrsp_hit = $urandom % 2;
        rrsp_nexthop = 18'($urandom);
        responses++;
      end

      if (phase == TRAFFIC && gap == 0) begin
        // a beat not yet taken is held as it is
        if (!in_valid || fresh) begin
          in_data = noise();
        end
        in_valid = 1'b1;
        in_first = (beat == 0);
      end else begin
        if (gap != 0 && phase == TRAFFIC) begin
          gap--;
        end
        in_valid = 1'b0;
        in_first = 1'b0;
      end
      take_pending = in_valid && in_ready === 1'b1;

      out_ready = ($urandom % 4 != 0);
      egress_pending = out_valid === 1'b1 && out_ready;
    end

    done = (phase == FINISHED) && runs >= 1;
  end

endmodule

module lane_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KINDS = 3;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  int sent [KINDS];
  bit done [KINDS];
  int errors [KINDS];

  always #0.5 core_clk = ~core_clk;

  for (genvar k = 0; k < KINDS; k++) begin : g_lane
    lane_ports_unit #(
      .WAYS(2 + 2 * k)
    ) unit (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .sent(sent[k]),
      .done(done[k]),
      .errors(errors[k])
    );
  end

  function automatic bit all_done();
    for (int k = 0; k < KINDS; k++) begin
      if (!done[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_sent(input int count);
    for (int k = 0; k < KINDS; k++) begin
      if (sent[k] < count) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int total;
    longint cycles;
    // first reset from an unknown start
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    // second reset while headers are in flight
    cycles = 0;
    while (!all_sent(60) && cycles < 5000) begin
      @(negedge core_clk);
      cycles++;
    end
    core_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b1;
    cycles = 0;
    while (!all_done() && cycles < 20000) begin
      @(negedge core_clk);
      cycles++;
    end
    total = 0;
    for (int k = 0; k < KINDS; k++) begin
      total += errors[k];
      if (!done[k]) begin
        $display("BENCH FAIL lane with %0d ways did not finish its two runs", 2 + 2 * k);
        total++;
      end
    end
    if (total == 0) begin
      $display("lane ports: 2, 4 and 6 ways, two resets each, credits held, every check held");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
      $error("lane ports: %0d errors", total);
    end
    $finish;
  end

endmodule
