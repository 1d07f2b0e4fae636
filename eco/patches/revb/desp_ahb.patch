--- a/rtl/desp_ahb.sv
+++ b/rtl/desp_ahb.sv
@@ -1,4 +1,7 @@
-// AHB-Lite slave for the block's registers and core resources.
+// AHB-Lite slave for the block's registers and core resources, revision B.
+// It replaces the slave of releases 1.0 and 1.1 in the revised tops: a reset
+// of the minimum length now defines its state, held transfer and outputs
+// from any state, unused state codes included.
 // hclk registers answer in the data phase without a wait state, but for a CMD
 // write that finds the command queue full. Core resources (STATUS, DROPS,
 // FRAMES and the user table) hold hreadyout low while the crossing runs, and
@@ -71,9 +74,26 @@
   assign to_core = word == 10'd2 || word == 10'd8 || word == 10'd9 || word[9:8] == 2'b01;
   assign to_cmd  = word == 10'd1 && hwrite;
 
-  // A transfer taken in the last two cycles of the reset keeps its address
-  // until the reset ends. The synchronized reset is still low for one more
-  // edge after a transfer taken in the first cycle after hresetn rises.
+  // Record of transfers taken at the last two edges of the synchronized
+  // reset. That reset ends two or three edges after hresetn rises (three
+  // where its first stage resolves late), so a transfer that the master
+  // starts after the rise is taken at one of the last three edges of the
+  // reset: this edge (start) or one of the two before it (started). Only
+  // edges of the reset are recorded, so a transfer taken before the reset
+  // began is never held. While hresetn is low the bus is idle, so from the
+  // third edge after hresetn falls the record is empty and defined, whatever
+  // state the slave was in.
+  logic [1:0] started;
+  logic       hold;
+
+  always_ff @(posedge hclk) begin
+    started <= {started[0], start && !hrst_n};
+  end
+
+  assign hold = start || started[0] || started[1];
+
+  // A transfer taken in the last three edges of the reset keeps its address
+  // until the reset ends; every other edge of the reset clears it.
   always_ff @(posedge hclk) begin
     if (start) begin
       addr_q  <= word;
@@ -81,7 +101,7 @@
       legal_q <= legal;
       core_q  <= to_core;
       cmd_q   <= to_cmd;
-    end else if (!hrst_n && state != ST_RESET_WAIT) begin
+    end else if (!hrst_n && !hold) begin
       addr_q  <= 10'd0;
       write_q <= 1'b0;
       legal_q <= 1'b0;
@@ -126,9 +146,11 @@
     if (!hrst_n) begin
       hresp <= 1'b0;
       h_req <= 1'b0;
-      // The synchronized reset ends two cycles after hresetn, when the master
-      // may already have started a transfer. It waits until the reset is over.
-      if (start || state == ST_RESET_WAIT) begin
+      // The synchronized reset ends two or three cycles after hresetn, when
+      // the master may already have started a transfer. It waits until the
+      // reset is over. Any other state, the reset-wait state included, goes
+      // idle.
+      if (hold) begin
         hreadyout <= 1'b0;
         state     <= ST_RESET_WAIT;
       end else begin
