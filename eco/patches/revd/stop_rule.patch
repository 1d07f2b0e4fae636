--- a/rtl/desp_ingest.sv
+++ b/rtl/desp_ingest.sv
@@ -2,10 +2,15 @@
 // of samples are packed into one frame word, which is written at the second
 // sample of the pair. A tlast on the wrong beat restarts the frame, and a
 // missing tlast on sample 8,191 makes us discard beats up to the next tlast.
+// While the core is stopped, ready is withdrawn as soon as no frame is in
+// progress, and the sequencer closes ingest only behind a cycle without ready,
+// so a beat never transfers unless it is stored.
 module desp_ingest (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        open,
+  input  logic        stop,
+  output logic        empty,
   input  logic [15:0] s_axis_tdata,
   input  logic        s_axis_tvalid,
   output logic        s_axis_tready,
@@ -38,15 +43,19 @@
   assign final_beat = (sample == 13'd8191) & ~discarding;
   assign frame_end  = take & final_beat & s_axis_tlast;
 
+  // No sample of a frame and no discard in progress
+  assign empty = (sample == 13'd0) & ~discarding & ~complete;
+
   // Ready
   // The frame is complete at the beat that carries sample 8,191 with tlast, so
   // ready drops in the next cycle and no beat of the next frame is taken
-  // before the phase closes.
+  // before the phase closes. A stop withdraws ready from an empty ingest; a
+  // beat taken at that edge starts a frame, and ready comes back for it.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       s_axis_tready <= 1'b0;
     end else begin
-      s_axis_tready <= open & ~complete & ~frame_end;
+      s_axis_tready <= open & ~complete & ~frame_end & ~(stop & empty);
     end
   end
 
--- a/rtl/desp_seq.sv
+++ b/rtl/desp_seq.sv
@@ -21,7 +21,9 @@
 
   // Ingest
   output logic        ingest_open,
-  input  logic        ingest_beat,
+  output logic        ingest_stop,
+  input  logic        ingest_empty,
+  input  logic        ingest_ready,
   input  logic        ingest_done,
   input  logic        framing_error,
 
@@ -87,7 +89,8 @@
   state_t state;
 
   logic        running;
-  logic        started;
+  logic        running_next;
+  logic        clear_held;
   logic [4:0]  hyp_index;
   logic [15:0] frames_done;
   logic [15:0] framing_errors;
@@ -106,8 +109,9 @@
   logic            out_phase;
 
   // Commands of one CMD write are taken in the order start, stop, clear
-  assign start_now = cmd_start & ~cmd_stop;
-  assign stop_now  = cmd_stop;
+  assign start_now    = cmd_start & ~cmd_stop;
+  assign stop_now     = cmd_stop;
+  assign running_next = (running | cmd_start) & ~cmd_stop;
 
   // End of a frame: after a report step that found nobody, or after the
   // passes of the last iteration
@@ -120,7 +124,7 @@
     if (!rst_n) begin
       state          <= S_CLEAR;
       running        <= 1'b0;
-      started        <= 1'b0;
+      clear_held     <= 1'b0;
       hyp_index      <= 5'd0;
       hyp            <= 8'd0;
       iteration      <= 4'd0;
@@ -167,9 +171,10 @@
           if (ingest_done) begin
             cfg_req <= 1'b1;
             state   <= S_CONFIG;
-          end else if (stop_now && !started) begin
-            // Nothing of the frame has arrived yet, so stop closes it now
-            if (cmd_clear) begin
+          end else if (!running_next && ingest_empty && !ingest_ready) begin
+            // Stopped with no frame in progress. Ready was low in this cycle,
+            // so no beat transfers at the edge that closes ingest.
+            if (cmd_clear || clear_held) begin
               clr_addr <= 8'd0;
               state    <= S_CLEAR;
             end else begin
@@ -241,11 +246,12 @@
         end
       endcase
 
-      // First sample of the frame
-      if (state != S_INGEST || framing_error) begin
-        started <= 1'b0;
-      end else if (ingest_beat) begin
-        started <= 1'b1;
+      // A clear written with the stop, or while stopped, waits for the
+      // empty ingest to close
+      if (state != S_INGEST || !ingest_empty) begin
+        clear_held <= 1'b0;
+      end else if (cmd_clear && !running_next) begin
+        clear_held <= 1'b1;
       end
     end
   end
@@ -264,6 +270,9 @@
   end
 
   assign ingest_open    = state == S_INGEST;
+  // From the stop's own cycle, so that ready can't rise at the edge that
+  // closes ingest
+  assign ingest_stop    = ~running_next;
   assign clr_wr_en      = state == S_CLEAR;
   assign table_writable = state == S_IDLE;
 
--- a/rtl/markab_desp.sv
+++ b/rtl/markab_desp.sv
@@ -110,7 +110,8 @@
 
   // Ingest
   logic        ingest_open;
-  logic        ingest_beat;
+  logic        ingest_stop;
+  logic        ingest_empty;
   logic        ingest_done;
   logic        framing_error;
   logic        ing_wr_en;
@@ -342,16 +343,6 @@
   );
 
   // Sequencer
-  // The first accepted beat is registered here, next to the west pins, for
-  // the stop rule of an ingest that has not started.
-  always_ff @(posedge core_clk) begin
-    if (!core_rst_sync_n) begin
-      ingest_beat <= 1'b0;
-    end else begin
-      ingest_beat <= s_axis_tvalid & s_axis_tready;
-    end
-  end
-
   assign found = |fresh;
 
   desp_seq u_seq (
@@ -366,7 +357,9 @@
     .cfg_hyp_first  (cfg_hyp_first),
     .cfg_max_iter   (cfg_max_iter),
     .ingest_open    (ingest_open),
-    .ingest_beat    (ingest_beat),
+    .ingest_stop    (ingest_stop),
+    .ingest_empty   (ingest_empty),
+    .ingest_ready   (s_axis_tready),
     .ingest_done    (ingest_done),
     .framing_error  (framing_error),
     .fft_start      (fft_start),
@@ -402,6 +395,8 @@
     .clk           (ingest_clk),
     .rst_n         (core_rst_sync_n),
     .open          (ingest_open),
+    .stop          (ingest_stop),
+    .empty         (ingest_empty),
     .s_axis_tdata  (s_axis_tdata),
     .s_axis_tvalid (s_axis_tvalid),
     .s_axis_tready (s_axis_tready),
