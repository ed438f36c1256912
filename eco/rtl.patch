--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -53,7 +53,7 @@
   localparam logic [6:0] ADDRESS_WIN_ADDR = 7'h10;
   localparam logic [6:0] ADDRESS_WIN_DATA = 7'h11;
 
-  localparam logic [15:0] CHIP_ID = 16'hC05B;
+  localparam logic [15:0] CHIP_ID = 16'hC05C;
   localparam logic [15:0] BIST_KEY = 16'hB157;
 
   logic        enable_q;
--- a/rtl/result_port.sv
+++ b/rtl/result_port.sv
@@ -63,8 +63,11 @@
         end
       end else if (sending_q && bist_active) begin
         // Cut the frame. The divider is forced low here so that its next
-        // rising edge launches res_frame low with stable data.
+        // rising edge launches res_frame low with stable data. From
+        // CLOSE_STEP on, every byte has reached the host whole, so the
+        // frame counts as sent.
         sending_q <= 1'b0;
+        frame_sent <= step_q >= CLOSE_STEP;
         closing_q <= 1'b1;
         divider_q <= 1'b0;
         next_data_q <= 8'd0;
