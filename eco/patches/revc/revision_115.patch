--- /dev/null
+++ b/rtl/desp_revision.sv
@@ -0,0 +1,24 @@
+// Revision field of the ID register. Each bit is the HI or LO output of its
+// own tie cell, so that a metal revision can change it with mcon and met1
+// alone. The attribute keeps the module's borders in synthesis, so no
+// constant leaves it and every bit stays a wire into the read multiplexer.
+(* keep_hierarchy *)
+module desp_revision (
+  output logic [15:0] revision
+);
+
+  localparam logic [15:0] VALUE = 16'h0211;
+
+  for (genvar index = 0; index < 16; index++) begin : g_bit
+    logic high;
+    logic low;
+
+    sky130_fd_sc_hd__conb_1 u_tie (
+      .HI (high),
+      .LO (low)
+    );
+
+    assign revision[index] = VALUE[index] ? high : low;
+  end
+
+endmodule
