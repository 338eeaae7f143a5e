interface paddlefish_ports;

  import paddlefish_pkg::*;

  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  logic in_valid [LANES];
  logic in_first [LANES];
  logic [255:0] in_data [LANES];
  logic in_ready [LANES];
  logic out_valid [LANES];
  logic [255:0] out_data [LANES];
  logic [63:0] out_result [LANES];
  logic out_ready [LANES];

  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // HREADY from another slave's data phase, when foreign_bus is set
  logic foreign_bus;
  logic foreign_ready;

  // clock settings and the input copy event
  real core_period;
  real fabric_period;
  real fabric_phase;
  real fabric_stretch;
  event apply;

endinterface

package paddlefish_bench;

  timeunit 1ns;
  timeprecision 1ps;

  import paddlefish_pkg::*;
  import paddlefish_model::*;
  import paddlefish_stimulus::*;

  localparam int RESET_FABRIC_CYCLES = 16;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_BOUND = 300;
  localparam int HREADYOUT_BOUND = 16;
  localparam int RESET_ACTS = 10;
  localparam int FABRIC_RESET_ACTS = 4;
  localparam int TEST_IDLE_CYCLES = 64;

  typedef struct {
    bit first;
    logic [255:0] data;
  } beat_t;

  typedef struct {
    egress_t expected;
    header_t header;
    longint complete_cycle;
    longint number;
    int route_end;
    bit either;
    egress_t alternate;
  } pending_t;

  class upf_bench;

    virtual paddlefish_ports ports;

    // run settings

    string test_name;
    int seed;
    real core_period;
    real fabric_period;
    real fabric_phase;
    real core_sample;
    real fabric_sample;

    upf_model model;
    scenario scene;
    random_source random;
    random_source noise;
    lane_framer framer [LANES];

    int errors;
    longint cycle;
    longint fabric_cycle;
    bit checking;
    bit fabric_checking;
    bit test_inputs_raised;
    int reset_events;

    // ingress side

    beat_t source [LANES][$];
    bit feeding [LANES];
    int fault_percent;
    int gap_percent [LANES];
    int stall_percent [LANES];
    bit seen_ready [LANES];
    bit taken_now [LANES];
    int beat_index [LANES];
    longint accepted [LANES];
    longint ready_low_cycles [LANES];

    // egress side and scoreboard

    pending_t pending [LANES][$];
    bit seen_valid [LANES];
    logic [255:0] seen_data [LANES];
    logic [63:0] seen_result [LANES];
    longint present_cycle [LANES];
    longint delivered [LANES];
    longint delivered_total;
    int latency_max;
    int window_latency_max;
    int last_latency [LANES];
    longint last_complete [LANES];
    longint exception_seen [16];
    longint action_seen [4];
    longint high_offset_seen;
    longint route_hit_seen;
    longint way_seen [8];
    longint route_end_seen [6];
    logic [63:0] last_result [LANES];
    logic [255:0] last_data [LANES];

    // A write whose effect on headers in flight is free leaves each of them with two outcomes, from the
    // tables before and after it.
    upf_model model_before;
    upf_model model_after;
    bit window_open;
    bit window_lane [LANES];
    bit took_after [LANES];
    longint either_before;
    longint either_after;
    bit fixed_next [LANES];
    egress_t fixed_expected [LANES];

    // case 1 tally by destination
    bit root_watch;
    logic [17:0] root_hops [4];
    longint root_counts [3][2];

    // AHB ready as a slave of a shared bus
    int low_run_bound;
    int low_run_max;
    longint idle_low_count;

    // resets as the two clock domains see them

    bit core_level;
    longint core_assert_cycle;
    longint core_release_cycle;
    bit release_watch;
    bit ready_since_release [LANES];
    bit fabric_level;
    bit core_level_fabric;
    int fabric_reset_edges;
    longint last_release_fabric;
    bit readyout_watch;
    int master_idle_steps;
    bit ahb_active;
    ahb_batch ahb_requests[$];
    event ahb_request_event;
    event ahb_finished_event;

    // accesses in the first cycle after a release, and the ERROR that closes a fabric reset
    bit fabric_level_core;
    longint core_releases;
    longint fabric_releases;
    longint release_beats;
    longint release_transfers;
    longint fabric_reset_beats [LANES];
    bit closing_watch;
    bit closing_first;
    longint closing_errors;

    // reporting

    // inputs reach the design only through the copy in the module
    function automatic void apply();
      -> ports.apply;
    endfunction

    function automatic void fail(input string message);
      errors++;
      if (errors <= 40) begin
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      end
      if (errors == 40) begin
        $display("ERROR further errors are counted, not printed");
      end
    endfunction

    function automatic string describe(input logic [63:0] result);
      string text;
      text = $sformatf("exception %0d action %0d hop %05h hit %0d vrf %0d qfi %0d valid %0d rule %0d ",
                       result[RES_EXCEPTION_LSB +: 4], result[RES_ACTION_LSB +: 2],
                       result[RES_NEXTHOP_LSB +: NEXTHOP_BITS], result[RES_ROUTE_HIT], result[RES_VRF_LSB +: 6],
                       result[RES_QFI_LSB +: 6], result[RES_QFI_VALID], result[RES_RULE_LSB +: 2]);
      text = {text, $sformatf("session %0d way %0d set %02h offset %0d extensions %0d count %0d",
                              result[RES_SESSION_HIT], result[RES_WAY_LSB +: 3], result[RES_SET_LSB +: 8],
                              result[RES_OFFSET_LSB +: 7], result[RES_EXT_COUNT_LSB +: 3],
                              result[RES_RULE_COUNT_LSB +: 2])};
      return text;
    endfunction

    function automatic logic [255:0] noise_beat();
      logic [255:0] beat;
      for (int k = 0; k < 8; k++) begin
        beat[32 * k +: 32] = noise.next();
      end
      return beat;
    endfunction

    // scoreboard

    function automatic void expect_header(input int lane, input header_t header);
      pending_t item;
      if (!checking) begin
        return;
      end
      model.touched_unknown = 1'b0;
      model.unknown_place = "";
      model.route_end = 5;
      item.expected = model.evaluate(lane, header);
      item.route_end = model.route_end;
      if (model.touched_unknown) begin
        fail($sformatf("bench fault: lane %0d header %0d depends on %s, which was never written whole",
                       lane, accepted[lane], model.unknown_place));
      end
      if (fixed_next[lane]) begin
        item.expected = fixed_expected[lane];
        fixed_next[lane] = 1'b0;
      end
      item.either = 1'b0;
      item.alternate = item.expected;
      if (window_open || window_lane[lane]) begin
        item.expected = model_before.evaluate(lane, header);
        item.alternate = model_after.evaluate(lane, header);
        item.either = 1'b1;
        window_lane[lane] = 1'b0;
      end
      item.header = header;
      item.complete_cycle = header.truncated ? -1 : cycle;
      item.number = accepted[lane];
      accepted[lane]++;
      pending[lane].push_back(item);
    endfunction

    function automatic void take_beat(input int lane);
      header_t done[$];
      if (ports.in_first[lane]) begin
        beat_index[lane] = 0;
      end else if (framer[lane].open) begin
        beat_index[lane] = framer[lane].beats;
      end else begin
        beat_index[lane] = -1;
      end
      framer[lane].push(ports.in_first[lane], ports.in_data[lane], done);
      foreach (done[k]) begin
        expect_header(lane, done[k]);
      end
    endfunction

    // Headers to 10/8 and 20/8 keep their hops through the root change, and 15/8 moves from the default to
    // its new child.
    function automatic void root_tally(input int lane, input longint number, input logic [1023:0] window,
                                       input logic [63:0] expected);
      logic [7:0] first;
      logic [17:0] hop;
      int kind;
      if (expected[RES_EXCEPTION_LSB +: 4] != EXC_NONE || expected[RES_VRF_LSB +: 6] != 6'd5) begin
        return;
      end
      first = window_byte(window, int'(expected[RES_OFFSET_LSB +: 7]) + 16);
      hop = seen_result[lane][RES_NEXTHOP_LSB +: NEXTHOP_BITS];
      kind = (first == 8'd10) ? 0 : (first == 8'd20) ? 1 : (first == 8'd15) ? 2 : 3;
      if (kind == 3 || !seen_result[lane][RES_ROUTE_HIT]) begin
        fail($sformatf("CASE1 lane %0d header %0d to %0d.x: no hop of the case (hit %0d, hop %05h)", lane, number,
                       first, seen_result[lane][RES_ROUTE_HIT], hop));
      end else if (kind < 2) begin
        root_counts[kind][int'(hop != root_hops[kind])]++;
        if (hop != root_hops[kind]) begin
          fail($sformatf("CASE1 lane %0d header %0d to %0d.x got hop %05h, expected %s %05h", lane, number, first,
                         hop, kind == 0 ? "A" : "B", root_hops[kind]));
        end
      end else if (hop == root_hops[3]) begin
        root_counts[2][0]++;
      end else if (hop == root_hops[2]) begin
        root_counts[2][1]++;
      end else begin
        fail($sformatf("CASE1 lane %0d header %0d to 15.x got hop %05h, neither default D nor C", lane, number, hop));
      end
    endfunction

    function automatic void take_egress(input int lane);
      pending_t item;
      int latency;
      if (!checking) begin
        return;
      end
      delivered[lane]++;
      delivered_total++;
      if (pending[lane].size() == 0) begin
        fail($sformatf("lane %0d: egress beat with no header pending, seen %s", lane, describe(seen_result[lane])));
        return;
      end
      item = pending[lane].pop_front();
      last_result[lane] = seen_result[lane];
      last_data[lane] = seen_data[lane];
      if (item.either && (item.alternate.result !== item.expected.result || item.alternate.data !== item.expected.data)) begin
        if (seen_result[lane] === item.alternate.result && seen_data[lane] === item.alternate.data) begin
          item.expected = item.alternate;
          took_after[lane] = 1'b1;
          either_after++;
        end else if (seen_result[lane] === item.expected.result && seen_data[lane] === item.expected.data) begin
          either_before++;
          if (took_after[lane]) begin
            fail($sformatf("lane %0d header %0d saw the tables as before a write that an earlier header saw done",
                           lane, item.number));
          end
        end else begin
          fail($sformatf("lane %0d header %0d matches neither outcome of a write in flight\n  after    %s",
                         lane, item.number, describe(item.alternate.result)));
        end
      end
      if (root_watch) begin
        root_tally(lane, item.number, item.header.window, item.expected.result);
      end
      model.count_egress(lane, item.expected.result);
      if (seen_result[lane] !== item.expected.result || seen_data[lane] !== item.expected.data) begin
        fail($sformatf("lane %0d header %0d: result or data differs\n  expected %s\n  seen     %s\n  expected data %064h\n  seen data     %064h\n  window %0256h",
                       lane, item.number, describe(item.expected.result), describe(seen_result[lane]),
                       item.expected.data, seen_data[lane], item.header.window));
      end
      exception_seen[item.expected.result[RES_EXCEPTION_LSB +: 4]]++;
      action_seen[item.expected.result[RES_ACTION_LSB +: 2]]++;
      way_seen[item.expected.result[RES_WAY_LSB +: 3]] += item.expected.result[RES_SESSION_HIT];
      route_hit_seen += item.expected.result[RES_ROUTE_HIT];
      if (item.expected.result[RES_EXCEPTION_LSB +: 4] inside {EXC_NONE, EXC_RULE_ACTION}) begin
        route_end_seen[item.route_end]++;
      end
      if (item.expected.result[RES_OFFSET_LSB +: 7] > 7'd96) begin
        high_offset_seen++;
      end
      if (item.complete_cycle >= 0) begin
        latency = int'(present_cycle[lane] - item.complete_cycle);
        last_latency[lane] = latency;
        last_complete[lane] = item.complete_cycle;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency > window_latency_max) begin
          window_latency_max = latency;
        end
      end
    endfunction

    function automatic void push_window(input int lane, input logic [1023:0] window);
      beat_t beat;
      for (int b = 0; b < BEATS; b++) begin
        beat.first = (b == 0);
        beat.data = window[1023 - 256 * b -: 256];
        source[lane].push_back(beat);
      end
    endfunction

    function automatic void push_beat(input int lane, input bit first, input logic [255:0] data);
      beat_t beat;
      beat.first = first;
      beat.data = data;
      source[lane].push_back(beat);
    endfunction

    function automatic void drive_ingress(input int lane, input bit taken);
      beat_t beat;
      if (feeding[lane] && source[lane].size() < 8) begin
        push_window(lane, scene.window_for(lane, fault_percent));
      end
      if (ports.in_valid[lane] && !taken) begin
        return;
      end
      if (source[lane].size() > 0 && !(gap_percent[lane] > 0 && noise.chance(gap_percent[lane]))) begin
        beat = source[lane].pop_front();
        ports.in_valid[lane] = 1'b1;
        ports.in_first[lane] = beat.first;
        ports.in_data[lane] = beat.data;
      end else begin
        ports.in_valid[lane] = 1'b0;
        ports.in_first[lane] = noise.chance(50);
        ports.in_data[lane] = noise_beat();
      end
    endfunction

    // core reset release
    function automatic void core_released();
      for (int i = 0; i < LANES; i++) begin
        pending[i].delete();
        framer[i].clear();
        ready_since_release[i] = 1'b0;
      end
      model.core_reset();
      release_watch = 1'b1;
    endfunction

    // core cycle, after its rising edge
    function automatic void core_step();
      bit ingress_taken;
      bit egress_taken;
      cycle++;

      if (ports.core_rst_n !== core_level) begin
        core_level = ports.core_rst_n;
        if (!ports.core_rst_n) begin
          core_assert_cycle = cycle;
          model.core_ready = 1'b0;
        end else begin
          core_release_cycle = cycle;
          if (checking) begin
            core_released();
          end
        end
      end
      if (!ports.core_rst_n && cycle - core_assert_cycle == RESET_ACTS && !test_inputs_raised) begin
        checking = 1'b1;
      end

      // beats presented at the first edge after either release
      if (ports.fabric_rst_n !== fabric_level_core) begin
        fabric_level_core = ports.fabric_rst_n;
        if (ports.fabric_rst_n && checking) begin
          fabric_releases++;
          for (int i = 0; i < LANES; i++) begin
            release_beats += longint'(ports.in_valid[i]);
          end
        end
      end
      if (checking && ports.core_rst_n && cycle == core_release_cycle && cycle > 0) begin
        core_releases++;
        for (int i = 0; i < LANES; i++) begin
          release_beats += longint'(ports.in_valid[i]);
        end
      end

      for (int i = 0; i < LANES; i++) begin
        // transfers at this edge
        ingress_taken = ports.in_valid[i] && seen_ready[i];
        egress_taken = seen_valid[i] && ports.out_ready[i];
        taken_now[i] = ingress_taken;
        if (ingress_taken) begin
          take_beat(i);
          if (!ports.fabric_rst_n) begin
            fabric_reset_beats[i]++;
          end
        end
        if (egress_taken) begin
          take_egress(i);
        end

        // an egress beat holds until taken
        if (checking && ports.core_rst_n && seen_valid[i] && !ports.out_ready[i] &&
            (!ports.out_valid[i] || ports.out_data[i] !== seen_data[i] || ports.out_result[i] !== seen_result[i])) begin
          fail($sformatf("lane %0d: egress beat changed or left before it was taken", i));
        end
        if (ports.out_valid[i] && (!seen_valid[i] || egress_taken)) begin
          present_cycle[i] = cycle;
        end
        seen_valid[i] = ports.out_valid[i];
        seen_data[i] = ports.out_data[i];
        seen_result[i] = ports.out_result[i];
        seen_ready[i] = ports.in_ready[i];
        if (!ports.in_ready[i]) begin
          ready_low_cycles[i]++;
        end

        // ports around a core reset
        if (checking && !ports.core_rst_n && cycle - core_assert_cycle >= RESET_ACTS) begin
          if (ports.in_ready[i]) begin
            fail($sformatf("lane %0d: in_ready high %0d cycles into core reset", i, cycle - core_assert_cycle));
          end
          if (ports.out_valid[i]) begin
            fail($sformatf("lane %0d: out_valid high %0d cycles into core reset", i, cycle - core_assert_cycle));
          end
        end
        if (checking && ports.core_rst_n && release_watch) begin
          if (ports.in_ready[i] && cycle - core_release_cycle < CLEAR_CYCLES) begin
            fail($sformatf("lane %0d: in_ready rose %0d cycles after core reset release, before the session clear",
                           i, cycle - core_release_cycle));
          end
          if (ports.in_ready[i]) begin
            ready_since_release[i] = 1'b1;
          end
          if (cycle - core_release_cycle == READY_BOUND && !ready_since_release[i]) begin
            fail($sformatf("lane %0d: in_ready still low %0d cycles after core reset release", i, READY_BOUND));
          end
        end

        drive_ingress(i, ingress_taken);
        ports.out_ready[i] = !(stall_percent[i] > 0 && noise.chance(stall_percent[i]));
      end
      if (release_watch && cycle - core_release_cycle >= READY_BOUND) begin
        release_watch = 1'b0;
      end
      apply();
    endfunction

    // fabric cycle, after its rising edge
    function automatic void fabric_step();
      if (ports.fabric_rst_n !== fabric_level) begin
        fabric_level = ports.fabric_rst_n;
        if (ports.fabric_rst_n) begin
          last_release_fabric = fabric_cycle;
          readyout_watch = fabric_checking;
          closing_watch = fabric_checking;
          closing_first = 1'b0;
          release_transfers += longint'(fabric_checking && ports.ahb_hsel && ports.ahb_htrans[1]);
        end
      end
      if (ports.core_rst_n !== core_level_fabric) begin
        core_level_fabric = ports.core_rst_n;
        if (ports.core_rst_n) begin
          last_release_fabric = fabric_cycle;
          readyout_watch = fabric_checking;
          release_transfers += longint'(fabric_checking && ports.ahb_hsel && ports.ahb_htrans[1]);
        end
      end

      // A fabric reset ends with a two-cycle ERROR, whether or not a data phase was open, before the slave
      // is ready again.
      if (closing_watch && ports.fabric_rst_n) begin
        if (ports.ahb_hreadyout) begin
          if (!closing_first || !ports.ahb_hresp) begin
            fail("fabric reset not closed by a two-cycle ERROR response");
          end else begin
            closing_errors++;
          end
          closing_watch = 1'b0;
        end else if (ports.ahb_hresp) begin
          closing_first = 1'b1;
        end else if (closing_first) begin
          fail("ERROR first cycle after a fabric reset not followed by its second");
          closing_watch = 1'b0;
        end
      end
      if (!ports.fabric_rst_n && fabric_reset_edges == FABRIC_RESET_ACTS) begin
        fabric_checking = 1'b1;
      end
      if (!fabric_checking) begin
        return;
      end

      // held from the fourth edge
      if (!ports.fabric_rst_n && fabric_reset_edges >= FABRIC_RESET_ACTS && ports.ahb_hreadyout) begin
        fail($sformatf("ahb_hreadyout high after fabric edge %0d of a fabric reset", fabric_reset_edges));
      end

      // back within the bound
      if (readyout_watch && ports.fabric_rst_n && ports.core_rst_n) begin
        if (ports.ahb_hreadyout) begin
          readyout_watch = 1'b0;
        end else if (fabric_cycle - last_release_fabric >= HREADYOUT_BOUND) begin
          fail($sformatf("ahb_hreadyout still low %0d fabric cycles after a reset release", HREADYOUT_BOUND));
          readyout_watch = 1'b0;
        end
      end

      // idle bus, zero-wait OKAY
      if (ahb_active) begin
        master_idle_steps = 0;
      end else begin
        master_idle_steps++;
      end
      if (ports.fabric_rst_n && ports.core_rst_n && fabric_cycle - last_release_fabric > 24 && master_idle_steps >= 2 &&
          (!ports.ahb_hreadyout || ports.ahb_hresp)) begin
        fail("idle AHB bus without a zero-wait OKAY");
      end
    endfunction

    // AHB-Lite master

    function automatic void ahb_fail(input string message);
      if (fabric_checking) begin
        fail(message);
      end
    endfunction

    task automatic fabric_tick();
      @(posedge ports.fabric_clk);
      #(fabric_sample);
    endtask

    function automatic void present(input ahb_item item);
      ports.ahb_hsel = item.select;
      ports.ahb_htrans = item.trans;
      ports.ahb_haddr = item.address;
      ports.ahb_hwrite = item.write;
      ports.ahb_hsize = item.size;
      ports.ahb_hburst = 3'(noise.below(8));
      ports.ahb_hprot = 4'(noise.below(16));
      ports.ahb_hmastlock = noise.chance(10);
      item.reset_mark = reset_events;
      item.start_core = cycle;
      item.start_fabric = fabric_cycle;
      apply();
    endfunction

    function automatic void present_idle();
      ports.ahb_hsel = noise.chance(20);
      ports.ahb_htrans = 2'b00;
      ports.ahb_haddr = noise.next();
      ports.ahb_hwrite = noise.chance(50);
      ports.ahb_hsize = 3'd2;
      apply();
    endfunction

    function automatic void finish_item(input ahb_item item, input bit response, input logic [31:0] data,
                                        input bit error_first);
      bit expected_error;
      logic [31:0] expected;
      logic [31:0] mask;
      item.done = 1'b1;
      item.error = response;
      item.read_data = data;
      item.end_core = cycle;
      item.end_fabric = fabric_cycle;
      if (!item.select || !item.trans[1]) begin
        if (response || item.waits != 0) begin
          ahb_fail($sformatf("AHB %s transfer at %08h got wait states or ERROR",
                         item.select ? "IDLE or BUSY" : "unselected", item.address));
        end
        return;
      end
      if (response && !error_first) begin
        ahb_fail($sformatf("AHB ERROR at %08h without its first cycle (ahb_hreadyout low)", item.address));
      end
      if (reset_events != item.reset_mark || !ports.core_rst_n || !ports.fabric_rst_n) begin
        item.disturbed = 1'b1;
        return;
      end
      if (!item.checked) begin
        return;
      end
      expected_error = model.access(item.write, item.address, item.size, item.write_data, expected, mask);
      if (expected_error != response) begin
        ahb_fail($sformatf("AHB %s %08h size %0d: expected %s, seen %s", item.write ? "write" : "read", item.address,
                       item.size, expected_error ? "ERROR" : "OKAY", response ? "ERROR" : "OKAY"));
      end else if (!item.write && !response && ((data ^ expected) & mask) != 32'd0) begin
        ahb_fail($sformatf("AHB read %08h: expected %08h (mask %08h), seen %08h", item.address, expected, mask, data));
      end
    endfunction

    // transfers in order, each address during the previous data phase when pipelined
    task automatic ahb_run(input ahb_batch batch, input bit pipelined);
      ahb_item address_item;
      ahb_item data_item;
      int next;
      bit ready_before;
      bit response_before;
      bit error_first;
      logic [31:0] data_before;
      address_item = null;
      data_item = null;
      next = 0;
      error_first = 1'b0;
      ahb_active = 1'b1;
      while (next < batch.items.size() || address_item != null || data_item != null) begin
        if (address_item == null && next < batch.items.size() && (pipelined || data_item == null) && ports.fabric_rst_n) begin
          address_item = batch.items[next];
          next++;
          present(address_item);
        end else if (address_item == null) begin
          present_idle();
        end
        ready_before = ports.ahb_hreadyout;
        response_before = ports.ahb_hresp;
        data_before = ports.ahb_hrdata;
        fabric_tick();

        // a fabric reset abandons the bus
        if (!ports.fabric_rst_n) begin
          if (data_item != null) begin
            data_item.aborted = 1'b1;
            data_item.done = 1'b1;
          end
          if (address_item != null) begin
            address_item.aborted = 1'b1;
            address_item.done = 1'b1;
          end
          while (next < batch.items.size()) begin
            batch.items[next].aborted = 1'b1;
            batch.items[next].done = 1'b1;
            next++;
          end
          data_item = null;
          address_item = null;
          break;
        end

        if (data_item != null) begin
          if (ready_before) begin
            finish_item(data_item, response_before, data_before, error_first);
            data_item = null;
            error_first = 1'b0;
          end else begin
            if (error_first) begin
              ahb_fail($sformatf("AHB ERROR first cycle at %08h not followed by its second", data_item.address));
            end
            error_first = response_before;
            data_item.waits++;
            if (data_item.waits > 400) begin
              ahb_fail($sformatf("AHB transfer at %08h still waiting after 400 fabric cycles", data_item.address));
              data_item.aborted = 1'b1;
              data_item.done = 1'b1;
              data_item = null;
              address_item = null;
              break;
            end
          end
        end else if (!ready_before && response_before && ports.fabric_rst_n && ports.core_rst_n &&
                     fabric_cycle - last_release_fabric > 24) begin
          ahb_fail("AHB ERROR response with no transfer in its data phase");
        end
        if (ready_before && address_item != null) begin
          data_item = address_item;
          data_item.waits = 0;
          address_item = null;
          ports.ahb_hwdata = data_item.write ? data_item.write_data : noise.next();
          apply();
        end else if (address_item != null) begin
          address_item.waits++;
          if (address_item.waits > 400) begin
            ahb_fail($sformatf("AHB address phase at %08h not taken after 400 fabric cycles", address_item.address));
            address_item.aborted = 1'b1;
            address_item.done = 1'b1;
            address_item = null;
            break;
          end
        end
      end
      present_idle();
      ahb_active = 1'b0;
    endtask

    // One process owns the bus and the runs post batches to it. Every caller of a timed task gets its own
    // copy of the task's code, so the master stays in one caller.
    task automatic ahb_server();
      ahb_batch batch;
      forever begin
        while (ahb_requests.size() == 0) begin
          @(ahb_request_event);
        end
        batch = ahb_requests.pop_front();
        ahb_run(batch, batch.pipelined);
        batch.finished = 1'b1;
        -> ahb_finished_event;
      end
    endtask

    task automatic ahb_submit(input ahb_batch batch, input bit pipelined);
      batch.pipelined = pipelined;
      ahb_requests.push_back(batch);
      -> ahb_request_event;
      while (!batch.finished) begin
        @(ahb_finished_event);
      end
    endtask

    task automatic ahb_transfer(input ahb_item item);
      ahb_batch batch;
      batch = new();
      batch.items.push_back(item);
      ahb_submit(batch, 1'b0);
    endtask

    task automatic ahb_write(input logic [31:0] address, input logic [31:0] data);
      ahb_item item;
      item = new(1'b1, address, data);
      ahb_transfer(item);
    endtask

    task automatic ahb_read(input logic [31:0] address, output logic [31:0] data);
      ahb_item item;
      item = new(1'b0, address, 32'd0);
      ahb_transfer(item);
      data = item.read_data;
    endtask

    task automatic ahb_load(input write_t writes[$]);
      ahb_batch batch;
      ahb_item item;
      batch = new();
      foreach (writes[k]) begin
        item = new(1'b1, writes[k].address, writes[k].data);
        batch.items.push_back(item);
      end
      ahb_submit(batch, 1'b1);
    endtask

    task automatic write_entry(input logic [31:0] address, input logic [255:0] entry, input int words);
      write_t writes[$];
      write_t one;
      for (int k = 0; k < words; k++) begin
        one.address = address + 32'd4 * k;
        one.data = entry[32 * k +: 32];
        writes.push_back(one);
      end
      ahb_load(writes);
    endtask

    // whole entry, word 0 first, unpredicted
    task automatic read_entry(input logic [31:0] address, input int words, output logic [255:0] entry,
                              output bit error);
      ahb_batch batch;
      ahb_item item;
      batch = new();
      for (int k = 0; k < words; k++) begin
        item = new(1'b0, address + 32'd4 * k, 32'd0);
        item.checked = 1'b0;
        batch.items.push_back(item);
      end
      ahb_submit(batch, 1'b0);
      entry = '0;
      error = 1'b0;
      foreach (batch.items[k]) begin
        entry[32 * k +: 32] = batch.items[k].read_data;
        error = error | batch.items[k].error | batch.items[k].aborted;
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        model.holding_known[p] = '0;
      end
    endtask

    task automatic read_checked(input logic [31:0] address, input int words);
      ahb_batch batch;
      ahb_item item;
      batch = new();
      for (int k = 0; k < words; k++) begin
        item = new(1'b0, address + 32'd4 * k, 32'd0);
        batch.items.push_back(item);
      end
      ahb_submit(batch, 1'b1);
    endtask

    // time

    task automatic core_wait(input int count);
      repeat (count) @(posedge ports.core_clk);
      #(core_sample + 0.01);
    endtask

    task automatic fabric_wait(input int count);
      repeat (count) @(posedge ports.fabric_clk);
      #(fabric_sample + 0.01);
    endtask

    // resets

    task automatic reset_pulse(input bit core, input bit fabric);
      reset_events++;
      if (core) begin
        ports.core_rst_n = 1'b0;
      end
      if (fabric) begin
        ports.fabric_rst_n = 1'b0;
      end
      apply();
      #(RESET_FABRIC_CYCLES * fabric_period);
      if (core) begin
        ports.core_rst_n = 1'b1;
      end
      if (fabric) begin
        ports.fabric_rst_n = 1'b1;
      end
      apply();
    endtask

    // STATUS poll after a core reset
    task automatic wait_ready();
      ahb_item item;
      longint release_cycle;
      core_wait(2);
      release_cycle = core_release_cycle;
      forever begin
        item = new(1'b0, 32'h0000_0000 + 32'(REG_STATUS), 32'd0);
        item.checked = 1'b0;
        ahb_transfer(item);
        if (item.aborted || item.error) begin
          fail("STATUS read answered with ERROR");
        end else if (item.read_data[31:1] != 31'd0) begin
          fail($sformatf("STATUS reads %08h, bits 31:1 must be zero", item.read_data));
        end
        if (item.read_data[0] && !item.error) begin
          if (item.end_core - release_cycle < CLEAR_CYCLES) begin
            fail($sformatf("STATUS ready %0d core cycles after release, before the table clear",
                           item.end_core - release_cycle));
          end
          break;
        end
        if (item.start_core - release_cycle > READY_BOUND + 2) begin
          fail($sformatf("STATUS not ready %0d core cycles after core reset release", READY_BOUND));
          break;
        end
      end
      model.core_ready = 1'b1;
    endtask

    task automatic power_on();
      #(RESET_FABRIC_CYCLES * fabric_period + 0.1);
      ports.core_rst_n = 1'b1;
      ports.fabric_rst_n = 1'b1;
      apply();
      wait_ready();
    endtask

    task automatic load_scene(input int sessions_per_lane, input bit full);
      longint start;
      int routes;
      scene.build(sessions_per_lane, full);
      start = cycle;
      routes = 0;
      foreach (scene.writes[k]) begin
        routes += int'(scene.writes[k].address[19:16] == 4'd5);
      end
      ahb_load(scene.writes);
      $display("tables loaded: %0d writes, %0d of them route, in %0d core cycles", scene.writes.size(), routes,
               cycle - start);
    endtask

    task automatic reload_sessions();
      write_t writes[$];
      foreach (scene.writes[k]) begin
        if (model.decode(scene.writes[k].address).place inside {PLACE_SESSION, PLACE_VRF}) begin
          writes.push_back(scene.writes[k]);
        end
      end
      ahb_load(writes);
    endtask

    task automatic start_feeding(input int faults);
      fault_percent = faults;
      for (int i = 0; i < LANES; i++) begin
        feeding[i] = 1'b1;
      end
    endtask

    // stop at a header boundary and empty
    task automatic drain(input int limit);
      int waited;
      bit busy;
      for (int i = 0; i < LANES; i++) begin
        feeding[i] = 1'b0;
      end
      waited = 0;
      do begin
        core_wait(1);
        waited++;
        busy = 1'b0;
        for (int i = 0; i < LANES; i++) begin
          busy = busy | (source[i].size() != 0) | ports.in_valid[i] | (pending[i].size() != 0);
        end
      end while (busy && waited < limit);
      for (int i = 0; i < LANES; i++) begin
        if (source[i].size() != 0 || ports.in_valid[i]) begin
          fail($sformatf("lane %0d: %0d beats not taken after %0d cycles", i, source[i].size() + int'(ports.in_valid[i]),
                         limit));
        end
        if (pending[i].size() != 0) begin
          fail($sformatf("lane %0d: %0d headers never left, the first is header %0d", i, pending[i].size(),
                         pending[i][0].number));
        end
      end
      core_wait(40);
    endtask

    task automatic check_counters();
      for (int i = 0; i < LANES; i++) begin
        read_checked(32'(REG_PACKETS) + 32'd4 * i, 1);
        read_checked(32'(REG_EXCEPTIONS) + 32'd4 * i, 1);
      end
    endtask

    function automatic void summary();
      $display("headers in %0d %0d %0d %0d, out %0d %0d %0d %0d", accepted[0], accepted[1], accepted[2], accepted[3],
               delivered[0], delivered[1], delivered[2], delivered[3]);
      $display("exceptions seen 0..11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", exception_seen[0],
               exception_seen[1], exception_seen[2], exception_seen[3], exception_seen[4], exception_seen[5],
               exception_seen[6], exception_seen[7], exception_seen[8], exception_seen[9], exception_seen[10],
               exception_seen[11]);
      $display("actions forward %0d, drop %0d, exception %0d", action_seen[0], action_seen[1], action_seen[2]);
      $display("route hits %0d, offsets above 96 %0d, session ways %0d %0d %0d %0d", route_hit_seen, high_offset_seen,
               way_seen[0], way_seen[1], way_seen[2], way_seen[3]);
      $display("route walks ending at a clear bit of level 1 to 4: %0d %0d %0d %0d, at a leaf %0d, invalid VRF %0d",
               route_end_seen[0], route_end_seen[1], route_end_seen[2], route_end_seen[3], route_end_seen[4],
               route_end_seen[5]);
    endfunction

    // A reset run must present an ingress beat and an address phase in the first cycle after some release,
    // and close every fabric reset with the two-cycle ERROR.
    function automatic void release_summary();
      $display("releases: core %0d, fabric %0d; beats presented in the first cycle after one %0d, address phases %0d; fabric resets closed with ERROR %0d",
               core_releases, fabric_releases, release_beats, release_transfers, closing_errors);
      if (release_beats == 0 || release_transfers == 0) begin
        fail("no ingress beat or no AHB address phase in the first cycle after a reset release");
      end
      if (fabric_releases > 0 && closing_errors < fabric_releases) begin
        fail($sformatf("%0d of %0d fabric resets closed with the two-cycle ERROR", closing_errors, fabric_releases));
      end
    endfunction

    task automatic finish_run();
      summary();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask

    // shared steps

    function automatic int sum_accepted();
      longint total;
      total = 0;
      for (int i = 0; i < LANES; i++) begin
        total += accepted[i];
      end
      return int'(total);
    endfunction

    // one lane empty
    task automatic settle(input int lane, input int limit);
      int waited;
      waited = 0;
      while ((source[lane].size() != 0 || ports.in_valid[lane] || pending[lane].size() != 0) && waited < limit) begin
        core_wait(1);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("lane %0d: header still in flight after %0d cycles", lane, limit));
      end
    endtask

    // directed header, checked against its intent
    function automatic logic [1023:0] directed(input int lane, input packet_t packet, input int intended);
      logic [1023:0] window;
      header_t header;
      egress_t outcome;
      window = window_builder::build_window(packet, random);
      header.window = window;
      header.truncated = 1'b0;
      outcome = model.evaluate(lane, header);
      if (intended >= 0 && int'(outcome.result[RES_EXCEPTION_LSB +: 4]) != intended) begin
        fail($sformatf("bench fault: directed header meant for exception %0d gives %s", intended,
                       describe(outcome.result)));
      end
      return window;
    endfunction

    function automatic logic [1023:0] checked_window(input int lane, input logic [1023:0] window, input int intended);
      header_t header;
      egress_t outcome;
      header.window = window;
      header.truncated = 1'b0;
      outcome = model.evaluate(lane, header);
      if (intended >= 0 && int'(outcome.result[RES_EXCEPTION_LSB +: 4]) != intended) begin
        fail($sformatf("bench fault: directed header meant for exception %0d gives %s", intended,
                       describe(outcome.result)));
      end
      return window;
    endfunction

    function automatic logic [31:0] session_teid(input int lane);
      return scene.teids[lane][random.below(scene.teids[lane].size())];
    endfunction

    // new TEID in a free way
    function automatic logic [31:0] free_teid(input int lane, output int way);
      logic [31:0] teid;
      do begin
        teid = random.next();
        way = scene.free_way(lane, int'(teid_hash(teid)));
      end while (way < 0);
      scene.way_used[lane][teid_hash(teid)][way] = 1'b1;
      return teid;
    endfunction

    function automatic logic [127:0] catch_all(input logic [7:0] precedence, input logic [1:0] action,
                                               input logic [5:0] vrf_index);
      logic [127:0] entry;
      entry = {random.next(), random.next(), random.next(), random.next()};
      entry[RULE_VALID] = 1'b1;
      entry[RULE_SRC_LEN_LSB +: 6] = 6'd0;
      entry[RULE_DST_LEN_LSB +: 6] = 6'd0;
      entry[RULE_PROTO_EN] = 1'b0;
      entry[RULE_QFI_EN] = 1'b0;
      entry[RULE_PREC_LSB +: 8] = precedence;
      entry[RULE_ACTION_LSB +: 2] = action;
      entry[RULE_VRF_LSB +: 6] = vrf_index;
      return entry;
    endfunction

    task automatic write_session(input int lane, input logic [31:0] teid, input int way, input int list,
                                 input int count);
      logic [63:0] entry;
      entry = scene.session_entry(teid, list, count);
      write_entry(scene.session_address(lane, way, int'(teid_hash(teid))), {192'd0, entry}, 2);
    endtask

    task automatic write_rule(input int lane, input int index, input logic [127:0] entry);
      write_entry(scene.rule_address(lane, index), {128'd0, entry}, 4);
    endtask

    // workload

    task automatic test_workload();
      longint start;
      longint lane_start [LANES];
      longint low_start [LANES];
      int window;
      real rate;
      window = 4000;
      power_on();
      load_scene(16, 1'b1);
      start_feeding(3);
      core_wait(600);
      start = delivered_total;
      for (int i = 0; i < LANES; i++) begin
        lane_start[i] = delivered[i];
        low_start[i] = ready_low_cycles[i];
      end
      core_wait(window);
      rate = real'(delivered_total - start) / (real'(window) * core_period);
      $display("workload: %0d headers left in %0d core cycles", delivered_total - start, window);
      $display("FIGURE packet_rate_gpps %0.3f", rate);

      // No table access runs and egress is always ready, so no lane may hold its ingress in the window.
      for (int i = 0; i < LANES; i++) begin
        if (delivered[i] - lane_start[i] < window / BEATS - 1 || ready_low_cycles[i] != low_start[i]) begin
          fail($sformatf("lane %0d: %0d headers left in %0d cycles with in_ready low for %0d, expected one every %0d",
                         i, delivered[i] - lane_start[i], window, ready_low_cycles[i] - low_start[i], BEATS));
        end
      end
      drain(3000);
      check_counters();
    endtask

    // latency

    task automatic test_latency();
      int plain;
      power_on();
      load_scene(12, 1'b0);
      for (int n = 0; n < 40; n++) begin
        push_window(n % LANES, scene.window_for(n % LANES, 10));
        settle(n % LANES, 400);
        core_wait(2);
      end
      plain = latency_max;
      for (int n = 0; n < 64; n++) begin
        fork
          ahb_write(scene.vrf_address(40 + n % 20), random.next());
          begin
            core_wait(n);
            push_window(n % LANES, scene.window_for(n % LANES, 0));
          end
        join
        settle(n % LANES, 400);
        core_wait(2);
      end
      $display("latency: %0d cycles for isolated headers, %0d with a route table write in flight", plain, latency_max);
      $display("FIGURE latency_cycles %0d", latency_max);
      arbitration_bursts(plain);
    endtask

    // Headers that close in the same cycle on several lanes meet at the arbiter, which grants them one a
    // cycle in round-robin order after the lane granted last, so each later grant leaves one cycle later.
    task automatic arbitration_bursts(input int plain);
      int pointer;
      int pick;
      int members;
      int order [$];
      int lane;
      pointer = 0;
      for (int n = 0; n < 32; n++) begin
        // A lone header fixes the lane granted last, and the group after it holds the next two lanes, that
        // lane and the next, or a random choice of two or more.
        pick = (n / 2) % LANES;
        if (n % 2 == 0) begin
          members = 1 << pick;
        end else if (n < 2 * LANES) begin
          members = (1 << ((pick + 1) % LANES)) | (1 << ((pick + 2) % LANES));
        end else if (n < 4 * LANES) begin
          members = (1 << pick) | (1 << ((pick + 1) % LANES));
        end else begin
          do begin
            members = int'(random.below(16));
          end while ($countones(members) < 2);
        end
        for (int i = 0; i < LANES; i++) begin
          if (members[i]) begin
            push_window(i, directed(i, window_builder::plain_packet(session_teid(i)), -1));
          end
        end
        for (int i = 0; i < LANES; i++) begin
          settle(i, 400);
        end
        core_wait(2);

        // expected order, then the egress offsets
        order.delete();
        for (int step = 1; step <= LANES; step++) begin
          lane = (pointer + step) % LANES;
          if (members[lane]) begin
            order.push_back(lane);
          end
        end
        foreach (order[k]) begin
          if (last_complete[order[k]] != last_complete[order[0]]) begin
            fail($sformatf("bench fault: headers of burst %0d closed in different cycles", n));
          end
          if (last_latency[order[k]] != plain + k) begin
            fail($sformatf("burst %0d after a grant to lane %0d: lane %0d left after %0d cycles, expected %0d as grant %0d",
                           n, pointer, order[k], last_latency[order[k]], plain + k, k + 1));
          end
        end
        pointer = order[order.size() - 1];
      end
    endtask

    // tables

    task automatic table_round_trip(input logic [31:0] address, input int words);
      logic [255:0] entry;
      for (int k = 0; k < 8; k++) begin
        entry[32 * k +: 32] = random.next();
      end
      write_entry(address, entry, words);
      read_checked(address, words);
    endtask

    task automatic access_expect(input bit write, input logic [31:0] address, input logic [2:0] size);
      ahb_item item;
      item = new(write, address, random.next());
      item.size = size;
      ahb_transfer(item);
    endtask

    task automatic test_tables();
      int sets [2];
      int nodes [2];
      int entries [2];
      ahb_batch batch;
      ahb_item item;
      logic [31:0] unmapped [$];

      power_on();
      read_checked(32'(REG_ID), 1);
      read_checked(32'(REG_STATUS), 1);

      // every table, way and level
      for (int lane = 0; lane < LANES; lane++) begin
        for (int way = 0; way < SESSION_WAYS; way++) begin
          sets = '{(way + lane) % 2 == 0 ? 0 : 255, 1 + int'(random.below(254))};
          foreach (sets[k]) begin
            table_round_trip(scene.session_address(lane, way, sets[k]), 2);
          end
        end
        entries = '{lane % 2 == 0 ? 0 : 255, 1 + int'(random.below(254))};
        foreach (entries[k]) begin
          table_round_trip(scene.rule_address(lane, entries[k]), 4);
        end
      end
      table_round_trip(scene.vrf_address(0), 1);
      table_round_trip(scene.vrf_address(63), 1);
      table_round_trip(scene.vrf_address(1 + int'(random.below(62))), 1);
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        nodes = '{level % 2 == 0 ? 0 : 63, 1 + int'(random.below(62))};
        foreach (nodes[k]) begin
          table_round_trip(scene.bitmap_address(level, nodes[k]), 8);
        end
        entries = '{level % 2 == 0 ? 255 : 0, 1 + int'(random.below(254))};
        foreach (entries[k]) begin
          table_round_trip(scene.child_address(level, entries[k]), 2);
        end
      end

      // staging by word position
      for (int k = 0; k < 3; k++) begin
        ahb_write(scene.rule_address(1, 10) + 32'd4 * k, random.next());
      end
      ahb_write(scene.session_address(1, 2, 7), random.next());
      ahb_write(scene.rule_address(1, 11) + 32'd12, random.next());
      read_checked(scene.rule_address(1, 11), 4);
      for (int k = 0; k < 7; k++) begin
        ahb_write(scene.bitmap_address(1, 5) + 32'd4 * k, random.next());
      end
      ahb_write(scene.child_address(2, 9), random.next());
      ahb_write(scene.bitmap_address(3, 6) + 32'd28, random.next());
      read_checked(scene.bitmap_address(3, 6), 8);
      read_checked(scene.child_address(2, 9), 2);

      // staged word alone
      table_round_trip(scene.rule_address(2, 12), 4);
      ahb_write(scene.rule_address(2, 12) + 32'd4, random.next());
      read_checked(scene.rule_address(2, 12), 4);

      // independent partitions
      for (int k = 0; k < 3; k++) begin
        ahb_write(scene.rule_address(0, 20) + 32'd4 * k, random.next());
        ahb_write(scene.rule_address(3, 20) + 32'd4 * k, random.next());
      end
      ahb_write(scene.rule_address(0, 20) + 32'd12, random.next());
      ahb_write(scene.child_address(0, 30), random.next());
      ahb_write(scene.rule_address(3, 20) + 32'd12, random.next());
      ahb_write(scene.child_address(0, 30) + 32'd4, random.next());
      read_checked(scene.rule_address(0, 20), 4);
      read_checked(scene.rule_address(3, 20), 4);
      read_checked(scene.child_address(0, 30), 2);

      // read holding
      read_checked(scene.rule_address(1, 11), 1);
      read_checked(scene.rule_address(1, 10) + 32'd4, 3);
      read_checked(scene.session_address(2, 1, 0), 1);
      read_checked(scene.rule_address(2, 0) + 32'd4, 1);
      read_checked(scene.bitmap_address(0, 0), 1);
      // a table write between leaves the register as the word-0 read loaded it
      write_entry(scene.child_address(2, 9), {192'd0, random.next(), random.next()}, 2);
      read_checked(scene.child_address(1, 0) + 32'd4, 1);
      read_checked(scene.rule_address(0, 0), 1);
      read_checked(scene.rule_address(3, 255), 1);
      read_checked(scene.rule_address(0, 255) + 32'd4, 3);
      read_checked(scene.rule_address(3, 0) + 32'd8, 2);

      // size and alignment
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          access_expect(1'b1, scene.rule_address(1, 11) + 32'd12, 3'(size));
          access_expect(1'b0, scene.rule_address(1, 11), 3'(size));
          access_expect(1'b0, 32'(REG_ID), 3'(size));
        end
      end
      for (int low = 1; low < 4; low++) begin
        access_expect(1'b1, scene.session_address(0, 0, 0) + 32'd4 + 32'(low), 3'd2);
        access_expect(1'b0, scene.vrf_address(0) + 32'(low), 3'd2);
        access_expect(1'b0, 32'(REG_STATUS) + 32'(low), 3'd2);
      end
      read_checked(scene.rule_address(1, 11), 4);
      read_checked(scene.session_address(0, 0, 0), 2);

      // unmapped addresses and their aliases
      for (int way = 0; way < SESSION_WAYS; way++) begin
        table_round_trip(scene.session_address(2, way, 77), 2);
      end
      table_round_trip(scene.vrf_address(1), 1);
      table_round_trip(scene.bitmap_address(0, 1), 8);
      table_round_trip(scene.child_address(0, 1), 2);
      for (int way = SESSION_WAYS; way < 8; way++) begin
        unmapped.push_back(scene.session_address(2, way, 77));
        unmapped.push_back(scene.session_address(2, way, 77) + 32'd4);
      end
      unmapped.push_back(32'h0000_0008);
      unmapped.push_back(32'h0000_000c);
      unmapped.push_back(32'h0000_0030);
      unmapped.push_back(32'h0000_0100);
      unmapped.push_back(32'h0000_fffc);
      unmapped.push_back(32'h0002_5000);
      unmapped.push_back(32'h0002_8000);
      unmapped.push_back(32'h0002_fffc);
      unmapped.push_back(32'h0005_0100);
      unmapped.push_back(32'h0005_3ffc);
      unmapped.push_back(32'h0005_6000);
      unmapped.push_back(32'h0005_7ffc);
      unmapped.push_back(32'h0005_a000);
      unmapped.push_back(32'h0005_fffc);
      for (int region = 6; region < 16; region++) begin
        unmapped.push_back(32'h0001_0000 * region + 32'h0004);
      end
      unmapped.push_back(32'h0010_0004);
      unmapped.push_back(32'h0013_0000);
      unmapped.push_back(32'h8005_0004);
      unmapped.push_back(32'hfff5_8008);
      foreach (unmapped[k]) begin
        access_expect(1'b1, unmapped[k], 3'd2);
        access_expect(1'b0, unmapped[k], 3'd2);
      end
      for (int way = 0; way < SESSION_WAYS; way++) begin
        read_checked(scene.session_address(2, way, 77), 2);
      end
      read_checked(scene.vrf_address(1), 1);
      read_checked(scene.bitmap_address(0, 1), 8);
      read_checked(scene.child_address(0, 1), 2);

      // read-only registers
      access_expect(1'b1, 32'(REG_ID), 3'd2);
      access_expect(1'b1, 32'(REG_STATUS), 3'd2);
      for (int i = 0; i < LANES; i++) begin
        access_expect(1'b1, 32'(REG_PACKETS) + 32'd4 * i, 3'd2);
        access_expect(1'b1, 32'(REG_EXCEPTIONS) + 32'd4 * i, 3'd2);
      end
      read_checked(32'(REG_ID), 1);

      // IDLE, BUSY, unselected, pipelined
      batch = new();
      for (int k = 0; k < 12; k++) begin
        item = new(random.chance(50), scene.session_address(2, k % SESSION_WAYS, 77), random.next());
        item.trans = (k % 3 == 0) ? 2'b01 : 2'b00;
        if (k % 3 == 2) begin
          item.trans = 2'b10;
          item.select = 1'b0;
        end
        item.checked = 1'b0;
        batch.items.push_back(item);
      end
      for (int k = 0; k < 40; k++) begin
        case (random.below(6))
          0: item = new(1'b1, scene.session_address(2, int'(random.below(SESSION_WAYS)), 77) +
                        32'd4 * random.below(2), random.next());
          1: item = new(1'b0, scene.session_address(2, int'(random.below(SESSION_WAYS)), 77) +
                        32'd4 * random.below(2), 32'd0);
          2: item = new(1'b1, scene.child_address(0, 1) + 32'd4 * random.below(2), random.next());
          3: item = new(1'b0, scene.child_address(0, 1) + 32'd4 * random.below(2), 32'd0);
          4: item = new(random.chance(50), unmapped[random.below(unmapped.size())], random.next());
          default: item = new(1'b0, 32'(REG_ID), 32'd0);
        endcase
        batch.items.push_back(item);
      end
      ahb_submit(batch, 1'b1);
      for (int way = 0; way < SESSION_WAYS; way++) begin
        read_checked(scene.session_address(2, way, 77), 2);
      end
      read_checked(scene.child_address(0, 1), 2);

      // counters, rule writes under traffic
      load_scene(12, 1'b0);
      start_feeding(15);
      core_wait(500);
      for (int k = 0; k < 6; k++) begin
        table_round_trip(scene.rule_address(k % LANES, 200 + k), 4);
        table_round_trip(scene.session_address(k % LANES, 1, 99), 2);
      end
      core_wait(300);
      drain(3000);
      check_counters();
      read_checked(32'(REG_STATUS), 1);
    endtask

    // A word other than the last is left out where the staging register, as the model knows it, holds it.
    function automatic void queue_entry(ref write_t writes[$], ref logic [31:0] staged [8], ref bit staged_known [8],
                                        input logic [31:0] address, input logic [255:0] entry, input int words);
      write_t one;
      for (int k = 0; k < words; k++) begin
        if (k == words - 1 || !staged_known[k] || staged[k] != entry[32 * k +: 32]) begin
          one.address = address + 32'd4 * k;
          one.data = entry[32 * k +: 32];
          writes.push_back(one);
          if (k != words - 1) begin
            staged[k] = one.data;
            staged_known[k] = 1'b1;
          end
        end
      end
    endfunction

    function automatic int live_node(input int level);
      for (int node = 0; node < 64; node++) begin
        if (model.bitmap_known[level][node] == '1 && model.bitmap[level][node] != '0) begin
          return node;
        end
      end
      return 0;
    endfunction

    function automatic int spare_node(input int level);
      for (int node = 63; node >= 0; node--) begin
        if (model.bitmap_known[level][node] == '0) begin
          return node;
        end
      end
      return 63;
    endfunction

    // Chain 0 sets every bit but 255, and chains 1 and 2 take their 16-bit groups in turn from two patterns.
    // Across the three chains every bit of a group's running count is then set at each step of the count.
    function automatic logic [255:0] chain_map(input int chain);
      logic [15:0] patterns [2];
      logic [255:0] map;
      patterns = '{16'hfffe, 16'hf1da};
      map = '1;
      map[255] = 1'b0;
      if (chain > 0) begin
        for (int g = 0; g < 16; g++) begin
          map[16 * g +: 16] = patterns[(g + chain) % 2];
        end
      end
      return map;
    endfunction

    function automatic int rank_position(input logic [255:0] map, input int rank);
      int seen;
      seen = 0;
      for (int b = 0; b < 256; b++) begin
        if (map[b]) begin
          if (seen == rank) begin
            return b;
          end
          seen++;
        end
      end
      return -1;
    endfunction

    // Three chains of dense nodes, one node a level and one bitmap for the whole chain, each chain in its own
    // VRF with a root entry. Each level looks up nine children: an anchor entry and the anchor with each one
    // of its address bits inverted. Picks 0 to 2 take the top set bit of chains 0 to 2, which sets the
    // chain's base there, picks 3 to 5 another bit of the same chains and picks 6 to 8 a low one, so most
    // counts wrap past entry 255. A lookup ends at a clear bit one level below its dense level, so the child
    // picked there gives the next hop.
    task automatic dense_routes(input int vrf_first, output logic [31:0] addresses [$], output int chains [$],
                                output int ends [$]);
      localparam int CHAINS = 3;
      localparam int PICKS = 9;
      logic [255:0] maps [CHAINS];
      int counts [CHAINS];
      int clear_bits [CHAINS];
      int nodes [ROUTE_LEVELS][CHAINS];
      int bases [ROUTE_LEVELS][CHAINS];
      int entries [ROUTE_LEVELS][PICKS];
      int positions [ROUTE_LEVELS][PICKS];
      int targets [PICKS];
      int ranks [PICKS];
      int rank;
      int swap;
      int node;
      int chain;
      int path [$];
      bit free;
      bit placed;
      logic [63:0] entry;
      logic [27:0] root;
      logic [31:0] address;
      logic [31:0] staged [8];
      bit staged_known [8];
      write_t writes[$];
      write_t one;

      // chain bitmaps, a clear bit of each
      for (int c = 0; c < CHAINS; c++) begin
        maps[c] = chain_map(c);
        counts[c] = $countones(maps[c]);
        do begin
          clear_bits[c] = int'(random.below(256));
        end while (maps[c][clear_bits[c]]);
      end

      // nodes: the VRF's own on level 1, spare ones below
      for (int c = 0; c < CHAINS; c++) begin
        nodes[0][c] = vrf_first + c;
      end
      for (int level = 1; level < ROUTE_LEVELS; level++) begin
        node = 63;
        for (int c = 0; c < CHAINS; c++) begin
          while (node > 0 && model.bitmap_known[level][node] != '0) begin
            node--;
          end
          nodes[level][c] = node;
          node--;
        end
      end

      // a free anchor, then an order of the nine entries that every pick can reach, with bases of 32 and above
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        placed = 1'b0;
        for (int anchor_try = 0; anchor_try < 64 && !placed; anchor_try++) begin
          targets[0] = int'(random.below(256));
          for (int k = 0; k < 8; k++) begin
            targets[k + 1] = targets[0] ^ (1 << k);
          end
          free = 1'b1;
          foreach (targets[k]) begin
            free = free & (model.child_known[level][targets[k]] == '0);
          end
          for (int order_try = 0; order_try < 2000 && free && !placed; order_try++) begin
            for (int k = PICKS - 1; k > 0; k--) begin
              swap = int'(random.below(k + 1));
              {targets[k], targets[swap]} = {targets[swap], targets[k]};
            end
            placed = 1'b1;
            for (int s = 0; s < PICKS; s++) begin
              chain = s % CHAINS;
              if (s < CHAINS) begin
                bases[level][chain] = (targets[s] - counts[chain] + 1 + 256) % 256;
                rank = counts[chain] - 1;
                placed = placed & (bases[level][chain] >= 32);
              end else begin
                rank = (targets[s] - bases[level][chain] + 256) % 256;
                placed = placed & (rank < ((s >= 2 * CHAINS) ? 96 : counts[chain] - 1));
              end
              entries[level][s] = targets[s];
              ranks[s] = rank;
            end
          end
        end
        for (int s = 0; s < PICKS; s++) begin
          positions[level][s] = rank_position(maps[s % CHAINS], ranks[s]);
        end
        if (!placed) begin
          fail($sformatf("bench fault: no free child entries for the dense nodes of level %0d", level + 1));
          return;
        end
      end

      // children from the last level up, then each chain's bitmaps and its root entry
      for (int k = 0; k < 8; k++) begin
        staged[k] = model.staging[ROUTE_PARTITION][k];
        staged_known[k] = model.staging_known[ROUTE_PARTITION][k];
      end
      for (int level = ROUTE_LEVELS - 1; level >= 0; level--) begin
        for (int s = 0; s < PICKS; s++) begin
          chain = s % CHAINS;
          entry = leaf_child(18'(random.next()));
          if (level < ROUTE_LEVELS - 1) begin
            entry[CHILD_NODE_VALID] = 1'b1;
            entry[CHILD_NODE_LSB +: 6] = 6'(nodes[level + 1][chain]);
            entry[CHILD_BASE_LSB +: 8] = 8'(bases[level + 1][chain]);
          end
          queue_entry(writes, staged, staged_known, scene.child_address(level, entries[level][s]), {192'd0, entry}, 2);
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        for (int level = ROUTE_LEVELS - 1; level > 0; level--) begin
          queue_entry(writes, staged, staged_known, scene.bitmap_address(level, nodes[level][c]), maps[c], 8);
        end
        for (int k = 0; k < 8; k++) begin
          if (!staged_known[k] || staged[k] != maps[c][32 * k +: 32]) begin
            one.address = root_address(nodes[0][c]) + 32'd4 * k;
            one.data = maps[c][32 * k +: 32];
            writes.push_back(one);
            staged[k] = one.data;
            staged_known[k] = 1'b1;
          end
        end
        root = vrf_root(bases[0][c], c % 2 == 1, 18'(random.next()));
        one.address = root_address(nodes[0][c]) + 32'd32;
        one.data = {4'd0, root};
        writes.push_back(one);
      end
      ahb_load(writes);
      read_checked(scene.bitmap_address(0, vrf_first), 8);
      read_checked(scene.vrf_address(vrf_first), 1);

      // every pick of every level, reached through the chain's other picks above it
      addresses.delete();
      chains.delete();
      ends.delete();
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        for (int s = 0; s < PICKS; s++) begin
          chain = s % CHAINS;
          path.delete();
          for (int p = chain; p < PICKS; p += CHAINS) begin
            path.push_back(p);
          end
          for (int byte_level = 0; byte_level < ROUTE_LEVELS; byte_level++) begin
            address[31 - 8 * byte_level -: 8] =
                (byte_level < level) ? 8'(positions[byte_level][path[(s + byte_level) % path.size()]]) :
                (byte_level == level) ? 8'(positions[level][s]) :
                (byte_level == level + 1) ? 8'(clear_bits[chain]) : 8'(random.next());
          end
          addresses.push_back(address);
          chains.push_back(chain);
          ends.push_back(level < ROUTE_LEVELS - 1 ? level + 1 : ROUTE_LEVELS);
        end
      end
    endtask

    // Rule k of round r compares a destination prefix of 4r + k bits and a source prefix of 32 - 4r - k bits,
    // and only packets of its own protocol. For each prefix, an address that differs in the last bit compared
    // misses, and one that differs in the first bit past the prefix matches. The rounds take two lists in
    // turn, so that one is written while the headers of the other pass.
    task automatic prefix_lengths(input int lane, input int lists [2], input logic [31:0] teids [2]);
      logic [127:0] entry;
      logic [31:0] source_prefix;
      logic [31:0] destination_prefix;
      logic [31:0] staged [8];
      bit staged_known [8];
      write_t writes[$];
      packet_t packet;
      int destination_length;
      int source_length;
      int last_beats;
      source_prefix = random.next();
      destination_prefix = random.next();
      for (int round = 0; round < 8; round++) begin
        // A list is written again once the headers of its last round have all been taken, and so have read
        // their rules a few cycles after beat 1. Only the last round's beats may still wait.
        if (round >= 2) begin
          while (source[lane].size() + int'(ports.in_valid[lane]) > last_beats) begin
            core_wait(1);
          end
          core_wait(16);
        end

        writes.delete();
        for (int k = 0; k < 8; k++) begin
          staged[k] = model.staging[lane][k];
          staged_known[k] = model.staging_known[lane][k];
        end
        for (int k = 0; k < 4; k++) begin
          entry = '0;
          entry[RULE_VALID] = 1'b1;
          entry[RULE_SRC_LSB +: 32] = source_prefix;
          entry[RULE_DST_LSB +: 32] = destination_prefix;
          entry[RULE_SRC_LEN_LSB +: 6] = 6'(32 - 4 * round - k);
          entry[RULE_DST_LEN_LSB +: 6] = 6'(4 * round + k);
          entry[RULE_PROTO_EN] = 1'b1;
          entry[RULE_PROTO_LSB +: 8] = scene.protocols[k];
          entry[RULE_PREC_LSB +: 8] = 8'd1;
          entry[RULE_ACTION_LSB +: 2] = ACTION_FORWARD;
          entry[RULE_VRF_LSB +: 6] = 6'(scene.fixed_vrf);
          queue_entry(writes, staged, staged_known, scene.rule_address(lane, 4 * lists[round % 2] + k),
                      {128'd0, entry}, 4);
        end
        ahb_load(writes);

        last_beats = source[lane].size();
        for (int k = 0; k < 4; k++) begin
          destination_length = 4 * round + k;
          source_length = 32 - destination_length;
          packet = window_builder::plain_packet(teids[round % 2]);
          packet.protocol = scene.protocols[k];
          packet.source = source_prefix;
          if (destination_length > 0) begin
            packet.destination = destination_prefix ^ (32'd1 << (32 - destination_length));
            push_window(lane, directed(lane, packet, 10));
          end
          packet.destination = destination_prefix ^ (32'd1 << (31 - destination_length));
          push_window(lane, directed(lane, packet, 0));
          packet.destination = destination_prefix;
          packet.source = source_prefix ^ (32'd1 << (32 - source_length));
          push_window(lane, directed(lane, packet, 10));
          if (source_length < 32) begin
            packet.source = source_prefix ^ (32'd1 << (31 - source_length));
            push_window(lane, directed(lane, packet, 0));
          end
        end
        last_beats = source[lane].size() - last_beats;
      end
    endtask

    // exceptions

    task automatic test_exceptions();
      logic [31:0] teid_route;
      logic [31:0] teid_tie;
      logic [31:0] teid_none;
      logic [31:0] teid_error;
      logic [31:0] teid_other;
      logic [31:0] teid_drop;
      logic [31:0] teid_default;
      logic [31:0] teid_dense;
      logic [31:0] teid_prefix [2];
      logic [31:0] dense_addresses [$];
      int dense_chains [$];
      int dense_ends [$];
      egress_t outcome;
      header_t header;
      logic [31:0] source_exact;
      logic [127:0] entry;
      logic [1023:0] window;
      logic [1023:0] second;
      packet_t packet;
      int way;
      int lane;
      int route_ends [6];

      power_on();
      load_scene(12, 1'b0);

      // stray beats
      for (int i = 0; i < LANES; i++) begin
        push_beat(i, 1'b0, noise_beat());
        push_beat(i, 1'b0, noise_beat());
      end

      // directed rule lists, used by lane 0 alone
      source_exact = scene.sources[0];
      lane = 0;
      write_rule(lane, 4 * 58, catch_all(8'd1, ACTION_FORWARD, 6'(scene.fixed_vrf)));
      write_rule(lane, 4 * 59, catch_all(8'd7, ACTION_FORWARD, 6'd1));
      write_rule(lane, 4 * 59 + 1, catch_all(8'd7, ACTION_FORWARD, 6'd2));
      entry = catch_all(8'd3, ACTION_FORWARD, 6'd0);
      entry[RULE_SRC_LSB +: 32] = source_exact;
      entry[RULE_SRC_LEN_LSB +: 6] = 6'd45;
      write_rule(lane, 4 * 59 + 2, entry);
      entry = catch_all(8'd2, ACTION_DROP, 6'd0);
      entry[RULE_PROTO_EN] = 1'b1;
      entry[RULE_PROTO_LSB +: 8] = 8'd99;
      write_rule(lane, 4 * 59 + 3, entry);
      entry = catch_all(8'd1, ACTION_FORWARD, 6'd0);
      entry[RULE_VALID] = 1'b0;
      write_rule(lane, 4 * 60, entry);
      entry = catch_all(8'd1, ACTION_FORWARD, 6'd0);
      entry[RULE_QFI_EN] = 1'b1;
      entry[RULE_QFI_LSB +: 6] = 6'd7;
      write_rule(lane, 4 * 60 + 1, entry);
      entry = catch_all(8'd1, ACTION_FORWARD, 6'd0);
      entry[RULE_PROTO_EN] = 1'b1;
      entry[RULE_PROTO_LSB +: 8] = 8'd99;
      write_rule(lane, 4 * 60 + 2, entry);
      entry = catch_all(8'd1, ACTION_FORWARD, 6'd0);
      entry[RULE_DST_LSB +: 32] = 32'hffff_ffff;
      entry[RULE_DST_LEN_LSB +: 6] = 6'd32;
      write_rule(lane, 4 * 60 + 3, entry);
      write_rule(lane, 4 * 61, catch_all(8'd9, ACTION_EXCEPTION, 6'd0));
      write_rule(lane, 4 * 62, catch_all(8'd9, 2'd3, 6'd1));
      write_rule(lane, 4 * 63, catch_all(8'd9, ACTION_DROP, 6'(scene.fixed_vrf + 1)));
      write_rule(lane, 4 * 57, catch_all(8'd4, ACTION_FORWARD, 6'(scene.routed_vrfs)));
      teid_route = free_teid(lane, way);
      write_session(lane, teid_route, way, 58, 0);
      teid_tie = free_teid(lane, way);
      write_session(lane, teid_tie, way, 59, 3);
      teid_none = free_teid(lane, way);
      write_session(lane, teid_none, way, 60, 3);
      teid_error = free_teid(lane, way);
      write_session(lane, teid_error, way, 61, 0);
      teid_other = free_teid(lane, way);
      write_session(lane, teid_other, way, 62, 0);
      teid_drop = free_teid(lane, way);
      write_session(lane, teid_drop, way, 63, 0);
      teid_default = free_teid(lane, way);
      write_session(lane, teid_default, way, 57, 0);
      for (int k = 0; k < 3; k++) begin
        entry = catch_all(8'd1, ACTION_FORWARD, 6'(48 + k));
        entry[RULE_PROTO_EN] = 1'b1;
        entry[RULE_PROTO_LSB +: 8] = scene.protocols[k];
        write_rule(lane, 4 * 56 + k, entry);
      end
      teid_dense = free_teid(lane, way);
      write_session(lane, teid_dense, way, 56, 2);
      for (int k = 0; k < 2; k++) begin
        teid_prefix[k] = free_teid(lane, way);
        write_session(lane, teid_prefix[k], way, 55 - k, 3);
      end

      // truncation and a stray beat
      for (int beats = 1; beats < 4; beats++) begin
        window = directed(lane, window_builder::plain_packet(teid_route), 0);
        for (int b = 0; b < beats; b++) begin
          push_beat(lane, b == 0, window[1023 - 256 * b -: 256]);
        end
      end
      push_window(lane, directed(lane, window_builder::plain_packet(teid_route), 0));
      push_beat(lane, 1'b0, noise_beat());
      push_window(lane, directed(lane, window_builder::plain_packet(teid_route), 0));

      // outer checks
      packet = window_builder::plain_packet(teid_route);
      window = directed(lane, packet, 0);
      second = window;
      window_builder::put_byte(second, 0, 8'h46);
      push_window(lane, checked_window(lane, second, 2));
      second = window;
      window_builder::put_byte(second, 0, 8'h55);
      window_builder::put_half(second, 22, 16'd2153);
      push_window(lane, checked_window(lane, second, 2));
      second = window;
      window_builder::put_byte(second, 9, 8'd6);
      push_window(lane, checked_window(lane, second, 2));
      second = window;
      window_builder::put_byte(second, 6, 8'h20);
      push_window(lane, checked_window(lane, second, 2));
      second = window;
      window_builder::put_byte(second, 7, 8'h01);
      push_window(lane, checked_window(lane, second, 2));
      second = window;
      window_builder::put_byte(second, 6, 8'h41);
      push_window(lane, checked_window(lane, second, 2));
      second = window;
      window_builder::put_byte(second, 6, 8'h40);
      push_window(lane, checked_window(lane, second, 0));
      second = window;
      window_builder::put_half(second, 22, 16'd2153);
      window_builder::put_byte(second, 29, 8'h01);
      push_window(lane, checked_window(lane, second, 3));
      second = window;
      window_builder::put_half(second, 22, 16'd0);
      push_window(lane, checked_window(lane, second, 3));
      second = window;
      window_builder::put_byte(second, 28, 8'h50);
      push_window(lane, checked_window(lane, second, 4));
      second = window;
      window_builder::put_byte(second, 28, 8'h10);
      push_window(lane, checked_window(lane, second, 4));
      second = window;
      window_builder::put_byte(second, 28, 8'h20);
      push_window(lane, checked_window(lane, second, 4));
      second = window;
      window_builder::put_byte(second, 29, 8'hfe);
      push_window(lane, checked_window(lane, second, 4));

      // chain bounds
      packet = window_builder::plain_packet(teid_route);
      packet.flags = 3'b100;
      packet.extensions = 4;
      packet.types = '{8'h40, PDU_SESSION_CONTAINER, 8'h41, PDU_SESSION_CONTAINER, 8'h00, 8'h00, 8'h00, 8'h00};
      packet.words = '{4, 4, 4, 5, 1, 1, 1, 1};
      packet.qfi = '{6'd0, 6'd9, 6'd0, 6'd5, 6'd0, 6'd0, 6'd0, 6'd0};
      packet.length_margin = 0;
      push_window(lane, directed(lane, packet, 0));
      packet.length_margin = -1;
      push_window(lane, directed(lane, packet, 7));
      packet.length_margin = 100;
      packet.extensions = 2;
      packet.words = '{10, 8, 1, 1, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 7));
      packet.extensions = 1;
      packet.words = '{22, 1, 1, 1, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 7));
      packet.words = '{255, 1, 1, 1, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 7));
      packet.extensions = 4;
      packet.words = '{5, 6, 5, 6, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 7));
      packet.words = '{0, 1, 1, 1, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 5));
      packet.words = '{1, 1, 0, 1, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 5));
      packet.extensions = 5;
      packet.types = '{8'h40, 8'h41, 8'h42, 8'h43, 8'h44, 8'h00, 8'h00, 8'h00};
      packet.words = '{1, 1, 1, 1, 1, 1, 1, 1};
      push_window(lane, directed(lane, packet, 6));
      packet.extensions = 4;
      packet.types = '{8'h40, PDU_SESSION_CONTAINER, PDU_SESSION_CONTAINER, 8'h43, 8'h00, 8'h00, 8'h00, 8'h00};
      packet.qfi = '{6'd0, 6'd9, 6'd5, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
      push_window(lane, directed(lane, packet, 0));

      // every inner offset after one extension header, with the outer length just enough and one byte short
      packet = window_builder::plain_packet(teid_route);
      packet.flags = 3'b100;
      packet.extensions = 1;
      for (int words = 1; words <= 17; words++) begin
        packet.types[0] = (words % 2 == 0) ? PDU_SESSION_CONTAINER : 8'h40;
        packet.words[0] = words;
        packet.length_margin = 0;
        push_window(lane, directed(lane, packet, 0));
        packet.length_margin = -1;
        push_window(lane, directed(lane, packet, 7));
      end

      // two extension headers, the second starting and ending at every word it can
      packet.extensions = 2;
      packet.length_margin = 0;
      for (int first = 1; first < 17; first++) begin
        for (int second = 1; first + second <= 17; second++) begin
          packet.types[0] = (first % 3 == 0) ? PDU_SESSION_CONTAINER : 8'h41;
          packet.types[1] = (second % 2 == 0) ? PDU_SESSION_CONTAINER : 8'h42;
          packet.words[0] = first;
          packet.words[1] = second;
          push_window(lane, directed(lane, packet, 0));
        end
      end

      // optional bytes, outer length
      packet = window_builder::plain_packet(teid_route);
      packet.flags = 3'b010;
      window = directed(lane, packet, 0);
      window_builder::put_byte(window, 39, PDU_SESSION_CONTAINER);
      push_window(lane, checked_window(lane, window, 0));
      packet.flags = 3'b001;
      packet.length_margin = -1;
      push_window(lane, directed(lane, packet, 7));
      packet.flags = 3'b000;
      push_window(lane, directed(lane, packet, 7));
      packet.length_margin = 0;
      push_window(lane, directed(lane, packet, 0));

      // inner header form
      packet = window_builder::plain_packet(teid_route);
      packet.inner_first = 8'h65;
      push_window(lane, directed(lane, packet, 8));
      packet.inner_first = 8'h44;
      push_window(lane, directed(lane, packet, 8));
      packet.inner_first = 8'h40;
      push_window(lane, directed(lane, packet, 8));
      packet.inner_first = 8'h4f;
      push_window(lane, directed(lane, packet, 0));
      packet.teid = scene.missing_teids[0];
      packet.inner_first = 8'h35;
      push_window(lane, directed(lane, packet, 8));

      // session, rules and actions
      packet = window_builder::plain_packet(scene.missing_teids[0]);
      push_window(lane, directed(lane, packet, 9));
      packet.teid = scene.missing_teids[scene.missing_teids.size() - 1];
      push_window(lane, directed(lane, packet, 9));
      packet.teid = teid_none;
      packet.flags = 3'b100;
      packet.extensions = 1;
      packet.types[0] = PDU_SESSION_CONTAINER;
      packet.words[0] = 1;
      packet.qfi[0] = 6'd8;
      push_window(lane, directed(lane, packet, 10));
      packet.qfi[0] = 6'd7;
      push_window(lane, directed(lane, packet, 0));
      packet = window_builder::plain_packet(teid_error);
      push_window(lane, directed(lane, packet, 11));
      packet.teid = teid_other;
      push_window(lane, directed(lane, packet, 11));
      packet.teid = teid_drop;
      push_window(lane, directed(lane, packet, 0));
      packet = window_builder::plain_packet(teid_tie);
      packet.source = source_exact ^ 32'h1;
      push_window(lane, directed(lane, packet, 0));
      packet.source = source_exact;
      push_window(lane, directed(lane, packet, 0));
      packet.protocol = 8'd99;
      push_window(lane, directed(lane, packet, 0));
      // duplicate TEID, default next hop
      header.window = directed(lane, window_builder::plain_packet(scene.duplicate_teids[lane]), -1);
      header.truncated = 1'b0;
      outcome = model.evaluate(lane, header);
      if (!outcome.result[RES_SESSION_HIT] || outcome.result[RES_WAY_LSB +: 3] != 3'd1) begin
        fail($sformatf("bench fault: the TEID held in ways 1 and %0d gives %s", SESSION_WAYS - 1,
                       describe(outcome.result)));
      end
      push_window(lane, header.window);
      header.window = directed(lane, window_builder::plain_packet(teid_default), 0);
      outcome = model.evaluate(lane, header);
      if (!outcome.result[RES_ROUTE_HIT]) begin
        fail($sformatf("bench fault: the default-only VRF gives %s", describe(outcome.result)));
      end
      push_window(lane, header.window);
      packet = window_builder::plain_packet(scene.teids[lane][5]);
      push_window(lane, directed(lane, packet, -1));
      packet.teid = scene.teids[lane][6];
      push_window(lane, directed(lane, packet, -1));

      // prefix lengths and dense nodes, loaded while the headers above pass
      prefix_lengths(lane, '{55, 54}, teid_prefix);
      dense_routes(48, dense_addresses, dense_chains, dense_ends);

      // known trie, offset past byte 96
      foreach (scene.fixed_destinations[k]) begin
        packet = window_builder::plain_packet(teid_route);
        packet.destination = scene.fixed_destinations[k];
        push_window(lane, directed(lane, packet, 0));
      end
      packet.flags = 3'b100;
      packet.extensions = 4;
      packet.types = '{8'h40, PDU_SESSION_CONTAINER, 8'h41, PDU_SESSION_CONTAINER, 8'h00, 8'h00, 8'h00, 8'h00};
      packet.words = '{4, 4, 4, 4, 1, 1, 1, 1};
      packet.length_margin = 12;
      push_window(lane, directed(lane, packet, 0));

      // dense nodes, each lookup ending one level after its dense level
      foreach (dense_addresses[k]) begin
        packet = window_builder::plain_packet(teid_dense);
        packet.destination = dense_addresses[k];
        packet.protocol = scene.protocols[dense_chains[k]];
        push_window(lane, directed(lane, packet, 0));
        if (model.route_end != dense_ends[k]) begin
          fail($sformatf("bench fault: dense lookup %08h ends at stage %0d, not %0d", dense_addresses[k],
                         model.route_end, dense_ends[k]));
        end
      end
      settle(lane, 2000);

      // damaged headers on every lane
      for (int n = 0; n < 480; n++) begin
        window = scene.window_for(n % LANES, 35);
        if (random.chance(25)) begin
          for (int k = 0; k < 1 + int'(random.below(3)); k++) begin
            window_builder::put_byte(window, 36 + int'(random.below(40)), 8'(random.next()));
          end
        end
        push_window(n % LANES, window);
        if (random.chance(4)) begin
          push_beat(n % LANES, 1'b1, noise_beat());
        end
        if (random.chance(4)) begin
          push_beat(n % LANES, 1'b0, noise_beat());
        end
      end
      drain(6000);

      for (int code = 1; code < 12; code++) begin
        if (exception_seen[code] == 0) begin
          fail($sformatf("cover: exception %0d never reached the egress", code));
        end
      end
      if (high_offset_seen == 0) begin
        fail("cover: no header with an inner offset above 96");
      end
      for (int level = 0; level < 6; level++) begin
        if (route_end_seen[level] == 0) begin
          fail($sformatf("cover: no route walk ended at stage %0d (clear bit at levels 1 to 4, leaf, invalid VRF)",
                         level));
        end
      end
      if (way_seen[1] == 0 || way_seen[SESSION_WAYS - 1] == 0) begin
        fail("cover: no session hit in the upper ways");
      end
    endtask

    // back to back

    task automatic test_backtoback();
      packet_t packet;
      longint low_before [LANES];
      power_on();
      load_scene(12, 1'b0);
      for (int n = 0; n < 240; n++) begin
        packet = scene.packet_for(1);
        packet.teid = session_teid(1);
        packet.inner_first = 8'h45;
        packet.length_margin = 20 + int'(random.below(200));
        packet.source = (n % 4 < 2) ? random.next() : scene.sources[random.below(scene.sources.size())];
        packet.destination = (n % 3 == 0) ? random.next() : scene.destinations[random.below(scene.destinations.size())];
        packet.protocol = 8'(random.next());
        if (n % 2 == 0) begin
          packet.flags = 3'b100;
          packet.extensions = 1;
          packet.types[0] = PDU_SESSION_CONTAINER;
          packet.words[0] = 1 + n % 3;
          packet.qfi[0] = 6'(random.next());
        end else begin
          packet.flags = 3'b000;
          packet.extensions = 0;
        end
        push_window(1, window_builder::build_window(packet, random));
      end
      settle(1, 3000);

      for (int i = 0; i < LANES; i++) begin
        gap_percent[i] = 25;
        stall_percent[i] = 35;
      end
      start_feeding(5);
      core_wait(1500);
      for (int i = 0; i < LANES; i++) begin
        stall_percent[i] = 97;
        low_before[i] = ready_low_cycles[i];
      end
      core_wait(1200);
      for (int i = 0; i < LANES; i++) begin
        $display("backtoback: lane %0d in_ready low for %0d of 1200 cycles while egress stalled", i,
                 ready_low_cycles[i] - low_before[i]);
        if (ready_low_cycles[i] - low_before[i] < 100) begin
          fail($sformatf("cover: lane %0d never held ingress for a full header buffer", i));
        end
        stall_percent[i] = 0;
        gap_percent[i] = 0;
      end
      start_feeding(5);
      core_wait(300);
      drain(4000);
      full_buffers();
      check_counters();
      handshake_stress();
      check_counters();
    endtask

    // Egress is held while every lane fills its header buffer, so that the responses of all 64 slots wait
    // beside the buffer until egress is released. Each header takes a route hit, so a response kept for the
    // wrong slot, or not kept at all, shows in its result.
    task automatic full_buffers();
      header_t header;
      egress_t outcome;
      longint start [LANES];
      int found;
      int tries;
      for (int i = 0; i < LANES; i++) begin
        stall_percent[i] = 100;
        start[i] = accepted[i];
        found = 0;
        tries = 0;
        while (found < 68 && tries < 4000) begin
          header.window = window_builder::build_window(scene.packet_for(i), random);
          header.truncated = 1'b0;
          outcome = model.evaluate(i, header);
          if (outcome.result[RES_ROUTE_HIT] && outcome.result[RES_EXCEPTION_LSB +: 4] inside {EXC_NONE, EXC_RULE_ACTION}) begin
            push_window(i, header.window);
            found++;
          end
          tries++;
        end
        if (found < 68) begin
          fail($sformatf("bench fault: %0d of %0d headers for lane %0d take a route hit", found, tries, i));
        end
      end
      core_wait(500);

      // The lane holds 64 headers in its buffer and one in its egress register, and the top's egress port
      // register and skid register can hold two more.
      for (int i = 0; i < LANES; i++) begin
        if (accepted[i] - start[i] < 65 || accepted[i] - start[i] > 67 || ports.in_ready[i]) begin
          fail($sformatf("lane %0d took %0d headers with egress held, expected 65 to 67", i, accepted[i] - start[i]));
        end
        stall_percent[i] = 0;
      end
      for (int i = 0; i < LANES; i++) begin
        settle(i, 1000);
      end
    endtask

    // directed cases

    function automatic logic [31:0] root_address(input int v);
      return 32'h0005_c000 + 32'd64 * v;
    endfunction

    function automatic logic [63:0] leaf_child(input logic [17:0] hop);
      logic [63:0] entry;
      entry = '0;
      entry[CHILD_NEXTHOP_VALID] = 1'b1;
      entry[CHILD_NEXTHOP_LSB +: NEXTHOP_BITS] = hop;
      return entry;
    endfunction

    function automatic logic [27:0] vrf_root(input int base, input bit default_valid, input logic [17:0] hop);
      logic [27:0] entry;
      entry = '0;
      entry[VRF_VALID] = 1'b1;
      entry[VRF_DEFAULT_VALID] = default_valid;
      entry[VRF_NEXTHOP_LSB +: NEXTHOP_BITS] = hop;
      entry[VRF_BASE_LSB +: 8] = 8'(base);
      return entry;
    endfunction

    function automatic logic [1023:0] header_to(input logic [31:0] teid, input logic [31:0] destination);
      packet_t packet;
      packet = window_builder::plain_packet(teid);
      packet.destination = destination;
      packet.length_margin = int'(random.below(200));
      return window_builder::build_window(packet, random);
    endfunction

    // A write whose slot is free against the headers in flight. Each header pending at its address phase, or
    // open when it is answered, may show the tables before or after it; within a lane the order holds.
    task automatic write_either(input logic [31:0] address, input logic [31:0] data);
      ahb_item item;
      logic [31:0] read_data;
      logic [31:0] read_mask;
      model_before = new model;
      model_after = new model;
      void'(model_after.access(1'b1, address, 3'd2, data, read_data, read_mask));
      for (int i = 0; i < LANES; i++) begin
        took_after[i] = 1'b0;
        foreach (pending[i][k]) begin
          pending[i][k].alternate = model_after.evaluate(i, pending[i][k].header);
          pending[i][k].either = 1'b1;
        end
      end
      window_open = 1'b1;
      item = new(1'b1, address, data);
      ahb_transfer(item);
      window_open = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        window_lane[i] = framer[i].open;
      end
    endtask

    function automatic string hop_name(input upf_model view, input logic [31:0] address);
      bit hit;
      logic [17:0] hop;
      view.touched_unknown = 1'b0;
      view.unknown_place = "";
      view.route_lookup(6'd5, address, hit, hop);
      if (view.touched_unknown) begin
        return $sformatf("%s, never written", view.unknown_place);
      end
      if (!hit) begin
        return "miss";
      end
      foreach (root_hops[k]) begin
        if (hop == root_hops[k]) begin
          return (k == 3) ? "default D" : (k == 2) ? "C" : (k == 1) ? "B" : "A";
        end
      end
      return $sformatf("hop %05h", hop);
    endfunction

    // Lookups in VRF 5 had the new root's bitmap and base been written as two accesses, taken from the model.
    function automatic void split_root_note(input logic [255:0] map, input logic [27:0] root);
      upf_model bitmap_first;
      upf_model vrf_first;
      logic [31:0] probes [3];
      string text [2];
      bitmap_first = new model_before;
      bitmap_first.bitmap[0][5] = map;
      bitmap_first.bitmap_known[0][5] = '1;
      vrf_first = new model_before;
      vrf_first.vrf[5] = root;
      vrf_first.vrf_known[5] = '1;
      probes = '{32'h0a01_0203, 32'h0f01_0203, 32'h1401_0203};
      foreach (text[k]) begin
        text[k] = "";
        foreach (probes[n]) begin
          if (n > 0) begin
            text[k] = {text[k], ", "};
          end
          text[k] = {text[k], $sformatf("%0d.x gets %s", probes[n][31:24],
                                        hop_name(k == 0 ? bitmap_first : vrf_first, probes[n]))};
        end
      end
      $display("CASE1 note, not a check: with the bitmap written before the VRF entry, between the two %s", text[0]);
      $display("CASE1 note, not a check: with the VRF entry written before the bitmap, between the two %s", text[1]);
    endfunction

    // Case 1: VRF 5 moves from children A and B at base 0 to A, C and B at base 8 under full traffic, and
    // case 4: a level-1 leaf whose zero node fields name a live level-2 node. Then case 2 on lane 1.
    task automatic review_cases();
      logic [31:0] teid [LANES];
      logic [31:0] teid_leaf;
      logic [255:0] map;
      logic [27:0] root;
      logic [63:0] entry;
      logic [7:0] firsts [3];
      int errors_before;
      int way;
      logic [31:0] probes [3];

      // a session per lane on list 0, routed in VRF 5; lane 2 also VRF 6 on list 1
      for (int i = 0; i < LANES; i++) begin
        write_rule(i, 0, catch_all(8'd1, ACTION_FORWARD, 6'd5));
        teid[i] = free_teid(i, way);
        write_session(i, teid[i], way, 0, 0);
      end
      write_rule(2, 4, catch_all(8'd1, ACTION_FORWARD, 6'd6));
      teid_leaf = free_teid(2, way);
      write_session(2, teid_leaf, way, 1, 0);

      // case 1 start: bits 10 and 20, children A and B at base 0, default D
      root_hops = '{18'h0a00a, 18'h0b00b, 18'h0c00c, 18'h0d00d};
      write_entry(scene.child_address(0, 0), {192'd0, leaf_child(root_hops[0])}, 2);
      write_entry(scene.child_address(0, 1), {192'd0, leaf_child(root_hops[1])}, 2);
      map = '0;
      map[10] = 1'b1;
      map[20] = 1'b1;
      write_entry(scene.bitmap_address(0, 5), map, 8);
      ahb_write(scene.vrf_address(5), {4'd0, vrf_root(0, 1'b1, root_hops[3])});

      // root words are written only, and there are nine
      access_expect(1'b0, root_address(5), 3'd2);
      access_expect(1'b0, root_address(5) + 32'd32, 3'd2);
      access_expect(1'b1, root_address(5) + 32'd36, 3'd2);
      access_expect(1'b1, root_address(63) + 32'd60, 3'd2);
      access_expect(1'b1, root_address(64), 3'd2);
      access_expect(1'b0, root_address(64), 3'd2);

      // case 4: node fields of a leaf are zero and level-2 node 0 is live, its bit 1 leading to B
      errors_before = errors;
      write_entry(scene.child_address(1, 0), {192'd0, leaf_child(18'h0b004)}, 2);
      map = '0;
      map[1] = 1'b1;
      write_entry(scene.bitmap_address(1, 0), map, 8);
      write_entry(scene.child_address(0, 20), {192'd0, leaf_child(18'h0a004)}, 2);
      entry = '0;
      entry[CHILD_NODE_VALID] = 1'b1;
      write_entry(scene.child_address(0, 21), {192'd0, entry}, 2);

      // Word 0 of the root is staged by a bitmap write to another node, since the staging register is shared.
      map = '0;
      map[10] = 1'b1;
      map[11] = 1'b1;
      ahb_write(scene.bitmap_address(3, 63), map[31:0]);
      for (int k = 1; k < 8; k++) begin
        ahb_write(root_address(6) + 32'd4 * k, map[32 * k +: 32]);
      end
      ahb_write(root_address(6) + 32'd32, {4'hf, vrf_root(20, 1'b0, 18'd0)});
      read_checked(scene.vrf_address(6), 1);
      read_checked(scene.bitmap_address(0, 6), 8);
      probes = '{32'h0a01_0203, 32'h0b01_0203, 32'h0c01_0203};
      foreach (probes[k]) begin
        push_window(2, header_to(teid_leaf, probes[k]));
        settle(2, 400);
        $display("CASE4 %0d.%0d.%0d.%0d in VRF 6: hit %0d hop %05h", probes[k][31:24], probes[k][23:16],
                 probes[k][15:8], probes[k][7:0], last_result[2][RES_ROUTE_HIT],
                 last_result[2][RES_NEXTHOP_LSB +: NEXTHOP_BITS]);
      end
      if (last_result[2][RES_ROUTE_HIT]) begin
        fail("CASE4 12.1.2.3 hit, but bit 12 of the root is clear and VRF 6 has no default");
      end
      $display("CASE4 leaf child entry: %s (10.1.2.3 must give A 0a004 from the level-1 leaf, 11.1.2.3 B 0b004 from level 2)",
               errors == errors_before ? "PASS" : "FAIL");

      // case 1: the new children, then the root in one write, under traffic on every lane
      errors_before = errors;
      firsts = '{8'd10, 8'd20, 8'd15};
      root_watch = 1'b1;
      for (int i = 0; i < LANES; i++) begin
        for (int n = 0; n < 320; n++) begin
          push_window(i, header_to(teid[i], {firsts[random.below(3)], 24'(random.next())}));
        end
      end
      core_wait(200);
      write_entry(scene.child_address(0, 8), {192'd0, leaf_child(root_hops[0])}, 2);
      write_entry(scene.child_address(0, 9), {192'd0, leaf_child(root_hops[2])}, 2);
      write_entry(scene.child_address(0, 10), {192'd0, leaf_child(root_hops[1])}, 2);
      map = '0;
      map[10] = 1'b1;
      map[15] = 1'b1;
      map[20] = 1'b1;
      root = vrf_root(8, 1'b1, root_hops[3]);
      for (int k = 0; k < 8; k++) begin
        ahb_write(root_address(5) + 32'd4 * k, map[32 * k +: 32]);
      end
      write_either(root_address(5) + 32'd32, {4'd0, root});
      for (int i = 0; i < LANES; i++) begin
        if (source[i].size() < 80) begin
          fail($sformatf("bench fault: lane %0d ran out of case 1 traffic before the root write ended", i));
        end
      end
      for (int i = 0; i < LANES; i++) begin
        settle(i, 3000);
      end
      root_watch = 1'b0;
      read_checked(scene.vrf_address(5), 1);
      read_checked(scene.bitmap_address(0, 5), 8);
      if (root_counts[2][1] == 0) begin
        fail("CASE1 no header to 15.x got C after the root write");
      end
      $display("CASE1 live root change: %s; 10.x A %0d (wrong %0d), 20.x B %0d (wrong %0d), 15.x default D %0d then C %0d; headers in flight took the tables before %0d, after %0d",
               errors == errors_before ? "PASS" : "FAIL", root_counts[0][0], root_counts[0][1], root_counts[1][0],
               root_counts[1][1], root_counts[2][0], root_counts[2][1], either_before, either_after);
      split_root_note(map, root);

      paused_header();
    endtask

    // writes of one entry, word by word, keeping the longest wait
    task automatic timed_entry(input logic [31:0] address, input logic [255:0] entry, input int words,
                               ref int longest);
      ahb_batch batch;
      ahb_item item;
      batch = new();
      for (int k = 0; k < words; k++) begin
        item = new(1'b1, address + 32'd4 * k, entry[32 * k +: 32]);
        batch.items.push_back(item);
      end
      ahb_submit(batch, 1'b0);
      foreach (batch.items[k]) begin
        if (batch.items[k].waits > longest) begin
          longest = batch.items[k].waits;
        end
        if (batch.items[k].error || batch.items[k].aborted) begin
          fail($sformatf("CASE2 write to %08h during the pause answered ERROR", batch.items[k].address));
        end
      end
    endtask

    // Case 2: session S on lane 1 sends beats 0 and 1 and pauses for 2,000 cycles, while software points S
    // at list 9 and gives list 5 to session T. The header keeps the session entry and rules read after its
    // beat 1, so it must show S's old rules.
    task automatic paused_header();
      logic [31:0] teid_s;
      logic [31:0] teid_t;
      int way_s;
      int way_t;
      logic [63:0] old_session;
      logic [63:0] new_session;
      logic [127:0] rule_t;
      header_t header;
      egress_t old_rules;
      egress_t new_rules;
      egress_t other_rules;
      upf_model other_view;
      longint beat1_cycle;
      longint writes_done;
      longint beat2_cycle;
      int longest;
      int errors_before;
      int set_s;
      string outcome;

      errors_before = errors;
      write_rule(1, 4 * 5, catch_all(8'd3, ACTION_FORWARD, 6'd5));
      write_rule(1, 4 * 9, catch_all(8'd3, ACTION_DROP, 6'd6));
      teid_s = free_teid(1, way_s);
      set_s = int'(teid_hash(teid_s));
      old_session = scene.session_entry(teid_s, 5, 0);
      write_entry(scene.session_address(1, way_s, set_s), {192'd0, old_session}, 2);
      teid_t = free_teid(1, way_t);

      header.window = header_to(teid_s, 32'h0a01_0203);
      header.truncated = 1'b0;
      old_rules = model.evaluate(1, header);
      fixed_expected[1] = old_rules;
      fixed_next[1] = 1'b1;
      push_beat(1, 1'b1, header.window[1023 -: 256]);
      push_beat(1, 1'b0, header.window[767 -: 256]);
      do begin
        core_wait(1);
      end while (source[1].size() != 0 || ports.in_valid[1]);
      beat1_cycle = cycle;

      longest = 0;
      writes_done = 0;
      fork
        core_wait(2000);
        begin
          core_wait(20);
          new_session = scene.session_entry(teid_s, 9, 0);
          timed_entry(scene.session_address(1, way_s, set_s), {192'd0, new_session}, 2, longest);
          for (int k = 0; k < 4; k++) begin
            rule_t = catch_all(8'(1 + k), ACTION_EXCEPTION, 6'd7);
            timed_entry(scene.rule_address(1, 4 * 5 + k), {128'd0, rule_t}, 4, longest);
          end
          timed_entry(scene.session_address(1, way_t, int'(teid_hash(teid_t))),
                      {192'd0, scene.session_entry(teid_t, 5, 3)}, 2, longest);
          writes_done = cycle;
        end
      join
      if (writes_done == 0 || writes_done - beat1_cycle > 2000) begin
        fail($sformatf("CASE2 the table writes of the pause ended %0d cycles after beat 1, not within the pause",
                       writes_done - beat1_cycle));
      end
      if (longest > 13) begin
        fail($sformatf("CASE2 a session or rule write took %0d wait states, more than 13", longest));
      end

      // outcomes for comparison: S's new list, and S's old list index read with T's rules
      new_rules = model.evaluate(1, header);
      other_view = new model;
      other_view.session[1][way_s][set_s] = old_session;
      other_rules = other_view.evaluate(1, header);

      push_beat(1, 1'b0, header.window[511 -: 256]);
      push_beat(1, 1'b0, header.window[255 -: 256]);
      do begin
        core_wait(1);
      end while (!(taken_now[1] && beat_index[1] == 2));
      beat2_cycle = cycle;
      settle(1, 400);
      if (last_result[1] == old_rules.result) begin
        outcome = "S's old rules (list 5 as read after beat 1)";
      end else if (last_result[1] == new_rules.result) begin
        outcome = "S's new rules (list 9)";
      end else if (last_result[1] == other_rules.result) begin
        outcome = "T's rules (the rewritten list 5)";
      end else begin
        outcome = "none of the three";
      end
      if (last_result[1] != old_rules.result) begin
        fail($sformatf("CASE2 the paused header shows %s: %s", outcome, describe(last_result[1])));
      end

      // both sessions afterwards
      push_window(1, header_to(teid_s, 32'h0a01_0203));
      push_window(1, header_to(teid_t, 32'h0a01_0203));
      settle(1, 400);
      $display("CASE2 paused header: %s; %0d cycles between beats 1 and 2, table writes done %0d cycles after beat 1 with at most %0d wait states; the result shows %s",
               errors == errors_before ? "PASS" : "FAIL", beat2_cycle - beat1_cycle, writes_done - beat1_cycle, longest,
               outcome);
    endtask

    // One transfer of this slave. Its address phase is taken with HREADY from another slave's data phase of
    // foreign_waits wait states, or from this slave's own HREADYOUT when foreign_waits is negative.
    task automatic own_transfer(input ahb_item item, input int foreign_waits);
      bit ready_before;
      bit response_before;
      bit error_first;
      logic [31:0] data_before;
      int tries;
      ahb_active = 1'b1;
      if (foreign_waits >= 0) begin
        ports.ahb_hsel = 1'b0;
        ports.ahb_htrans = 2'b10;
        ports.ahb_haddr = noise.next();
        ports.ahb_hwrite = noise.chance(50);
        ports.foreign_bus = 1'b1;
        ports.foreign_ready = 1'b1;
        apply();
        fabric_tick();
        present(item);
        ports.foreign_ready = (foreign_waits == 0);
        apply();
        for (int k = 0; k < foreign_waits; k++) begin
          fabric_tick();
          ports.foreign_ready = (k == foreign_waits - 1);
          apply();
        end
        fabric_tick();
      end else begin
        present(item);
        tries = 0;
        do begin
          ready_before = ports.ahb_hreadyout;
          fabric_tick();
          tries++;
        end while (!ready_before && tries < 50);
      end

      // data phase
      ports.foreign_bus = 1'b0;
      ports.ahb_hwdata = item.write ? item.write_data : noise.next();
      present_idle();
      item.waits = 0;
      error_first = 1'b0;
      forever begin
        ready_before = ports.ahb_hreadyout;
        response_before = ports.ahb_hresp;
        data_before = ports.ahb_hrdata;
        fabric_tick();
        if (ready_before) begin
          break;
        end
        if (error_first) begin
          fail($sformatf("AHB ERROR first cycle at %08h not followed by its second", item.address));
        end
        error_first = response_before;
        item.waits++;
        if (item.waits > 400) begin
          fail($sformatf("AHB transfer at %08h still waiting after 400 fabric cycles", item.address));
          break;
        end
      end
      if (response_before && !error_first) begin
        fail($sformatf("AHB ERROR at %08h without its first cycle (ahb_hreadyout low)", item.address));
      end
      item.done = 1'b1;
      item.error = response_before;
      item.read_data = data_before;
      item.end_core = cycle;
      item.end_fabric = fabric_cycle;
      ahb_active = 1'b0;
    endtask

    // accesses that need the core, each answered with ERROR after a stated number of wait states
    task automatic refused_accesses(input string phase, input int count, input int fewest, input int most,
                                    input longint until_fabric, ref logic [31:0] addresses [$], ref int answered,
                                    ref int low, ref int high);
      ahb_item item;
      logic [31:0] address;
      int waits;
      for (int n = 0; n < count && (until_fabric == 0 || fabric_cycle < until_fabric); n++) begin
        address = addresses[n % addresses.size()];
        item = new(address[0], {address[31:2], 2'b00}, random.next());
        own_transfer(item, (n % 3 == 2) ? -1 : int'(random.below(4)));
        waits = item.waits - int'(item.error);
        answered++;
        low = (waits < low) ? waits : low;
        high = (waits > high) ? waits : high;
        if (!item.error || waits < fewest || waits > most) begin
          fail($sformatf("CASE3 %s: %s %08h answered %s after %0d wait states, expected ERROR after %0d to %0d",
                         phase, item.write ? "write" : "read", item.address, item.error ? "ERROR" : "OKAY", waits,
                         fewest, most));
        end
      end
    endtask

    task automatic register_reads(input string phase);
      ahb_item item;
      item = new(1'b0, 32'(REG_ID), 32'd0);
      own_transfer(item, 1);
      if (item.error || item.read_data != ID_VALUE || item.waits != 1) begin
        fail($sformatf("CASE3 %s: ID read answered %0d, %08h after %0d wait states", phase, item.error,
                       item.read_data, item.waits));
      end
      item = new(1'b0, 32'(REG_STATUS), 32'd0);
      own_transfer(item, -1);
      if (item.error || item.read_data != 32'd0 || item.waits != 1) begin
        fail($sformatf("CASE3 %s: STATUS read answered %0d, %08h after %0d wait states", phase, item.error,
                       item.read_data, item.waits));
      end
    endtask

    // Case 3: table accesses while the core is held in reset for 2,000 cycles and while it clears its tables,
    // their address phases taken with HREADY from another slave.
    task automatic reset_accesses();
      logic [31:0] addresses [$];
      logic [31:0] entries [5];
      int words [5];
      int answered [2];
      int low [2];
      int high [2];
      int runs [2];
      longint assert_cycle;
      longint release_fabric;
      int errors_before;

      errors_before = errors;
      entries[0] = scene.rule_address(2, 100);
      entries[1] = scene.child_address(2, 200);
      entries[2] = scene.bitmap_address(0, 33);
      entries[3] = scene.session_address(1, 2, 9);
      entries[4] = scene.vrf_address(33);
      words = '{4, 2, 8, 2, 1};
      foreach (entries[k]) begin
        table_round_trip(entries[k], words[k]);
      end

      // bit 0 of an address marks a write
      addresses.push_back(entries[0] + 32'd13);
      addresses.push_back(entries[0]);
      addresses.push_back(entries[0] + 32'd1);
      addresses.push_back(entries[1] + 32'd5);
      addresses.push_back(entries[1]);
      addresses.push_back(entries[4] + 32'd1);
      addresses.push_back(entries[4]);
      addresses.push_back(root_address(33) + 32'd33);
      addresses.push_back(root_address(33));
      addresses.push_back(entries[2] + 32'd29);
      addresses.push_back(entries[3] + 32'd5);
      addresses.push_back(entries[3]);
      addresses.push_back(entries[2] + 32'd4);
      foreach (answered[k]) begin
        answered[k] = 0;
        low[k] = 1000;
        high[k] = 0;
      end

      reset_events++;
      ports.core_rst_n = 1'b0;
      apply();
      assert_cycle = cycle;
      core_wait(100);
      low_run_max = 0;
      low_run_bound = 2;
      refused_accesses("in reset", 2 * addresses.size(), 1, 1, 0, addresses, answered[0], low[0], high[0]);
      register_reads("in reset");
      runs[0] = low_run_max;
      low_run_bound = 0;
      core_wait(int'(assert_cycle + 2000 - cycle));
      ports.core_rst_n = 1'b1;
      apply();

      // the table clear, left well before STATUS can rise
      fabric_wait(20);
      release_fabric = fabric_cycle - 20;
      low_run_max = 0;
      low_run_bound = 10;
      refused_accesses("clearing", addresses.size(), 7, 9, release_fabric + 80, addresses, answered[1], low[1],
                       high[1]);
      register_reads("clearing");
      runs[1] = low_run_max;
      low_run_bound = 0;
      if (cycle - core_release_cycle >= CLEAR_CYCLES) begin
        fail("bench fault: the accesses of the clear ran past its shortest length");
      end
      wait_ready();

      // nothing written: rule, child and bitmap as before, session and VRF cleared
      foreach (entries[k]) begin
        read_checked(entries[k], words[k]);
      end
      $display("CASE3 AHB during core reset and clear: %s; in reset %0d accesses refused after %0d to %0d wait states, while clearing %0d after %0d to %0d; longest ahb_hreadyout low %0d and %0d fabric cycles; %0d idle cycles with ahb_hreadyout low",
               errors == errors_before ? "PASS" : "FAIL", answered[0], low[0], high[0], answered[1], low[1], high[1],
               runs[0], runs[1], idle_low_count);
    endtask

    // Case 5: every lane at one beat a cycle, rule-store accesses every few hundred cycles, egress ready at
    // random and held low to build a backlog, which drains while ready keeps dropping.
    task automatic handshake_stress();
      longint start_in [LANES];
      longint start_out [LANES];
      longint low_before [LANES];
      int errors_before;
      string counts;
      errors_before = errors;
      for (int i = 0; i < LANES; i++) begin
        start_in[i] = accepted[i];
        start_out[i] = delivered[i];
        gap_percent[i] = 0;
        stall_percent[i] = 30;
      end
      start_feeding(3);
      fork
        for (int n = 0; n < 8; n++) begin
          core_wait(120 + int'(random.below(160)));
          table_round_trip(scene.rule_address(n % LANES, 236 + n / LANES), 4);
        end
        begin
          core_wait(500);
          for (int i = 0; i < LANES; i++) begin
            stall_percent[i] = 100;
            low_before[i] = ready_low_cycles[i];
          end
          core_wait(400);
          for (int i = 0; i < LANES; i++) begin
            stall_percent[i] = 50 + 10 * i;
            if (ready_low_cycles[i] - low_before[i] < 100) begin
              fail($sformatf("CASE5 lane %0d: in_ready low for only %0d of 400 cycles with egress held, no backlog",
                             i, ready_low_cycles[i] - low_before[i]));
            end
          end
          core_wait(600);
          for (int i = 0; i < LANES; i++) begin
            stall_percent[i] = 30;
          end
        end
      join
      drain(4000);
      counts = "";
      for (int i = 0; i < LANES; i++) begin
        stall_percent[i] = 0;
        if (i > 0) begin
          counts = {counts, ", "};
        end
        counts = {counts, $sformatf("lane %0d %0d in, %0d out", i, accepted[i] - start_in[i],
                                    delivered[i] - start_out[i])};
        if (accepted[i] - start_in[i] != delivered[i] - start_out[i]) begin
          fail($sformatf("CASE5 lane %0d: %0d headers in, %0d results out", i, accepted[i] - start_in[i],
                         delivered[i] - start_out[i]));
        end
      end
      $display("CASE5 boundary handshake stress: %s; headers in and results out: %s", errors == errors_before ? "PASS" : "FAIL",
               counts);
      $display("CASE5 note: the partitions' own boundary cannot be probed from the bench, so it is covered only through the chip outputs");
    endtask

    // route slots

    task automatic test_routeslots();
      int baseline;
      int first_accepted;
      longint first_cycle;
      longint interval_start;
      int writes;
      int level;
      logic [31:0] spare;
      power_on();
      review_cases();
      load_scene(12, 1'b1);

      // staged words of the spare bitmaps written under traffic
      for (int k = 1; k < 7; k++) begin
        ahb_write(scene.bitmap_address(0, 63) + 32'd4 * k, random.next() | random.next());
      end

      start_feeding(3);
      core_wait(600);
      window_latency_max = 0;
      core_wait(1000);
      baseline = window_latency_max;
      first_accepted = sum_accepted();
      first_cycle = cycle;
      writes = 8;
      for (int w = 0; w < writes; w++) begin
        interval_start = cycle;
        if (w % 2 == 0) begin
          ahb_write(scene.vrf_address(40 + w), random.next());
        end else begin
          write_entry(scene.child_address(3, 255 - w), {192'd0, random.next(), random.next()}, 2);
        end

        // A spare bitmap is written and read on one level and a live one read on another, while lookups pass
        // both levels. No lookup reads the spare node, and the live one keeps its value.
        level = w % ROUTE_LEVELS;
        spare = scene.bitmap_address(level, spare_node(level));
        ahb_write(spare + 32'd28, random.next() | random.next());
        read_checked(spare, 1);
        read_checked(spare + 32'd28, 1);
        read_checked(scene.bitmap_address((level + 2) % ROUTE_LEVELS, live_node((level + 2) % ROUTE_LEVELS)), 1);
        core_wait(int'(interval_start + 500 - cycle));
        window_latency_max = 0;
        core_wait(int'(interval_start + 1000 - cycle));
        if (window_latency_max > baseline) begin
          fail($sformatf("latency %0d in the second half of interval %0d, uncontended %0d", window_latency_max, w,
                         baseline));
        end
      end
      $display("routeslots: %0d headers accepted in %0d cycles with %0d route table writes and %0d bitmap accesses, latency %0d",
               sum_accepted() - first_accepted, cycle - first_cycle, writes, 4 * writes, baseline);
      drain(3000);
    endtask

    // core reset

    task automatic test_corereset();
      int lane;
      int position;
      longint start [LANES];
      bit waiting;
      logic [31:0] teid_lane [LANES];
      logic [31:0] teid;
      logic [63:0] entry;
      write_t writes[$];
      write_t one;
      int probe_sets [$];
      bit probed [256];
      power_on();
      load_scene(12, 1'b0);
      start_feeding(3);
      core_wait(300);
      for (int event_number = 0; event_number < BEATS; event_number++) begin
        lane = event_number % LANES;
        position = (event_number + 1) % BEATS;
        do begin
          core_wait(1);
        end while (!(taken_now[lane] && beat_index[lane] == position));
        #(0.05 + 0.001 * real'(random.below(800)) * core_period);
        $display("corereset: reset after beat %0d of lane %0d", position, lane);
        reset_pulse(1'b1, 1'b0);
        wait_ready();
        for (int i = 0; i < LANES; i++) begin
          start[i] = delivered[i];
        end
        do begin
          core_wait(10);
          waiting = 1'b0;
          for (int i = 0; i < LANES; i++) begin
            waiting = waiting | (delivered[i] - start[i] < 100);
          end
        end while (waiting && cycle - core_release_cycle < 4000);
        if (waiting) begin
          fail("fewer than 100 headers left a lane after the core reset");
        end
      end
      drain(3000);

      // Lane 0 gets every session valid. Its probed sets hold one TEID of their own in all ways and the other
      // sets share one TEID, so that a first word is staged once for many entries. The other lanes get their
      // two end sets, and every probed set is looked up after the reset.
      for (int set = 0; set < 256; set++) begin
        probed[set] = 1'b0;
      end
      for (int k = 0; k < 32; k++) begin
        probe_sets.push_back(8 * k + k % 8);
        probed[8 * k + k % 8] = 1'b1;
      end
      teid = random.next();
      for (int set = 0; set < 256; set++) begin
        if (!probed[set]) begin
          for (int way = 0; way < SESSION_WAYS; way++) begin
            entry = scene.session_entry(teid, 0, 3);
            if (writes.size() == 0) begin
              one.address = scene.session_address(0, way, set);
              one.data = entry[31:0];
              writes.push_back(one);
            end
            one.address = scene.session_address(0, way, set) + 32'd4;
            one.data = entry[63:32];
            writes.push_back(one);
          end
        end
      end
      for (int i = 0; i < LANES; i++) begin
        for (int set = 0; set < 256; set++) begin
          if (i == 0 ? probed[set] : (set < 2 || set > 253)) begin
            teid = window_builder::teid_in_set(random.next(), 8'(set));
            for (int way = 0; way < SESSION_WAYS; way++) begin
              if (i != 0) begin
                teid = window_builder::teid_in_set(random.next(), 8'(set));
              end
              entry = scene.session_entry(teid, 0, 3);
              if (i != 0 || way == 0) begin
                one.address = scene.session_address(i, way, set);
                one.data = entry[31:0];
                writes.push_back(one);
              end
              one.address = scene.session_address(i, way, set) + 32'd4;
              one.data = entry[63:32];
              writes.push_back(one);
            end
          end
        end
      end
      ahb_load(writes);
      for (int i = 0; i < LANES; i++) begin
        entry = model.session[i][i][255 * (i % 2)];
        teid_lane[i] = entry[31:0];
      end
      reset_pulse(1'b1, 1'b0);
      for (int i = 0; i < LANES; i++) begin
        push_window(i, window_builder::build_window(window_builder::plain_packet(teid_lane[i]), random));
      end
      foreach (probe_sets[k]) begin
        entry = model.session[0][k % SESSION_WAYS][probe_sets[k]];
        push_window(0, window_builder::build_window(window_builder::plain_packet(entry[31:0]), random));
      end
      ahb_write(scene.session_address(2, 1, 3), random.next() | 32'h8000_0000);
      ahb_write(scene.session_address(2, 1, 3) + 32'd4, random.next() | 32'h8000_0000);
      wait_ready();
      read_checked(scene.session_address(2, 1, 3), 2);
      read_checked(scene.session_address(0, 0, 0), 2);
      read_checked(scene.session_address(3, 3, 255), 2);
      drain(2000);
      check_counters();
      reset_accesses();
      release_summary();
    endtask

    // reset during one access

    task automatic disturbed_access(input bit core, input bit fabric, input bit write, input logic [31:0] address,
                                    input int words, input bit fabric_steps, input int offset);
      logic [255:0] old_entry;
      logic [255:0] new_entry;
      logic [255:0] seen;
      logic [255:0] known;
      logic [31:0] last;
      logic [31:0] witness;
      bit error;
      ahb_item item;
      location_t where;

      where = model.decode(address);
      model.fetch(where, old_entry, known);
      if (known != ({256{1'b1}} >> (256 - 32 * words))) begin
        read_entry(address, words, seen, error);
        if (error || ((seen ^ old_entry) & known) != '0) begin
          fail($sformatf("entry %08h before the reset reads %064h, expected %064h where known", address, seen,
                         old_entry));
        end
        old_entry = seen;
        model.assume_entry(address, old_entry);
      end
      for (int k = 0; k < 8; k++) begin
        new_entry[32 * k +: 32] = random.next();
      end
      if (where.place == PLACE_VRF) begin
        new_entry[255:28] = '0;
      end
      if (where.place == PLACE_SESSION || where.place == PLACE_CHILD) begin
        new_entry[255:64] = '0;
      end
      if (where.place == PLACE_RULE) begin
        new_entry[255:128] = '0;
      end
      if (write) begin
        for (int k = 0; k < words - 1; k++) begin
          ahb_write(address + 32'd4 * k, new_entry[32 * k +: 32]);
        end
        item = new(1'b1, address + 32'd4 * (words - 1), new_entry[32 * (words - 1) +: 32]);
      end else begin
        item = new(1'b0, address, 32'd0);
      end
      item.checked = 1'b0;
      if (fabric_steps) begin
        fabric_wait(1);
      end else begin
        core_wait(1);
      end
      fork
        ahb_transfer(item);
        begin
          if (fabric_steps) begin
            if (offset > 0) begin
              fabric_wait(offset);
            end
            #(0.05 + 0.001 * real'(random.below(400)));
          end else begin
            if (offset > 0) begin
              core_wait(offset);
            end
            #(0.001 * real'(random.below(900)) * core_period);
          end
          reset_pulse(core, fabric);
        end
      join

      // first cycle after release
      witness = scene.session_address(int'(random.below(LANES)), 0, 200 + int'(random.below(50)));
      ahb_write(witness, random.next());
      ahb_write(witness + 32'd4, random.next());
      if (core) begin
        wait_ready();
      end
      read_checked(witness, 2);

      // whole or nothing
      read_entry(address, words, seen, error);
      if (error) begin
        fail($sformatf("read-back of %08h after a reset answered ERROR", address));
      end
      if (core && (where.place == PLACE_SESSION || where.place == PLACE_VRF)) begin
        if (seen != '0) begin
          fail($sformatf("entry %08h not cleared by the core reset: %064h", address, seen));
        end
      end else if (write) begin
        if (seen == new_entry) begin
          if (item.error && !item.aborted) begin
            $display("note: write to %08h answered ERROR and took effect whole", item.address);
          end
        end else if (seen == old_entry) begin
          if (!item.error && !item.aborted) begin
            fail($sformatf("write to %08h answered OKAY but not applied", item.address));
          end
        end else begin
          fail($sformatf("entry %08h after a reset during its write is neither old nor new:\n  old  %064h\n  new  %064h\n  seen %064h",
                         address, old_entry, new_entry, seen));
        end
      end else begin
        if (seen != old_entry) begin
          fail($sformatf("entry %08h changed by a reset during a read: %064h, was %064h", address, seen, old_entry));
        end
        if (!item.aborted && !item.error && item.read_data != old_entry[31:0]) begin
          fail($sformatf("read of %08h during a reset answered OKAY with %08h, entry word 0 is %08h", address,
                         item.read_data, old_entry[31:0]));
        end
      end
      model.assume_entry(address, seen);
    endtask

    // access length in fabric cycles
    task automatic access_length(input bit write, input logic [31:0] address, output int length);
      ahb_item item;
      item = new(write, address, random.next());
      ahb_transfer(item);
      length = int'(item.end_fabric - item.start_fabric);
      if (item.error) begin
        fail($sformatf("access to %08h answered ERROR", address));
      end
    endtask

    task automatic test_bridgereset();
      logic [31:0] address;
      int length;
      bit core;
      bit fabric;
      power_on();
      load_scene(8, 1'b0);
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < 4; k++) begin
          table_round_trip(scene.rule_address(i, 240 + k), 4);
        end
      end

      // each fabric cycle of a rule read, for each reset; resetrandom sweeps a rule write
      for (int kind = 0; kind < 3; kind++) begin
        core = (kind != 1);
        fabric = (kind != 0);
        address = scene.rule_address(kind % LANES, 240 + int'(random.below(4)));
        access_length(1'b0, address, length);
        $display("bridgereset: rule read of %0d fabric cycles, reset %s", length,
                 kind == 0 ? "core" : kind == 1 ? "fabric" : "both");
        for (int offset = 0; offset <= length + 1; offset++) begin
          disturbed_access(core, fabric, 1'b0, address, 4, 1'b1, offset);
        end
      end

      // fabric resets alone under traffic
      reload_sessions();
      start_feeding(5);
      core_wait(400);
      for (int n = 0; n < 4; n++) begin
        traffic_fabric_reset(n);
        core_wait(150);
      end
      core_wait(300);
      drain(3000);
      check_counters();
      for (int i = 0; i < LANES; i++) begin
        read_checked(scene.rule_address(i, 240 + i), 4);
      end
      read_checked(scene.rule_address(2, 250), 4);
      read_checked(scene.rule_address(0, 248), 4);
      release_summary();
    endtask

    // One fabric reset alone at its shortest while every lane is fed at full rate and a rule read is in
    // flight. The core keeps taking and answering headers, and the first access after the release, a rule
    // read or the first word of a rule write, is served as usual.
    task automatic traffic_fabric_reset(input int n);
      ahb_item item;
      logic [31:0] address;
      logic [255:0] entry;
      longint beats_before [LANES];
      address = scene.rule_address(n % LANES, 240 + n % 4);
      item = new(1'b0, address, 32'd0);
      item.checked = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        beats_before[i] = fabric_reset_beats[i];
      end
      fork
        ahb_transfer(item);
        begin
          fabric_wait(1 + 3 * n);
          #(0.05 + 0.001 * real'(random.below(400)));
          reset_pulse(1'b0, 1'b1);
        end
      join
      if (n % 2 == 0) begin
        read_checked(scene.rule_address((n + 1) % LANES, 240 + (n + 1) % 4), 4);
      end else begin
        for (int k = 0; k < 4; k++) begin
          entry[32 * k +: 32] = random.next();
        end
        write_entry(scene.rule_address((n + 1) % LANES, 248 + (n + 1) % 4), {128'd0, entry[127:0]}, 4);
      end
      if (!item.aborted && !item.error && item.read_data != model.rule[n % LANES][240 + n % 4][31:0]) begin
        fail($sformatf("rule read at %08h during a fabric reset answered OKAY with %08h", address, item.read_data));
      end
      for (int i = 0; i < LANES; i++) begin
        if (fabric_reset_beats[i] == beats_before[i]) begin
          fail($sformatf("lane %0d took no beat during fabric reset %0d", i, n));
        end
      end
      $display("bridgereset: fabric reset %0d under traffic, beats taken during it %0d %0d %0d %0d", n,
               fabric_reset_beats[0] - beats_before[0], fabric_reset_beats[1] - beats_before[1],
               fabric_reset_beats[2] - beats_before[2], fabric_reset_beats[3] - beats_before[3]);
    endtask

    // random start and crossings

    task automatic test_resetrandom();
      ahb_batch batch;
      ahb_item item;
      logic [31:0] address;
      int kind;
      int length;
      bit core;
      bit fabric;

      // arbitrary state, nothing judged
      batch = new();
      for (int k = 0; k < 24; k++) begin
        item = new(random.chance(50), {12'd0, 4'(random.below(7)), 16'(random.next() & 32'hfffc)}, random.next());
        item.size = random.chance(80) ? 3'd2 : 3'(random.below(8));
        item.checked = 1'b0;
        batch.items.push_back(item);
      end
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < 120; k++) begin
          push_beat(i, random.chance(30), noise_beat());
        end
        ports.out_ready[i] = random.chance(50);
        stall_percent[i] = 40;
      end
      fork
        ahb_submit(batch, 1'b1);
        begin
          core_wait(80 + int'(random.below(300)));
          #(0.001 * real'(random.below(1000)));
          reset_pulse(1'b1, 1'b1);
        end
      join
      for (int i = 0; i < LANES; i++) begin
        source[i].delete();
        stall_percent[i] = 0;
      end
      wait_ready();
      read_checked(32'(REG_ID), 1);
      load_scene(12, 1'b0);
      for (int i = 0; i < LANES; i++) begin
        for (int k = 0; k < 4; k++) begin
          table_round_trip(scene.rule_address(i, 244 + k), 4);
        end
        gap_percent[i] = 10;
        stall_percent[i] = 10;
      end
      start_feeding(5);
      core_wait(200);

      // Each cycle of a rule write, for each reset in turn: core cycles where the core reset takes part, fabric
      // cycles for the fabric reset alone, which only the fabric clock samples.
      address = scene.rule_address(0, 244);
      access_length(1'b1, address + 32'd12, length);
      $display("resetrandom: rule write of %0d fabric cycles", length);
      for (kind = 0; kind < 3; kind++) begin
        core = (kind != 1);
        fabric = (kind != 0);
        for (int offset = 0; offset <= (core ? 2 * length + 2 : length + 1); offset++) begin
          if (random.chance(50)) begin
            ports.fabric_stretch = 0.001 * real'(random.below(1900));
          end
          address = scene.rule_address(offset % LANES, 244 + int'(random.below(4)));
          disturbed_access(core, fabric, 1'b1, address, 4, !core, offset);
          core_wait(2);
        end
      end
      drain(3000);
      reload_sessions();
      start_feeding(5);
      core_wait(400);
      drain(3000);
      check_counters();
      release_summary();
    endtask

    // test enables

    // One test input high alone, with both clocks running and no traffic, through a core reset, the clear that
    // follows and idle cycles after it. The reset and the clear hold in_ready low, which enables the lanes' input
    // gates, and the idle cycles leave every other enable low. The checker bound into every clock gate judges them.
    task automatic test_input_phase(input bit scan);
      ports.scan_en = scan;
      ports.test_mode = !scan;
      apply();
      core_wait(8);
      reset_pulse(1'b1, 1'b0);
      core_wait(CLEAR_CYCLES + TEST_IDLE_CYCLES);
      ports.scan_en = 1'b0;
      ports.test_mode = 1'b0;
      apply();
      core_wait(8);
    endtask

    // Registers and outputs are undefined from the first phase on, so the bench judges nothing else after it.
    task automatic test_testmode();
      power_on();
      test_inputs_raised = 1'b1;
      checking = 1'b0;
      fabric_checking = 1'b0;
      test_input_phase(1'b0);
      test_input_phase(1'b1);
    endtask

    task automatic core_loop();
      forever begin
        @(posedge ports.core_clk);
        #(core_sample);
        core_step();
      end
    endtask

    task automatic fabric_loop();
      forever begin
        @(posedge ports.fabric_clk);
        fabric_cycle++;
        fabric_reset_edges = ports.fabric_rst_n ? 0 : fabric_reset_edges + 1;
        #(fabric_sample);
        fabric_step();
      end
    endtask

    task automatic watchdog();
      #(2_000_000.0);
      fail("watchdog: the run did not end within 2 ms");
      finish_run();
    endtask

    function new(virtual paddlefish_ports bus);
      ports = bus;
      test_name = "workload";
      seed = 1;
      core_period = 1.0;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", core_period));
      fabric_period = 2.0 * core_period;
      core_sample = 0.2 * core_period;
      fabric_sample = 0.2 * fabric_period;
      random = new(longint'(seed));
      noise = new(longint'(seed) + 64'd977);
      fabric_phase = 0.3 * fabric_period + 0.001 * real'(random.below(300));
      ports.core_period = core_period;
      ports.fabric_period = fabric_period;
      ports.fabric_phase = fabric_phase;
      ports.fabric_stretch = 0.0;
      model = new();
      for (int i = 0; i < LANES; i++) begin
        framer[i] = new();
        feeding[i] = 1'b0;
        gap_percent[i] = 0;
        stall_percent[i] = 0;
        seen_ready[i] = 1'b0;
        taken_now[i] = 1'b0;
        beat_index[i] = -1;
        accepted[i] = 0;
        ready_low_cycles[i] = 0;
        seen_valid[i] = 1'b0;
        seen_data[i] = '0;
        seen_result[i] = '0;
        present_cycle[i] = 0;
        delivered[i] = 0;
        last_latency[i] = 0;
        last_complete[i] = 0;
        last_result[i] = '0;
        last_data[i] = '0;
        window_lane[i] = 1'b0;
        took_after[i] = 1'b0;
        fixed_next[i] = 1'b0;
        ready_since_release[i] = 1'b0;
        fabric_reset_beats[i] = 0;
        ports.in_valid[i] = 1'b0;
        ports.in_first[i] = 1'b0;
        ports.in_data[i] = '0;
        ports.out_ready[i] = 1'b1;
      end
      foreach (exception_seen[k]) begin
        exception_seen[k] = 0;
      end
      foreach (action_seen[k]) begin
        action_seen[k] = 0;
      end
      foreach (way_seen[k]) begin
        way_seen[k] = 0;
      end
      foreach (route_end_seen[k]) begin
        route_end_seen[k] = 0;
      end
      errors = 0;
      cycle = 0;
      fabric_cycle = 0;
      checking = 1'b0;
      fabric_checking = 1'b0;
      test_inputs_raised = 1'b0;
      reset_events = 0;
      fault_percent = 0;
      delivered_total = 0;
      latency_max = 0;
      window_latency_max = 0;
      high_offset_seen = 0;
      route_hit_seen = 0;
      core_level = 1'b1;
      core_level_fabric = 1'b1;
      fabric_level = 1'b1;
      core_assert_cycle = 0;
      core_release_cycle = 0;
      fabric_reset_edges = 0;
      last_release_fabric = 0;
      release_watch = 1'b0;
      readyout_watch = 1'b0;
      master_idle_steps = 0;
      ahb_active = 1'b0;
      fabric_level_core = 1'b1;
      core_releases = 0;
      fabric_releases = 0;
      release_beats = 0;
      release_transfers = 0;
      closing_watch = 1'b0;
      closing_first = 1'b0;
      closing_errors = 0;
      window_open = 1'b0;
      either_before = 0;
      either_after = 0;
      root_watch = 1'b0;
      foreach (root_counts[k, m]) begin
        root_counts[k][m] = 0;
      end
      low_run_bound = 0;
      low_run_max = 0;
      idle_low_count = 0;
      ports.foreign_bus = 1'b0;
      ports.foreign_ready = 1'b1;

      ports.scan_en = 1'b0;
      ports.test_mode = 1'b0;
      ports.scan_in = '0;
      ports.ahb_hwdata = '0;
      ports.ahb_hburst = '0;
      ports.ahb_hprot = '0;
      ports.ahb_hmastlock = 1'b0;
      present_idle();

      // resets from time zero, but for the arbitrary start
      ports.core_rst_n = (test_name == "resetrandom");
      ports.fabric_rst_n = (test_name == "resetrandom");
      if (test_name != "resetrandom") begin
        reset_events = 1;
      end
    endfunction

    task automatic main();
      #(0.001);
      apply();
      fork
        core_loop();
        fabric_loop();
        ahb_server();
        watchdog();
      join_none
      scene = new(random);
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "tables": test_tables();
        "exceptions": test_exceptions();
        "backtoback": test_backtoback();
        "routeslots": test_routeslots();
        "corereset": test_corereset();
        "bridgereset": test_bridgereset();
        "resetrandom": test_resetrandom();
        "testmode": test_testmode();
        default: fail($sformatf("no test named %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

endpackage

module paddlefish_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import paddlefish_pkg::*;
  import paddlefish_bench::*;

  paddlefish_ports ports ();

  upf_bench bench;

  // inputs as the design sees them
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic in_valid [LANES];
  logic in_first [LANES];
  logic [255:0] in_data [LANES];
  logic out_ready [LANES];
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic foreign_bus = 1'b0;
  logic foreign_ready = 1'b1;
  logic ahb_hready;

  // Values written through the interface handle do not wake combinational logic in the design, so the bench
  // raises apply after each change and they are copied here.
  always @(ports.apply) begin
    core_rst_n = ports.core_rst_n;
    fabric_rst_n = ports.fabric_rst_n;
    for (int i = 0; i < LANES; i++) begin
      in_valid[i] = ports.in_valid[i];
      in_first[i] = ports.in_first[i];
      in_data[i] = ports.in_data[i];
      out_ready[i] = ports.out_ready[i];
    end
    ahb_hsel = ports.ahb_hsel;
    ahb_haddr = ports.ahb_haddr;
    ahb_htrans = ports.ahb_htrans;
    ahb_hwrite = ports.ahb_hwrite;
    ahb_hsize = ports.ahb_hsize;
    ahb_hburst = ports.ahb_hburst;
    ahb_hprot = ports.ahb_hprot;
    ahb_hmastlock = ports.ahb_hmastlock;
    ahb_hwdata = ports.ahb_hwdata;
    scan_en = ports.scan_en;
    test_mode = ports.test_mode;
    scan_in = ports.scan_in;
    foreign_bus = ports.foreign_bus;
    foreign_ready = ports.foreign_ready;
  end

  // The clock gate checkers look a quarter of a core period after each rising edge of core_clk, once the test
  // enable has been high for two fabric periods. At the 1 ns period the fabric clock's edges lie 0.6 to 0.9 ns
  // after core_clk's, and the testmode run never stretches it, so no edge of either clock falls there. Every gate's
  // last rising edge came after the test enable rose, so every gate whose clock is high must have passed it.
  event gate_check;
  realtime test_enable_rise = 0.0;

  always @(posedge scan_en or posedge test_mode) begin
    test_enable_rise = $realtime;
  end

  always @(posedge ports.core_clk) begin
    if ((scan_en | test_mode) === 1'b1 && $realtime - test_enable_rise >= 2.0 * ports.fabric_period) begin
      #(0.25 * ports.core_period);
      if ((scan_en | test_mode) === 1'b1) begin
        -> gate_check;
      end
    end
  end

  // HREADY is this slave's own HREADYOUT but while the bench stands in for another slave's data phase
  assign ahb_hready = foreign_bus ? foreign_ready : ports.ahb_hreadyout;

  // handshake rules at the lane ports
  for (genvar i = 0; i < LANES; i++) begin : handshake
    assert property (@(posedge ports.core_clk) in_valid[i] && !ports.in_ready[i] |=>
                     in_valid[i] && $stable(in_first[i]) && $stable(in_data[i]))
      else bench.fail($sformatf("lane %0d: the source dropped or changed a beat that met in_ready low", i));
    assert property (@(posedge ports.core_clk) disable iff (!core_rst_n)
                     ports.out_valid[i] && !out_ready[i] |=>
                     ports.out_valid[i] && $stable(ports.out_data[i]) && $stable(ports.out_result[i]))
      else if (bench.checking) bench.fail($sformatf("lane %0d: out_valid, out_data or out_result moved before the beat was taken", i));
  end

  // This slave's data phase opens at an edge with HREADY high that takes its address phase. With none open,
  // its HREADYOUT must be high; the ERROR that closes a fabric reset is left out.
  logic own_data_phase = 1'b0;
  int fabric_settled = 0;
  int ready_low_run = 0;
  always @(posedge ports.fabric_clk) begin
    if (fabric_rst_n && fabric_settled >= 24 && bench.fabric_checking && !own_data_phase && !ports.ahb_hreadyout) begin
      bench.idle_low_count++;
      bench.fail("ahb_hreadyout low with no data phase of this slave open");
    end
    ready_low_run = ports.ahb_hreadyout ? 0 : ready_low_run + 1;
    if (ready_low_run > bench.low_run_max) begin
      bench.low_run_max = ready_low_run;
    end
    if (bench.low_run_bound > 0 && ready_low_run > bench.low_run_bound) begin
      bench.fail($sformatf("ahb_hreadyout low for %0d fabric cycles in a row, bound %0d", ready_low_run,
                           bench.low_run_bound));
    end
    fabric_settled = fabric_rst_n ? fabric_settled + 1 : 0;
    if (!fabric_rst_n) begin
      own_data_phase <= 1'b0;
    end else if (ahb_hready) begin
      own_data_phase <= ahb_hsel && ahb_htrans[1];
    end
  end

  paddlefish dut (
    .core_clk(ports.core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(ports.fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .in0_valid(in_valid[0]),
    .in0_first(in_first[0]),
    .in0_data(in_data[0]),
    .in0_ready(ports.in_ready[0]),
    .in1_valid(in_valid[1]),
    .in1_first(in_first[1]),
    .in1_data(in_data[1]),
    .in1_ready(ports.in_ready[1]),
    .in2_valid(in_valid[2]),
    .in2_first(in_first[2]),
    .in2_data(in_data[2]),
    .in2_ready(ports.in_ready[2]),
    .in3_valid(in_valid[3]),
    .in3_first(in_first[3]),
    .in3_data(in_data[3]),
    .in3_ready(ports.in_ready[3]),
    .out0_valid(ports.out_valid[0]),
    .out0_data(ports.out_data[0]),
    .out0_result(ports.out_result[0]),
    .out0_ready(out_ready[0]),
    .out1_valid(ports.out_valid[1]),
    .out1_data(ports.out_data[1]),
    .out1_result(ports.out_result[1]),
    .out1_ready(out_ready[1]),
    .out2_valid(ports.out_valid[2]),
    .out2_data(ports.out_data[2]),
    .out2_result(ports.out_result[2]),
    .out2_ready(out_ready[2]),
    .out3_valid(ports.out_valid[3]),
    .out3_data(ports.out_data[3]),
    .out3_result(ports.out_result[3]),
    .out3_ready(out_ready[3]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hreadyout(ports.ahb_hreadyout),
    .ahb_hresp(ports.ahb_hresp),
    .ahb_hrdata(ports.ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(ports.scan_out)
  );

  // clocks; the fabric clock starts at an odd phase and is stretched now and then to move it
  initial begin
    for (int i = 0; i < LANES; i++) begin
      in_valid[i] = 1'b0;
      in_first[i] = 1'b0;
      in_data[i] = '0;
      out_ready[i] = 1'b1;
    end
    ports.core_clk = 1'b0;
    ports.fabric_clk = 1'b0;
    bench = new(ports);
    fork
      forever begin
        #(ports.core_period / 2.0);
        ports.core_clk = ~ports.core_clk;
      end
      begin
        #(ports.fabric_phase);
        forever begin
          #(ports.fabric_period / 2.0);
          ports.fabric_clk = ~ports.fabric_clk;
          if (!ports.fabric_clk && ports.fabric_stretch > 0.0) begin
            #(ports.fabric_stretch);
            ports.fabric_stretch = 0.0;
          end
        end
      end
    join_none
    bench.main();
  end

endmodule
