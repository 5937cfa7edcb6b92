diff -ruN a/tb/wfe_tb_sink.sv b/tb/wfe_tb_sink.sv
--- a/tb/wfe_tb_sink.sv
+++ b/tb/wfe_tb_sink.sv
@@ -148,6 +148,9 @@
       if (quiet && tvalid !== 1'b0) begin
         complain("result beat valid while reset is asserted");
       end
+      if (!resetting && tvalid === 1'b0 && tlast !== 1'b0) begin
+        complain($sformatf("tlast %b while tvalid is low", tlast));
+      end
 
       // a beat offered and not taken must stay as it is
       if (held && !resetting && !restart && (tvalid !== 1'b1 || {tlast, tuser, tdata} !== held_beat)) begin
