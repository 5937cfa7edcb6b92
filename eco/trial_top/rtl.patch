diff -ruN a/rtl/wfe_top.sv b/rtl/wfe_top.sv
--- a/rtl/wfe_top.sv
+++ b/rtl/wfe_top.sv
@@ -111,6 +111,7 @@
 
   logic [LANES-1:0]                      result_valid;
   logic [LANES-1:0][RESULT_W-1:0]        result_beat;
+  logic [LANES-1:0]                      result_last;
   logic [LANES-1:0]                      result_ready;
 
   // clock and reset
@@ -419,37 +420,45 @@
     );
   end
 
-  // result pins
-  assign {m0_axis_tlast, m0_axis_tuser, m0_axis_tdata} = result_beat[0];
+  // result pins, tlast held low with tvalid
+  assign {result_last[0], m0_axis_tuser, m0_axis_tdata} = result_beat[0];
   assign m0_axis_tvalid = result_valid[0] & rst_sync_n;
+  assign m0_axis_tlast = result_last[0] & m0_axis_tvalid;
   assign result_ready[0] = m0_axis_tready;
 
-  assign {m1_axis_tlast, m1_axis_tuser, m1_axis_tdata} = result_beat[1];
+  assign {result_last[1], m1_axis_tuser, m1_axis_tdata} = result_beat[1];
   assign m1_axis_tvalid = result_valid[1] & rst_sync_n;
+  assign m1_axis_tlast = result_last[1] & m1_axis_tvalid;
   assign result_ready[1] = m1_axis_tready;
 
-  assign {m2_axis_tlast, m2_axis_tuser, m2_axis_tdata} = result_beat[2];
+  assign {result_last[2], m2_axis_tuser, m2_axis_tdata} = result_beat[2];
   assign m2_axis_tvalid = result_valid[2] & rst_sync_n;
+  assign m2_axis_tlast = result_last[2] & m2_axis_tvalid;
   assign result_ready[2] = m2_axis_tready;
 
-  assign {m3_axis_tlast, m3_axis_tuser, m3_axis_tdata} = result_beat[3];
+  assign {result_last[3], m3_axis_tuser, m3_axis_tdata} = result_beat[3];
   assign m3_axis_tvalid = result_valid[3] & rst_sync_n;
+  assign m3_axis_tlast = result_last[3] & m3_axis_tvalid;
   assign result_ready[3] = m3_axis_tready;
 
-  assign {m4_axis_tlast, m4_axis_tuser, m4_axis_tdata} = result_beat[4];
+  assign {result_last[4], m4_axis_tuser, m4_axis_tdata} = result_beat[4];
   assign m4_axis_tvalid = result_valid[4] & rst_sync_n;
+  assign m4_axis_tlast = result_last[4] & m4_axis_tvalid;
   assign result_ready[4] = m4_axis_tready;
 
-  assign {m5_axis_tlast, m5_axis_tuser, m5_axis_tdata} = result_beat[5];
+  assign {result_last[5], m5_axis_tuser, m5_axis_tdata} = result_beat[5];
   assign m5_axis_tvalid = result_valid[5] & rst_sync_n;
+  assign m5_axis_tlast = result_last[5] & m5_axis_tvalid;
   assign result_ready[5] = m5_axis_tready;
 
-  assign {m6_axis_tlast, m6_axis_tuser, m6_axis_tdata} = result_beat[6];
+  assign {result_last[6], m6_axis_tuser, m6_axis_tdata} = result_beat[6];
   assign m6_axis_tvalid = result_valid[6] & rst_sync_n;
+  assign m6_axis_tlast = result_last[6] & m6_axis_tvalid;
   assign result_ready[6] = m6_axis_tready;
 
-  assign {m7_axis_tlast, m7_axis_tuser, m7_axis_tdata} = result_beat[7];
+  assign {result_last[7], m7_axis_tuser, m7_axis_tdata} = result_beat[7];
   assign m7_axis_tvalid = result_valid[7] & rst_sync_n;
+  assign m7_axis_tlast = result_last[7] & m7_axis_tvalid;
   assign result_ready[7] = m7_axis_tready;
 
   // top chains
