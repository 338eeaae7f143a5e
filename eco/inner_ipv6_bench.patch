diff -ruN a/tb/paddlefish_model.sv b/tb/paddlefish_model.sv
--- a/tb/paddlefish_model.sv
+++ b/tb/paddlefish_model.sv
@@ -653,6 +653,11 @@
       out.result[RES_EXT_COUNT_LSB +: 3] = 3'(extensions);
       out.result[RES_RULE_COUNT_LSB +: 2] = count;
 
+      // inner version
+      if (inner_first[7:4] == 4'd6) begin
+        out.result[RES_EXCEPTION_LSB +: 4] = EXC_INNER_IPV6;
+        return out;
+      end
       if (inner_first[7:4] != 4'd4 || inner_first[3:0] < 4'd5) begin
         out.result[RES_EXCEPTION_LSB +: 4] = EXC_INNER_IPV4;
         return out;
diff -ruN a/tb/paddlefish_stimulus.sv b/tb/paddlefish_stimulus.sv
--- a/tb/paddlefish_stimulus.sv
+++ b/tb/paddlefish_stimulus.sv
@@ -643,6 +643,7 @@
 
     function packet_t packet_for(input int lane);
       packet_t packet;
+      logic [31:0] draw;
       int pick;
       if (random.chance(94) && teids[lane].size() > 0) begin
         packet = window_builder::plain_packet(teids[lane][random.below(teids[lane].size())]);
@@ -673,7 +674,8 @@
       end
       pick = int'(random.below(100));
       if (pick < 2) begin
-        packet.inner_first = random.chance(50) ? 8'h65 : 8'h44;
+        draw = random.next();
+        packet.inner_first = draw[8] ? {4'd6, draw[3:0]} : draw[7:0];
       end else if (pick < 5) begin
         packet.inner_first = 8'h46 + 8'(random.below(10));
       end
diff -ruN a/tb/paddlefish_tb.sv b/tb/paddlefish_tb.sv
--- a/tb/paddlefish_tb.sv
+++ b/tb/paddlefish_tb.sv
@@ -1001,10 +1001,10 @@
     function automatic void summary();
       $display("headers in %0d %0d %0d %0d, out %0d %0d %0d %0d", accepted[0], accepted[1], accepted[2], accepted[3],
                delivered[0], delivered[1], delivered[2], delivered[3]);
-      $display("exceptions seen 0..11: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", exception_seen[0],
+      $display("exceptions seen 0..12: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", exception_seen[0],
                exception_seen[1], exception_seen[2], exception_seen[3], exception_seen[4], exception_seen[5],
                exception_seen[6], exception_seen[7], exception_seen[8], exception_seen[9], exception_seen[10],
-               exception_seen[11]);
+               exception_seen[11], exception_seen[12]);
       $display("actions forward %0d, drop %0d, exception %0d", action_seen[0], action_seen[1], action_seen[2]);
       $display("route hits %0d, offsets above 96 %0d, session ways %0d %0d %0d %0d", route_hit_seen, high_offset_seen,
                way_seen[0], way_seen[1], way_seen[2], way_seen[3]);
@@ -1766,6 +1766,132 @@
       end
     endtask
 
+    // Where the walk stops at a fifth header or at one that runs past the window, that header's first byte
+    // reads as version 6, and so do the bytes around a zero length, so that code 12 taken ahead of codes 5 to 7
+    // would show. The other lanes take version 6 too, so that each EXCEPTIONS register counts code 12.
+    task automatic inner_version_six(input logic [31:0] teid_route, input logic [31:0] teids [6]);
+      logic [1023:0] window;
+      logic [1023:0] second;
+      packet_t packet;
+      int intended;
+      int lane;
+      lane = 0;
+
+      // every inner first byte
+      packet = window_builder::plain_packet(teid_route);
+      for (int value = 0; value < 256; value++) begin
+        packet.inner_first = 8'(value);
+        intended = (value / 16 == 6) ? 12 : (value / 16 != 4 || value % 16 < 5) ? 8 : 0;
+        push_window(lane, directed(lane, packet, intended));
+      end
+      for (int i = 1; i < LANES; i++) begin
+        for (int low = 0; low < 16; low++) begin
+          packet = window_builder::plain_packet(session_teid(i));
+          packet.inner_first = {4'd6, 4'(low)};
+          push_window(i, directed(i, packet, -1));
+        end
+      end
+
+      // framing and outer checks
+      packet = window_builder::plain_packet(teid_route);
+      packet.inner_first = 8'h6f;
+      window = directed(lane, packet, 12);
+      for (int beats = 2; beats < 4; beats++) begin
+        for (int b = 0; b < beats; b++) begin
+          push_beat(lane, b == 0, window[1023 - 256 * b -: 256]);
+        end
+      end
+      second = window;
+      window_builder::put_byte(second, 0, 8'h65);
+      push_window(lane, checked_window(lane, second, 2));
+      second = window;
+      window_builder::put_byte(second, 9, 8'd6);
+      push_window(lane, checked_window(lane, second, 2));
+      second = window;
+      window_builder::put_half(second, 22, 16'd2153);
+      push_window(lane, checked_window(lane, second, 3));
+      second = window;
+      window_builder::put_byte(second, 28, 8'h50);
+      push_window(lane, checked_window(lane, second, 4));
+      second = window;
+      window_builder::put_byte(second, 29, 8'hfe);
+      push_window(lane, checked_window(lane, second, 4));
+
+      // extension walk
+      packet = window_builder::plain_packet(teid_route);
+      packet.inner_first = 8'h60;
+      packet.flags = 3'b100;
+      packet.extensions = 2;
+      packet.types = '{8'h40, 8'h41, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
+      packet.words = '{1, 0, 1, 1, 1, 1, 1, 1};
+      window = directed(lane, packet, 5);
+      window_builder::put_byte(window, 36, 8'h60);
+      window_builder::put_byte(window, 48, 8'h60);
+      push_window(lane, checked_window(lane, window, 5));
+      packet.extensions = 5;
+      packet.types = '{8'h40, PDU_SESSION_CONTAINER, 8'h42, 8'h43, 8'h44, 8'h00, 8'h00, 8'h00};
+      packet.words = '{1, 1, 1, 1, 1, 1, 1, 1};
+      packet.qfi = '{6'd0, 6'd9, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0, 6'd0};
+      window = directed(lane, packet, 6);
+      window_builder::put_byte(window, 56, 8'h65);
+      push_window(lane, checked_window(lane, window, 6));
+      packet.extensions = 1;
+      for (int length = 96; length < 112; length += 5) begin
+        packet.words[0] = length;
+        push_window(lane, directed(lane, packet, 7));
+      end
+      packet.extensions = 3;
+      packet.words = '{1, 1, 100, 1, 1, 1, 1, 1};
+      push_window(lane, directed(lane, packet, 7));
+
+      // every inner offset, the outer length just enough and one byte short
+      packet = window_builder::plain_packet(teid_route);
+      packet.flags = 3'b100;
+      packet.extensions = 1;
+      for (int words = 1; words <= 17; words++) begin
+        packet.inner_first = {4'd6, 4'(words)};
+        packet.types[0] = (words % 2 == 0) ? PDU_SESSION_CONTAINER : 8'h40;
+        packet.words[0] = words;
+        packet.qfi[0] = 6'(words);
+        packet.length_margin = 0;
+        push_window(lane, directed(lane, packet, 12));
+        packet.length_margin = -1;
+        push_window(lane, directed(lane, packet, 7));
+      end
+      packet.flags = 3'b010;
+      packet.extensions = 0;
+      packet.length_margin = 0;
+      push_window(lane, directed(lane, packet, 12));
+
+      // session miss and sessions with rules that would match, miss or take exception
+      packet = window_builder::plain_packet(teid_route);
+      for (int low = 0; low < 16; low++) begin
+        packet.teid = scene.missing_teids[low % scene.missing_teids.size()];
+        packet.inner_first = {4'd6, 4'(low)};
+        push_window(lane, directed(lane, packet, 12));
+      end
+      packet.inner_first = 8'h65;
+      foreach (teids[k]) begin
+        packet.teid = teids[k];
+        push_window(lane, directed(lane, packet, 12));
+      end
+      packet.teid = scene.duplicate_teids[lane];
+      push_window(lane, directed(lane, packet, 12));
+      packet.teid = teid_route;
+      packet.flags = 3'b100;
+      packet.extensions = 1;
+      packet.types[0] = PDU_SESSION_CONTAINER;
+      packet.words[0] = 1;
+      packet.qfi[0] = 6'd7;
+      push_window(lane, directed(lane, packet, 12));
+      packet.inner_first = 8'h45;
+      push_window(lane, directed(lane, packet, 0));
+
+      for (int i = 0; i < LANES; i++) begin
+        settle(i, 3000);
+      end
+    endtask
+
     // exceptions
 
     task automatic test_exceptions();
@@ -1996,7 +2122,7 @@
       // inner header form
       packet = window_builder::plain_packet(teid_route);
       packet.inner_first = 8'h65;
-      push_window(lane, directed(lane, packet, 8));
+      push_window(lane, directed(lane, packet, 12));
       packet.inner_first = 8'h44;
       push_window(lane, directed(lane, packet, 8));
       packet.inner_first = 8'h40;
@@ -2101,8 +2227,10 @@
         end
       end
       drain(6000);
+      inner_version_six(teid_route, '{teid_none, teid_error, teid_other, teid_drop, teid_tie, teid_default});
+      check_counters();
 
-      for (int code = 1; code < 12; code++) begin
+      for (int code = 1; code < 13; code++) begin
         if (exception_seen[code] == 0) begin
           fail($sformatf("cover: exception %0d never reached the egress", code));
         end
