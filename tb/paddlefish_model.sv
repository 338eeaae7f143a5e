package paddlefish_model;

  import paddlefish_pkg::*;

  localparam int PARTITIONS = LANES + 1;
  localparam int ROUTE_PARTITION = LANES;
  localparam int ROUTE_LEVELS = 4;

  // a header as the lane frames it, byte 0 in bits 1023:1016
  typedef struct {
    logic [1023:0] window;
    bit truncated;
  } header_t;

  typedef struct {
    logic [255:0] data;
    logic [63:0] result;
  } egress_t;

  typedef enum int {
    PLACE_UNMAPPED,
    PLACE_ID,
    PLACE_STATUS,
    PLACE_PACKETS,
    PLACE_EXCEPTIONS,
    PLACE_SESSION,
    PLACE_RULE,
    PLACE_VRF,
    PLACE_BITMAP,
    PLACE_CHILD,
    PLACE_ROOT
  } place_e;

  // where an AHB address lands; way is the session way or the trie level (0 to 3)
  typedef struct {
    place_e place;
    int partition;
    int way;
    int index;
    int word;
    int words;
  } location_t;

  function automatic logic [7:0] window_byte(input logic [1023:0] window, input int position);
    return window[1023 - 8 * position -: 8];
  endfunction

  function automatic logic [31:0] window_word(input logic [1023:0] window, input int position);
    return {window_byte(window, position), window_byte(window, position + 1),
            window_byte(window, position + 2), window_byte(window, position + 3)};
  endfunction

  function automatic bit prefix_match(input logic [31:0] address, input logic [31:0] prefix,
                                      input logic [5:0] length);
    int bits;
    logic [31:0] mask;
    bits = (length > 6'd32) ? 32 : int'(length);
    if (bits == 0) begin
      return 1'b1;
    end
    mask = 32'hffff_ffff << (32 - bits);
    return (address & mask) == (prefix & mask);
  endfunction

  function automatic int popcount_below(input logic [255:0] map, input int position);
    int count;
    count = 0;
    for (int b = 0; b < position; b++) begin
      count += int'(map[b]);
    end
    return count;
  endfunction

  class upf_model;

    // tables, each with a mask of the bits that are known
    logic [63:0] session [LANES][SESSION_WAYS][256];
    logic [63:0] session_known [LANES][SESSION_WAYS][256];
    logic [127:0] rule [LANES][256];
    logic [127:0] rule_known [LANES][256];
    logic [27:0] vrf [64];
    logic [27:0] vrf_known [64];
    logic [255:0] bitmap [ROUTE_LEVELS][64];
    logic [255:0] bitmap_known [ROUTE_LEVELS][64];
    logic [63:0] child [ROUTE_LEVELS][256];
    logic [63:0] child_known [ROUTE_LEVELS][256];

    // staging and read-holding registers, one of each per partition
    logic [31:0] staging [PARTITIONS][8];
    bit staging_known [PARTITIONS][8];
    logic [255:0] holding [PARTITIONS];
    logic [255:0] holding_known [PARTITIONS];

    // top registers
    logic [31:0] packets [LANES];
    logic [31:0] exceptions [LANES];
    bit counters_known;
    bit core_ready;

    // raised when a header or a read depends on bits never written
    bit touched_unknown;
    string unknown_place;

    // last route walk's end: 0 to 3 a clear bit at that level, 4 a leaf, 5 an invalid VRF
    int route_end;

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int way = 0; way < SESSION_WAYS; way++) begin
          for (int set = 0; set < 256; set++) begin
            session[lane][way][set] = '0;
            session_known[lane][way][set] = '0;
          end
        end
        for (int entry = 0; entry < 256; entry++) begin
          rule[lane][entry] = '0;
          rule_known[lane][entry] = '0;
        end
        packets[lane] = '0;
        exceptions[lane] = '0;
      end
      for (int v = 0; v < 64; v++) begin
        vrf[v] = '0;
        vrf_known[v] = '0;
      end
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        for (int node = 0; node < 64; node++) begin
          bitmap[level][node] = '0;
          bitmap_known[level][node] = '0;
        end
        for (int entry = 0; entry < 256; entry++) begin
          child[level][entry] = '0;
          child_known[level][entry] = '0;
        end
      end
      forget_registers();
      counters_known = 1'b0;
      core_ready = 1'b0;
      touched_unknown = 1'b0;
      unknown_place = "";
      route_end = 5;
    endfunction

    function void unknown(input string place);
      if (!touched_unknown) begin
        unknown_place = place;
      end
      touched_unknown = 1'b1;
    endfunction

    function void forget_registers();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < 8; k++) begin
          staging[p][k] = '0;
          staging_known[p][k] = 1'b0;
        end
        holding[p] = '0;
        holding_known[p] = '0;
      end
    endfunction

    // a core reset clears the session ways, the VRF table and the counters
    function void core_reset();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int way = 0; way < SESSION_WAYS; way++) begin
          for (int set = 0; set < 256; set++) begin
            session[lane][way][set] = '0;
            session_known[lane][way][set] = '1;
          end
        end
        packets[lane] = '0;
        exceptions[lane] = '0;
      end
      for (int v = 0; v < 64; v++) begin
        vrf[v] = '0;
        vrf_known[v] = '1;
      end
      forget_registers();
      counters_known = 1'b1;
      core_ready = 1'b0;
    endfunction

    // address decode

    function location_t decode(input logic [31:0] address);
      location_t where;
      int offset;
      int region;
      where.place = PLACE_UNMAPPED;
      where.partition = 0;
      where.way = 0;
      where.index = 0;
      where.word = 0;
      where.words = 1;
      if (address[31:20] != 12'd0) begin
        return where;
      end
      offset = int'(address[15:0]);
      region = int'(address[19:16]);
      if (region == 0) begin
        if (offset == int'(REG_ID)) begin
          where.place = PLACE_ID;
        end else if (offset == int'(REG_STATUS)) begin
          where.place = PLACE_STATUS;
        end else if (offset >= int'(REG_PACKETS) && offset < int'(REG_PACKETS) + 4 * LANES) begin
          where.place = PLACE_PACKETS;
          where.index = (offset - int'(REG_PACKETS)) / 4;
        end else if (offset >= int'(REG_EXCEPTIONS) && offset < int'(REG_EXCEPTIONS) + 4 * LANES) begin
          where.place = PLACE_EXCEPTIONS;
          where.index = (offset - int'(REG_EXCEPTIONS)) / 4;
        end
      end else if (region <= LANES) begin
        where.partition = region - 1;
        if (offset < 'h800 * SESSION_WAYS) begin
          where.place = PLACE_SESSION;
          where.way = offset / 'h800;
          where.index = (offset % 'h800) / 8;
          where.word = (offset / 4) % 2;
          where.words = 2;
        end else if (offset >= 'h4000 && offset < 'h5000) begin
          where.place = PLACE_RULE;
          where.index = (offset - 'h4000) / 16;
          where.word = (offset / 4) % 4;
          where.words = 4;
        end
      end else if (region == LANES + 1) begin
        where.partition = ROUTE_PARTITION;
        if (offset < 'h100) begin
          where.place = PLACE_VRF;
          where.index = offset / 4;
        end else if (offset >= 'h4000 && offset < 'h6000) begin
          where.place = PLACE_BITMAP;
          where.way = (offset - 'h4000) / 'h800;
          where.index = ((offset - 'h4000) % 'h800) / 32;
          where.word = (offset / 4) % 8;
          where.words = 8;
        end else if (offset >= 'h8000 && offset < 'ha000) begin
          where.place = PLACE_CHILD;
          where.way = (offset - 'h8000) / 'h800;
          where.index = ((offset - 'h8000) % 'h800) / 8;
          where.word = (offset / 4) % 2;
          where.words = 2;
        end else if (offset >= 'hc000 && offset < 'hd000) begin
          where.place = PLACE_ROOT;
          where.index = (offset - 'hc000) / 64;
          where.word = (offset / 4) % 16;
          where.words = 9;
        end
      end
      return where;
    endfunction

    function bit is_table(input location_t where);
      return where.place inside {PLACE_SESSION, PLACE_RULE, PLACE_VRF, PLACE_BITMAP, PLACE_CHILD, PLACE_ROOT};
    endfunction

    // table entries as 256-bit values, zero above the entry width

    function void fetch(input location_t where, output logic [255:0] entry, output logic [255:0] known);
      entry = '0;
      known = '0;
      case (where.place)
        PLACE_SESSION: begin
          entry[63:0] = session[where.partition][where.way][where.index];
          known[63:0] = session_known[where.partition][where.way][where.index];
        end
        PLACE_RULE: begin
          entry[127:0] = rule[where.partition][where.index];
          known[127:0] = rule_known[where.partition][where.index];
        end
        PLACE_VRF: begin
          entry[27:0] = vrf[where.index];
          known[27:0] = vrf_known[where.index];
        end
        PLACE_BITMAP: begin
          entry = bitmap[where.way][where.index];
          known = bitmap_known[where.way][where.index];
        end
        PLACE_CHILD: begin
          entry[63:0] = child[where.way][where.index];
          known[63:0] = child_known[where.way][where.index];
        end
        default: begin
        end
      endcase
    endfunction

    function void store(input location_t where, input logic [255:0] entry, input logic [255:0] known);
      case (where.place)
        PLACE_SESSION: begin
          session[where.partition][where.way][where.index] = entry[63:0];
          session_known[where.partition][where.way][where.index] = known[63:0];
        end
        PLACE_RULE: begin
          rule[where.partition][where.index] = entry[127:0];
          rule_known[where.partition][where.index] = known[127:0];
        end
        PLACE_VRF: begin
          vrf[where.index] = entry[27:0];
          vrf_known[where.index] = known[27:0];
        end
        PLACE_BITMAP: begin
          bitmap[where.way][where.index] = entry;
          bitmap_known[where.way][where.index] = known;
        end
        PLACE_CHILD: begin
          child[where.way][where.index] = entry[63:0];
          child_known[where.way][where.index] = known[63:0];
        end
        default: begin
        end
      endcase
    endfunction

    // one AHB transfer as the slave answers it; returns 1 for ERROR
    function bit access(input bit write, input logic [31:0] address, input logic [2:0] size,
                        input logic [31:0] write_data, output logic [31:0] read_data,
                        output logic [31:0] read_mask);
      location_t where;
      logic [255:0] entry;
      logic [255:0] known;
      int p;
      read_data = '0;
      read_mask = '0;
      if (size != 3'd2 || address[1:0] != 2'd0) begin
        return 1'b1;
      end
      where = decode(address);
      if (where.place == PLACE_UNMAPPED) begin
        return 1'b1;
      end
      if (!is_table(where) && write) begin
        return 1'b1;
      end
      if (where.place == PLACE_ID) begin
        read_data = ID_VALUE;
        read_mask = '1;
        return 1'b0;
      end
      // STATUS is only predicted once the bench has seen the core ready
      if (where.place == PLACE_STATUS) begin
        read_data = {31'd0, core_ready};
        read_mask = core_ready ? 32'h1 : 32'h0;
        read_mask[31:1] = '1;
        return 1'b0;
      end
      if (!core_ready) begin
        return 1'b1;
      end
      if (where.place == PLACE_PACKETS || where.place == PLACE_EXCEPTIONS) begin
        read_data = (where.place == PLACE_PACKETS) ? packets[where.index] : exceptions[where.index];
        read_mask = counters_known ? '1 : '0;
        return 1'b0;
      end
      p = where.partition;

      // a root entry is written only, its words 0 to 7 staged like any wide entry
      if (where.place == PLACE_ROOT) begin
        if (!write || where.word >= where.words) begin
          return 1'b1;
        end
        if (where.word == where.words - 1) begin
          for (int k = 0; k < 8; k++) begin
            bitmap[0][where.index][32 * k +: 32] = staging[p][k];
            bitmap_known[0][where.index][32 * k +: 32] = staging_known[p][k] ? 32'hffff_ffff : 32'h0;
          end
          vrf[where.index] = write_data[27:0];
          vrf_known[where.index] = '1;
          return 1'b0;
        end
      end

      if (write) begin
        if (where.word != where.words - 1) begin
          staging[p][where.word] = write_data;
          staging_known[p][where.word] = 1'b1;
          return 1'b0;
        end
        entry = '0;
        known = '0;
        for (int k = 0; k < where.words - 1; k++) begin
          entry[32 * k +: 32] = staging[p][k];
          known[32 * k +: 32] = staging_known[p][k] ? 32'hffff_ffff : 32'h0;
        end
        entry[32 * where.word +: 32] = write_data;
        known[32 * where.word +: 32] = '1;
        store(where, entry, known);
        return 1'b0;
      end
      if (where.word == 0) begin
        fetch(where, entry, known);
        holding[p] = entry;
        // VRF bits 31:28 are not stored and read as 0
        if (where.place == PLACE_VRF) begin
          holding_known[p] = {224'd0, 4'hf, known[27:0]};
        end else begin
          // words above the entry's width are not stated
          holding_known[p] = known & ({256{1'b1}} >> (256 - 32 * where.words));
        end
      end
      read_data = holding[p][32 * where.word +: 32];
      read_mask = holding_known[p][32 * where.word +: 32];
      return 1'b0;
    endfunction

    // entry read back after a reset left a write's outcome open
    function void assume_entry(input logic [31:0] address, input logic [255:0] entry);
      location_t where;
      where = decode(address);
      store(where, entry, '1);
      holding_known[where.partition] = '0;
    endfunction

    function void count_egress(input int lane, input logic [63:0] result);
      packets[lane] = packets[lane] + 32'd1;
      if (result[RES_ACTION_LSB +: 2] == ACTION_EXCEPTION) begin
        exceptions[lane] = exceptions[lane] + 32'd1;
      end
    endfunction

    // route lookup

    function void route_lookup(input logic [5:0] vrf_index, input logic [31:0] address,
                               output bit hit, output logic [17:0] next_hop);
      logic [27:0] root;
      logic [63:0] entry;
      logic [255:0] map;
      int node;
      int base;
      int position;
      int index;
      bit active;
      bit best_valid;
      logic [17:0] best;
      hit = 1'b0;
      next_hop = '0;
      route_end = 5;
      if (vrf_known[vrf_index][VRF_VALID] !== 1'b1) begin
        unknown($sformatf("VRF %0d", vrf_index));
      end
      root = vrf[vrf_index];
      if (!root[VRF_VALID]) begin
        return;
      end
      if (vrf_known[vrf_index] != '1) begin
        unknown($sformatf("VRF %0d", vrf_index));
      end
      best_valid = root[VRF_DEFAULT_VALID];
      best = root[VRF_NEXTHOP_LSB +: NEXTHOP_BITS];
      node = int'(vrf_index);
      base = int'(root[VRF_BASE_LSB +: 8]);
      active = 1'b1;
      route_end = 4;
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        if (active) begin
          position = int'(address[31 - 8 * level -: 8]);
          map = bitmap[level][node];
          for (int b = 0; b <= position; b++) begin
            if (!bitmap_known[level][node][b]) begin
              unknown($sformatf("bitmap level %0d node %0d bit %0d", level + 1, node, b));
            end
          end
          if (map[position]) begin
            index = (base + popcount_below(map, position)) % 256;
            entry = child[level][index];
            if (child_known[level][index][33:0] != '1) begin
              unknown($sformatf("child level %0d entry %0d", level + 1, index));
            end
            if (entry[CHILD_NEXTHOP_VALID]) begin
              best_valid = 1'b1;
              best = entry[CHILD_NEXTHOP_LSB +: NEXTHOP_BITS];
            end
            if (entry[CHILD_NODE_VALID] && level < ROUTE_LEVELS - 1) begin
              node = int'(entry[CHILD_NODE_LSB +: 6]);
              base = int'(entry[CHILD_BASE_LSB +: 8]);
            end else begin
              active = 1'b0;
            end
          end else begin
            active = 1'b0;
            route_end = level;
          end
        end
      end
      hit = best_valid;
      next_hop = best_valid ? best : '0;
    endfunction

    // outer checks and extension walk, each giving an exception code

    function logic [3:0] outer_check(input logic [1023:0] window);
      logic [7:0] flags;
      if (window_byte(window, 0) != 8'h45 || window_byte(window, 9) != 8'd17 ||
          ({window_byte(window, 6), window_byte(window, 7)} & 16'h3fff) != 16'd0) begin
        return EXC_OUTER_IPV4;
      end
      if ({window_byte(window, 22), window_byte(window, 23)} != GTPU_PORT) begin
        return EXC_OUTER_UDP;
      end
      flags = window_byte(window, 28);
      if (flags[7:5] != 3'd1 || !flags[4] || window_byte(window, 29) != GTPU_GPDU) begin
        return EXC_GTPU;
      end
      return EXC_NONE;
    endfunction

    function logic [3:0] walk(input logic [1023:0] window, output int offset, output int extensions,
                              output logic [5:0] qfi, output bit qfi_valid);
      logic [7:0] flags;
      logic [7:0] next_type;
      int position;
      int length;
      int total_length;
      flags = window_byte(window, 28);
      offset = 36;
      extensions = 0;
      qfi = '0;
      qfi_valid = 1'b0;
      if (flags[2:0] != 3'd0) begin
        position = 40;
        next_type = flags[2] ? window_byte(window, 39) : 8'h00;
        while (next_type != 8'h00) begin
          if (extensions == MAX_EXTENSIONS) begin
            return EXC_EXT_CHAIN;
          end
          length = int'(window_byte(window, position));
          if (length == 0) begin
            return EXC_EXT_LENGTH;
          end
          if (position + 4 * length > LAST_INNER_OFFSET) begin
            return EXC_INNER_BOUNDS;
          end
          if (next_type == PDU_SESSION_CONTAINER && !qfi_valid) begin
            qfi = window_byte(window, position + 2)[5:0];
            qfi_valid = 1'b1;
          end
          next_type = window_byte(window, position + 4 * length - 1);
          position += 4 * length;
          extensions++;
        end
        offset = position;
      end
      total_length = int'({window_byte(window, 2), window_byte(window, 3)});
      if (offset + 20 > total_length) begin
        return EXC_INNER_BOUNDS;
      end
      return EXC_NONE;
    endfunction

    function bit rule_match(input logic [127:0] entry, input logic [31:0] source,
                            input logic [31:0] destination, input logic [7:0] protocol,
                            input logic [5:0] qfi, input bit qfi_valid);
      if (!entry[RULE_VALID]) begin
        return 1'b0;
      end
      if (!prefix_match(source, entry[RULE_SRC_LSB +: 32], entry[RULE_SRC_LEN_LSB +: 6])) begin
        return 1'b0;
      end
      if (!prefix_match(destination, entry[RULE_DST_LSB +: 32], entry[RULE_DST_LEN_LSB +: 6])) begin
        return 1'b0;
      end
      if (entry[RULE_PROTO_EN] && entry[RULE_PROTO_LSB +: 8] != protocol) begin
        return 1'b0;
      end
      if (entry[RULE_QFI_EN] && (!qfi_valid || entry[RULE_QFI_LSB +: 6] != qfi)) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // one header through a lane
    function egress_t evaluate(input int lane, input header_t header);
      egress_t out;
      logic [1023:0] window;
      logic [1023:0] shifted;
      logic [3:0] code;
      logic [31:0] teid;
      logic [7:0] set;
      logic [7:0] inner_first;
      logic [7:0] protocol;
      logic [31:0] source;
      logic [31:0] destination;
      logic [5:0] qfi;
      logic [63:0] entry;
      logic [127:0] candidate;
      logic [127:0] chosen;
      logic [5:0] list;
      logic [1:0] count;
      logic [1:0] action;
      logic [17:0] next_hop;
      int offset;
      int extensions;
      int way;
      int selected;
      bit qfi_valid;
      bit session_hit;
      bit route_hit;

      window = header.window;
      out.data = window[1023 -: 256];
      out.result = '0;
      out.result[RES_ACTION_LSB +: 2] = ACTION_EXCEPTION;

      // framing and outer checks
      if (header.truncated) begin
        out.result[RES_EXCEPTION_LSB +: 4] = EXC_TRUNCATED;
        return out;
      end
      code = outer_check(window);
      if (code == EXC_NONE) begin
        code = walk(window, offset, extensions, qfi, qfi_valid);
      end
      if (code != EXC_NONE) begin
        out.result[RES_EXCEPTION_LSB +: 4] = code;
        return out;
      end

      // realign and inner fields
      shifted = window << (8 * offset);
      out.data = shifted[1023 -: 256];
      inner_first = window_byte(window, offset);
      protocol = window_byte(window, offset + 9);
      source = window_word(window, offset + 12);
      destination = window_word(window, offset + 16);

      // session lookup, lowest way first
      teid = window_word(window, 32);
      set = teid_hash(teid);
      session_hit = 1'b0;
      way = 0;
      list = '0;
      count = '0;
      for (int w = 0; w < SESSION_WAYS; w++) begin
        entry = session[lane][w][set];
        if (session_known[lane][w][set][SES_VALID] !== 1'b1 ||
            (entry[SES_VALID] && session_known[lane][w][set][39:0] != '1)) begin
          unknown($sformatf("lane %0d session way %0d set %0d", lane, w, set));
        end
        if (!session_hit && entry[SES_VALID] && entry[SES_TEID_LSB +: 32] == teid) begin
          session_hit = 1'b1;
          way = w;
          list = entry[SES_LIST_LSB +: 6];
          count = entry[SES_COUNT_LSB +: 2];
        end
      end

      out.result[RES_QFI_LSB +: 6] = qfi;
      out.result[RES_QFI_VALID] = qfi_valid;
      out.result[RES_SESSION_HIT] = session_hit;
      out.result[RES_WAY_LSB +: 3] = 3'(way);
      out.result[RES_SET_LSB +: 8] = set;
      out.result[RES_OFFSET_LSB +: 7] = 7'(offset);
      out.result[RES_EXT_COUNT_LSB +: 3] = 3'(extensions);
      out.result[RES_RULE_COUNT_LSB +: 2] = count;

      if (inner_first[7:4] != 4'd4 || inner_first[3:0] < 4'd5) begin
        out.result[RES_EXCEPTION_LSB +: 4] = EXC_INNER_IPV4;
        return out;
      end
      if (!session_hit) begin
        out.result[RES_EXCEPTION_LSB +: 4] = EXC_SESSION_MISS;
        return out;
      end

      // rule select, lowest precedence and then lowest index
      selected = -1;
      chosen = '0;
      for (int k = 0; k <= int'(count); k++) begin
        candidate = rule[lane][4 * int'(list) + k];
        if (rule_known[lane][4 * int'(list) + k] != '1) begin
          unknown($sformatf("lane %0d rule %0d", lane, 4 * int'(list) + k));
        end
        if (rule_match(candidate, source, destination, protocol, qfi, qfi_valid)) begin
          if (selected < 0 || candidate[RULE_PREC_LSB +: 8] < chosen[RULE_PREC_LSB +: 8]) begin
            selected = k;
            chosen = candidate;
          end
        end
      end
      if (selected < 0) begin
        out.result[RES_EXCEPTION_LSB +: 4] = EXC_NO_RULE;
        return out;
      end

      // route lookup and the full result
      route_lookup(chosen[RULE_VRF_LSB +: 6], destination, route_hit, next_hop);
      action = chosen[RULE_ACTION_LSB +: 2];
      out.result[RES_NEXTHOP_LSB +: NEXTHOP_BITS] = next_hop;
      out.result[RES_ROUTE_HIT] = route_hit;
      out.result[RES_VRF_LSB +: 6] = chosen[RULE_VRF_LSB +: 6];
      out.result[RES_ACTION_LSB +: 2] = action[1] ? ACTION_EXCEPTION : action;
      out.result[RES_EXCEPTION_LSB +: 4] = action[1] ? EXC_RULE_ACTION : EXC_NONE;
      out.result[RES_RULE_LSB +: 2] = 2'(selected);
      return out;
    endfunction

  endclass

  // framing of one lane's ingress beats by in_first
  class lane_framer;

    bit open;
    int beats;
    logic [1023:0] window;

    function new();
      clear();
    endfunction

    function void clear();
      open = 1'b0;
      beats = 0;
      window = '0;
    endfunction

    // a beat can end a truncated header and also start the next one
    function void push(input bit first, input logic [255:0] data, ref header_t done[$]);
      header_t header;
      if (first && open) begin
        header.window = window;
        header.truncated = 1'b1;
        done.push_back(header);
        open = 1'b0;
      end
      if (first) begin
        open = 1'b1;
        beats = 0;
        window = '0;
      end
      if (!open) begin
        return;
      end
      window[1023 - 256 * beats -: 256] = data;
      beats++;
      if (beats == BEATS) begin
        header.window = window;
        header.truncated = 1'b0;
        done.push_back(header);
        open = 1'b0;
      end
    endfunction

  endclass

endpackage
