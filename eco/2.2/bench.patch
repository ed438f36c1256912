--- a/tb/coswig_tb.sv
+++ b/tb/coswig_tb.sv
@@ -2849,6 +2849,338 @@
   endtask
 
   // ------------------------------------------------------------------
+  // BIST against an open sweep and an accepted start
+
+  // A sweep without crossings stays open until the next accepted start
+  function automatic void hold_references_positive();
+    phase_reference_a = 0.25;
+    phase_reference_b = 0.25;
+    references_held = 1'b1;
+  endfunction
+
+  // Start a sweep, stop it with BIST after some sets and check STATUS on
+  // both sides of the command. BIST-done is enabled only while BIST runs,
+  // so that irq shows the short-sweep flag alone before and after.
+  task automatic stop_open_sweep(string where, int sets_before);
+    logic [15:0] value;
+    realtime     command_end;
+    longint      start;
+
+    start = adc_period;
+    pulse_sync(4);
+    wait_until_period(start + sets_before / 2);
+    expect_register(REG_STATUS, 16'h0009, {where, ": STATUS with a sweep open"});
+    expect_register(REG_SWEEPS, 16'd1, {where, ": SWEEPS before BIST"});
+    wait_until_period(start + sets_before);
+    $display("%s: BIST_CMD %0d sets after the sweep start", where, adc_period - start);
+    start_bist(command_end);
+    spi_read(REG_STATUS, value);
+    check_value({where, ": STATUS while BIST runs"}, value, 16'h0004);
+    spi_write(REG_IRQ_ENABLE, 16'h000C);
+    finish_bist(command_end);
+    spi_write(REG_IRQ_ENABLE, 16'h0008);
+    expect_register(REG_STATUS, 16'h0000, {where, ": STATUS after BIST"});
+    expect_register(REG_CTRL, 16'h0001, {where, ": CTRL after BIST"});
+  endtask
+
+  // The first start after BIST must flag nothing for the stopped sweep
+  task automatic check_first_start_after_bist(string where);
+    spi_write(REG_IRQ_FLAGS, 16'h000F);
+    wait_cycles(8);
+    clear_irq_changes();
+    pulse_sync(4);
+    wait_sets(100);
+    if (irq_change_edge.size() != 0 || irq !== 1'b0) begin
+      report_error($sformatf("%s: irq after the first start after BIST:%s", where, irq_changes_text()));
+    end
+    expect_register_bits(REG_IRQ_FLAGS, 16'h000A, 16'h0000, {where, ": short and drop flags after the first start after BIST"});
+    expect_register(REG_SWEEPS, 16'd2, {where, ": SWEEPS after the first start after BIST"});
+  endtask
+
+  // Read STATUS until a set and report each poll that shows the sweep
+  task automatic poll_status_idle(string where, longint last_period);
+    logic [15:0] value;
+    int          polls;
+    int          open_polls;
+    longint      first_open;
+    longint      last_open;
+    polls = 0;
+    open_polls = 0;
+    first_open = -1;
+    last_open = -1;
+    while (adc_period < last_period) begin
+      wait_sets(400);
+      spi_read(REG_STATUS, value);
+      polls++;
+      if (value != 16'h0000) begin
+        open_polls++;
+        last_open = adc_period;
+        if (first_open < 0) begin
+          first_open = adc_period;
+          report_error($sformatf("%s: STATUS 0x%04h after BIST, expected 0x0000", where, value));
+        end
+      end
+    end
+    $display("%s: %0d STATUS polls after BIST, %0d with the sweep open (periods %0d to %0d)", where, polls, open_polls, first_open, last_open);
+    if (open_polls > 1) begin
+      report_error($sformatf("%s: STATUS showed the stopped sweep open in %0d polls after BIST, the last at period %0d", where, open_polls, last_open));
+    end
+  endtask
+
+  // Reset between the tests of one run, taking a frame that it cuts
+  task automatic reset_between_tests();
+    frames_allowed = 1'b1;
+    cut_allowed = 1'b1;
+    reset_with_cut(RESET_LOW, 1'b0);
+    frames_allowed = 1'b0;
+    cut_allowed = 1'b0;
+    frame_queue.delete();
+    frame_time_queue.delete();
+  endtask
+
+  task automatic test_bist_sweep();
+    logic [127:0] frame;
+    longint       start;
+
+    watchdog_ns = $realtime + 2.0e6;
+    reset_between_tests();
+
+    // Case without crossings: the stopped sweep would stay open
+    $display("bist_sweep: BIST stops a sweep that has no crossings");
+    hold_references_positive();
+    load_window_ramp(16);
+    spi_write(REG_MIN_SWEEP, 16'd1000);
+    spi_write(REG_IRQ_ENABLE, 16'h0008);
+    spi_write(REG_CTRL, 16'h0003);
+    frames_allowed = 1'b1;
+    stop_open_sweep("bist_sweep quiet", 500);
+    check_first_start_after_bist("bist_sweep quiet");
+    expect_register(REG_STATUS, 16'h0001, "bist_sweep quiet: STATUS with the first sweep after BIST open");
+
+    // The next start ends that sweep, which gives the only frame
+    start = adc_period;
+    wait_until_period(start + 1100);
+    pulse_sync(4);
+    wait_frame(frame, 12000);
+    check_frame_fields(frame, 1, 8'h0E, 8'h1F, 0, "bist_sweep quiet: first frame after BIST");
+    wait_cycles(200);
+    if (frame_queue.size() != 0) begin
+      report_error("bist_sweep quiet: more than one frame after BIST");
+    end
+    expect_register(REG_DROPPED, 16'd0, "bist_sweep quiet: DROPPED");
+    $display("bist_sweep quiet: frame %032h", frame);
+
+    // Case with crossings: about 0.2 per set, so that the stopped sweep
+    // would reach 1,024 points on both lasers about 5,700 sets after its
+    // start, long after BIST ends
+    $display("bist_sweep: BIST stops a sweep that takes points");
+    frame_queue.delete();
+    frame_time_queue.delete();
+    pulse_reset(RESET_LOW);
+    tone_a = 0.11;
+    tone_b = 0.09;
+    restart_tones();
+    references_held = 1'b0;
+    load_window_ramp(16);
+    spi_write(REG_MIN_SWEEP, 16'd1000);
+    spi_write(REG_IRQ_ENABLE, 16'h0008);
+    spi_write(REG_CTRL, 16'h0003);
+    start = adc_period;
+    stop_open_sweep("bist_sweep crossings", 500);
+    poll_status_idle("bist_sweep crossings", start + 6400);
+
+    // The first sweep after BIST runs at the usual tones and ends full
+    tone_a = 0.43;
+    tone_b = 0.41;
+    check_first_start_after_bist("bist_sweep crossings");
+    wait_frame(frame, 20000);
+    check_frame_fields(frame, 1, 8'h08, 8'h1E, 0, "bist_sweep crossings: first frame after BIST");
+    wait_cycles(200);
+    if (frame_queue.size() != 0) begin
+      report_error("bist_sweep crossings: more than one frame after BIST");
+    end
+    expect_register(REG_DROPPED, 16'd0, "bist_sweep crossings: DROPPED");
+    expect_register_bits(REG_IRQ_FLAGS, 16'h000A, 16'h0000, "bist_sweep crossings: short and drop flags after a full sweep");
+    $display("bist_sweep crossings: frame %032h", frame);
+  endtask
+
+  // BIST_CMD in each clk cycle around an accepted start. The start's
+  // sweep_sync edge is sampled by an adc_clk edge at a fixed phase of clk,
+  // so the clk cycle that takes it is the same in every step, and the
+  // command's last spi_sck edge moves across it in steps of STOP_STEP clk
+  // periods. Quiet sweeps end only at the next accepted start.
+  localparam int      STOP_AHEAD_SETS = 30;
+  localparam realtime STOP_SYNC_PHASE = 3.0;
+  localparam real     STOP_FIRST      = -27.0;
+  localparam real     STOP_LAST       = 34.0;
+  localparam real     STOP_STEP       = 0.9;
+  localparam int      STOP_SPACING    = 600;
+  localparam real     STOP_BEFORE     = 30.0;
+  localparam real     STOP_AFTER      = 25.0;
+
+  // Wait for an adc_clk edge STOP_AHEAD_SETS periods ahead of one at the
+  // chosen phase of clk, and give the time of that later edge
+  task automatic find_sync_edge(output realtime sample_time);
+    realtime phase;
+    do begin
+      @(posedge adc_clk);
+      #(1.0);
+      sample_time = $realtime - 1.0 + real'(STOP_AHEAD_SETS) * ADC_PERIOD;
+      phase = sample_time - clk_rise_time;
+      phase = phase - clk_edge_period * $floor(phase / clk_edge_period);
+    end while (phase < STOP_SYNC_PHASE || phase >= STOP_SYNC_PHASE + 0.5);
+  endtask
+
+  // Raise sweep_sync so that the edge found above samples it first
+  task automatic pulse_sync_ahead();
+    repeat (STOP_AHEAD_SETS - 1) @(posedge adc_clk);
+    #(1.0);
+    sync_level = 1'b1;
+    repeat (4) @(posedge adc_clk);
+    #(1.0);
+    sync_level = 1'b0;
+  endtask
+
+  task automatic test_bist_start();
+    bit           bits[$];
+    logic [127:0] frame;
+    logic [15:0]  sweeps_before;
+    logic [15:0]  sweeps_after;
+    logic [15:0]  flags;
+    realtime      sample_time;
+    realtime      command_end;
+    real          offset;
+    real          position;
+    real          last_skipped;
+    real          first_counted;
+    real          lowest;
+    real          highest;
+    int           edges_before;
+    int           steps;
+    int           counted_steps;
+    int           order_changes;
+    bit           counted;
+    bit           counted_before;
+    longint       start;
+
+    $display("bist_start: BIST_CMD in each clk cycle around an accepted start");
+    watchdog_ns = $realtime + 2.0e7;
+    reset_between_tests();
+    hold_references_positive();
+    load_window_ramp(16);
+    spi_write(REG_MIN_SWEEP, 16'd0);
+    spi_write(REG_IRQ_ENABLE, 16'h0004);
+    spi_write(REG_CTRL, 16'h0003);
+    frames_allowed = 1'b1;
+    append_bits(bits, {9'd0, 1'b1, REG_BIST_CMD}, 8);
+    append_bits(bits, BIST_START, 16);
+
+    // The first sweep stays open for the first step's start to end
+    start = adc_period;
+    pulse_sync(4);
+    wait_until_period(start + STOP_SPACING);
+
+    steps = 0;
+    counted_steps = 0;
+    order_changes = 0;
+    counted_before = 1'b0;
+    last_skipped = STOP_FIRST - 1.0;
+    first_counted = STOP_LAST + 1.0;
+    lowest = STOP_LAST;
+    highest = STOP_FIRST;
+    for (offset = STOP_FIRST; offset <= STOP_LAST + 0.001; offset += STOP_STEP) begin
+
+      // Hold the command before its last spi_sck edge, start a sweep and
+      // let the command land near the start
+      spi_read(REG_SWEEPS, sweeps_before);
+      spi_write(REG_IRQ_FLAGS, 16'h000F);
+      if (irq !== 1'b0) begin
+        report_error("bist_start: irq high before the BIST command");
+      end
+      spi_hold(bits, 23);
+      find_sync_edge(sample_time);
+      fork
+        pulse_sync_ahead();
+        spi_release(sample_time + offset * clk_period, edges_before);
+      join
+      command_end = spi_end_time;
+      position = (spi_last_edge_time - sample_time) / clk_period;
+      bist_running = 1'b1;
+      finish_bist(command_end);
+
+      // Nothing is dropped. The sweep that the start ends may be flagged
+      // short, since it can end before BIST stops its transform.
+      spi_read(REG_IRQ_FLAGS, flags);
+      check_value($sformatf("bist_start: step %0d, drop flag after BIST", steps), flags & 16'h0002, 16'h0000);
+
+      // SWEEPS counts the start or not; the next frame must agree
+      spi_read(REG_SWEEPS, sweeps_after);
+      counted = sweeps_after == sweeps_before + 16'd1;
+      if (sweeps_after != sweeps_before && !counted) begin
+        report_error($sformatf("bist_start: SWEEPS went from %0d to %0d over one start", sweeps_before, sweeps_after));
+      end
+      start = adc_period;
+      pulse_sync(4);
+      wait_until_period(start + STOP_SPACING);
+      pulse_sync(4);
+      wait_frame(frame, 12000);
+      $display("bist_start: step %0d, last spi_sck edge %0.2f clk periods after the sampling adc_clk edge at %0.3f ns, start %s, SWEEPS %0d, next frame number %0d, short flag %b",
+               steps, position, sample_time, counted ? "counted" : "not taken", sweeps_after, frame_byte(frame, 1), flags[3]);
+      check_frame_fields(frame, int'(sweeps_after), 8'h0E, 8'h1F, 0, $sformatf("bist_start: step %0d at %0.2f clk periods, frame after BIST", steps, position));
+
+      // Note where the start stops being counted
+      if (steps > 0 && counted != counted_before) begin
+        order_changes++;
+      end
+      counted_before = counted;
+      if (counted) begin
+        counted_steps++;
+        if (position < first_counted) begin
+          first_counted = position;
+        end
+      end else if (position > last_skipped) begin
+        last_skipped = position;
+      end
+      if (position < lowest) begin
+        lowest = position;
+      end
+      if (position > highest) begin
+        highest = position;
+      end
+      steps++;
+    end
+
+    // The steps must reach well before and after the start
+    $display("bist_start: %0d steps from %0.2f to %0.2f clk periods, %0d counted the start, last not taken at %0.2f, first counted at %0.2f, %0d changes of outcome",
+             steps, lowest, highest, counted_steps, last_skipped, first_counted, order_changes);
+    if (counted_steps == 0 || counted_steps == steps) begin
+      report_error("bist_start: the steps never moved the command across the start");
+    end else begin
+      if (first_counted - lowest < STOP_BEFORE) begin
+        report_error($sformatf("bist_start: steps reach only %0.2f clk periods before the first counted start", first_counted - lowest));
+      end
+      if (highest - last_skipped < STOP_AFTER) begin
+        report_error($sformatf("bist_start: steps reach only %0.2f clk periods after the last start not taken", highest - last_skipped));
+      end
+    end
+
+    // Frame numbers go on from SWEEPS after the last BIST
+    $display("bist_start: frames after the last BIST");
+    spi_read(REG_SWEEPS, sweeps_after);
+    start = adc_period;
+    for (int n = 0; n < 4; n++) begin
+      pulse_sync(4);
+      wait_until_period(start + 64'd2400 * longint'(n + 1));
+    end
+    for (int n = 0; n < 4; n++) begin
+      wait_frame(frame, 12000);
+      check_frame_fields(frame, int'(sweeps_after) - 1 + n, 8'h0E, 8'h1F, 0, $sformatf("bist_start: frame %0d after the steps", n));
+    end
+    expect_register(REG_SWEEPS, sweeps_after + 16'd4, "bist_start: SWEEPS after the last frames");
+    expect_register(REG_DROPPED, 16'd0, "bist_start: DROPPED");
+  endtask
+
+  // ------------------------------------------------------------------
   // Watchdog
 
   task automatic run_watchdog();
@@ -2922,6 +3254,7 @@
         "bist_case": begin
           test_case_with_drops(1'b0);
           test_cut_frames();
+          test_bist_start();
         end
         default:    test_case_with_drops(1'b0);
       endcase
@@ -2939,6 +3272,7 @@
         "bist": begin
           test_bist();
           test_bist_drops();
+          test_bist_sweep();
         end
         "test_mode": test_in_test_mode();
         default:     report_error($sformatf("unknown run %s", test_name));
