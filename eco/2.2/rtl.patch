--- a/rtl/buffer_control.sv
+++ b/rtl/buffer_control.sv
@@ -149,8 +149,9 @@
       fill_sequence_q <= 8'd0;
       lost_pending_q <= 1'b0;
     end else begin
-      if (fill_begin & ~bist_active) begin
-        sequence_q <= sequence_q + 8'd1;
+      // Count every start, BIST or not, as SWEEPS does
+      sequence_q <= sequence_q + {7'd0, fill_begin};
+      if (fill_begin) begin
         fill_sequence_q <= sequence_q;
       end
 
--- a/rtl/coswig_core.sv
+++ b/rtl/coswig_core.sv
@@ -184,6 +184,7 @@
     .sample_ref_a     (sample_ref_a),
     .sample_ref_b     (sample_ref_b),
     .processing_enable(processing_enable),
+    .bist_active      (bist_active),
     .min_sweep        (min_sweep),
     .point_valid      (point_valid),
     .point_laser      (point_laser),
--- a/rtl/resampler.sv
+++ b/rtl/resampler.sv
@@ -11,6 +11,7 @@
   input  logic [11:0] sample_ref_a,
   input  logic [11:0] sample_ref_b,
   input  logic        processing_enable,
+  input  logic        bist_active,
   input  logic [15:0] min_sweep,
   output logic        point_valid,
   output logic        point_laser,
@@ -283,7 +284,9 @@
       if (slot_b_q) begin
         read_slot_q <= read_slot_q + 2'd1;
       end
-      if (end_now) begin
+      // Close the sweep while BIST runs. The sweep in progress and a start
+      // already taken end without a sweep end, so no short flag follows.
+      if (bist_active || end_now) begin
         open_q <= 1'b0;
       end else if (begin_now) begin
         open_q <= 1'b1;
