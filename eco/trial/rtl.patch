diff -ruN a/rtl/lane_moving.sv b/rtl/lane_moving.sv
--- a/rtl/lane_moving.sv
+++ b/rtl/lane_moving.sv
@@ -48,7 +48,8 @@
   input  logic                              load8,
   input  logic [ROWS-1:0][SUM_W-1:0]        read_sum,
   output logic [ROWS-1:0][VALUE_W-1:0]      result8,
-  output logic [ROWS-1:0]                   inexact8
+  output logic [ROWS-1:0]                   inexact8,
+  output logic                              query_rows8
 );
 
   localparam int LOW_W = VALUE_W - 1;
@@ -267,6 +268,7 @@
   always_ff @(posedge stage8_clk) begin
     result8 <= result;
     inexact8 <= inexact;
+    query_rows8 <= range_count7 || (range7 && pick_best7);
   end
 
 endmodule
diff -ruN a/rtl/wfe_lane.sv b/rtl/wfe_lane.sv
--- a/rtl/wfe_lane.sv
+++ b/rtl/wfe_lane.sv
@@ -171,6 +171,9 @@
   logic [ROWS-1:0]                      past7;
   logic [ROWS-1:0][VALUE_W-1:0]         result8;
   logic [ROWS-1:0]                      inexact8;
+  logic                                 query_rows8;
+  logic                                 query_marked;
+  logic [ROWS-1:0]                      query_inexact8;
 
   // chains are stitched in the layout
   assign scan_out = '0;
@@ -581,9 +584,32 @@
     .load8(load8),
     .read_sum(read_sum),
     .result8(result8),
-    .inexact8(inexact8)
+    .inexact8(inexact8),
+    .query_rows8(query_rows8)
   );
 
+  // kind 3 COUNT, MIN and MAX marks
+  // The mark is applied to the bits of stage 8 on their way into the result side, and the flag advances as
+  // a beat leaves stage 8. Formed from registered bits, it stays out of the stage 7 paths, which have no room
+  // for it.
+  always_comb begin
+    logic carried;
+
+    carried = query_marked;
+    for (int row = 0; row < ROWS; row++) begin
+      query_inexact8[row] = inexact8[row] || (query_rows8 && row_valid8[row] && carried);
+      carried = query_inexact8[row];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n_q) begin
+      query_marked <= 1'b0;
+    end else if (valid8 && enable) begin
+      query_marked <= query_rows8 && !last8 && query_inexact8[ROWS-1];
+    end
+  end
+
   // result select and output register
   lane_result u_result (
     .clk(clk),
@@ -597,7 +623,7 @@
     .in_peer_bounded(peer_bounded8),
     .in_peer_start(peer_start8),
     .in_result(result8),
-    .in_inexact(inexact8),
+    .in_inexact(query_inexact8),
     .full(result_full),
     .res_valid(res_valid),
     .res_last(res_last),
