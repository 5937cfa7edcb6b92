--- a/tb/wfe_result_take.sv
+++ b/tb/wfe_result_take.sv
@@ -0,0 +1,19 @@
+module wfe_result_take (
+  input logic clk,
+  input logic rst_n,
+  input logic in_valid,
+  input logic consume
+);
+
+  // The range revision has no parking queue, so a beat that reaches the result side must be taken in
+  // the cycle it arrives (specification, Range revision, Skid and lane enable).
+  always @(posedge clk) begin
+    if (rst_n) begin
+      assert (!in_valid || consume)
+        else $error("result side did not take the beat that arrived, and the range revision has no parking queue");
+    end
+  end
+
+endmodule
+
+bind lane_result wfe_result_take u_take (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .consume(consume));
--- a/tb/wfe_tb.sv
+++ b/tb/wfe_tb.sv
@@ -27,6 +27,7 @@
 
   localparam int FLAG_FIGURES = 1;
   localparam int FLAG_EXPECT_STALL = 2;
+  localparam int FLAG_RANGE_FIGURES = 4;
 
   localparam int IDLE = 0;
   localparam int RESET = 1;
@@ -40,6 +41,8 @@
   logic scan_clk = 1'b0;
   real period_ns = 1.0;
   string test = "";
+  string suite = "";
+  string folder = "";
   int unsigned seed = 1;
 
   initial begin
@@ -75,10 +78,14 @@
       setup_errors = setup_errors + 1;
     end
     void'($value$plusargs("seed=%d", seed));
-    $readmemh({"tests/cases/", test, "/meta.hex"}, meta);
-    $readmemh({"tests/cases/", test, "/in.hex"}, beats);
+
+    // +suite=NAME reads the case from tests/cases/NAME/TEST, which keeps a slash out of the run's name
+    void'($value$plusargs("suite=%s", suite));
+    folder = suite == "" ? {"tests/cases/", test} : {"tests/cases/", suite, "/", test};
+    $readmemh({folder, "/meta.hex"}, meta);
+    $readmemh({folder, "/in.hex"}, beats);
     if (meta[0] !== MAGIC) begin
-      $display("ERROR: tests/cases/%s/meta.hex missing or not a case", test);
+      $display("ERROR: %s/meta.hex missing or not a case", folder);
       setup_errors = setup_errors + 1;
     end else begin
       segments = meta[2];
@@ -92,7 +99,7 @@
         setup_errors = setup_errors + 1;
       end
     end
-    $display("test %s seed %0d: %0d beats, %0d segment(s), ready pattern %0d, clock %0.3f ns", test, seed, meta[1],
+    $display("case %s seed %0d: %0d beats, %0d segment(s), ready pattern %0d, clock %0.3f ns", folder, seed, meta[1],
              segments, ready_mode, period_ns);
   end
 
@@ -329,6 +336,15 @@
     if ((flags & FLAG_EXPECT_STALL) != 0 && stall_runs == 0) begin
       error("backpressure never reached s_axis_tready");
     end
+    // range frames have no rate target, so their rate is reported and not judged
+    if ((flags & FLAG_RANGE_FIGURES) != 0) begin
+      if (accepted == 0) begin
+        error("no beat accepted, so no rate to report");
+      end else begin
+        rate = real'(accepted) / real'(last_accept - first_accept + 1);
+        $display("FIGURE range_beats_per_cycle %0.6f", rate);
+      end
+    end
     if ((flags & FLAG_FIGURES) != 0) begin
       rate = real'(accepted) / real'(last_accept - first_accept + 1);
       $display("FIGURE beats_per_cycle %0.6f", rate);
@@ -444,7 +460,7 @@
             end
             row_beats = row_beats + 1;
           end
-          if ((flags & FLAG_FIGURES) != 0) begin
+          if ((flags & (FLAG_FIGURES | FLAG_RANGE_FIGURES)) != 0) begin
             if (first_accept < 0) begin
               first_accept = cycle;
             end
--- a/tb/wfe_tb_ready.sv
+++ b/tb/wfe_tb_ready.sv
@@ -10,6 +10,12 @@
   timeprecision 1ps;
 
   localparam int unsigned ALWAYS = 0;
+  localparam int unsigned RANDOM = 1;
+  localparam int unsigned HELD = 2;
+
+  // held pattern: the ports hold ready low in pairs, one pair at a time, for 48 cycles in every 128
+  localparam int unsigned HELD_SPAN = 128;
+  localparam int unsigned HELD_LOW = 48;
 
   localparam int unsigned HIGH_RUN = 0;
   localparam int unsigned LOW_RUN = 1;
@@ -22,6 +28,7 @@
   int unsigned spacing = 1;
   int unsigned count = 0;
   bit started = 0;
+  int unsigned tick = 0;
 
   function automatic int unsigned next_random(inout int unsigned x);
     x = x ^ (x << 13);
@@ -51,7 +58,7 @@
     end
 
     // new phase
-    if (mode != ALWAYS && left == 0) begin
+    if (mode == RANDOM && left == 0) begin
       roll = next_random(x) % 100;
       count = 0;
       if (roll < 40) begin
@@ -82,6 +89,9 @@
     endcase
     if (mode == ALWAYS) begin
       level = 1'b1;
+    end else if (mode == HELD) begin
+      level = (tick + seed * 37) % HELD_SPAN >= HELD_LOW || ((tick + seed * 37) / HELD_SPAN) % 4 != port / 2;
+      tick = tick + 1;
     end else begin
       left = left - 1;
       count = count + 1;
--- a/tb/wfe_tb_sink.sv
+++ b/tb/wfe_tb_sink.sv
@@ -51,10 +51,14 @@
 
   initial begin
     string name;
+    string suite;
 
     errors = 0;
     received = 0;
     if ($value$plusargs("test=%s", name)) begin
+      if ($value$plusargs("suite=%s", suite)) begin
+        name = {suite, "/", name};
+      end
       $readmemh($sformatf("tests/cases/%s/exp%0d.hex", name, LANE), expected);
     end
   end
