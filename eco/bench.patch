--- a/tb/coswig_tb.sv
+++ b/tb/coswig_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [6:0] REG_WIN_DATA     = 7'h11;
 
   localparam logic [15:0] BIST_START = 16'hB157;
+  localparam logic [15:0] CHIP_ID    = 16'hC05C;
 
   // Frame flag bits
   localparam int FLAG_REFINED        = 0;
@@ -531,7 +532,7 @@
 
   function automatic logic [15:0] reset_value(logic [6:0] address);
     case (address)
-      REG_ID:           return 16'hC05B;
+      REG_ID:           return CHIP_ID;
       REG_MIN_SWEEP:    return 16'h0800;
       REG_RANGE_SCALE:  return 16'h0100;
       REG_PHASE_SCALE:  return 16'h0100;
@@ -1182,7 +1183,7 @@
 
     $display("registers: bits after the data");
     spi_read_extended(REG_ID, value, 16);
-    check_value("ID with trailing bits", value, 16'hC05B);
+    check_value("ID with trailing bits", value, CHIP_ID);
 
     $display("registers: unused addresses");
     unused = '{7'h12, 7'h13, 7'h1F, 7'h40, 7'h55, 7'h7F};
@@ -1382,7 +1383,7 @@
     append_bits(bits, BIST_START, 16);
     spi_cut_transfer(bits, 5);
     spi_end_time = $realtime - SPI_GAP + spi_period;
-    expect_register(REG_ID, 16'hC05B, "ID read at once after a cut command");
+    expect_register(REG_ID, CHIP_ID, "ID read at once after a cut command");
     spi_cut_transfer(bits, 23);
     spi_end_time = $realtime - SPI_GAP + spi_period;
     expect_register(REG_STATUS, 16'h0000, "STATUS after a cut BIST command");
@@ -1392,7 +1393,7 @@
     append_bits(bits, 16'h0000, 16);
     spi_cut_transfer(bits, 12);
     spi_end_time = $realtime - SPI_GAP + spi_period;
-    expect_register(REG_ID, 16'hC05B, "ID read at once after a cut read");
+    expect_register(REG_ID, CHIP_ID, "ID read at once after a cut read");
 
     spi_write(REG_WIN_ADDR, 16'h0000);
     bits = {};
@@ -1408,7 +1409,7 @@
     spi_write(REG_TRACK_WINDOW, 16'h5AA5);
     expect_register(REG_TRACK_WINDOW, 16'h5AA5, "TRACK_WINDOW at 2.5 MHz");
     spi_period = 50.0;
-    expect_register(REG_ID, 16'hC05B, "ID back at 20 MHz");
+    expect_register(REG_ID, CHIP_ID, "ID back at 20 MHz");
   endtask
 
   // Reset with spi_abort cutting any transfer in progress
@@ -1576,7 +1577,7 @@
       #(real'(k) * 1.37);
       offset = real'(k) * clk_period / 2.0;
       read_against_reset(offset);
-      expect_register(REG_ID, 16'hC05B, $sformatf("ID read first after reset at offset %0.2f ns", offset));
+      expect_register(REG_ID, CHIP_ID, $sformatf("ID read first after reset at offset %0.2f ns", offset));
       expect_register(REG_TRACK_WINDOW, 16'h0400, $sformatf("TRACK_WINDOW after reset at offset %0.2f ns", offset));
     end
 
@@ -2406,11 +2407,29 @@
   localparam int      CUT_LAST_STEP  = 34;
   localparam int      CUT_LAG_GUESS  = 8;
   localparam int      CUT_RETRIES    = 8;
+  localparam int      CUT_WATCH_EDGES = 40;
+  localparam int      CUT_SENT_EDGE  = 34;
 
   logic [127:0] cut_reference;
   int           cut_reference_offset = 0;
   int           cut_lag = CUT_LAG_GUESS;
 
+  // What irq and the frame-sent flag showed in the last step. Edges count
+  // from the frame's first launch, or its predicted one if no frame came.
+  int step_irq_rise = -1;
+  int step_irq_changes = 0;
+  bit step_flag_late = 1'b0;
+
+  function automatic string step_irq_text();
+    if (step_irq_changes == 0) begin
+      return "irq stays low";
+    end
+    if (step_irq_changes == 1 && step_irq_rise >= 0) begin
+      return $sformatf("irq rises on edge %0d", step_irq_rise);
+    end
+    return $sformatf("irq changes %0d times", step_irq_changes);
+  endfunction
+
   task automatic start_cut_sweeps();
     realtime phase;
     references_held = 1'b0;
@@ -2469,6 +2488,10 @@
     step_bytes.delete();
     step_last_high = 0.0;
     starts = frame_starts;
+    if (irq !== 1'b0) begin
+      report_error("cut: irq high before the step");
+    end
+    clear_irq_changes();
     start_cut_sweeps();
     predicted_start = sync_rise_edge + cut_reference_offset;
 
@@ -2483,10 +2506,30 @@
     end
     command_end = spi_end_time;
     bist_running = 1'b1;
+
+    // Note irq until well after the frame would have ended
+    wait_edge(predicted_start + CUT_WATCH_EDGES);
+    step_irq_changes = irq_change_edge.size();
+    step_irq_rise = -1;
+    if (step_irq_changes > 0 && irq_change_level[0] === 1'b1) begin
+      step_irq_rise = irq_change_edge[0] - (frame_starts != starts ? frame_start_edge : predicted_start);
+    end
+
+    // Read and clear the frame-sent flag while BIST still runs
+    spi_read(REG_IRQ_FLAGS, flags);
+    frame_sent = flags[IRQ_FRAME_SENT];
+    spi_write(REG_IRQ_FLAGS, 16'h0001);
+    wait_cycles(8);
+    if (irq !== 1'b0) begin
+      report_error("cut: irq stays high after the frame-sent flag is cleared");
+    end
+
+    // Forget the frame-sent rise, so that finish_bist waits for BIST's own
+    irq_rise_time = 0.0;
     finish_bist(command_end);
     spi_read(REG_IRQ_FLAGS, flags);
     spi_write(REG_IRQ_FLAGS, 16'h000F);
-    frame_sent = flags[IRQ_FRAME_SENT];
+    step_flag_late = flags[IRQ_FRAME_SENT];
 
     seen = frame_starts != starts;
     held = seen ? frame_end_edge - frame_start_edge : 0;
@@ -2502,14 +2545,19 @@
   // What a host sees when BIST arrives at cycle n of a frame. Byte j is
   // launched at cycle 2j and clocked by res_clk 1.5 cycles later. BIST
   // stops further launches, res_frame falls one cycle after it arrives,
-  // and a high res_clk falls at once on the byte still on res_data. The
-  // frame-sent flag is set one cycle after res_frame falls at cycle 32.
+  // and a high res_clk falls at once on the byte still on res_data.
+  // A frame that the host receives whole sets the frame-sent flag, on
+  // edge n + 1 if BIST stopped it and on edge 34 if it ran out, and irq
+  // rises one edge after the flag. The flag has no pin of its own, so its
+  // edge is seen through irq.
   function automatic void check_cut_step(int arrival, bit seen, int held, bit frame_sent, int sequence_number);
     logic [127:0] genuine;
     logic [7:0]   expected[$];
     int           edges;
     int           last_launched;
+    int           flag_edge;
     bit           repeated;
+    bit           whole;
     string        text;
     string        note;
 
@@ -2531,7 +2579,9 @@
       text = {text, $sformatf(" %02h", step_bytes[i])};
     end
     note = repeated ? ", the last a copy of the one before" : "";
-    $display("cut: BIST at frame cycle %0d: %s%s, frame-sent flag %b", arrival, text, note, frame_sent);
+    note = {note, $sformatf(", frame-sent flag %b", frame_sent)};
+    note = {note, ", ", step_irq_text()};
+    $display("cut: BIST at frame cycle %0d: %s%s", arrival, text, note);
 
     if (seen != (arrival >= 1)) begin
       report_error($sformatf("cut: BIST at frame cycle %0d, res_frame %s", arrival, seen ? "rose" : "never rose"));
@@ -2551,8 +2601,119 @@
     if (expected.size() > 0 && (step_last_high < (repeated ? 1.0 : 2.0) * clk_period - 0.01 || step_last_high > (repeated ? 1.0 : 2.0) * clk_period + 0.01)) begin
       report_error($sformatf("cut: BIST at frame cycle %0d, last high phase of res_clk %0.3f ns", arrival, step_last_high));
     end
-    if (frame_sent != (arrival >= 34)) begin
-      report_error($sformatf("cut: BIST at frame cycle %0d, frame-sent flag %b", arrival, frame_sent));
+
+    // Judge the frame as the host does: 16 genuine bytes, the last held two periods
+    whole = step_bytes.size() == 16 && step_last_high > 2.0 * clk_period - 0.01 && step_last_high < 2.0 * clk_period + 0.01;
+    foreach (step_bytes[i]) begin
+      if (step_bytes[i] !== frame_byte(genuine, i)) begin
+        whole = 1'b0;
+      end
+    end
+
+    // Check the flag and irq against it
+    flag_edge = arrival < CUT_SENT_EDGE ? arrival + 1 : CUT_SENT_EDGE;
+    if (whole && !frame_sent) begin
+      report_error($sformatf("cut: BIST at frame cycle %0d, no frame-sent flag for a frame received whole", arrival));
+    end
+    if (!whole && frame_sent) begin
+      report_error($sformatf("cut: BIST at frame cycle %0d, frame-sent flag set for a frame not received whole", arrival));
+    end
+    if (step_flag_late) begin
+      report_error($sformatf("cut: BIST at frame cycle %0d, frame-sent flag set again after BIST", arrival));
+    end
+    if (whole && (step_irq_changes != 1 || step_irq_rise != flag_edge + 1)) begin
+      report_error($sformatf("cut: BIST at frame cycle %0d, %s, expected one rise on edge %0d", arrival, step_irq_text(), flag_edge + 1));
+    end
+    if (!whole && step_irq_changes != 0) begin
+      report_error($sformatf("cut: BIST at frame cycle %0d, %s for a frame not received whole", arrival, step_irq_text()));
+    end
+  endfunction
+
+  // Rows of the interface's tables under Frames cut by BIST, typed in for
+  // BIST near the end of a frame (the last row stands for 34 or later).
+  // They are kept apart from check_cut_step's rule, so that a rule that
+  // repeats a mistake of the chip still fails here.
+  localparam int TYPED_ROWS = 5;
+  localparam int TYPED_CYCLE[TYPED_ROWS]     = '{30, 31, 32, 33, 34};
+  localparam int TYPED_HELD[TYPED_ROWS]      = '{31, 32, 33, 32, 32};
+  localparam bit TYPED_WHOLE[TYPED_ROWS]     = '{0, 1, 1, 1, 1};
+  localparam int TYPED_FLAG_EDGE[TYPED_ROWS] = '{0, 32, 33, 34, 34};
+  localparam int TYPED_IRQ_EDGE[TYPED_ROWS]  = '{0, 33, 34, 35, 35};
+
+  bit typed_checked[TYPED_ROWS];
+
+  function automatic void check_typed_cut_step(int arrival, bit seen, int held, bit frame_sent, int sequence_number);
+    logic [127:0] genuine;
+    logic [7:0]   check;
+    int           row;
+    int           errors_before;
+    string        where;
+
+    // Find the row
+    row = -1;
+    for (int r = 0; r < TYPED_ROWS; r++) begin
+      if (arrival == TYPED_CYCLE[r] || (r == TYPED_ROWS - 1 && arrival > TYPED_CYCLE[r])) begin
+        row = r;
+      end
+    end
+    if (row < 0) begin
+      return;
+    end
+    typed_checked[row] = 1'b1;
+    errors_before = errors;
+    where = $sformatf("cut: typed row for BIST in cycle %0d", arrival);
+
+    // res_frame and the 16 edges
+    if (!seen || held != TYPED_HELD[row]) begin
+      report_error($sformatf("%s: res_frame high %0d cycles, the interface gives %0d", where, seen ? held : 0, TYPED_HELD[row]));
+    end
+    if (step_bytes.size() != 16) begin
+      report_error($sformatf("%s: %0d res_clk edges, the interface gives 16", where, step_bytes.size()));
+      return;
+    end
+
+    // Bytes 0 to 14 genuine, byte 15 genuine or a copy of byte 14
+    genuine = cut_frame(sequence_number);
+    for (int i = 0; i < 15; i++) begin
+      if (step_bytes[i] !== genuine[8 * i +: 8]) begin
+        report_error($sformatf("%s: byte %0d is 0x%02h, the frame has 0x%02h", where, i, step_bytes[i], genuine[8 * i +: 8]));
+      end
+    end
+    check = 8'hFF;
+    for (int i = 0; i < 15; i++) begin
+      check = check ^ step_bytes[i];
+    end
+    if (TYPED_WHOLE[row]) begin
+      if (step_bytes[0] !== 8'hA5 || step_bytes[15] !== check || step_bytes[15] !== genuine[127:120]) begin
+        report_error($sformatf("%s: byte 15 is 0x%02h, the check gives 0x%02h", where, step_bytes[15], check));
+      end
+      if (step_last_high < 2.0 * clk_period - 0.01 || step_last_high > 2.0 * clk_period + 0.01) begin
+        report_error($sformatf("%s: last res_clk high phase %0.3f ns, the interface gives two periods", where, step_last_high));
+      end
+    end else begin
+      if (step_bytes[15] !== step_bytes[14]) begin
+        report_error($sformatf("%s: byte 15 is 0x%02h, the interface gives a copy of byte 14 (0x%02h)", where, step_bytes[15], step_bytes[14]));
+      end
+      if (step_last_high < clk_period - 0.01 || step_last_high > clk_period + 0.01) begin
+        report_error($sformatf("%s: last res_clk high phase %0.3f ns, the interface gives one period", where, step_last_high));
+      end
+    end
+
+    // Frame-sent flag, and its edge as irq shows it
+    if (frame_sent !== TYPED_WHOLE[row] || step_flag_late) begin
+      report_error($sformatf("%s: frame-sent flag %b, then %b after BIST, the interface gives %b", where, frame_sent, step_flag_late, TYPED_WHOLE[row]));
+    end
+    if (TYPED_IRQ_EDGE[row] == 0 && step_irq_changes != 0) begin
+      report_error($sformatf("%s: %s, the interface gives no rise", where, step_irq_text()));
+    end
+    if (TYPED_IRQ_EDGE[row] != 0 && (step_irq_changes != 1 || step_irq_rise != TYPED_IRQ_EDGE[row])) begin
+      report_error($sformatf("%s: %s, the interface gives the flag on edge %0d and irq on edge %0d",
+                             where, step_irq_text(), TYPED_FLAG_EDGE[row], TYPED_IRQ_EDGE[row]));
+    end
+    if (errors == errors_before && TYPED_WHOLE[row]) begin
+      $display("%s: whole frame as typed, flag set, irq on edge %0d, so the flag on edge %0d", where, step_irq_rise, step_irq_rise - 1);
+    end else if (errors == errors_before) begin
+      $display("%s: 16 bytes with byte 15 a copy of byte 14 as typed, no flag, irq low", where);
     end
   endfunction
 
@@ -2585,16 +2746,27 @@
     spi_write(REG_MIN_SWEEP, 16'd64);
     spi_write(REG_CTRL, 16'h0001);
     spi_write(REG_IRQ_FLAGS, 16'h000F);
+    spi_write(REG_IRQ_ENABLE, 16'h0005);
 
     // Reference frame, sent whole
     load_window_ramp(16);
     spi_read(REG_SWEEPS, value);
+    clear_irq_changes();
     start_cut_sweeps();
     wait_frame(cut_reference, 20000);
     check_frame_fields(cut_reference, int'(value), 8'h0E, 8'hFF, 0, "cut: reference frame");
     cut_reference_offset = frame_start_edge - sync_rise_edge;
     $display("cut: reference frame %032h, first launch %0d clk edges after sweep B's sweep_sync edge", cut_reference, cut_reference_offset);
+
+    // Check the frame-sent set of a frame not cut
+    wait_edge(frame_start_edge + CUT_WATCH_EDGES);
+    $display("cut: irq after the reference frame:%s, from clk edge %0d", irq_changes_text(), frame_start_edge);
+    if (irq_change_edge.size() != 1 || irq_change_level[0] !== 1'b1 || irq_change_edge[0] - frame_start_edge != CUT_SENT_EDGE + 1) begin
+      report_error($sformatf("cut: irq after the reference frame:%s, expected one rise on edge %0d", irq_changes_text(), frame_start_edge + CUT_SENT_EDGE + 1));
+    end
     expect_register_bits(REG_IRQ_FLAGS, 16'h0001, 16'h0001, "cut: frame-sent flag after the reference frame");
+    spi_write(REG_IRQ_FLAGS, 16'h0001);
+    wait_cycles(8);
     start_bist(command_end);
     finish_bist(command_end);
     spi_write(REG_IRQ_FLAGS, 16'h000F);
@@ -2615,6 +2787,7 @@
         calibrated = 1'b1;
         $display("cut: BIST reaches the result port %0d clk edges after the last one before its final spi_sck edge", cut_lag);
         check_cut_step(held - 1, seen, held, frame_sent, sequence_number);
+        check_typed_cut_step(held - 1, seen, held, frame_sent, sequence_number);
         covered[held - 1] = 1'b1;
       end else begin
         cut_lag = cut_lag + (seen ? 12 : -12);
@@ -2637,6 +2810,7 @@
       steps++;
       arrival = offset + cut_lag;
       check_cut_step(arrival, seen, held, frame_sent, sequence_number);
+      check_typed_cut_step(arrival, seen, held, frame_sent, sequence_number);
       sequence_number += 2;
       if (arrival < 1) begin
         early_steps++;
@@ -2667,6 +2841,11 @@
     if (early_steps == 0 || late_steps == 0) begin
       report_error("cut: no step had BIST arrive before the frame, or none after it");
     end
+    for (int r = 0; r < TYPED_ROWS; r++) begin
+      if (!typed_checked[r]) begin
+        report_error($sformatf("cut: no step was checked against the typed row for cycle %0d", TYPED_CYCLE[r]));
+      end
+    end
   endtask
 
   // ------------------------------------------------------------------
