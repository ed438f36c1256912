// Coswig-DSP top-level testbench
`timescale 1ns / 1ps

module coswig_tb;

  // Register map
  localparam logic [6:0] REG_ID           = 7'h00;
  localparam logic [6:0] REG_CTRL         = 7'h01;
  localparam logic [6:0] REG_STATUS       = 7'h02;
  localparam logic [6:0] REG_IRQ_FLAGS    = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE   = 7'h04;
  localparam logic [6:0] REG_MIN_SWEEP    = 7'h05;
  localparam logic [6:0] REG_RANGE_SCALE  = 7'h06;
  localparam logic [6:0] REG_PHASE_SCALE  = 7'h07;
  localparam logic [6:0] REG_TRACK_WINDOW = 7'h08;
  localparam logic [6:0] REG_DROPPED      = 7'h09;
  localparam logic [6:0] REG_BIST_CMD     = 7'h0A;
  localparam logic [6:0] REG_BIST_STATUS  = 7'h0B;
  localparam logic [6:0] REG_SWEEPS       = 7'h0C;
  localparam logic [6:0] REG_RANGE_LOW    = 7'h0D;
  localparam logic [6:0] REG_RANGE_HIGH   = 7'h0E;
  localparam logic [6:0] REG_FFT_CYCLES   = 7'h0F;
  localparam logic [6:0] REG_WIN_ADDR     = 7'h10;
  localparam logic [6:0] REG_WIN_DATA     = 7'h11;

  localparam logic [15:0] BIST_START = 16'hB157;

  // Frame flag bits
  localparam int FLAG_REFINED        = 0;
  localparam int FLAG_SHORT_A        = 1;
  localparam int FLAG_SHORT_B        = 2;
  localparam int FLAG_WINDOW_INVALID = 3;
  localparam int FLAG_PREVIOUS_LOST  = 4;

  // Interrupt flag bits
  localparam int IRQ_FRAME_SENT = 0;
  localparam int IRQ_DROPPED    = 1;
  localparam int IRQ_BIST_DONE  = 2;
  localparam int IRQ_SHORT      = 3;

  // Board timing
  localparam realtime ADC_PERIOD      = 20.0;
  localparam realtime ADC_LAUNCH      = 1.5;
  localparam realtime SYNC_LAUNCH     = 3.0;
  localparam realtime SPI_MOSI_LAUNCH = 10.0;
  localparam realtime SPI_GAP         = 1000.0;
  localparam realtime RESET_LOW       = 100.0;
  localparam realtime RESET_TO_SPI    = 100.0;
  localparam realtime POWER_UP        = 60.0;
  localparam realtime RES_SETUP_MIN   = 10.0;
  localparam realtime RES_HOLD_MIN    = 3.0;

  // Limits from the specification
  localparam int LATENCY_LIMIT   = 6500;
  localparam int BIST_LIMIT      = 6000;
  localparam int FFT_LIMIT       = 5300;
  localparam int FFT_BUTTERFLIES = 5120;
  localparam int MACRO_COUNT     = 9;

  // Case storage
  localparam int MAX_SETS   = 1 << 19;
  localparam int MAX_EVENTS = 1 << 12;
  localparam int MAX_FRAMES = 1 << 12;
  localparam int MAX_ERRORS = 20;

  // Pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_clk = 1'b0;
  logic [23:0] adc_data = '0;
  logic        sweep_sync = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b0;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = '0;
  wire         spi_miso;
  wire         irq;
  wire  [7:0]  res_data;
  wire         res_clk;
  wire         res_frame;
  wire  [3:0]  scan_out;

  coswig dut (
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .sweep_sync(sweep_sync),
    .res_data  (res_data),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  string   test_name;
  string   case_name;
  int      seed;
  realtime clk_period = 8.695;
  realtime adc_phase = 3.3;
  realtime adc_jitter = 0.0;
  realtime spi_period = 50.0;
  realtime watchdog_ns = 3.0e6;
  int      errors = 0;
  bit      case_mode = 1'b0;

  // ------------------------------------------------------------------
  // Reporting

  task automatic finish_run();
    check_macro_rules_ran();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void report_error(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // SRAM pin rules
  // The macro models check their pins and count each broken rule as an
  // error here.
  int sram_violations_counted = 0;

  always @(negedge rst_n) begin
    sram_check::armed = 1'b1;
  end

  always @(sram_check::violations) begin
    errors += sram_check::violations - sram_violations_counted;
    sram_violations_counted = sram_check::violations;
  end

  function automatic void check_macro_rules_ran();
    $display("SRAM pin rules checked on %0d macros", sram_check::macros);
    if (sram_check::macros != MACRO_COUNT) begin
      report_error($sformatf("SRAM pin rules checked on %0d macros, expected %0d", sram_check::macros, MACRO_COUNT));
    end
  endfunction

  function automatic void check_value(string what, logic [15:0] seen, logic [15:0] expected);
    if (seen !== expected) begin
      report_error($sformatf("%s: read 0x%04h, expected 0x%04h", what, seen, expected));
    end
  endfunction

  // Stop early once the log is long enough to diagnose
  always @(errors) begin
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: stopped after %0d errors in run %s", errors, test_name);
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Clocks

  task automatic run_core_clock();
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  endtask

  function automatic real jitter_sample();
    int step;
    step = $urandom_range(2000);
    step = step - 1000;
    return adc_jitter * real'(step) / 1000.0;
  endfunction

  // The ADC may hold its forwarded clock while it is set up
  bit adc_running = 1'b1;
  bit adc_held_in_reset = 1'b0;

  task automatic run_adc_clock();
    #(adc_phase);
    forever begin
      wait (adc_running);
      adc_clk = 1'b1;
      #(ADC_PERIOD / 2.0 + jitter_sample());
      adc_clk = 1'b0;
      #(ADC_PERIOD / 2.0 + jitter_sample());
    end
  endtask

  // ------------------------------------------------------------------
  // ADC source: a case's stream, or a built-in pair of tones

  logic [51:0] stream_words [0:MAX_SETS-1];
  realtime     reference_time [0:MAX_SETS-1];
  longint      stream_length = 0;
  longint      stream_origin = 64'h0FFF_FFFF_FFFF;
  longint      adc_period = -1;

  real tone_a = 0.43;
  real tone_b = 0.41;
  real beat_a = 0.037;
  real beat_b = 0.053;
  real phase_reference_a = 0.0;
  real phase_reference_b = 0.25;
  real phase_beat_a = 0.0;
  real phase_beat_b = 0.5;
  bit  sync_level = 1'b0;
  bit  references_held = 1'b0;

  // Start every tone again from its first phase
  function automatic void restart_tones();
    phase_reference_a = 0.0;
    phase_reference_b = 0.25;
    phase_beat_a = 0.0;
    phase_beat_b = 0.5;
  endfunction

  function automatic logic [11:0] sample_of(real amplitude, real phase);
    real value;
    value = amplitude * $sin(2.0 * 3.14159265358979 * phase);
    return 12'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  function automatic real wrap_phase(real phase);
    return phase - $floor(phase);
  endfunction

  function automatic logic [51:0] builtin_word();
    logic [11:0] reference_a;
    logic [11:0] reference_b;
    logic [11:0] beat_value_a;
    logic [11:0] beat_value_b;
    reference_a = sample_of(1500.0, phase_reference_a);
    reference_b = sample_of(1400.0, phase_reference_b);
    beat_value_a = sample_of(900.0, phase_beat_a);
    beat_value_b = sample_of(700.0, phase_beat_b);
    if (!references_held) begin
      phase_reference_a = wrap_phase(phase_reference_a + tone_a);
      phase_reference_b = wrap_phase(phase_reference_b + tone_b);
    end
    phase_beat_a = wrap_phase(phase_beat_a + beat_a);
    phase_beat_b = wrap_phase(phase_beat_b + beat_b);
    return {3'b000, sync_level, beat_value_b, beat_value_a, reference_b, reference_a};
  endfunction

  function automatic logic [51:0] stream_word(longint period);
    longint index;
    index = period - stream_origin;
    if (index < 0) begin
      return '0;
    end
    if (index >= stream_length) begin
      return stream_words[int'(stream_length - 1)];
    end
    return stream_words[int'(index)];
  endfunction

  // Launch beats after the rising edge, references after the falling edge,
  // and move sweep_sync only in the low half of adc_clk.
  task automatic run_adc_driver();
    logic [51:0] word;
    logic [51:0] next_word;
    logic        next_sync;
    longint      index;
    forever begin
      @(posedge adc_clk);
      adc_period++;
      if (stream_length > 0) begin
        word = stream_word(adc_period);
      end else begin
        word = builtin_word();
      end
      #(ADC_LAUNCH);
      adc_data = word[47:24];
      @(negedge adc_clk);
      index = adc_period - stream_origin;
      if (stream_length > 0 && index >= 0 && index < stream_length) begin
        reference_time[int'(index)] = $realtime;
      end
      #(ADC_LAUNCH);
      adc_data = word[23:0];
      #(SYNC_LAUNCH - ADC_LAUNCH);
      if (stream_length > 0) begin
        next_word = stream_word(adc_period + 1);
        next_sync = next_word[48];
      end else begin
        next_sync = sync_level;
      end
      sweep_sync = next_sync;
    end
  endtask

  function automatic longint current_set();
    return adc_period - stream_origin;
  endfunction

  task automatic wait_sets(int count);
    repeat (count) @(posedge adc_clk);
  endtask

  task automatic wait_until_set(longint set_index);
    while (current_set() < set_index) begin
      @(posedge adc_clk);
    end
  endtask

  task automatic wait_until_period(longint period);
    while (adc_period < period) begin
      @(posedge adc_clk);
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Raise sweep_sync for a number of sets
  task automatic pulse_sync(int high_sets);
    sync_level = 1'b1;
    wait_sets(high_sets);
    sync_level = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Reset

  realtime reset_release_time = 0.0;

  // Let both clocks run before rst_n falls, and give the SPI clear an edge,
  // so that a simulation from a random state sees every reset net fall
  // instead of starting low.
  task automatic power_up();
    #(POWER_UP);
    rst_n = 1'b0;
    if (adc_held_in_reset) begin
      adc_running = 1'b0;
    end
    #(1.0);
    spi_cs_n = 1'b1;
    #(RESET_LOW - 1.0);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  task automatic pulse_reset(realtime low_time);
    rst_n = 1'b0;
    #(low_time);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    spi_end_time = -1.0e9;
  endtask

  // Asynchronous reset must reach the pins at once
  task automatic check_pins_in_reset(string where);
    #(1.0);
    if (res_frame !== 1'b0 || res_clk !== 1'b0) begin
      report_error($sformatf("%s: result port not idle in reset (res_frame %b, res_clk %b)", where, res_frame, res_clk));
    end
    if (irq !== 1'b0) begin
      report_error($sformatf("%s: irq high in reset", where));
    end
  endtask

  // ------------------------------------------------------------------
  // SPI master, mode 0

  semaphore spi_lock = new(1);
  realtime  spi_start_time = 0.0;
  realtime  spi_end_time = -1.0e9;
  realtime  spi_last_edge_time = 0.0;
  realtime  spi_tail = 50.0;
  realtime  cs_high_time = 0.0;
  bit       spi_abort = 1'b0;

  function automatic void append_bits(ref bit bits[$], input logic [15:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      bits.push_back(value[i]);
    end
  endfunction

  // Shift one transfer. MISO is sampled just before each rising edge, and
  // MOSI moves 10 ns after it, inside the 20 ns input budget. The tail is
  // the time from the last rising edge to spi_cs_n rising.
  task automatic spi_shift(input bit mosi_bits[$], output bit miso_bits[$], input realtime tail);
    miso_bits = {};
    spi_start_time = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = mosi_bits[0];
    #(spi_period / 2.0);
    for (int i = 0; i < mosi_bits.size(); i++) begin
      if (spi_abort) begin
        break;
      end
      miso_bits.push_back(spi_miso);
      spi_sck = 1'b1;
      spi_last_edge_time = $realtime;
      #(SPI_MOSI_LAUNCH);
      spi_mosi = (i + 1 < mosi_bits.size()) ? mosi_bits[i + 1] : 1'b0;
      #(spi_period / 2.0 - SPI_MOSI_LAUNCH);
      spi_sck = 1'b0;
      if (i + 1 < mosi_bits.size()) begin
        #(spi_period / 2.0);
      end
    end
    if (!spi_abort && tail > spi_period / 2.0) begin
      #(tail - spi_period / 2.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_end_time = $realtime;
  endtask

  // Keep 1 us between transfers and 100 ns after reset
  task automatic spi_wait_allowed();
    realtime earliest;
    while (!rst_n) begin
      @(posedge rst_n);
    end
    earliest = spi_end_time + SPI_GAP;
    if (reset_release_time + RESET_TO_SPI > earliest) begin
      earliest = reset_release_time + RESET_TO_SPI;
    end
    if ($realtime < earliest) begin
      #(earliest - $realtime);
    end
  endtask

  task automatic spi_write_words(input logic [6:0] address, input logic [15:0] words[$], input realtime tail);
    bit mosi_bits[$];
    bit miso_bits[$];
    spi_lock.get(1);
    spi_wait_allowed();
    append_bits(mosi_bits, {9'd0, 1'b1, address}, 8);
    foreach (words[i]) begin
      append_bits(mosi_bits, words[i], 16);
    end
    spi_shift(mosi_bits, miso_bits, tail);
    spi_lock.put(1);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] words[$];
    words.push_back(data);
    spi_write_words(address, words, spi_tail);
  endtask

  // A read is a command byte, a dummy byte and 16 data bits; extra bits
  // after the data must read as 0.
  task automatic spi_read_extended(input logic [6:0] address, output logic [15:0] value, input int extra_bits);
    bit mosi_bits[$];
    bit miso_bits[$];
    spi_lock.get(1);
    spi_wait_allowed();
    append_bits(mosi_bits, {9'd0, 1'b0, address}, 8);
    append_bits(mosi_bits, 16'h0000, 8);
    append_bits(mosi_bits, 16'h0000, 16);
    for (int i = 0; i < extra_bits; i++) begin
      mosi_bits.push_back(1'b0);
    end
    spi_shift(mosi_bits, miso_bits, spi_tail);
    spi_lock.put(1);
    value = '0;
    for (int i = 0; i < 16; i++) begin
      value[15 - i] = miso_bits[16 + i];
    end
    for (int i = 32; i < miso_bits.size(); i++) begin
      if (miso_bits[i] !== 1'b0) begin
        report_error($sformatf("read of 0x%02h: bit %0d after the data is %b", address, i - 32, miso_bits[i]));
      end
    end
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    spi_read_extended(address, value, 0);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string where);
    logic [15:0] value;
    spi_read(address, value);
    check_value($sformatf("%s, register 0x%02h", where, address), value, expected);
  endtask

  task automatic expect_register_bits(input logic [6:0] address, input logic [15:0] mask, input logic [15:0] expected, input string where);
    logic [15:0] value;
    spi_read(address, value);
    check_value($sformatf("%s, register 0x%02h under mask 0x%04h", where, address, mask), value & mask, expected & mask);
  endtask

  // Shift a transfer cut after some bits; spi_cs_n rises half a period after the last one
  task automatic spi_cut_transfer(input bit mosi_bits[$], input int keep_bits);
    bit kept[$];
    bit miso_bits[$];
    for (int i = 0; i < keep_bits; i++) begin
      kept.push_back(mosi_bits[i]);
    end
    spi_lock.get(1);
    spi_wait_allowed();
    spi_shift(kept, miso_bits, spi_period / 2.0);
    spi_lock.put(1);
  endtask

  // MISO is driven 0 while spi_cs_n is high
  always @(posedge spi_cs_n) begin
    cs_high_time = $realtime;
  end

  always @(posedge clk) begin
    if (receiver_armed && spi_cs_n && $realtime - cs_high_time > 20.0 && spi_miso !== 1'b0) begin
      report_error("spi_miso is not 0 while spi_cs_n is high");
    end
  end

  // ------------------------------------------------------------------
  // Register table

  function automatic bit is_readable(logic [6:0] address);
    return address <= REG_WIN_ADDR && address != REG_BIST_CMD;
  endfunction

  function automatic logic [15:0] reset_value(logic [6:0] address);
    case (address)
      REG_ID:           return 16'hC05B;
      REG_MIN_SWEEP:    return 16'h0800;
      REG_RANGE_SCALE:  return 16'h0100;
      REG_PHASE_SCALE:  return 16'h0100;
      REG_TRACK_WINDOW: return 16'h0400;
      default:          return 16'h0000;
    endcase
  endfunction

  // Bits that a read-write register keeps; unlisted bits read as 0
  function automatic logic [15:0] write_mask(logic [6:0] address);
    case (address)
      REG_CTRL:         return 16'h0003;
      REG_IRQ_ENABLE:   return 16'h000F;
      REG_MIN_SWEEP:    return 16'hFFFF;
      REG_RANGE_SCALE:  return 16'hFFFF;
      REG_PHASE_SCALE:  return 16'hFFFF;
      REG_TRACK_WINDOW: return 16'hFFFF;
      REG_WIN_ADDR:     return 16'h01FF;
      default:          return 16'h0000;
    endcase
  endfunction

  task automatic check_reset_values(string where);
    for (int address = 0; address <= REG_WIN_ADDR; address++) begin
      if (is_readable(7'(address))) begin
        expect_register(7'(address), reset_value(7'(address)), where);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Result receiver

  logic [7:0]   frame_bytes [16];
  int           frame_byte_count = 0;
  realtime      res_change_time = 0.0;
  realtime      res_edge_time = 0.0;
  logic [127:0] frame_queue[$];
  realtime      frame_time_queue[$];
  int           frames_received = 0;
  int           frames_cut = 0;
  bit           frames_allowed = 1'b0;
  bit           cut_allowed = 1'b0;
  bit           receiver_armed = 1'b0;
  bit           edge_in_frame = 1'b0;

  function automatic logic [7:0] frame_byte(logic [127:0] frame, int index);
    return frame[8 * index +: 8];
  endfunction

  // Byte 15 is the complement of the XOR of bytes 0 to 14
  function automatic logic [7:0] checksum(logic [127:0] frame);
    logic [7:0] sum;
    sum = '0;
    for (int i = 0; i < 15; i++) begin
      sum ^= frame[8 * i +: 8];
    end
    return ~sum;
  endfunction

  // In the cut steps the receiver keeps the bytes as a host sees them
  bit         step_mode = 1'b0;
  logic [7:0] step_bytes[$];
  realtime    step_last_high = 0.0;

  // Data and frame must hold around each res_clk edge
  always @(res_data or res_frame) begin
    if (rst_n && edge_in_frame && $realtime - res_edge_time < RES_HOLD_MIN) begin
      report_error($sformatf("res_data or res_frame moved %0.2f ns after a res_clk edge", $realtime - res_edge_time));
    end
    res_change_time = $realtime;
  end

  // Outputs are judged only once the first reset has acted
  always @(posedge rst_n) begin
    receiver_armed = 1'b1;
  end

  always @(negedge rst_n) begin
    if (frame_byte_count != 0) begin
      frames_cut++;
      $display("%0.3f ns: frame cut by reset after %0d bytes", $realtime, frame_byte_count);
      if (!cut_allowed) begin
        report_error($sformatf("frame cut by reset after %0d bytes", frame_byte_count));
      end
      frame_byte_count = 0;
    end
  end

  always @(posedge res_clk or negedge res_clk) begin
    if (receiver_armed && rst_n) begin
      receive_edge();
    end
  end

  // A cut may end a high phase of res_clk after one clk period
  function automatic bit cut_edge();
    return cut_allowed && !res_clk && $realtime - res_edge_time > clk_period - 0.01 && $realtime - res_edge_time < clk_period + 0.01;
  endfunction

  function automatic void receive_edge();
    realtime high_time;
    if ($realtime - res_change_time < RES_SETUP_MIN && res_frame) begin
      report_error($sformatf("res_data or res_frame moved %0.2f ns before a res_clk edge", $realtime - res_change_time));
    end
    if ((frame_byte_count > 0 || step_bytes.size() > 0) && !cut_edge() && ($realtime - res_edge_time > 2.0 * clk_period + 0.01 || $realtime - res_edge_time < 2.0 * clk_period - 0.01)) begin
      report_error($sformatf("res_clk half period %0.3f ns inside a frame, expected two clk periods", $realtime - res_edge_time));
    end
    high_time = $realtime - res_edge_time;
    res_edge_time = $realtime;
    edge_in_frame = res_frame;
    if (res_frame && step_mode) begin
      if (step_bytes.size() == 0 && !res_clk) begin
        report_error("frame starts on a falling edge of res_clk");
      end
      if (step_bytes.size() == 16) begin
        report_error("more than 16 res_clk edges under res_frame");
      end
      step_bytes.push_back(res_data);
      if (!res_clk) begin
        step_last_high = high_time;
      end
    end else if (res_frame) begin
      if (frame_byte_count == 0 && !res_clk) begin
        report_error("frame starts on a falling edge of res_clk");
      end
      frame_bytes[frame_byte_count] = res_data;
      frame_byte_count++;
      if (frame_byte_count == 16) begin
        frame_byte_count = 0;
        accept_frame($realtime);
      end
    end else if (res_clk) begin
      report_error("res_clk rises outside a frame");
    end
  endfunction

  always @(negedge res_frame) begin
    if (rst_n && frame_byte_count != 0) begin
      frames_cut++;
      $display("%0.3f ns: frame cut after %0d bytes", $realtime, frame_byte_count);
      if (!cut_allowed) begin
        report_error($sformatf("frame cut after %0d bytes", frame_byte_count));
      end
      frame_byte_count = 0;
    end
  end

  function automatic void accept_frame(realtime last_edge);
    logic [127:0] frame;
    for (int i = 0; i < 16; i++) begin
      frame[8 * i +: 8] = frame_bytes[i];
    end
    frames_received++;
    $display("%0.3f ns: frame %0d %032h", last_edge, frames_received - 1, frame);
    if (frame_byte(frame, 0) !== 8'hA5) begin
      report_error($sformatf("frame marker 0x%02h", frame_byte(frame, 0)));
    end
    if (frame_byte(frame, 15) !== checksum(frame)) begin
      report_error($sformatf("frame checksum 0x%02h, expected 0x%02h", frame_byte(frame, 15), checksum(frame)));
    end
    if (case_mode) begin
      check_case_frame(frame, last_edge);
    end else begin
      if (!frames_allowed) begin
        report_error("frame where none may come");
      end
      frame_queue.push_back(frame);
      frame_time_queue.push_back(last_edge);
    end
  endfunction

  realtime last_frame_time = 0.0;

  task automatic wait_frame(output logic [127:0] frame, input int limit_cycles);
    int waited;
    waited = 0;
    while (frame_queue.size() == 0 && waited < limit_cycles) begin
      wait_cycles(16);
      waited += 16;
    end
    if (frame_queue.size() == 0) begin
      report_error($sformatf("no frame within %0d cycles", limit_cycles));
      frame = '0;
    end else begin
      frame = frame_queue.pop_front();
      last_frame_time = frame_time_queue.pop_front();
    end
  endtask

  // Check the fields that a built-in run can predict
  // A dropped count below 0 is not checked
  task automatic check_frame_fields(logic [127:0] frame, int sequence_number, logic [7:0] flags, logic [7:0] flag_mask, int dropped, string where);
    if (frame_byte(frame, 1) != 8'(sequence_number)) begin
      report_error($sformatf("%s: sequence %0d, expected %0d", where, frame_byte(frame, 1), sequence_number));
    end
    if ((frame_byte(frame, 2) & flag_mask) != (flags & flag_mask)) begin
      report_error($sformatf("%s: flags 0x%02h, expected 0x%02h under mask 0x%02h", where, frame_byte(frame, 2), flags, flag_mask));
    end
    if (dropped >= 0 && frame_byte(frame, 3) != 8'(dropped)) begin
      report_error($sformatf("%s: dropped count %0d, expected %0d", where, frame_byte(frame, 3), dropped));
    end
    if (!frame[2 * 8 + FLAG_REFINED] && frame[15 * 8 - 1 : 11 * 8] != '0) begin
      report_error($sformatf("%s: phase changes sent without a refined range", where));
    end
  endtask

  // ------------------------------------------------------------------
  // Cases from the model

  logic [63:0]  events [0:MAX_EVENTS-1];
  logic [15:0]  window [0:511];
  logic [127:0] expected_frames [0:MAX_FRAMES-1];
  logic [31:0]  expected_sweeps [0:MAX_FRAMES-1];
  longint       plan_start [0:MAX_EVENTS-1];
  int           event_count = 0;
  int           expected_count = 0;
  int           latency_min = 1 << 30;
  int           latency_max = 0;
  int           latency_spread_limit = 1;
  int           bist_cycles_max = -1;
  bit           bist_running = 1'b0;

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic longint sets_for(realtime duration);
    return longint'($rtoi($ceil(duration / ADC_PERIOD)));
  endfunction

  function automatic real transfer_time(int bits);
    return spi_period / 2.0 + real'(bits - 1) * spi_period + spi_tail;
  endfunction

  function automatic longint event_sets(logic [3:0] kind);
    longint gap;
    gap = sets_for(SPI_GAP) + 1;
    case (kind)
      4'd1:    return sets_for(transfer_time(24)) + 4;
      4'd2:    return sets_for(transfer_time(24)) + gap + sets_for(transfer_time(8 + 512 * 16)) + gap + sets_for(transfer_time(24)) + 8;
      4'd3:    return 3 * sets_for(transfer_time(24)) + 2 * gap + 8;
      4'd4:    return sets_for(RESET_LOW) + 4;
      default: return 0;
    endcase
  endfunction

  task automatic load_case();
    string folder;
    string names[5];
    folder = {"tests/cases/", case_name, "/"};
    names = '{"stream.hex", "window.hex", "events.hex", "frames.hex", "sweeps.hex"};
    foreach (names[i]) begin
      if (!file_exists({folder, names[i]})) begin
        report_error($sformatf("case file %s%s is missing", folder, names[i]));
        finish_run();
      end
    end
    for (int i = 0; i < MAX_SETS; i++) begin
      stream_words[i] = '1;
    end
    for (int i = 0; i < MAX_EVENTS; i++) begin
      events[i] = '1;
    end
    for (int i = 0; i < MAX_FRAMES; i++) begin
      expected_frames[i] = '1;
      expected_sweeps[i] = '1;
    end
    $readmemh({folder, "stream.hex"}, stream_words);
    $readmemh({folder, "window.hex"}, window);
    $readmemh({folder, "events.hex"}, events);
    $readmemh({folder, "frames.hex"}, expected_frames);
    $readmemh({folder, "sweeps.hex"}, expected_sweeps);

    // Find the end of the stream and of each list
    event_count = 0;
    while (event_count < MAX_EVENTS && events[event_count][63:60] != 4'd5) begin
      if (events[event_count] == '1) begin
        report_error("events.hex has no end-of-stream event");
        finish_run();
      end
      event_count++;
    end
    stream_length = longint'(events[event_count][59:32]);
    event_count++;
    if (stream_length < 1 || stream_length >= MAX_SETS || stream_words[int'(stream_length - 1)] == '1 || stream_words[int'(stream_length)] != '1) begin
      report_error($sformatf("stream.hex does not hold the %0d sets that the end event names", stream_length));
      finish_run();
    end
    expected_count = 0;
    while (expected_count < MAX_FRAMES && expected_frames[expected_count] != '1) begin
      expected_count++;
    end
    if (expected_sweeps[expected_count] != '1 || (expected_count > 0 && expected_sweeps[expected_count - 1] == '1)) begin
      report_error("frames.hex and sweeps.hex differ in length");
      finish_run();
    end
    $display("case %s: %0d sets, %0d events, %0d frames", case_name, stream_length, event_count, expected_count);
  endtask

  // Plan each event backwards from its deadline, then put set 0 late
  // enough that the earliest one fits after reset.
  task automatic plan_case();
    longint next_start;
    longint finish;
    longint earliest;
    longint gap;
    gap = sets_for(SPI_GAP) + 2;
    next_start = 64'h0FFF_FFFF_FFFF;
    earliest = 0;
    for (int k = event_count - 1; k >= 0; k--) begin
      if (events[k][63:60] == 4'd5) begin
        plan_start[k] = longint'(events[k][59:32]);
        continue;
      end
      finish = longint'(events[k][59:32]) - 4;
      if (next_start - gap < finish) begin
        finish = next_start - gap;
      end
      plan_start[k] = finish - event_sets(events[k][63:60]);
      next_start = plan_start[k];
      if (plan_start[k] < earliest) begin
        earliest = plan_start[k];
      end
    end
    stream_origin = 64 - earliest;
    $display("case %s: set 0 is adc_clk period %0d", case_name, stream_origin);
  endtask

  // Frame 0 of the workload case as the interface gives it, byte 0 first.
  // Byte 15 is typed in too, so that a model and cases that repeat a
  // mistake in the check byte cannot pass.
  localparam logic [7:0] EXAMPLE_FRAME [16] = '{8'hA5, 8'h00, 8'h00, 8'h00, 8'h9F, 8'h43, 8'h00, 8'h2E,
                                                8'h2D, 8'hFC, 8'h2C, 8'h00, 8'h00, 8'h00, 8'h00, 8'h55};
  bit example_checked = 1'b0;

  function automatic void check_example_frame(logic [127:0] frame);
    $display("workload frame 0 against the interface's example frame");
    for (int i = 0; i < 16; i++) begin
      if (frame_byte(frame, i) !== EXAMPLE_FRAME[i]) begin
        report_error($sformatf("workload frame 0 byte %0d: 0x%02h, the interface's example gives 0x%02h", i, frame_byte(frame, i), EXAMPLE_FRAME[i]));
      end
    end
    example_checked = 1'b1;
  endfunction

  function automatic void check_case_frame(logic [127:0] frame, realtime last_edge);
    int          index;
    logic [31:0] sweep;
    int          last_sample;
    int          latency;
    index = frames_received - 1;
    if (index >= expected_count) begin
      report_error($sformatf("frame %0d is one more than the case expects", index));
      return;
    end
    sweep = expected_sweeps[index];
    if (sweep[31]) begin
      if (frame[31:0] !== expected_frames[index][31:0]) begin
        report_error($sformatf("frame %0d bytes 0 to 3: %08h, expected %08h", index, frame[31:0], expected_frames[index][31:0]));
      end
    end else if (frame !== expected_frames[index]) begin
      report_error($sformatf("frame %0d: %032h, expected %032h", index, frame, expected_frames[index]));
      for (int i = 0; i < 16; i++) begin
        if (frame_byte(frame, i) !== frame_byte(expected_frames[index], i)) begin
          $display("  byte %0d: 0x%02h, expected 0x%02h", i, frame_byte(frame, i), frame_byte(expected_frames[index], i));
        end
      end
    end
    if (test_name == "workload" && index == 0) begin
      check_example_frame(frame);
    end
    last_sample = int'(sweep[27:0]);
    latency = $rtoi($ceil((last_edge - reference_time[last_sample]) / clk_period));
    $display("frame %0d: sweep ends at set %0d, %0.2f ns after a clk edge, latency %0d cycles", index, last_sample,
             reference_time[last_sample] - clk_period * $floor(reference_time[last_sample] / clk_period), latency);
    if (latency > LATENCY_LIMIT) begin
      report_error($sformatf("frame %0d: latency %0d cycles over %0d", index, latency, LATENCY_LIMIT));
    end
    if (latency < latency_min) begin
      latency_min = latency;
    end
    if (latency > latency_max) begin
      latency_max = latency;
    end
  endfunction

  // irq rises when BIST ends; time it from the end of the command's transfer
  realtime irq_rise_time = 0.0;

  always @(posedge irq) begin
    irq_rise_time = $realtime;
  end

  task automatic start_bist(output realtime command_end);
    if (irq !== 1'b0) begin
      report_error("irq high before the BIST command");
    end
    spi_write(REG_BIST_CMD, BIST_START);
    command_end = spi_end_time;
    bist_running = 1'b1;
  endtask

  task automatic finish_bist(realtime command_end);
    logic [15:0] value;
    int          cycles;
    spi_read(REG_STATUS, value);
    if (!value[2] && irq_rise_time < command_end) begin
      report_error($sformatf("STATUS 0x%04h does not show BIST running after the command", value));
    end
    while (irq_rise_time < command_end && $realtime - command_end < 3.0 * BIST_LIMIT * clk_period) begin
      wait_cycles(8);
    end
    if (irq_rise_time < command_end) begin
      report_error($sformatf("no BIST-done interrupt within %0d cycles", 3 * BIST_LIMIT));
    end else begin
      cycles = $rtoi($ceil((irq_rise_time - command_end) / clk_period));
      $display("BIST done %0d cycles after the command", cycles);
      if (cycles > BIST_LIMIT) begin
        report_error($sformatf("BIST took %0d cycles, over %0d", cycles, BIST_LIMIT));
      end
      if (cycles > bist_cycles_max) begin
        bist_cycles_max = cycles;
      end
    end
    expect_register(REG_BIST_STATUS, 16'h8000, "BIST_STATUS after BIST");
    expect_register_bits(REG_IRQ_FLAGS, 16'h0004, 16'h0004, "BIST-done flag");
    spi_write(REG_IRQ_FLAGS, 16'h0004);
    wait_cycles(8);
    if (irq !== 1'b0) begin
      report_error("irq stays high after the BIST-done flag is cleared");
    end
    bist_running = 1'b0;
  endtask

  task automatic run_event(int k);
    logic [3:0]  kind;
    logic [15:0] words[$];
    realtime     command_end;
    kind = events[k][63:60];
    case (kind)
      4'd1: begin
        spi_write(events[k][30:24], events[k][15:0]);
      end
      4'd2: begin
        spi_write(REG_WIN_ADDR, 16'h0000);
        for (int i = 0; i < 512; i++) begin
          words.push_back(window[i]);
        end
        spi_write_words(REG_WIN_DATA, words, spi_tail);
        spi_write(REG_CTRL, events[k][15:0]);
      end
      4'd3: begin
        spi_write(REG_IRQ_FLAGS, 16'h0004);
        spi_write(REG_IRQ_ENABLE, 16'h0004);
        start_bist(command_end);
        fork
          finish_bist(command_end);
        join_none
      end
      4'd4: begin
        spi_lock.get(1);
        pulse_reset(RESET_LOW);
        spi_lock.put(1);
      end
      default: begin
        report_error($sformatf("event %0d has unknown type %0d", k, kind));
      end
    endcase
  endtask

  task automatic run_case();
    logic [15:0] value;
    realtime     stream_end;
    realtime     deadline;
    load_case();
    plan_case();
    watchdog_ns = (real'(stream_origin + stream_length) * ADC_PERIOD) + 2.0 * LATENCY_LIMIT * clk_period + 1.0e5;
    power_up();

    // Run the events in order
    for (int k = 0; k < event_count; k++) begin
      if (events[k][63:60] == 4'd5) begin
        break;
      end
      while (bist_running) begin
        wait_cycles(16);
      end
      wait_until_set(plan_start[k]);
      $display("%0.3f ns: event %0d type %0d for set %0d starts at set %0d", $realtime, k, events[k][63:60], events[k][59:32], current_set());
      run_event(k);
      if (current_set() >= longint'(events[k][59:32])) begin
        report_error($sformatf("event %0d ends at set %0d, after its set %0d", k, current_set(), events[k][59:32]));
      end
    end
    wait_until_set(stream_length);
    stream_end = $realtime;
    $display("%0.3f ns: end of stream", $realtime);

    // Wait for the last frame
    deadline = stream_end + real'(LATENCY_LIMIT + 1000) * clk_period;
    while (frames_received < expected_count && $realtime < deadline) begin
      wait_cycles(64);
    end
    while (bist_running) begin
      wait_cycles(16);
    end
    wait_cycles(200);
    if (frames_received != expected_count) begin
      report_error($sformatf("%0d frames received, %0d expected", frames_received, expected_count));
    end
    if (frame_byte_count != 0) begin
      report_error("a frame is still being sent at the end");
    end
    if (bist_cycles_max >= 0) begin
      $display("FIGURE bist_cycles %0d", bist_cycles_max);
    end
    if (expected_count > 0) begin
      $display("latency %0d to %0d cycles over %0d frames", latency_min, latency_max, expected_count);
      if (latency_max - latency_min > latency_spread_limit) begin
        report_error($sformatf("latency spread %0d cycles, over %0d", latency_max - latency_min, latency_spread_limit));
      end
    end
  endtask

  // Status registers must agree with the frames and with each other
  task automatic check_case_registers();
    logic [15:0] flags;
    logic [15:0] enables;
    logic [15:0] control;
    logic [15:0] status;
    logic [15:0] sweeps;
    logic [15:0] range_low;
    logic [15:0] range_high;
    bit          had_reset;
    had_reset = 1'b0;
    for (int k = 0; k < event_count; k++) begin
      if (events[k][63:60] == 4'd4) begin
        had_reset = 1'b1;
      end
    end
    spi_read(REG_IRQ_FLAGS, flags);
    spi_read(REG_IRQ_ENABLE, enables);
    wait_cycles(8);
    if (irq !== |(flags[3:0] & enables[3:0])) begin
      report_error($sformatf("irq is %b with IRQ_FLAGS 0x%04h and IRQ_ENABLE 0x%04h", irq, flags, enables));
    end
    spi_read(REG_CTRL, control);
    spi_read(REG_STATUS, status);
    if (status[3] !== control[1] || status[2] !== 1'b0) begin
      report_error($sformatf("STATUS 0x%04h at the end with CTRL 0x%04h", status, control));
    end
    if (expected_count == 0 || had_reset) begin
      return;
    end
    check_value("IRQ_FLAGS frame-sent bit at the end", flags & 16'h0001, 16'h0001);
    spi_read(REG_RANGE_LOW, range_low);
    spi_read(REG_RANGE_HIGH, range_high);
    check_value("RANGE_LOW against the last frame", range_low, expected_frames[expected_count - 1][47:32]);
    check_value("RANGE_HIGH against the last frame", range_high, {8'h00, expected_frames[expected_count - 1][55:48]});
    spi_read(REG_SWEEPS, sweeps);
    if (sweeps < 16'd256 && sweeps <= 16'(expected_frames[expected_count - 1][15:8])) begin
      report_error($sformatf("SWEEPS reads %0d, below the last frame's sequence number %0d", sweeps, expected_frames[expected_count - 1][15:8]));
    end
  endtask

  // Sum of dropped counts over the expected frames
  function automatic int expected_drops();
    int sum;
    sum = 0;
    for (int i = 0; i < expected_count; i++) begin
      sum += int'(expected_frames[i][31:24]);
    end
    return sum;
  endfunction

  // ------------------------------------------------------------------
  // Runs on cases

  task automatic test_workload();
    logic [15:0] value;
    run_case();
    check_case_registers();
    spi_read(REG_FFT_CYCLES, value);
    $display("FIGURE fft_cycles %0d", value);
    if (value < FFT_BUTTERFLIES || value > FFT_LIMIT) begin
      report_error($sformatf("FFT_CYCLES %0d outside %0d to %0d", value, FFT_BUTTERFLIES, FFT_LIMIT));
    end
    spi_read(REG_DROPPED, value);
    $display("FIGURE dropped_sweeps %0d", value);
    if (value != 0) begin
      report_error($sformatf("%0d sweeps dropped in the workload", value));
    end
    if (expected_count > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end else begin
      report_error("the workload case expects no frames");
    end
    if (!example_checked) begin
      report_error("the interface's example frame was not checked");
    end
  endtask

  task automatic test_case_with_drops(bit drops_expected);
    logic [15:0] value;
    run_case();
    check_case_registers();
    spi_read(REG_DROPPED, value);
    $display("DROPPED reads %0d, frames report %0d", value, expected_drops());
    if (!drops_expected && value != 0) begin
      report_error($sformatf("DROPPED reads %0d where the case drops nothing", value));
    end
    if (drops_expected && (value == 0 || value < 16'(expected_drops()))) begin
      report_error($sformatf("DROPPED reads %0d, the frames report %0d drops", value, expected_drops()));
    end
  endtask

  // ------------------------------------------------------------------
  // Built-in runs

  task automatic load_window_ramp(int count);
    logic [15:0] words[$];
    spi_write(REG_WIN_ADDR, 16'h0000);
    for (int i = 0; i < count; i++) begin
      words.push_back(16'(16'h8000 + i * 64));
    end
    spi_write_words(REG_WIN_DATA, words, spi_tail);
  endtask

  task automatic test_registers();
    logic [15:0]  value;
    logic [15:0]  patterns[4];
    logic [15:0]  words[$];
    logic [6:0]   read_write[7];
    logic [6:0]   read_only[7];
    logic [6:0]   unused[6];
    logic [127:0] frame;

    $display("registers: reset values");
    check_reset_values("after reset");

    $display("registers: bits after the data");
    spi_read_extended(REG_ID, value, 16);
    check_value("ID with trailing bits", value, 16'hC05B);

    $display("registers: unused addresses");
    unused = '{7'h12, 7'h13, 7'h1F, 7'h40, 7'h55, 7'h7F};
    foreach (unused[i]) begin
      expect_register(unused[i], 16'h0000, "unused address");
      spi_write(unused[i], 16'hFFFF);
    end
    check_reset_values("after writes to unused addresses");

    $display("registers: read and write");
    read_write = '{REG_CTRL, REG_IRQ_ENABLE, REG_MIN_SWEEP, REG_RANGE_SCALE, REG_PHASE_SCALE, REG_TRACK_WINDOW, REG_WIN_ADDR};
    patterns = '{16'hFFFF, 16'h5A5A, 16'hA5A5, 16'h0000};
    foreach (read_write[i]) begin
      foreach (patterns[j]) begin
        spi_write(read_write[i], patterns[j]);
        expect_register(read_write[i], patterns[j] & write_mask(read_write[i]), "read back");
        if (read_write[i] == REG_CTRL && patterns[j] == 16'hFFFF) begin
          expect_register(REG_STATUS, 16'h0008, "STATUS with the window valid");
          if (irq !== 1'b0) begin
            report_error("irq high with no flag set");
          end
        end
      end
      spi_write(read_write[i], reset_value(read_write[i]));
    end
    check_reset_values("after restoring");

    $display("registers: read-only registers ignore writes");
    read_only = '{REG_ID, REG_STATUS, REG_BIST_STATUS, REG_SWEEPS, REG_RANGE_LOW, REG_RANGE_HIGH, REG_FFT_CYCLES};
    foreach (read_only[i]) begin
      spi_write(read_only[i], 16'hFFFF);
    end
    spi_write(REG_IRQ_FLAGS, 16'hFFFF);
    spi_write(REG_DROPPED, 16'hFFFF);
    check_reset_values("after writes to read-only registers");

    $display("registers: BIST_CMD ignores other values");
    spi_write(REG_IRQ_ENABLE, 16'h000F);
    patterns = '{16'hB156, 16'h0000, 16'hFFFF, 16'h57B1};
    foreach (patterns[j]) begin
      spi_write(REG_BIST_CMD, patterns[j]);
      expect_register(REG_STATUS, 16'h0000, "STATUS after a wrong BIST_CMD value");
    end
    expect_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after wrong BIST_CMD values");
    if (irq !== 1'b0) begin
      report_error("irq high after wrong BIST_CMD values");
    end
    spi_write(REG_IRQ_ENABLE, 16'h0000);

    $display("registers: window address");
    spi_write(REG_WIN_ADDR, 16'hFFFC);
    expect_register(REG_WIN_ADDR, 16'h01FC, "WIN_ADDR");
    words = '{16'h1111, 16'h2222, 16'h3333, 16'h4444, 16'h5555, 16'h6666};
    spi_write_words(REG_WIN_DATA, words, spi_tail);
    expect_register(REG_WIN_ADDR, 16'h0002, "WIN_ADDR after six words from 0x1FC");
    spi_write(REG_CTRL, 16'h0002);
    expect_register(REG_STATUS, 16'h0008, "STATUS with the window valid");
    spi_write(REG_WIN_DATA, 16'h7777);
    expect_register(REG_CTRL, 16'h0000, "CTRL after a WIN_DATA write");
    expect_register(REG_STATUS, 16'h0000, "STATUS after a WIN_DATA write");
    expect_register(REG_WIN_ADDR, 16'h0003, "WIN_ADDR after one more word");
    spi_write(REG_WIN_ADDR, 16'h0000);

    $display("registers: status, flags and counters from sweeps");
    spi_write(REG_MIN_SWEEP, 16'd64);
    spi_write(REG_CTRL, 16'h0001);

    // Sweep 1 ends short at the start of sweep 2
    pulse_sync(4);
    wait_sets(10);
    expect_register(REG_STATUS, 16'h0001, "STATUS in sweep 1");
    expect_register(REG_SWEEPS, 16'd1, "SWEEPS in sweep 1");
    pulse_sync(4);
    wait_sets(10);
    expect_register(REG_STATUS, 16'h0003, "STATUS in sweep 2 with the transform of sweep 1");
    expect_register(REG_IRQ_FLAGS, 16'h0008, "IRQ_FLAGS after a short sweep");
    expect_register(REG_SWEEPS, 16'd2, "SWEEPS in sweep 2");

    // Sweep 2 ends while the transform runs and is dropped; a ringing
    // edge inside MIN_SWEEP is ignored. Sweep 3 reaches 1,024 points
    // while the transform still runs and is dropped too.
    pulse_sync(4);
    wait_sets(10);
    pulse_sync(2);
    wait_sets(10);
    expect_register(REG_SWEEPS, 16'd3, "SWEEPS after an edge inside MIN_SWEEP");
    expect_register(REG_DROPPED, 16'd1, "DROPPED after one drop");
    expect_register_bits(REG_IRQ_FLAGS, 16'h0007, 16'h0002, "IRQ_FLAGS after a drop");

    frames_allowed = 1'b1;
    wait_frame(frame, 40000);
    check_frame_fields(frame, 0, 8'h0E, 8'hFF, 2, "frame of the short sweep 1");
    wait_cycles(100);
    expect_register(REG_STATUS, 16'h0000, "STATUS when idle");
    expect_register(REG_SWEEPS, 16'd3, "SWEEPS when idle");
    expect_register(REG_DROPPED, 16'd2, "DROPPED after sweeps 2 and 3");
    expect_register(REG_IRQ_FLAGS, 16'h000B, "IRQ_FLAGS after the frame");
    spi_read(REG_FFT_CYCLES, value);
    $display("FFT_CYCLES reads %0d", value);
    if (value < FFT_BUTTERFLIES || value > FFT_LIMIT) begin
      report_error($sformatf("FFT_CYCLES %0d outside %0d to %0d", value, FFT_BUTTERFLIES, FFT_LIMIT));
    end
    expect_register(REG_RANGE_LOW, {frame_byte(frame, 5), frame_byte(frame, 4)}, "RANGE_LOW against the frame");
    expect_register(REG_RANGE_HIGH, {8'h00, frame_byte(frame, 6)}, "RANGE_HIGH against the frame");

    // Clear flags and counter by writing ones; irq follows flag and enable
    if (irq !== 1'b0) begin
      report_error("irq high with no enable set");
    end
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    wait_cycles(8);
    if (irq !== 1'b1) begin
      report_error("irq low with the drop flag and its enable set");
    end
    spi_write(REG_IRQ_FLAGS, 16'h0002);
    wait_cycles(8);
    if (irq !== 1'b0) begin
      report_error("irq stays high after its flag is cleared");
    end
    expect_register(REG_IRQ_FLAGS, 16'h0009, "IRQ_FLAGS after clearing bit 1");
    spi_write(REG_IRQ_FLAGS, 16'h0000);
    expect_register(REG_IRQ_FLAGS, 16'h0009, "IRQ_FLAGS after writing zeros");
    spi_write(REG_IRQ_ENABLE, 16'h0008);
    wait_cycles(8);
    if (irq !== 1'b1) begin
      report_error("irq low with the short-sweep flag and its enable set");
    end
    spi_write(REG_IRQ_FLAGS, 16'h0009);
    expect_register(REG_IRQ_FLAGS, 16'h0000, "IRQ_FLAGS after clearing all");
    if (irq !== 1'b0) begin
      report_error("irq stays high after the flags are cleared");
    end
    spi_write(REG_DROPPED, 16'h0000);
    expect_register(REG_DROPPED, 16'd2, "DROPPED after writing zeros");
    spi_write(REG_DROPPED, 16'hFFFF);
    expect_register(REG_DROPPED, 16'd0, "DROPPED after writing ones");
    spi_write(REG_IRQ_ENABLE, 16'h0001);

    // Sweep 4 follows the drops and carries the previous-sweep-lost flag
    pulse_sync(4);
    wait_frame(frame, 40000);
    check_frame_fields(frame, 3, 8'h18, 8'hFF, 0, "frame of sweep 4 after drops");
    wait_cycles(40);
    if (irq !== 1'b1) begin
      report_error("irq low after a frame with its enable set");
    end
    expect_register(REG_IRQ_FLAGS, 16'h0001, "IRQ_FLAGS after a full sweep");
    expect_register(REG_DROPPED, 16'd0, "DROPPED after a full sweep");
    expect_register(REG_SWEEPS, 16'd4, "SWEEPS after sweep 4");
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] words[$];
    bit          bits[$];

    // Case 1: the last word lands though spi_cs_n rises half a period after its last bit
    $display("spi: chip select rises half a period after the last bit");
    for (int i = 0; i < 8; i++) begin
      #(real'(i) * 1.37);
      words = '{16'(16'h1000 + i * 16'h0111)};
      spi_write_words(REG_MIN_SWEEP, words, spi_period / 2.0);
      expect_register(REG_MIN_SWEEP, 16'(16'h1000 + i * 16'h0111), "MIN_SWEEP after a write with a short tail");
    end
    spi_write(REG_WIN_ADDR, 16'h0000);
    words = '{16'hAAAA, 16'h5555, 16'h1234};
    spi_write_words(REG_WIN_DATA, words, spi_period / 2.0);
    expect_register(REG_WIN_ADDR, 16'h0003, "WIN_ADDR after a burst with a short tail");

    $display("spi: burst to one register");
    words = '{16'h1111, 16'h2222, 16'h3333};
    spi_write_words(REG_MIN_SWEEP, words, spi_tail);
    expect_register(REG_MIN_SWEEP, 16'h3333, "MIN_SWEEP after a burst");

    $display("spi: writes one gap apart");
    spi_write(REG_RANGE_SCALE, 16'h0ABC);
    spi_write(REG_PHASE_SCALE, 16'hFEDC);
    spi_write(REG_TRACK_WINDOW, 16'h0123);
    expect_register(REG_RANGE_SCALE, 16'h0ABC, "RANGE_SCALE");
    expect_register(REG_PHASE_SCALE, 16'hFEDC, "PHASE_SCALE");
    expect_register(REG_TRACK_WINDOW, 16'h0123, "TRACK_WINDOW");

    // spi_cs_n high is the port's own reset; the next transfer follows at once
    $display("spi: chip select high inside a word");
    spi_write(REG_MIN_SWEEP, 16'h0800);
    bits = {};
    append_bits(bits, {9'd0, 1'b1, REG_MIN_SWEEP}, 8);
    append_bits(bits, 16'h4321, 16);
    spi_cut_transfer(bits, 17);
    spi_end_time = $realtime - SPI_GAP + spi_period;
    spi_write(REG_RANGE_SCALE, 16'h0777);
    expect_register(REG_MIN_SWEEP, 16'h0800, "MIN_SWEEP after a cut word");
    expect_register(REG_RANGE_SCALE, 16'h0777, "RANGE_SCALE written at once after a cut");

    bits = {};
    append_bits(bits, {9'd0, 1'b1, REG_BIST_CMD}, 8);
    append_bits(bits, BIST_START, 16);
    spi_cut_transfer(bits, 5);
    spi_end_time = $realtime - SPI_GAP + spi_period;
    expect_register(REG_ID, 16'hC05B, "ID read at once after a cut command");
    spi_cut_transfer(bits, 23);
    spi_end_time = $realtime - SPI_GAP + spi_period;
    expect_register(REG_STATUS, 16'h0000, "STATUS after a cut BIST command");

    bits = {};
    append_bits(bits, {9'd0, 1'b0, REG_ID}, 8);
    append_bits(bits, 16'h0000, 16);
    spi_cut_transfer(bits, 12);
    spi_end_time = $realtime - SPI_GAP + spi_period;
    expect_register(REG_ID, 16'hC05B, "ID read at once after a cut read");

    spi_write(REG_WIN_ADDR, 16'h0000);
    bits = {};
    append_bits(bits, {9'd0, 1'b1, REG_WIN_DATA}, 8);
    append_bits(bits, 16'h0101, 16);
    append_bits(bits, 16'h0202, 16);
    append_bits(bits, 16'h0303, 16);
    spi_cut_transfer(bits, 8 + 32 + 7);
    expect_register(REG_WIN_ADDR, 16'h0002, "WIN_ADDR after a burst cut in its third word");

    $display("spi: slow clock");
    spi_period = 400.0;
    spi_write(REG_TRACK_WINDOW, 16'h5AA5);
    expect_register(REG_TRACK_WINDOW, 16'h5AA5, "TRACK_WINDOW at 2.5 MHz");
    spi_period = 50.0;
    expect_register(REG_ID, 16'hC05B, "ID back at 20 MHz");
  endtask

  // Reset with spi_abort cutting any transfer in progress
  task automatic reset_with_cut(realtime low_time, bit with_chip_select);
    if (with_chip_select) begin
      spi_abort = 1'b1;
      spi_cs_n = 1'b1;
    end
    rst_n = 1'b0;
    fork
      check_pins_in_reset("reset");
    join_none
    #(low_time);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    spi_end_time = -1.0e9;
  endtask

  // Write a register with a reset landing at an offset from its last bit
  task automatic write_against_reset(realtime offset, logic [15:0] data);
    bit      mosi_bits[$];
    bit      miso_bits[$];
    realtime last_bit;
    spi_lock.get(1);
    spi_wait_allowed();
    append_bits(mosi_bits, {9'd0, 1'b1, REG_MIN_SWEEP}, 8);
    append_bits(mosi_bits, data, 16);
    last_bit = spi_period / 2.0 + 23.0 * spi_period;
    spi_abort = 1'b0;
    fork
      spi_shift(mosi_bits, miso_bits, spi_period / 2.0);
      begin
        #(last_bit + offset);
        reset_with_cut(RESET_LOW, 1'b0);
      end
    join
    spi_abort = 1'b0;
    spi_lock.put(1);
  endtask

  // Read a register with a reset landing at an offset from its command byte
  task automatic read_against_reset(realtime offset);
    bit      mosi_bits[$];
    bit      miso_bits[$];
    realtime command_end;
    spi_lock.get(1);
    spi_wait_allowed();
    append_bits(mosi_bits, {9'd0, 1'b0, REG_ID}, 8);
    append_bits(mosi_bits, 16'h0000, 16);
    append_bits(mosi_bits, 16'h0000, 8);
    command_end = spi_period / 2.0 + 7.0 * spi_period;
    spi_abort = 1'b0;
    fork
      spi_shift(mosi_bits, miso_bits, spi_period / 2.0);
      begin
        #(command_end + offset);
        reset_with_cut(RESET_LOW, 1'b1);
      end
    join
    spi_abort = 1'b0;
    spi_lock.put(1);
  endtask

  task automatic test_resets();
    logic [15:0]  value;
    logic [15:0]  words[$];
    logic [127:0] frame;
    int           cut_before;
    realtime      offset;
    bit           bits[$];

    // Case 6: sweep_sync is high from power-up through the release. The
    // ADC clock starts only after processing is enabled, so that the ADC
    // domain leaves reset while a start would be accepted.
    $display("resets: sweep_sync high through reset release");
    spi_write(REG_CTRL, 16'h0001);
    if (spi_start_time - reset_release_time > RESET_TO_SPI + 0.001) begin
      report_error("first access after reset was not at the first allowed moment");
    end
    expect_register(REG_CTRL, 16'h0001, "CTRL written at the first allowed moment");
    spi_write(REG_MIN_SWEEP, 16'd32);
    adc_running = 1'b1;
    wait_sets(50);
    expect_register(REG_SWEEPS, 16'd0, "SWEEPS with sweep_sync high since reset");
    expect_register(REG_STATUS, 16'h0000, "STATUS with sweep_sync high since reset");
    sync_level = 1'b0;
    wait_sets(10);
    sync_level = 1'b1;
    wait_sets(10);
    expect_register(REG_SWEEPS, 16'd1, "SWEEPS after the first real edge");
    expect_register(REG_STATUS, 16'h0001, "STATUS after the first real edge");
    sync_level = 1'b0;

    // R10: reset during a frame, sweeps and a coefficient burst whose bytes
    // would read as a BIST command if they were misframed
    $display("resets: reset in mid-traffic");
    spi_write(REG_IRQ_ENABLE, 16'h000F);
    frames_allowed = 1'b1;
    wait_sets(1200);
    pulse_sync(4);
    words = {};
    for (int i = 0; i < 32; i++) begin
      words.push_back(16'h8AB1);
      words.push_back(16'h578A);
      words.push_back(16'hB157);
    end
    cut_before = frames_cut;
    cut_allowed = 1'b1;
    fork
      spi_write_words(REG_WIN_DATA, words, spi_tail);
      begin
        @(posedge res_frame);
        repeat (5) @(posedge res_clk or negedge res_clk);
        $display("%0.3f ns: reset during a frame and a burst", $realtime);
        reset_with_cut(RESET_LOW, 1'b0);
      end
    join
    cut_allowed = 1'b0;
    frames_allowed = 1'b0;
    if (frames_cut != cut_before + 1) begin
      report_error("the frame in progress was not cut by reset");
    end
    check_reset_values("after reset in mid-traffic");

    // spi_cs_n alone in mid-traffic: a burst cut inside its third word,
    // and a write cut inside its word followed at once by a new transfer
    $display("resets: chip select high inside transfers in mid-traffic");
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_MIN_SWEEP, 16'd32);
    pulse_sync(4);
    wait_sets(100);
    bits = {};
    append_bits(bits, {9'd0, 1'b1, REG_WIN_DATA}, 8);
    for (int i = 0; i < 3; i++) begin
      append_bits(bits, 16'h8AB1, 16);
    end
    spi_cut_transfer(bits, 8 + 32 + 9);
    expect_register(REG_WIN_ADDR, 16'h0002, "WIN_ADDR after a burst cut in its third word");
    bits = {};
    append_bits(bits, {9'd0, 1'b1, REG_MIN_SWEEP}, 8);
    append_bits(bits, 16'h1111, 16);
    spi_cut_transfer(bits, 8 + 9);
    spi_end_time = $realtime - SPI_GAP + spi_period;
    spi_write(REG_TRACK_WINDOW, 16'h0321);
    expect_register(REG_TRACK_WINDOW, 16'h0321, "TRACK_WINDOW written at once after the cut");
    expect_register(REG_MIN_SWEEP, 16'd32, "MIN_SWEEP after a cut word");
    expect_register_bits(REG_STATUS, 16'h0005, 16'h0001, "STATUS after the cuts");

    // Reset at each phase of the SPI word's handover to clk
    $display("resets: reset at each phase of a register write");
    for (int k = 0; k < 26; k++) begin
      #(real'(k) * 1.37);
      offset = -spi_period / 2.0 + real'(k) * clk_period / 2.0;
      write_against_reset(offset, 16'(16'h0100 + k));
      words = '{16'(16'h2000 + k)};
      spi_write_words(REG_RANGE_SCALE, words, spi_tail);
      expect_register(REG_RANGE_SCALE, 16'(16'h2000 + k), $sformatf("RANGE_SCALE written first after reset at offset %0.2f ns", offset));
      expect_register(REG_MIN_SWEEP, 16'h0800, $sformatf("MIN_SWEEP after reset at offset %0.2f ns", offset));
      expect_register(REG_STATUS, 16'h0000, $sformatf("STATUS after reset at offset %0.2f ns", offset));
    end

    // Reset at each phase of a register read, with spi_cs_n rising in the same instant
    $display("resets: reset and chip select together at each phase of a register read");
    for (int k = 0; k < 24; k++) begin
      #(real'(k) * 1.37);
      offset = real'(k) * clk_period / 2.0;
      read_against_reset(offset);
      expect_register(REG_ID, 16'hC05B, $sformatf("ID read first after reset at offset %0.2f ns", offset));
      expect_register(REG_TRACK_WINDOW, 16'h0400, $sformatf("TRACK_WINDOW after reset at offset %0.2f ns", offset));
    end

    // Reset at each phase of the ADC set crossing into clk
    $display("resets: reset at each phase of an ADC set");
    for (int k = 0; k < 8; k++) begin
      @(posedge adc_clk);
      #(real'(k) * 2.5);
      reset_with_cut(RESET_LOW, 1'b0);
      spi_write(REG_CTRL, 16'h0001);
      spi_write(REG_MIN_SWEEP, 16'd32);
      expect_register(REG_SWEEPS, 16'd0, $sformatf("SWEEPS after reset at ADC offset %0.1f ns", real'(k) * 2.5));
      pulse_sync(4);
      wait_sets(10);
      expect_register(REG_SWEEPS, 16'd1, $sformatf("SWEEPS after the first edge, ADC offset %0.1f ns", real'(k) * 2.5));
    end

    // The last sweep above runs to its frame, the first after a reset
    frames_allowed = 1'b1;
    wait_frame(frame, 40000);
    check_frame_fields(frame, 0, 8'h08, 8'hFF, 0, "first frame after reset");
    frames_allowed = 1'b0;

    // Random start states
    for (int r = 0; r < 3; r++) begin
      $display("resets: reset from random state %0d", r);
      frames_allowed = 1'b1;
      cut_allowed = 1'b1;
      spi_write(REG_MIN_SWEEP, 16'($urandom_range(200, 16)));
      spi_write(REG_IRQ_ENABLE, 16'($urandom_range(15)));
      spi_write(REG_RANGE_SCALE, 16'($urandom));
      spi_write(REG_PHASE_SCALE, 16'($urandom));
      spi_write(REG_TRACK_WINDOW, 16'($urandom));
      spi_write(REG_WIN_ADDR, 16'($urandom));
      words = {};
      repeat ($urandom_range(8, 1)) begin
        words.push_back(16'($urandom));
      end
      spi_write_words(REG_WIN_DATA, words, spi_tail);
      spi_write(REG_CTRL, 16'($urandom_range(3)));
      for (int p = 0; p < 4; p++) begin
        wait_sets(int'($urandom_range(400, 20)));
        pulse_sync(int'($urandom_range(6, 1)));
      end
      wait_sets(int'($urandom_range(300)));
      #(real'($urandom_range(20000)) / 1000.0);
      reset_with_cut(RESET_LOW, 1'b0);
      frames_allowed = 1'b0;
      cut_allowed = 1'b0;
      frame_queue.delete();
      frame_time_queue.delete();
      check_reset_values($sformatf("after reset from random state %0d", r));
    end
  endtask

  // Sweeps 2,400 sets apart never overrun: a sweep fills in about 1,250
  // sets and its transform takes about 2,270.
  task automatic test_bist();
    logic [127:0] frame;
    realtime      command_end;
    realtime      frame_time;
    realtime      predicted;
    longint       start1;
    longint       start2;
    longint       start3;
    int           cut_before;

    $display("bist: frames with a valid window");
    load_window_ramp(16);
    spi_write(REG_MIN_SWEEP, 16'd64);
    spi_write(REG_CTRL, 16'h0003);
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    frames_allowed = 1'b1;
    start1 = adc_period;
    pulse_sync(4);
    wait_until_period(start1 + 2400);
    start2 = adc_period;
    pulse_sync(4);
    wait_frame(frame, 40000);
    frame_time = last_frame_time;
    check_frame_fields(frame, 0, 8'h00, 8'hFF, 0, "frame before BIST");

    // R8: BIST lands while sweep 3 fills and the frame of sweep 2 is sent
    $display("bist: BIST started mid-sweep");
    wait_until_period(start2 + 2900);
    start3 = adc_period;
    pulse_sync(4);
    predicted = frame_time + real'(start2 - start1) * ADC_PERIOD - 15.0 * 2.0 * clk_period;
    predicted = predicted + 100.0 - (spi_period / 2.0 + 23.0 * spi_period);
    if (predicted > $realtime) begin
      #(predicted - $realtime);
    end
    cut_before = frames_cut;
    cut_allowed = 1'b1;
    start_bist(command_end);
    wait_sets(200);
    pulse_sync(4);
    finish_bist(command_end);
    cut_allowed = 1'b0;
    $display("bist: %0d frame cut by BIST", frames_cut - cut_before);
    while (frame_queue.size() > 0) begin
      if (frame_time_queue[0] > command_end + 50.0 * clk_period) begin
        report_error($sformatf("frame %032h sent during BIST", frame_queue[0]));
      end
      void'(frame_queue.pop_front());
      void'(frame_time_queue.pop_front());
    end
    expect_register(REG_SWEEPS, 16'd3, "SWEEPS after an edge during BIST");
    expect_register(REG_CTRL, 16'h0001, "CTRL after BIST");
    expect_register(REG_STATUS, 16'h0000, "STATUS after BIST");

    // The first sweep after BIST gives the next frame, flagged window-invalid
    // until the window is loaded again
    $display("bist: frames after BIST");
    start1 = adc_period;
    pulse_sync(4);
    wait_sets(1400);
    load_window_ramp(16);
    spi_write(REG_CTRL, 16'h0003);
    wait_until_period(start1 + 2400);
    pulse_sync(4);
    wait_frame(frame, 40000);
    check_frame_fields(frame, 3, 8'h08, 8'hFF, 0, "first frame after BIST");
    wait_frame(frame, 40000);
    check_frame_fields(frame, 4, 8'h00, 8'hFF, 0, "frame after the window reload");
    if (bist_cycles_max >= 0) begin
      $display("FIGURE bist_cycles %0d", bist_cycles_max);
    end
  endtask

  // ------------------------------------------------------------------
  // Test mode with scan_en low

  localparam int TEST_SWEEP_CYCLES = 8000;
  localparam int TEST_SELECT_EDGES = 4;

  // Shift a write from the release of rst_n. In test mode clk is the SPI
  // clock and only rst_n ends a transfer, so the word is sent again and
  // again to keep the register as written.
  task automatic drive_test_transfer(input logic [6:0] address, input logic [15:0] data);
    bit bits[$];
    int edges;
    append_bits(bits, {9'd0, 1'b1, address}, 8);
    append_bits(bits, data, 16);
    spi_mosi = bits[0];
    edges = 0;
    forever begin
      @(posedge clk);
      edges++;
      #(SPI_MOSI_LAUNCH);
      if (edges == TEST_SELECT_EDGES) begin
        spi_cs_n = 1'b0;
      end
      spi_mosi = bits[edges < 24 ? edges : 8 + (edges - 8) % 16];
    end
  endtask

  // A sweep with no crossings has no points on either laser, so the
  // transform reads only zeros. Every bin ties, bin 1 wins without
  // interpolation, and the range is 256 * (64 + 64) / 256.
  function automatic logic [127:0] empty_sweep_frame(int sequence_number);
    logic [127:0] frame;
    frame = '0;
    frame[0 +: 8] = 8'hA5;
    frame[8 +: 8] = 8'(sequence_number);
    frame[16 +: 8] = (8'd1 << FLAG_SHORT_A) | (8'd1 << FLAG_SHORT_B) | (8'd1 << FLAG_WINDOW_INVALID);
    frame[32 +: 24] = 24'd128;
    frame[56 +: 16] = 16'd64;
    frame[72 +: 16] = 16'd64;
    frame[120 +: 8] = checksum(frame);
    return frame;
  endfunction

  task automatic test_in_test_mode();
    logic [127:0] frame;
    realtime      reset_start;

    // Release rst_n just after a rising edge, so the next edge takes the
    // first command bit
    $display("test_mode: enable processing over SPI on clk");
    @(posedge clk);
    rst_n = 1'b0;
    reset_start = $realtime;
    while ($realtime - reset_start < RESET_LOW) begin
      @(posedge clk);
    end
    #(SPI_MOSI_LAUNCH);
    rst_n = 1'b1;
    reset_release_time = $realtime;
    fork
      drive_test_transfer(REG_CTRL, 16'h0001);
    join_none

    // Each sweep ends at the next start, long after the transform of the
    // one before
    $display("test_mode: empty sweeps every %0d cycles", TEST_SWEEP_CYCLES);
    frames_allowed = 1'b1;
    fork
      forever begin
        wait_cycles(TEST_SWEEP_CYCLES - 4);
        sweep_sync = 1'b1;
        wait_cycles(4);
        sweep_sync = 1'b0;
      end
    join_none
    for (int n = 0; n < 2; n++) begin
      wait_frame(frame, 6 * TEST_SWEEP_CYCLES);
      if (frame !== empty_sweep_frame(n)) begin
        report_error($sformatf("test mode frame %032h, expected %032h", frame, empty_sweep_frame(n)));
      end
    end
    if (irq !== 1'b0) begin
      report_error("irq high with every interrupt disabled");
    end
  endtask

  // ------------------------------------------------------------------
  // Requests that meet in one clk cycle

  // A request lands a fixed number of clk edges after the last clk edge
  // before its final spi_sck edge, and a flag that it or the hardware
  // changes shows on irq. Both lags are measured here at the pins, so the
  // runs see the coincidence on a netlist as well as on the RTL.
  localparam int      MEET_FRAME_STEPS = 13;
  localparam int      MEET_DROP_STEPS  = 80;
  localparam realtime MEET_STEP        = 1.37;
  localparam realtime EDGE_MARGIN      = 0.25;

  int      clk_edges = 0;
  realtime clk_rise_time = 0.0;
  realtime clk_edge_period = 8.695;
  int      irq_change_edge[$];
  realtime irq_change_time[$];
  logic    irq_change_level[$];
  logic    irq_sampled = 1'b0;
  int      frame_start_edge = 0;
  realtime frame_start_time = 0.0;
  int      frame_starts = 0;
  int      frame_end_edge = 0;
  logic    frame_sampled = 1'b0;
  realtime sync_rise_time = 0.0;
  int      sync_rise_edge = 0;
  realtime sync_rise_clk_time = 0.0;
  int      request_lag = -1;

  // Count clk edges
  always @(posedge clk) begin
    if (clk_edges > 0) begin
      clk_edge_period = $realtime - clk_rise_time;
    end
    clk_edges++;
    clk_rise_time = $realtime;
  end

  // Note the clk edge on which irq and res_frame change
  always @(negedge clk) begin
    if (irq !== irq_sampled) begin
      irq_change_edge.push_back(clk_edges);
      irq_change_time.push_back(clk_rise_time);
      irq_change_level.push_back(irq);
      irq_sampled = irq;
    end
    if (res_frame !== frame_sampled) begin
      if (res_frame === 1'b1) begin
        frame_start_edge = clk_edges;
        frame_start_time = clk_rise_time;
        frame_starts++;
      end else begin
        frame_end_edge = clk_edges;
      end
      frame_sampled = res_frame;
    end
  end

  always @(posedge sweep_sync) begin
    sync_rise_time = $realtime;
    sync_rise_edge = clk_edges;
    sync_rise_clk_time = clk_rise_time;
  end

  function automatic void clear_irq_changes();
    irq_change_edge.delete();
    irq_change_time.delete();
    irq_change_level.delete();
  endfunction

  function automatic string irq_changes_text();
    string text;
    text = "";
    foreach (irq_change_edge[i]) begin
      text = {text, $sformatf(" %s@%0d", irq_change_level[i] ? "rise" : "fall", irq_change_edge[i])};
    end
    return text.len() > 0 ? text : " none";
  endfunction

  task automatic wait_edge(int edge_index);
    while (clk_edges <= edge_index) begin
      @(negedge clk);
    end
  endtask

  // Held transfer
  bit held_bits[$];
  bit held_miso[$];
  int held_next = 0;

  task automatic held_clock_bit(int index);
    held_miso.push_back(spi_miso);
    spi_sck = 1'b1;
    spi_last_edge_time = $realtime;
    #(SPI_MOSI_LAUNCH);
    spi_mosi = (index + 1 < held_bits.size()) ? held_bits[index + 1] : 1'b0;
    #(spi_period / 2.0 - SPI_MOSI_LAUNCH);
    spi_sck = 1'b0;
  endtask

  // Shift the bits before hold_index and stop with spi_sck low
  task automatic spi_hold(input bit mosi_bits[$], input int hold_index);
    spi_lock.get(1);
    spi_wait_allowed();
    held_bits = mosi_bits;
    held_miso = {};
    spi_start_time = $realtime;
    spi_cs_n = 1'b0;
    spi_mosi = held_bits[0];
    #(spi_period / 2.0);
    for (int i = 0; i < hold_index; i++) begin
      held_clock_bit(i);
      #(spi_period / 2.0);
    end
    held_next = hold_index;
  endtask

  // Raise the held edge at target, moved off any clk edge so that no
  // simulator can order the two either way, then finish the transfer.
  // Gives the number of clk edges before the held edge.
  task automatic spi_release(input realtime target, output int edges_before);
    realtime rise;
    if (target < $realtime) begin
      report_error($sformatf("held spi_sck edge due %0.3f ns before it could be placed", $realtime - target));
      target = $realtime;
    end
    if (target - 2.0 > $realtime) begin
      #(target - 2.0 - $realtime);
    end
    for (int k = 0; k < 3; k++) begin
      rise = clk_rise_time + real'(k) * clk_edge_period;
      if (rise > target - EDGE_MARGIN && rise < target + EDGE_MARGIN) begin
        target = rise + 1.6 * EDGE_MARGIN;
      end
    end
    if (target > $realtime) begin
      #(target - $realtime);
    end
    if ($realtime - clk_rise_time < 0.5 * EDGE_MARGIN) begin
      report_error("held spi_sck edge too close to a clk edge");
    end
    edges_before = clk_edges;
    for (int i = held_next; i < held_bits.size(); i++) begin
      held_clock_bit(i);
      if (i + 1 < held_bits.size()) begin
        #(spi_period / 2.0);
      end
    end
    if (spi_tail > spi_period / 2.0) begin
      #(spi_tail - spi_period / 2.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_end_time = $realtime;
    spi_lock.put(1);
  endtask

  function automatic logic [15:0] held_read_value();
    logic [15:0] value;
    for (int i = 0; i < 16; i++) begin
      value[15 - i] = held_miso[16 + i];
    end
    return value;
  endfunction

  task automatic wait_until_idle(string where);
    logic [15:0] status;
    int          polls;
    polls = 0;
    do begin
      wait_cycles(200);
      spi_read(REG_STATUS, status);
      polls++;
    end while ((status & 16'h0003) != 16'h0000 && polls < 100);
    if ((status & 16'h0003) != 16'h0000) begin
      report_error($sformatf("%s: STATUS 0x%04h, no idle", where, status));
    end
  endtask

  // Start a sweep every spacing sets, each ending with 1,024 points
  task automatic run_sweep_train(int count, int spacing);
    longint start;
    start = adc_period;
    for (int s = 0; s < count; s++) begin
      pulse_sync(4);
      wait_until_period(start + longint'(spacing) * longint'(s + 1));
    end
  endtask

  function automatic int step_class(int distance);
    return distance < 0 ? 0 : (distance == 0 ? 1 : 2);
  endfunction

  // A W1C clear of the frame-sent flag against the frame that sets it.
  // res_frame and the flag are both on clk, so the clear moves against the
  // set exactly with the held spi_sck edge.
  task automatic meet_flag_clear();
    bit          bits[$];
    int          frame_lag;
    int          edges_before;
    int          starts;
    int          limit;
    int          clear_edge;
    int          set_edge;
    int          distance;
    int          counts[3];
    int          expected_edge[$];
    logic        expected_level[$];
    logic        level_before;
    logic [15:0] value;
    realtime     offset;
    bit          match;

    $display("meet: frame-sent flag set against its W1C clear");
    watchdog_ns = $realtime + 2.0e6;
    spi_write(REG_MIN_SWEEP, 16'd64);
    spi_write(REG_IRQ_ENABLE, 16'h0001);
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    frames_allowed = 1'b1;
    append_bits(bits, {9'd0, 1'b1, REG_IRQ_FLAGS}, 8);
    append_bits(bits, 16'h0001, 16);
    fork
      run_sweep_train(MEET_FRAME_STEPS + 1, 2400);
    join_none

    // Measure the set alone: the flag is clear before the first frame
    clear_irq_changes();
    starts = frame_starts;
    limit = clk_edges + 20000;
    while (frame_starts == starts && clk_edges < limit) begin
      wait_cycles(16);
    end
    wait_cycles(80);
    if (frame_starts == starts || irq_change_edge.size() != 1 || irq_change_level[0] !== 1'b1) begin
      report_error($sformatf("meet: no single irq rise after the first frame (irq:%s)", irq_changes_text()));
      return;
    end
    frame_lag = irq_change_edge[0] - frame_start_edge;

    // Measure the clear alone, far from any frame
    clear_irq_changes();
    spi_hold(bits, 23);
    spi_release($realtime + 5.0, edges_before);
    wait_cycles(20);
    if (irq_change_edge.size() != 1 || irq_change_level[0] !== 1'b0) begin
      report_error($sformatf("meet: no single irq fall after a W1C clear (irq:%s)", irq_changes_text()));
      return;
    end
    request_lag = irq_change_edge[0] - edges_before;
    $display("meet: irq shows the frame-sent set %0d clk edges after res_frame rises, and a request %0d edges after the last clk edge before its final spi_sck edge",
             frame_lag, request_lag);

    // Move the clear across the set
    counts = '{0, 0, 0};
    for (int k = 0; k < MEET_FRAME_STEPS; k++) begin
      offset = -0.4 * clk_period + real'(k) * MEET_STEP;
      clear_irq_changes();
      spi_hold(bits, 23);
      level_before = irq;
      starts = frame_starts;
      limit = clk_edges + 12000;
      while (frame_starts == starts && clk_edges < limit) begin
        wait_cycles(1);
      end
      if (frame_starts == starts) begin
        report_error($sformatf("meet: no frame for step %0d", k));
        spi_release($realtime, edges_before);
        break;
      end
      set_edge = frame_start_edge + frame_lag;
      spi_release(frame_start_time + real'(frame_lag - request_lag) * clk_edge_period + offset, edges_before);
      clear_edge = edges_before + request_lag;
      distance = clear_edge - set_edge;
      wait_edge((clear_edge > set_edge ? clear_edge : set_edge) + 4);

      // Expect irq to follow the flag: a set wins over a clear of the same edge
      expected_edge = {};
      expected_level = {};
      if (level_before && distance < 0) begin
        expected_edge = {clear_edge, set_edge};
        expected_level = {1'b0, 1'b1};
      end else if (level_before && distance > 0) begin
        expected_edge = {clear_edge};
        expected_level = {1'b0};
      end else if (!level_before && distance > 0) begin
        expected_edge = {set_edge, clear_edge};
        expected_level = {1'b1, 1'b0};
      end else if (!level_before) begin
        expected_edge = {set_edge};
        expected_level = {1'b1};
      end
      match = irq_change_edge.size() == expected_edge.size();
      foreach (expected_edge[i]) begin
        if (match && (irq_change_edge[i] != expected_edge[i] || irq_change_level[i] !== expected_level[i])) begin
          match = 1'b0;
        end
      end
      spi_read(REG_IRQ_FLAGS, value);
      $display("meet: step %0d, clear %0d edges from the set, irq %b before, irq:%s, IRQ_FLAGS 0x%04h",
               k, distance, level_before, irq_changes_text(), value);
      if (!match) begin
        report_error($sformatf("meet: clear %0d edges from the frame-sent set, irq:%s", distance, irq_changes_text()));
      end
      check_value($sformatf("IRQ_FLAGS after a clear %0d edges from the frame-sent set", distance), value & 16'h0001,
                  distance <= 0 ? 16'h0001 : 16'h0000);
      counts[step_class(distance)]++;
    end
    $display("meet: frame-sent clears before, on and after the set: %0d, %0d, %0d", counts[0], counts[1], counts[2]);
    if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0) begin
      report_error("meet: the W1C clear never landed before, on and after the frame-sent set");
    end
    wait_until_idle("after the frame-sent steps");
    wait_cycles(1500);
    frame_queue.delete();
    frame_time_queue.delete();
  endtask

  // A DROPPED clear and a DROPPED read against the drop that counts.
  // The drop shows on irq through IRQ_FLAGS bit 1, which counts in the same
  // edge. Its delay from sweep_sync moves with the ADC phase, so each step
  // aims at the delay of the step before and the run goes on until every
  // order has been seen.
  task automatic meet_dropped();
    bit          clear_bits[$];
    bit          read_bits[$];
    int          counts[2][3];
    int          expected_count;
    int          edges_before;
    int          request_edge;
    int          drop_edge;
    int          distance;
    int          kind;
    int          sweeps_since_accept;
    bit          dropped;
    bit          covered;
    logic [15:0] value;
    logic [15:0] expected;
    realtime     drop_delay;
    realtime     offset;
    string       what;

    $display("meet: drops against DROPPED clears and reads");
    if (request_lag < 0) begin
      report_error("meet: request lag not measured");
      return;
    end
    wait_until_idle("before the drop steps");
    spi_write(REG_MIN_SWEEP, 16'd64);
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_IRQ_ENABLE, 16'h0002);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    spi_write(REG_DROPPED, 16'hFFFF);
    frames_allowed = 1'b1;
    append_bits(clear_bits, {9'd0, 1'b1, REG_DROPPED}, 8);
    append_bits(clear_bits, 16'hFFFF, 16);
    append_bits(read_bits, {9'd0, 1'b0, REG_DROPPED}, 8);
    append_bits(read_bits, 16'h0000, 8);
    append_bits(read_bits, 16'h0000, 16);

    // A short sweep is accepted and keeps the transform busy
    pulse_sync(4);
    wait_sets(300);
    clear_irq_changes();
    pulse_sync(4);
    wait_sets(200);
    if (irq_change_edge.size() != 0) begin
      report_error($sformatf("meet: irq moved when a sweep was accepted (irq:%s)", irq_changes_text()));
    end

    // A short sweep that is dropped sets the drop and short-sweep flags
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    wait_cycles(8);
    clear_irq_changes();
    pulse_sync(4);
    wait_sets(100);
    if (irq_change_edge.size() != 1 || irq_change_level[0] !== 1'b1) begin
      report_error($sformatf("meet: no single irq rise for a dropped sweep (irq:%s)", irq_changes_text()));
      return;
    end
    drop_delay = irq_change_time[0] - sync_rise_time;
    expect_register_bits(REG_IRQ_FLAGS, 16'h000E, 16'h000A, "IRQ_FLAGS after a short sweep is dropped");
    expect_register(REG_DROPPED, 16'd1, "DROPPED after a short sweep is dropped");
    expected_count = 1;
    $display("meet: irq shows a drop %0.1f ns after sweep_sync rises", drop_delay);

    // Move the request across the drop
    counts = '{'{0, 0, 0}, '{0, 0, 0}};
    covered = 1'b0;
    for (int step = 0; step < MEET_DROP_STEPS && !covered; step++) begin
      kind = step % 2;
      what = kind ? "read" : "clear";
      offset = -0.5 * clk_period + real'((step / 2) % 18) * MEET_STEP;
      spi_write(REG_IRQ_FLAGS, 16'h0002);
      wait_cycles(8);
      clear_irq_changes();
      spi_hold(kind ? read_bits : clear_bits, kind ? 7 : 23);
      fork
        pulse_sync(4);
      join_none
      @(posedge sweep_sync);
      sync_rise_time = $realtime;
      spi_release(sync_rise_time + drop_delay - real'(request_lag) * clk_edge_period + offset, edges_before);
      request_edge = edges_before + request_lag;
      wait_edge(request_edge + 4);
      while (irq_change_edge.size() == 0 && clk_edges < request_edge + 400) begin
        @(negedge clk);
      end
      dropped = irq_change_edge.size() > 0;
      if (dropped && (irq_change_edge.size() != 1 || irq_change_level[0] !== 1'b1)) begin
        report_error($sformatf("meet: irq for one drop:%s", irq_changes_text()));
      end
      drop_edge = dropped ? irq_change_edge[0] : 0;
      distance = request_edge - drop_edge;
      if (dropped) begin
        drop_delay = irq_change_time[0] - sync_rise_time;
      end

      // Expect a count to win over a clear of the same edge, and a read of
      // that edge to give the value from before the count
      if (kind == 0) begin
        expected = (dropped && distance <= 0) ? 16'd1 : 16'd0;
        spi_read(REG_DROPPED, value);
      end else begin
        expected = 16'(expected_count + ((dropped && distance > 0) ? 1 : 0));
        value = held_read_value();
      end
      if (dropped) begin
        $display("meet: step %0d, DROPPED %s %0d edges from the drop reads %0d", step, what, distance, value);
        check_value($sformatf("DROPPED %s %0d edges from the drop", what, distance), value, expected);
        counts[kind][step_class(distance)]++;
      end else begin
        $display("meet: step %0d, DROPPED %s with no drop reads %0d", step, what, value);
        check_value($sformatf("DROPPED %s with no drop", what), value, expected);
      end
      expected_count = kind ? expected_count + int'(dropped) : int'(expected);
      covered = 1'b1;
      foreach (counts[i, j]) begin
        if (counts[i][j] == 0) begin
          covered = 1'b0;
        end
      end
    end
    $display("meet: DROPPED clears before, on and after the drop: %0d, %0d, %0d; reads: %0d, %0d, %0d",
             counts[0][0], counts[0][1], counts[0][2], counts[1][0], counts[1][1], counts[1][2]);
    if (!covered) begin
      report_error($sformatf("meet: in %0d steps a DROPPED clear and read did not each land before, on and after a drop", MEET_DROP_STEPS));
    end
    wait_until_idle("after the drop steps");
    wait_cycles(1500);
    frame_queue.delete();
    frame_time_queue.delete();
    spi_write(REG_IRQ_ENABLE, 16'h0000);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
  endtask

  // ------------------------------------------------------------------
  // Interface points that the register table leaves to the text

  task automatic check_write_only_reads();
    $display("registers: reads of write-only registers");
    spi_write(REG_CTRL, 16'h0002);
    spi_write(REG_WIN_ADDR, 16'h0123);
    expect_register(REG_WIN_DATA, 16'h0000, "WIN_DATA read");
    expect_register(REG_BIST_CMD, 16'h0000, "BIST_CMD read");
    expect_register(REG_WIN_ADDR, 16'h0123, "WIN_ADDR after a WIN_DATA read");
    expect_register(REG_CTRL, 16'h0002, "CTRL after a WIN_DATA read");
    expect_register(REG_STATUS, 16'h0008, "STATUS after a BIST_CMD read");
    expect_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS after a BIST_CMD read");
    spi_write(REG_WIN_ADDR, 16'h0000);
    spi_write(REG_CTRL, 16'h0000);
  endtask

  // A DROPPED write clears the bits that are 1 in the word
  task automatic check_dropped_clear_bits();
    logic [15:0] count;
    $display("fast: DROPPED clears bit by bit");
    spi_read(REG_DROPPED, count);
    if (count == 16'd0) begin
      report_error("DROPPED is 0, so its clear cannot be checked");
    end
    spi_write(REG_DROPPED, 16'hAAAA);
    expect_register(REG_DROPPED, count & 16'h5555, "DROPPED after writing 0xAAAA");
    spi_write(REG_DROPPED, 16'h5555);
    expect_register(REG_DROPPED, 16'h0000, "DROPPED after writing 0x5555");
  endtask

  // Drops before BIST, and BIST stopping work, as the first frame after it
  // reports them. Sweeps of the tone source end by themselves after about
  // 1,250 sets, and a transform takes about 2,270 sets.
  task automatic test_bist_drops();
    logic [127:0] frame;
    logic [15:0]  dropped_before;
    logic [15:0]  sweeps_before;
    logic [15:0]  value;
    realtime      command_end;
    longint       edge_set;
    int           cut_before;
    int           starts;
    int           edges_before;
    bit           bits[$];

    wait_until_idle("before the BIST drop steps");
    wait_cycles(1500);
    frame_queue.delete();
    frame_time_queue.delete();
    frames_allowed = 1'b1;
    spi_write(REG_MIN_SWEEP, 16'd64);
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    spi_read(REG_DROPPED, dropped_before);

    // Accept W, drop V before W's frame, accept X and drop Y after W's
    // frame. BIST then stops X's transform and sweep Z.
    $display("bist: a drop after the last frame, then BIST with no frame in flight");
    spi_read(REG_SWEEPS, sweeps_before);
    pulse_sync(4);
    wait_sets(300);
    edge_set = adc_period;
    pulse_sync(4);
    wait_until_period(edge_set + 1300);
    pulse_sync(4);
    wait_until_period(edge_set + 2420);
    pulse_sync(4);
    wait_frame(frame, 4000);
    check_frame_fields(frame, int'(sweeps_before), 8'h0E, 8'h1F, 1, "frame of a short sweep before BIST");
    wait_until_period(edge_set + 2820);
    pulse_sync(4);
    wait_sets(20);
    expect_register(REG_DROPPED, dropped_before + 16'd2, "DROPPED before BIST");
    expect_register_bits(REG_IRQ_FLAGS, 16'h0002, 16'h0002, "drop flag before BIST");
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    start_bist(command_end);
    finish_bist(command_end);
    if (frame_queue.size() != 0) begin
      report_error("frame sent while BIST stopped the work");
      frame_queue.delete();
      frame_time_queue.delete();
    end
    expect_register(REG_DROPPED, dropped_before + 16'd2, "DROPPED after BIST stopped a transform and a sweep");
    expect_register_bits(REG_IRQ_FLAGS, 16'h0002, 16'h0000, "drop flag after BIST stopped a transform and a sweep");
    spi_read(REG_SWEEPS, sweeps_before);
    pulse_sync(4);
    wait_frame(frame, 40000);
    check_frame_fields(frame, int'(sweeps_before), 8'h18, 8'hFF, 1, "first frame after BIST, one drop before it");

    // Drop V2 and X2 before W2's frame, which BIST cuts
    $display("bist: drops before a frame that BIST cuts");
    wait_until_idle("before the cut frame");
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    spi_read(REG_DROPPED, dropped_before);
    pulse_sync(4);
    wait_sets(300);
    edge_set = adc_period;
    pulse_sync(4);
    wait_until_period(edge_set + 1000);
    pulse_sync(4);
    wait_until_period(edge_set + 1900);
    pulse_sync(4);
    wait_until_period(edge_set + 2300);
    if (irq !== 1'b0) begin
      report_error("irq high before the BIST command");
    end
    append_bits(bits, {9'd0, 1'b1, REG_BIST_CMD}, 8);
    append_bits(bits, BIST_START, 16);
    spi_hold(bits, 23);
    starts = frame_starts;
    while (frame_starts == starts && $realtime - spi_start_time < 20000.0) begin
      wait_cycles(1);
    end
    if (frame_starts == starts) begin
      report_error("no frame to cut with BIST");
    end
    cut_before = frames_cut;
    cut_allowed = 1'b1;
    spi_release(frame_start_time + 8.0 * clk_edge_period, edges_before);
    command_end = spi_end_time;
    bist_running = 1'b1;
    spi_write(REG_WIN_ADDR, 16'h0005);
    spi_write(REG_WIN_DATA, 16'h1234);
    expect_register(REG_WIN_ADDR, 16'h0005, "WIN_ADDR after a WIN_DATA write during BIST");
    finish_bist(command_end);
    cut_allowed = 1'b0;
    if (frames_cut != cut_before + 1) begin
      report_error("BIST did not cut the frame that reports the drops");
    end
    if (frame_queue.size() != 0) begin
      report_error("frame completed although BIST was started inside it");
      frame_queue.delete();
      frame_time_queue.delete();
    end
    expect_register(REG_DROPPED, dropped_before + 16'd2, "DROPPED after BIST cut the frame");
    spi_read(REG_SWEEPS, sweeps_before);
    pulse_sync(4);
    wait_frame(frame, 40000);
    check_frame_fields(frame, int'(sweeps_before), 8'h18, 8'hFF, 0, "first frame after BIST cut the frame that held the drops");
  endtask

  // ------------------------------------------------------------------
  // BIST at every clk cycle of a frame

  // Sweep A runs CUT_SWEEP_SETS sets of the tones from their first phase and
  // is ended by sweep B, whose references then stand still, so B never ends
  // and BIST stops it. Every step therefore sends the same frame but for its
  // sequence number. A starts on an adc_clk edge at a fixed phase of clk,
  // which keeps the frame on the same clk edge after B's sweep_sync edge.
  localparam int      CUT_SWEEP_SETS = 200;
  localparam realtime CUT_SYNC_PHASE = 3.0;
  localparam int      CUT_FIRST_STEP = -1;
  localparam int      CUT_LAST_STEP  = 34;
  localparam int      CUT_LAG_GUESS  = 8;
  localparam int      CUT_RETRIES    = 8;

  logic [127:0] cut_reference;
  int           cut_reference_offset = 0;
  int           cut_lag = CUT_LAG_GUESS;

  task automatic start_cut_sweeps();
    realtime phase;
    references_held = 1'b0;

    // Find an adc_clk edge nine periods ahead at the chosen phase
    do begin
      @(posedge adc_clk);
      #(1.0);
      phase = $realtime - 1.0 + 9.0 * ADC_PERIOD - clk_rise_time;
      phase = phase - clk_edge_period * $floor(phase / clk_edge_period);
    end while (phase < CUT_SYNC_PHASE || phase >= CUT_SYNC_PHASE + 1.0);

    // Restart the tones eight sets ahead of sweep A
    restart_tones();
    repeat (8) @(posedge adc_clk);
    #(1.0);
    sync_level = 1'b1;
    repeat (4) @(posedge adc_clk);
    #(1.0);
    sync_level = 1'b0;

    // Start sweep B and hold its references
    repeat (CUT_SWEEP_SETS - 4) @(posedge adc_clk);
    #(1.0);
    references_held = 1'b1;
    sync_level = 1'b1;
    repeat (4) @(posedge adc_clk);
    #(1.0);
    sync_level = 1'b0;
  endtask

  // Expected frame of a step, with its own sequence number
  function automatic logic [127:0] cut_frame(int sequence_number);
    logic [127:0] frame;
    frame = cut_reference;
    frame[8 +: 8] = 8'(sequence_number);
    frame[120 +: 8] = checksum(frame);
    return frame;
  endfunction

  // Run one step with BIST aimed at cycle target of the frame. Cycle 0 is
  // the clk edge that launches byte 0. The offset given back counts the clk
  // edges from the frame's first launch, or its predicted one if no frame
  // came, to the last clk edge before the command's final spi_sck edge.
  // BIST reaches the result port cut_lag edges after that edge.
  task automatic cut_step(input int target, output int offset, output bit seen, output int held, output bit frame_sent);
    bit          bits[$];
    int          starts;
    int          predicted_start;
    int          release_edge;
    int          edges_before;
    logic [15:0] flags;
    realtime     command_end;

    load_window_ramp(16);
    step_bytes.delete();
    step_last_high = 0.0;
    starts = frame_starts;
    start_cut_sweeps();
    predicted_start = sync_rise_edge + cut_reference_offset;

    // Release the command between two clk edges
    append_bits(bits, {9'd0, 1'b1, REG_BIST_CMD}, 8);
    append_bits(bits, BIST_START, 16);
    spi_hold(bits, 23);
    release_edge = predicted_start + target - cut_lag;
    spi_release(sync_rise_clk_time + (real'(release_edge - sync_rise_edge) + 0.5) * clk_edge_period, edges_before);
    if (edges_before != release_edge) begin
      report_error($sformatf("cut: BIST command released after clk edge %0d, aimed after %0d", edges_before, release_edge));
    end
    command_end = spi_end_time;
    bist_running = 1'b1;
    finish_bist(command_end);
    spi_read(REG_IRQ_FLAGS, flags);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    frame_sent = flags[IRQ_FRAME_SENT];

    seen = frame_starts != starts;
    held = seen ? frame_end_edge - frame_start_edge : 0;
    if (frame_starts - starts > 1) begin
      report_error($sformatf("cut: %0d frames in one step", frame_starts - starts));
    end
    if (seen && frame_start_edge != predicted_start) begin
      report_error($sformatf("cut: frame started %0d clk edges from its predicted edge", frame_start_edge - predicted_start));
    end
    offset = edges_before - (seen ? frame_start_edge : predicted_start);
  endtask

  // What a host sees when BIST arrives at cycle n of a frame. Byte j is
  // launched at cycle 2j and clocked by res_clk 1.5 cycles later. BIST
  // stops further launches, res_frame falls one cycle after it arrives,
  // and a high res_clk falls at once on the byte still on res_data. The
  // frame-sent flag is set one cycle after res_frame falls at cycle 32.
  function automatic void check_cut_step(int arrival, bit seen, int held, bit frame_sent, int sequence_number);
    logic [127:0] genuine;
    logic [7:0]   expected[$];
    int           edges;
    int           last_launched;
    bit           repeated;
    string        text;
    string        note;

    genuine = cut_frame(sequence_number);
    edges = arrival < 1 ? 0 : (arrival / 2 > 16 ? 16 : arrival / 2);
    last_launched = (arrival - 1) / 2 > 15 ? 15 : (arrival - 1) / 2;
    for (int i = 0; i < edges; i++) begin
      expected.push_back(frame_byte(genuine, i));
    end
    repeated = 1'b0;
    if (edges % 2 == 1) begin
      expected.push_back(frame_byte(genuine, last_launched));
      repeated = last_launched != edges;
    end

    text = seen ? $sformatf("res_frame high %0d cycles", held) : "no res_frame";
    text = {text, $sformatf(", %0d bytes", step_bytes.size())};
    foreach (step_bytes[i]) begin
      text = {text, $sformatf(" %02h", step_bytes[i])};
    end
    note = repeated ? ", the last a copy of the one before" : "";
    $display("cut: BIST at frame cycle %0d: %s%s, frame-sent flag %b", arrival, text, note, frame_sent);

    if (seen != (arrival >= 1)) begin
      report_error($sformatf("cut: BIST at frame cycle %0d, res_frame %s", arrival, seen ? "rose" : "never rose"));
    end
    if (seen && held != (arrival <= 32 ? arrival + 1 : 32)) begin
      report_error($sformatf("cut: BIST at frame cycle %0d, res_frame high %0d cycles, expected %0d", arrival, held, arrival <= 32 ? arrival + 1 : 32));
    end
    if (step_bytes.size() != expected.size()) begin
      report_error($sformatf("cut: BIST at frame cycle %0d, %0d res_clk edges under res_frame, expected %0d", arrival, step_bytes.size(), expected.size()));
    end else begin
      foreach (expected[i]) begin
        if (step_bytes[i] !== expected[i]) begin
          report_error($sformatf("cut: BIST at frame cycle %0d, byte %0d is 0x%02h, expected 0x%02h", arrival, i, step_bytes[i], expected[i]));
        end
      end
    end
    if (expected.size() > 0 && (step_last_high < (repeated ? 1.0 : 2.0) * clk_period - 0.01 || step_last_high > (repeated ? 1.0 : 2.0) * clk_period + 0.01)) begin
      report_error($sformatf("cut: BIST at frame cycle %0d, last high phase of res_clk %0.3f ns", arrival, step_last_high));
    end
    if (frame_sent != (arrival >= 34)) begin
      report_error($sformatf("cut: BIST at frame cycle %0d, frame-sent flag %b", arrival, frame_sent));
    end
  endfunction

  task automatic test_cut_frames();
    logic [15:0] value;
    realtime     command_end;
    bit          covered[34];
    int          targets[$];
    int          sequence_number;
    int          offset;
    int          held;
    int          arrival;
    int          early_steps;
    int          late_steps;
    int          steps;
    bit          seen;
    bit          frame_sent;
    bit          calibrated;

    // Stop whatever the case left running, then take the tones
    $display("cut: BIST at every clk cycle of a frame");
    watchdog_ns = $realtime + 1.2e7;
    spi_write(REG_IRQ_ENABLE, 16'h0004);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    start_bist(command_end);
    finish_bist(command_end);
    stream_length = 0;
    case_mode = 1'b0;
    frames_allowed = 1'b1;
    spi_write(REG_MIN_SWEEP, 16'd64);
    spi_write(REG_CTRL, 16'h0001);
    spi_write(REG_IRQ_FLAGS, 16'h000F);

    // Reference frame, sent whole
    load_window_ramp(16);
    spi_read(REG_SWEEPS, value);
    start_cut_sweeps();
    wait_frame(cut_reference, 20000);
    check_frame_fields(cut_reference, int'(value), 8'h0E, 8'hFF, 0, "cut: reference frame");
    cut_reference_offset = frame_start_edge - sync_rise_edge;
    $display("cut: reference frame %032h, first launch %0d clk edges after sweep B's sweep_sync edge", cut_reference, cut_reference_offset);
    expect_register_bits(REG_IRQ_FLAGS, 16'h0001, 16'h0001, "cut: frame-sent flag after the reference frame");
    start_bist(command_end);
    finish_bist(command_end);
    spi_write(REG_IRQ_FLAGS, 16'h000F);
    sequence_number = int'(value) + 2;
    step_mode = 1'b1;
    cut_allowed = 1'b1;
    steps = 0;
    early_steps = 0;
    late_steps = 0;

    // Measure the lag on a cut in the middle of the frame
    calibrated = 1'b0;
    for (int attempt = 0; attempt < 4 && !calibrated; attempt++) begin
      cut_step(16, offset, seen, held, frame_sent);
      steps++;
      if (seen && held >= 2 && held <= 31) begin
        cut_lag = held - 1 - offset;
        calibrated = 1'b1;
        $display("cut: BIST reaches the result port %0d clk edges after the last one before its final spi_sck edge", cut_lag);
        check_cut_step(held - 1, seen, held, frame_sent, sequence_number);
        covered[held - 1] = 1'b1;
      end else begin
        cut_lag = cut_lag + (seen ? 12 : -12);
      end
      sequence_number += 2;
    end
    if (!calibrated) begin
      report_error("cut: no BIST command landed inside a frame");
      return;
    end

    // Step through the frame, then fill any cycle that a step missed
    for (int target = CUT_FIRST_STEP; target <= CUT_LAST_STEP; target++) begin
      if (target < 1 || target > 33 || !covered[target]) begin
        targets.push_back(target);
      end
    end
    while (targets.size() > 0) begin
      cut_step(targets.pop_front(), offset, seen, held, frame_sent);
      steps++;
      arrival = offset + cut_lag;
      check_cut_step(arrival, seen, held, frame_sent, sequence_number);
      sequence_number += 2;
      if (arrival < 1) begin
        early_steps++;
      end else if (arrival > 33) begin
        late_steps++;
      end else begin
        covered[arrival] = 1'b1;
      end
      if (targets.size() == 0 && steps < CUT_LAST_STEP - CUT_FIRST_STEP + 1 + CUT_RETRIES) begin
        for (int n = 1; n <= 33; n++) begin
          if (!covered[n]) begin
            targets.push_back(n);
            break;
          end
        end
      end
    end
    step_mode = 1'b0;
    cut_allowed = 1'b0;
    step_bytes.delete();

    $display("cut: %0d steps, %0d before the first launch, %0d after the frame", steps, early_steps, late_steps);
    for (int n = 1; n <= 33; n++) begin
      if (!covered[n]) begin
        report_error($sformatf("cut: no step had BIST arrive at frame cycle %0d", n));
      end
    end
    if (early_steps == 0 || late_steps == 0) begin
      report_error("cut: no step had BIST arrive before the frame, or none after it");
    end
  endtask

  // ------------------------------------------------------------------
  // Watchdog

  task automatic run_watchdog();
    while ($realtime < watchdog_ns) begin
      #(10000.0);
    end
    report_error($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Main

  initial begin
    real period;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "registers";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = test_name;
      if (test_name == "bist_case") begin
        case_name = "bist";
      end
      if (test_name == "reset_case") begin
        case_name = "reset";
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_period = period;
    end
    void'($urandom(seed));
    adc_phase = 1.0 + real'($urandom_range(17000)) / 1000.0;
    $display("run %s: clk %0.3f ns, adc_clk phase %0.3f ns, seed %0d", test_name, clk_period, adc_phase, seed);

    case (test_name)
      "workload", "short", "fast", "jitter", "reload", "bist_case", "reset_case": case_mode = 1'b1;
      default: case_mode = 1'b0;
    endcase
    if (test_name == "jitter") begin
      adc_jitter = 0.4;
      latency_spread_limit = 2;
    end
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      adc_running = 1'b0;
      watchdog_ns = 1.5e5 * clk_period;
    end
    if (test_name == "resets") begin
      sync_level = 1'b1;
      sweep_sync = 1'b1;
      adc_held_in_reset = 1'b1;
    end

    fork
      run_core_clock();
      run_adc_clock();
      run_adc_driver();
      run_watchdog();
    join_none

    if (case_mode) begin
      case (test_name)
        "workload": test_workload();
        "fast": begin
          test_case_with_drops(1'b1);
          check_dropped_clear_bits();
        end
        "bist_case": begin
          test_case_with_drops(1'b0);
          test_cut_frames();
        end
        default:    test_case_with_drops(1'b0);
      endcase
    end else begin
      power_up();
      case (test_name)
        "registers": begin
          test_registers();
          check_write_only_reads();
          meet_flag_clear();
          meet_dropped();
        end
        "spi":       test_spi();
        "resets":    test_resets();
        "bist": begin
          test_bist();
          test_bist_drops();
        end
        "test_mode": test_in_test_mode();
        default:     report_error($sformatf("unknown run %s", test_name));
      endcase
      wait_cycles(100);
      if (frame_byte_count != 0) begin
        report_error("a frame is still being sent at the end");
      end
    end
    finish_run();
  end

endmodule
