package paddlefish_stimulus;

  import paddlefish_pkg::*;
  import paddlefish_model::*;

  // xorshift, so that a seed gives the same traffic in every simulator
  class random_source;

    longint unsigned state;

    function new(input longint unsigned seed);
      state = seed * 64'h9e37_79b9_7f4a_7c15 + 64'h2545_f491_4f6c_dd1d;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int unsigned below(input int unsigned bound);
      if (bound == 0) begin
        return 0;
      end
      return next() % bound;
    endfunction

    function bit chance(input int unsigned percent);
      return below(100) < percent;
    endfunction

  endclass

  typedef struct {
    logic [31:0] address;
    logic [31:0] data;
  } write_t;

  typedef struct {
    logic [31:0] address;
    logic [255:0] value;
    int words;
  } entry_t;

  // header fields; length_margin is the outer total length past the inner 20 bytes
  typedef struct {
    logic [31:0] teid;
    logic [2:0] flags;
    int extensions;
    logic [7:0] types [8];
    int words [8];
    logic [5:0] qfi [8];
    logic [7:0] inner_first;
    logic [7:0] protocol;
    logic [31:0] source;
    logic [31:0] destination;
    int length_margin;
  } packet_t;

  // header construction, as class functions so that each is compiled once
  class window_builder;

    static function void put_byte(ref logic [1023:0] window, input int position, input logic [7:0] value);
      if (position >= 0 && position < 128) begin
        window[1023 - 8 * position -: 8] = value;
      end
    endfunction

    static function void put_half(ref logic [1023:0] window, input int position, input logic [15:0] value);
      put_byte(window, position, value[15:8]);
      put_byte(window, position + 1, value[7:0]);
    endfunction

    static function void put_word(ref logic [1023:0] window, input int position, input logic [31:0] value);
      put_half(window, position, value[31:16]);
      put_half(window, position + 2, value[15:0]);
    endfunction

    static function logic [31:0] teid_in_set(input logic [31:0] teid, input logic [7:0] set);
      logic [31:0] result;
      result = teid;
      result[7:0] = set ^ teid[31:24] ^ teid[23:16] ^ teid[15:8];
      return result;
    endfunction

    static function packet_t plain_packet(input logic [31:0] teid);
      packet_t packet;
      packet.teid = teid;
      packet.flags = 3'b000;
      packet.extensions = 0;
      for (int e = 0; e < 8; e++) begin
        packet.types[e] = 8'h00;
        packet.words[e] = 1;
        packet.qfi[e] = 6'd0;
      end
      packet.inner_first = 8'h45;
      packet.protocol = 8'd17;
      packet.source = 32'h0a00_0001;
      packet.destination = 32'hc0a8_0001;
      packet.length_margin = 40;
      return packet;
    endfunction

    // headers over random payload
    static function logic [1023:0] build_window(input packet_t packet, random_source random);
      logic [1023:0] window;
      logic [7:0] next_type;
      int position;
      int total;
      bit stopped;
      for (int k = 0; k < 32; k++) begin
        window[32 * k +: 32] = random.next();
      end

      // outer IPv4 and UDP
      put_byte(window, 0, 8'h45);
      put_byte(window, 6, random.chance(50) ? 8'h40 : 8'h00);
      put_byte(window, 7, 8'h00);
      put_byte(window, 8, 8'd64);
      put_byte(window, 9, 8'd17);
      put_half(window, 22, GTPU_PORT);

      // GTP-U and the extension chain
      put_byte(window, 28, {5'b00110, packet.flags});
      put_byte(window, 29, GTPU_GPDU);
      put_word(window, 32, packet.teid);
      position = 36;
      stopped = 1'b0;
      if (packet.flags != 3'b000) begin
        position = 40;
        if (packet.flags[2]) begin
          put_byte(window, 39, packet.extensions > 0 ? packet.types[0] : 8'h00);
          for (int e = 0; e < packet.extensions; e++) begin
            next_type = (e + 1 < packet.extensions) ? packet.types[e + 1] : 8'h00;
            put_byte(window, position, 8'(packet.words[e]));
            if (packet.types[e] == PDU_SESSION_CONTAINER) begin
              put_byte(window, position + 1, random.chance(50) ? 8'h10 : 8'h00);
              put_byte(window, position + 2, {2'(random.below(4)), packet.qfi[e]});
            end
            if (packet.words[e] == 0) begin
              stopped = 1'b1;
              break;
            end
            put_byte(window, position + 4 * packet.words[e] - 1, next_type);
            position = position + 4 * packet.words[e];
          end
        end
      end

      // inner IPv4, unless a zero length ended the chain
      if (!stopped) begin
        put_byte(window, position, packet.inner_first);
        put_half(window, position + 2, 16'(20 + (packet.length_margin > 0 ? packet.length_margin : 0)));
        put_byte(window, position + 8, 8'd63);
        put_byte(window, position + 9, packet.protocol);
        put_word(window, position + 12, packet.source);
        put_word(window, position + 16, packet.destination);
      end

      // lengths
      total = position + 20 + packet.length_margin;
      if (total < 0) begin
        total = 0;
      end
      if (total > 65535) begin
        total = 65535;
      end
      put_half(window, 2, 16'(total));
      put_half(window, 24, 16'(total > 20 ? total - 20 : 0));
      put_half(window, 30, 16'(total > 36 ? total - 36 : 0));
      return window;
    endfunction

  endclass

  // tables of a run as AHB writes
  class scenario;

    random_source random;
    write_t writes[$];

    int lists_per_lane;
    int routed_vrfs;
    logic [31:0] staged [PARTITIONS][8];
    bit staged_known [PARTITIONS][8];
    logic [31:0] teids [LANES][$];
    logic [31:0] missing_teids [$];
    logic [31:0] duplicate_teids [LANES];
    logic [31:0] sources [$];
    logic [31:0] destinations [$];
    logic [31:0] fixed_destinations [$];
    int fixed_vrf;
    logic [7:0] protocols [$];
    logic [5:0] qfis [$];
    bit way_used [LANES][256][SESSION_WAYS];

    // trie under construction
    logic [255:0] map [ROUTE_LEVELS][64];
    bit node_used [ROUTE_LEVELS][64];
    int node_base [ROUTE_LEVELS][64];
    int next_node [ROUTE_LEVELS];
    logic [63:0] child_entry [int];
    logic [27:0] vrf_entry [64];
    bit vrf_used [64];

    function new(random_source source_of_randomness);
      random = source_of_randomness;
      lists_per_lane = 4;
      routed_vrfs = 2;
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int k = 0; k < 8; k++) begin
          staged[p][k] = '0;
          staged_known[p][k] = 1'b0;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int set = 0; set < 256; set++) begin
          for (int way = 0; way < SESSION_WAYS; way++) begin
            way_used[lane][set][way] = 1'b0;
          end
        end
      end
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        for (int node = 0; node < 64; node++) begin
          map[level][node] = '0;
          node_used[level][node] = 1'b0;
          node_base[level][node] = 0;
        end
        next_node[level] = 0;
      end
      for (int v = 0; v < 64; v++) begin
        vrf_entry[v] = '0;
        vrf_used[v] = 1'b0;
      end
      protocols = '{8'd6, 8'd17, 8'd1, 8'd50};
      qfis = '{6'd1, 6'd5, 6'd9, 6'd63};
    endfunction

    function void add_write(input logic [31:0] address, input logic [31:0] data);
      write_t item;
      item.address = address;
      item.data = data;
      writes.push_back(item);
    endfunction

    function logic [31:0] lane_base(input int lane);
      return 32'h0001_0000 * (lane + 1);
    endfunction

    function logic [31:0] session_address(input int lane, input int way, input int set);
      return lane_base(lane) + 32'h800 * way + 32'd8 * set;
    endfunction

    function logic [31:0] rule_address(input int lane, input int entry);
      return lane_base(lane) + 32'h4000 + 32'd16 * entry;
    endfunction

    function logic [31:0] vrf_address(input int v);
      return 32'h0005_0000 + 32'd4 * v;
    endfunction

    function logic [31:0] bitmap_address(input int level, input int node);
      return 32'h0005_4000 + 32'h800 * level + 32'd32 * node;
    endfunction

    function logic [31:0] child_address(input int level, input int entry);
      return 32'h0005_8000 + 32'h800 * level + 32'd8 * entry;
    endfunction

    // A word other than the last is skipped where the staging register already holds it.
    function void add_entry(input logic [31:0] address, input logic [255:0] entry, input int words);
      int partition;
      partition = int'(address[19:16]) - 1;
      for (int k = 0; k < words; k++) begin
        if (k == words - 1) begin
          add_write(address + 32'd4 * k, entry[32 * k +: 32]);
        end else if (!staged_known[partition][k] || staged[partition][k] != entry[32 * k +: 32]) begin
          add_write(address + 32'd4 * k, entry[32 * k +: 32]);
          staged[partition][k] = entry[32 * k +: 32];
          staged_known[partition][k] = 1'b1;
        end
      end
    endfunction

    // Entries of one partition go out nearest first, each the one whose leading words the staging register
    // holds most of, since those words need no write.
    function void add_entries(ref entry_t entries[$]);
      int partition;
      int best;
      int best_saved;
      int saved;
      while (entries.size() > 0) begin
        best = 0;
        best_saved = -1;
        foreach (entries[n]) begin
          partition = int'(entries[n].address[19:16]) - 1;
          saved = 0;
          for (int k = 0; k < entries[n].words - 1; k++) begin
            saved += int'(staged_known[partition][k] && staged[partition][k] == entries[n].value[32 * k +: 32]);
          end
          if (saved > best_saved) begin
            best = n;
            best_saved = saved;
          end
        end
        add_entry(entries[best].address, entries[best].value, entries[best].words);
        entries.delete(best);
      end
    endfunction

    function entry_t entry_at(input logic [31:0] address, input logic [255:0] value, input int words);
      entry_t item;
      item.address = address;
      item.value = value;
      item.words = words;
      return item;
    endfunction

    // routes

    function void add_route(input int v, input logic [31:0] prefix, input int bytes, input logic [17:0] hop);
      int node;
      int key;
      logic [7:0] b;
      logic [63:0] entry;
      node = v;
      node_used[0][v] = 1'b1;
      for (int level = 0; level < bytes; level++) begin
        b = prefix[31 - 8 * level -: 8];
        key = level * 65536 + node * 256 + int'(b);
        if (!child_entry.exists(key)) begin
          child_entry[key] = '0;
          map[level][node][b] = 1'b1;
        end
        entry = child_entry[key];
        if (level == bytes - 1) begin
          entry[CHILD_NEXTHOP_VALID] = 1'b1;
          entry[CHILD_NEXTHOP_LSB +: NEXTHOP_BITS] = hop;
          child_entry[key] = entry;
        end else begin
          if (!entry[CHILD_NODE_VALID]) begin
            entry[CHILD_NODE_VALID] = 1'b1;
            entry[CHILD_NODE_LSB +: 6] = 6'(next_node[level + 1]);
            node_used[level + 1][next_node[level + 1]] = 1'b1;
            next_node[level + 1]++;
          end
          child_entry[key] = entry;
          node = int'(entry[CHILD_NODE_LSB +: 6]);
        end
      end
    endfunction

    function logic [17:0] random_hop();
      return 18'(random.next());
    endfunction

    function void build_routes(input int routed);
      logic [7:0] first;
      logic [7:0] second;
      logic [7:0] third;
      logic [7:0] fourth;
      logic [31:0] prefix;
      int start;
      int key;
      logic [63:0] entry;
      int index;
      entry_t level_entries[$];

      // routed VRFs, a default-only one and an empty one
      for (int v = 0; v < routed; v++) begin
        vrf_used[v] = 1'b1;
        vrf_entry[v][VRF_VALID] = 1'b1;
        vrf_entry[v][VRF_DEFAULT_VALID] = (v % 2 == 0);
        vrf_entry[v][VRF_NEXTHOP_LSB +: NEXTHOP_BITS] = random_hop();
        for (int i = 0; i < 2; i++) begin
          first = 8'(random.next());
          prefix = {first, 24'(random.next())};
          if (random.chance(50)) begin
            add_route(v, prefix, 1, random_hop());
          end
          destinations.push_back(prefix);
          destinations.push_back({first + 8'd1, 24'(random.next())});
          for (int j = 0; j < 2; j++) begin
            second = 8'(random.next());
            prefix = {first, second, 16'(random.next())};
            if (random.chance(60)) begin
              add_route(v, prefix, 2, random_hop());
            end
            destinations.push_back(prefix);
            third = 8'(random.next());
            prefix = {first, second, third, 8'(random.next())};
            if (random.chance(70)) begin
              add_route(v, prefix, 3, random_hop());
              destinations.push_back({first, second, third + 8'd3, 8'(random.next())});
            end
            destinations.push_back(prefix);
            if (random.chance(60)) begin
              fourth = 8'(random.next());
              add_route(v, {first, second, third, fourth}, 4, random_hop());
              destinations.push_back({first, second, third, fourth});
              destinations.push_back({first, second, third, fourth ^ 8'h80});
            end
          end
        end
      end
      vrf_used[routed] = 1'b1;
      vrf_entry[routed][VRF_VALID] = 1'b1;
      vrf_entry[routed][VRF_DEFAULT_VALID] = 1'b1;
      vrf_entry[routed][VRF_NEXTHOP_LSB +: NEXTHOP_BITS] = random_hop();
      node_used[0][routed] = 1'b1;
      vrf_used[routed + 1] = 1'b1;
      vrf_entry[routed + 1][VRF_VALID] = 1'b1;
      node_used[0][routed + 1] = 1'b1;

      // known trie with a clear bit at each level and a path without a hop
      vrf_used[routed + 2] = 1'b1;
      vrf_entry[routed + 2][VRF_VALID] = 1'b1;
      add_route(routed + 2, 32'h1400_0000, 1, 18'h0a001);
      add_route(routed + 2, 32'h1401_0000, 2, 18'h0a002);
      add_route(routed + 2, 32'h1401_0200, 3, 18'h0a003);
      add_route(routed + 2, 32'h1401_0203, 4, 18'h0a004);
      add_route(routed + 2, 32'h1e05_0000, 2, 18'h0a005);
      fixed_destinations = '{32'h1500_0001, 32'h1409_0909, 32'h1401_0909, 32'h1401_0209, 32'h1401_0203,
                             32'h1e09_0001, 32'h1e05_0001};
      foreach (fixed_destinations[k]) begin
        destinations.push_back(fixed_destinations[k]);
      end

      // child arrays; level 1 wraps past entry 255
      for (int level = 0; level < ROUTE_LEVELS; level++) begin
        start = (level == 0) ? 250 : int'(random.below(32));
        for (int node = 0; node < 64; node++) begin
          if (node_used[level][node]) begin
            node_base[level][node] = start % 256;
            start += popcount_below(map[level][node], 256);
          end
        end
      end
      for (int v = 0; v < 64; v++) begin
        if (vrf_used[v]) begin
          vrf_entry[v][VRF_BASE_LSB +: 8] = 8'(node_base[0][v]);
        end
      end

      // node bases; a level-4 node flag is stored, not followed
      foreach (child_entry[place]) begin
        entry = child_entry[place];
        if (entry[CHILD_NODE_VALID]) begin
          entry[CHILD_BASE_LSB +: 8] = 8'(node_base[place / 65536 + 1][int'(entry[CHILD_NODE_LSB +: 6])]);
        end else if (place / 65536 == ROUTE_LEVELS - 1 && random.chance(50)) begin
          entry[CHILD_NODE_VALID] = 1'b1;
          entry[CHILD_NODE_LSB +: 6] = 6'(random.next());
          entry[CHILD_BASE_LSB +: 8] = 8'(random.next());
        end
        entry[63:34] = random.chance(20) ? 30'(random.next()) : 30'd0;
        child_entry[place] = entry;
      end

      // a level's nodes and children before the level above, VRFs last
      for (int level = ROUTE_LEVELS - 1; level >= 0; level--) begin
        for (int node = 0; node < 64; node++) begin
          if (node_used[level][node]) begin
            for (int b = 0; b < 256; b++) begin
              if (map[level][node][b]) begin
                key = level * 65536 + node * 256 + b;
                index = (node_base[level][node] + popcount_below(map[level][node], b)) % 256;
                level_entries.push_back(entry_at(child_address(level, index), {192'd0, child_entry[key]}, 2));
              end
            end
            level_entries.push_back(entry_at(bitmap_address(level, node), map[level][node], 8));
          end
        end
        add_entries(level_entries);
      end
      for (int v = 0; v < 64; v++) begin
        if (vrf_used[v]) begin
          add_write(vrf_address(v), {4'd0, vrf_entry[v]});
        end
      end
    endfunction

    // rule lists

    function logic [127:0] random_rule();
      logic [127:0] entry;
      int pick;
      for (int k = 0; k < 4; k++) begin
        entry[32 * k +: 32] = random.next();
      end
      entry[RULE_VALID] = random.chance(92);
      pick = int'(random.below(8));
      entry[RULE_SRC_LSB +: 32] = sources[random.below(sources.size())];
      entry[RULE_SRC_LEN_LSB +: 6] = (pick == 7) ? 6'(33 + random.below(31)) : (pick > 4) ? 6'd0 : 6'(8 * pick);
      pick = int'(random.below(8));
      entry[RULE_DST_LSB +: 32] = destinations[random.below(destinations.size())];
      entry[RULE_DST_LEN_LSB +: 6] = (pick == 7) ? 6'(33 + random.below(31)) : (pick > 3) ? 6'(8 * (pick - 3)) : 6'd0;
      if (random.chance(40)) begin
        entry[RULE_SRC_LEN_LSB +: 6] = 6'd0;
        entry[RULE_DST_LEN_LSB +: 6] = 6'd0;
      end
      entry[RULE_PROTO_LSB +: 8] = protocols[random.below(protocols.size())];
      entry[RULE_PROTO_EN] = random.chance(25);
      entry[RULE_QFI_LSB +: 6] = qfis[random.below(qfis.size())];
      entry[RULE_QFI_EN] = random.chance(20);
      entry[RULE_PREC_LSB +: 8] = 8'(1 + random.below(4));
      pick = int'(random.below(20));
      entry[RULE_ACTION_LSB +: 2] = (pick < 14) ? 2'd0 : (pick < 17) ? 2'd1 : (pick < 19) ? 2'd2 : 2'd3;
      pick = int'(random.below(10));
      entry[RULE_VRF_LSB +: 6] = (pick < 6) ? 6'(random.below(routed_vrfs)) : 6'(routed_vrfs + random.below(4));
      return entry;
    endfunction

    // Fields a rule does not compare, and reserved bits, are zero in a loaded scene, so that words repeat
    // and the staging register saves their writes.
    function logic [127:0] plain_rule(input logic [127:0] entry);
      logic [127:0] result;
      result = entry;
      if (result[RULE_SRC_LEN_LSB +: 6] == 6'd0) begin
        result[RULE_SRC_LSB +: 32] = '0;
      end
      if (result[RULE_DST_LEN_LSB +: 6] == 6'd0) begin
        result[RULE_DST_LSB +: 32] = '0;
      end
      if (!result[RULE_PROTO_EN]) begin
        result[RULE_PROTO_LSB +: 8] = '0;
      end
      if (!result[RULE_QFI_EN]) begin
        result[RULE_QFI_LSB +: 6] = '0;
      end
      result[71:70] = '0;
      result[79:78] = '0;
      result[111:106] = '0;
      result[126:118] = '0;
      return result;
    endfunction

    function void build_rules(input int lane);
      logic [127:0] entry;
      entry_t rules[$];
      for (int list = 0; list < lists_per_lane; list++) begin
        for (int k = 0; k < 4; k++) begin
          entry = random_rule();
          // low-precedence catch-all
          if (k == 3 && list != lists_per_lane - 1) begin
            entry[RULE_VALID] = 1'b1;
            entry[RULE_SRC_LEN_LSB +: 6] = 6'd0;
            entry[RULE_DST_LEN_LSB +: 6] = 6'd0;
            entry[RULE_PROTO_EN] = 1'b0;
            entry[RULE_QFI_EN] = 1'b0;
            entry[RULE_PREC_LSB +: 8] = 8'd200;
          end
          rules.push_back(entry_at(rule_address(lane, 4 * list + k), {128'd0, plain_rule(entry)}, 4));
        end
      end
      add_entries(rules);
    endfunction

    // sessions

    function logic [63:0] session_entry(input logic [31:0] teid, input int list, input int count);
      logic [63:0] entry;
      entry = {random.next(), teid};
      entry[SES_VALID] = 1'b1;
      entry[SES_LIST_LSB +: 6] = 6'(list);
      entry[SES_COUNT_LSB +: 2] = 2'(count);
      return entry;
    endfunction

    function int free_way(input int lane, input int set);
      for (int way = 0; way < SESSION_WAYS; way++) begin
        if (!way_used[lane][set][way]) begin
          return way;
        end
      end
      return -1;
    endfunction

    function void add_session(input int lane, input logic [31:0] teid, input int way, input bit valid);
      logic [63:0] entry;
      int set;
      set = int'(teid_hash(teid));
      entry = session_entry(teid, int'(random.below(lists_per_lane)), random.chance(60) ? 3 : int'(random.below(3)));
      entry[SES_VALID] = valid;
      way_used[lane][set][way] = 1'b1;
      add_entry(session_address(lane, way, set), {192'd0, entry}, 2);
      if (valid) begin
        teids[lane].push_back(teid);
      end else begin
        missing_teids.push_back(teid);
      end
    endfunction

    // full set, duplicate TEID, invalid entry, scattered sessions
    function void build_sessions(input int lane, input int count);
      logic [31:0] teid;
      logic [7:0] set;
      int way;
      set = 8'(random.next());
      for (int w = 0; w < SESSION_WAYS; w++) begin
        add_session(lane, window_builder::teid_in_set(random.next(), set), w, 1'b1);
      end
      set = set + 8'd1;
      teid = window_builder::teid_in_set(random.next(), set);
      add_session(lane, window_builder::teid_in_set(random.next(), set), 0, 1'b1);
      add_session(lane, teid, 1, 1'b1);
      add_session(lane, teid, SESSION_WAYS - 1, 1'b1);
      duplicate_teids[lane] = teid;
      add_session(lane, window_builder::teid_in_set(random.next(), set + 8'd1), 2, 1'b0);
      while (teids[lane].size() < count) begin
        teid = random.next();
        way = free_way(lane, int'(teid_hash(teid)));
        if (way >= 0) begin
          add_session(lane, teid, way, 1'b1);
        end
      end
      for (int k = 0; k < 4; k++) begin
        missing_teids.push_back(random.next());
      end
    endfunction

    // full scene: two routed VRFs and four rule lists a lane; small: one and three
    function void build(input int sessions_per_lane, input bit full);
      routed_vrfs = full ? 2 : 1;
      lists_per_lane = full ? 4 : 3;
      for (int k = 0; k < 6; k++) begin
        sources.push_back({8'd10, 8'(random.below(3)), 16'(random.next())});
      end
      build_routes(routed_vrfs);
      fixed_vrf = routed_vrfs + 2;
      for (int lane = 0; lane < LANES; lane++) begin
        build_rules(lane);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        build_sessions(lane, sessions_per_lane);
      end
    endfunction

    // traffic

    function packet_t packet_for(input int lane);
      packet_t packet;
      int pick;
      if (random.chance(94) && teids[lane].size() > 0) begin
        packet = window_builder::plain_packet(teids[lane][random.below(teids[lane].size())]);
      end else begin
        packet = window_builder::plain_packet(missing_teids[random.below(missing_teids.size())]);
      end
      packet.source = random.chance(90) ? sources[random.below(sources.size())] : random.next();
      packet.destination = random.chance(90) ? destinations[random.below(destinations.size())] : random.next();
      packet.protocol = protocols[random.below(protocols.size())];
      packet.length_margin = int'(random.below(1400));
      pick = int'(random.below(100));
      if (pick < 45) begin
        packet.flags = 3'b100;
        packet.extensions = 1;
        packet.types[0] = PDU_SESSION_CONTAINER;
        packet.words[0] = 1 + int'(random.below(2));
        packet.qfi[0] = random.chance(85) ? qfis[random.below(qfis.size())] : 6'(random.next());
      end else if (pick < 60) begin
        packet.flags = {1'b1, 2'(random.below(4))};
        packet.extensions = 2 + int'(random.below(3));
        for (int e = 0; e < packet.extensions; e++) begin
          packet.types[e] = random.chance(40) ? PDU_SESSION_CONTAINER : 8'h40 + 8'(random.below(3));
          packet.words[e] = 1 + int'(random.below(3));
          packet.qfi[e] = qfis[random.below(qfis.size())];
        end
      end else if (pick < 75) begin
        packet.flags = {1'b0, 2'(1 + random.below(3))};
      end
      pick = int'(random.below(100));
      if (pick < 2) begin
        packet.inner_first = random.chance(50) ? 8'h65 : 8'h44;
      end else if (pick < 5) begin
        packet.inner_first = 8'h46 + 8'(random.below(10));
      end
      if (random.chance(2)) begin
        packet.length_margin = -1 - int'(random.below(20));
      end
      return packet;
    endfunction

    // one outer fault
    function void damage(ref logic [1023:0] window);
      case (random.below(10))
        0: window_builder::put_byte(window, 0, 8'h46);
        1: window_builder::put_byte(window, 9, 8'd6);
        2: window_builder::put_byte(window, 6, window_byte(window, 6) | 8'h20);
        3: window_builder::put_byte(window, 7, 8'(1 + random.below(255)));
        4: window_builder::put_half(window, 22, GTPU_PORT + 16'd1);
        5: window_builder::put_byte(window, 28, (window_byte(window, 28) & 8'h1f) | 8'h40);
        6: window_builder::put_byte(window, 28, window_byte(window, 28) & 8'hef);
        7: window_builder::put_byte(window, 29, 8'h01);
        8: window_builder::put_byte(window, 0, 8'(random.next()));
        default: window_builder::put_half(window, 2, 16'(random.below(64)));
      endcase
    endfunction

    function logic [1023:0] window_for(input int lane, input int fault_percent);
      logic [1023:0] window;
      window = window_builder::build_window(packet_for(lane), random);
      if (random.chance(fault_percent)) begin
        damage(window);
      end
      return window;
    endfunction

  endclass

  // AHB-Lite transfer and its answer
  class ahb_item;

    bit write;
    logic [31:0] address;
    logic [2:0] size;
    logic [31:0] write_data;
    logic [1:0] trans;
    bit select;
    bit checked;
    bit done;
    bit aborted;
    bit disturbed;
    bit error;
    logic [31:0] read_data;
    int reset_mark;
    int waits;
    longint start_core;
    longint end_core;
    longint start_fabric;
    longint end_fabric;

    function new(input bit write_access, input logic [31:0] where, input logic [31:0] data);
      write = write_access;
      address = where;
      size = 3'd2;
      write_data = data;
      trans = 2'b10;
      select = 1'b1;
      checked = 1'b1;
      done = 1'b0;
      aborted = 1'b0;
      disturbed = 1'b0;
      error = 1'b0;
      read_data = '0;
      reset_mark = 0;
      waits = 0;
      start_core = 0;
      end_core = 0;
      start_fabric = 0;
      end_fabric = 0;
    endfunction

  endclass

  class ahb_batch;
    ahb_item items[$];
    bit pipelined;
    bit finished;

    function new();
      pipelined = 1'b0;
      finished = 1'b0;
    endfunction
  endclass

endpackage
