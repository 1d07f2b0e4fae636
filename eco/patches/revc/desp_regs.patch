--- a/rtl/desp_regs.sv
+++ b/rtl/desp_regs.sv
@@ -67,7 +67,14 @@
     .h_core_down (h_core_down)
   );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D44_0001;
+  // ID: product code and the revision field of the tie cells
+  localparam logic [15:0] ID_PRODUCT = 16'h4D44;
+
+  logic [15:0] revision;
+
+  desp_revision u_revision (
+    .revision (revision)
+  );
 
   // Registers
   logic [3:0]  irq_status;
@@ -222,7 +229,7 @@
   // Read back
   always_comb begin
     case (reg_addr)
-      10'd0:   reg_rdata = ID_VALUE;
+      10'd0:   reg_rdata = {ID_PRODUCT, revision};
       10'd3:   reg_rdata = {28'd0, irq_status};
       10'd4:   reg_rdata = {28'd0, irq_enable};
       10'd5:   reg_rdata = search_word;
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -9,6 +9,7 @@
 
 // Fabric side and crossings
 rtl/desp_ahb.sv
+rtl/desp_revision.sv
 rtl/desp_regs.sv
 rtl/desp_cdc.sv
 
--- a/rtl/files_115.f
+++ b/rtl/files_115.f
@@ -10,6 +10,7 @@
 
 // Fabric side and crossings
 rtl/desp_ahb.sv
+rtl/desp_revision.sv
 rtl/desp_regs.sv
 rtl/desp_cdc.sv
 
