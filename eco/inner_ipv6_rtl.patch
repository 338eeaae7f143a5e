diff -ru a/rtl/lane_parser.sv b/rtl/lane_parser.sv
--- a/rtl/lane_parser.sv
+++ b/rtl/lane_parser.sv
@@ -290,6 +290,8 @@
       code = EXC_EXT_LENGTH;
     end else if (past_window || !fits_here) begin
       code = EXC_INNER_BOUNDS;
+    end else if (inner_bad && inner_version[7:4] == 4'd6) begin
+      code = EXC_INNER_IPV6;
     end else if (inner_bad) begin
       code = EXC_INNER_IPV4;
     end else begin
diff -ru a/rtl/paddlefish_pkg.sv b/rtl/paddlefish_pkg.sv
--- a/rtl/paddlefish_pkg.sv
+++ b/rtl/paddlefish_pkg.sv
@@ -38,6 +38,8 @@
   localparam logic [3:0] EXC_EXT_CHAIN = 4'd6;
   localparam logic [3:0] EXC_INNER_BOUNDS = 4'd7;
   localparam logic [3:0] EXC_INNER_IPV4 = 4'd8;
+  // ranks with INNER_IPV4: given in its place where the inner version is 6
+  localparam logic [3:0] EXC_INNER_IPV6 = 4'd12;
   localparam logic [3:0] EXC_SESSION_MISS = 4'd9;
   localparam logic [3:0] EXC_NO_RULE = 4'd10;
   localparam logic [3:0] EXC_RULE_ACTION = 4'd11;
