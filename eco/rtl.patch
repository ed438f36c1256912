diff -ru a/rtl/range_tracker.sv b/rtl/range_tracker.sv
--- a/rtl/range_tracker.sv
+++ b/rtl/range_tracker.sv
@@ -366,7 +366,9 @@
     end
   end
 
-  // Close the frame with the checksum
+  // Close the frame with the complement of the checksum
+  // A stuck res_data line puts one bit value in all 16 bytes, and the
+  // plain XOR of fifteen equal bits has that same value, so it would pass.
   assign checksum = FRAME_MARKER
                   ^ sequence_q
                   ^ flags_q
@@ -385,7 +387,7 @@
 
   always_ff @(posedge clk) begin
     if (combine_q && (combine_step_q == COMBINE_LAST)) begin
-      checksum_q <= checksum;
+      checksum_q <= ~checksum;
     end
   end
 
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -53,7 +53,7 @@
   localparam logic [6:0] ADDRESS_WIN_ADDR = 7'h10;
   localparam logic [6:0] ADDRESS_WIN_DATA = 7'h11;
 
-  localparam logic [15:0] CHIP_ID = 16'hC05A;
+  localparam logic [15:0] CHIP_ID = 16'hC05B;
   localparam logic [15:0] BIST_KEY = 16'hB157;
 
   logic        enable_q;
