--- a/rtl/desp_cdc.sv
+++ b/rtl/desp_cdc.sv
@@ -166,7 +166,7 @@
       cfg_threshold <= 8'h60;
       cfg_kp        <= 4'd3;
       cfg_ki        <= 4'd6;
-      cfg_lock_thr  <= 16'd256;
+      cfg_lock_thr  <= 16'd384;
     end else begin
       cfg_done <= 1'b0;
       case (cfg_state)
