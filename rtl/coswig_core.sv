// Coswig-DSP core
module coswig_core #(
  parameter int TAPS = 2
) (
  input  logic [23:0] adc_data,
  input  logic        adc_clk,
  input  logic        sweep_sync,
  output logic [7:0]  res_data,
  output logic        res_clk,
  output logic        res_frame,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Clocks and resets
  logic adc_clock;
  logic spi_clock;
  logic core_rst_n;
  logic adc_rst_n;

  // Sample stream
  logic        sample_valid;
  logic        sample_start;
  logic [11:0] sample_beat_a;
  logic [11:0] sample_beat_b;
  logic [11:0] sample_ref_a;
  logic [11:0] sample_ref_b;

  // Points
  logic        point_valid;
  logic        point_laser;
  logic [9:0]  point_index;
  logic [15:0] point_value;
  logic        sweep_begin;
  logic        sweep_end;
  logic [10:0] sweep_count_a;
  logic [10:0] sweep_count_b;
  logic [15:0] sweep_offset_a;
  logic [15:0] sweep_offset_b;
  logic        sweep_active;

  // Fill port
  logic        fill_write;
  logic        fill_laser;
  logic [9:0]  fill_index;
  logic [15:0] fill_value;
  logic        fill_begin;
  logic        fill_end;
  logic [10:0] fill_count_a;
  logic [10:0] fill_count_b;
  logic [15:0] fill_offset_a;
  logic [15:0] fill_offset_b;
  logic        fill_window_valid;

  // Readout
  logic        readout_start;
  logic [10:0] readout_count_a;
  logic [10:0] readout_count_b;
  logic [15:0] readout_offset_a;
  logic [15:0] readout_offset_b;
  logic        readout_window_valid;
  logic        readout_previous_lost;
  logic [7:0]  readout_sequence;
  logic        readout_read;
  logic [1:0]  readout_bank_enable;
  logic [8:0]  readout_address0;
  logic [8:0]  readout_address1;
  logic [31:0] readout_data0;
  logic [31:0] readout_data1;
  logic        readout_done;
  logic        fft_busy;
  logic        sweep_dropped;

  // Peaks
  logic        peak_valid;
  logic [8:0]  peak_bin_a;
  logic [8:0]  peak_bin_b;
  logic [15:0] peak_position_a;
  logic [15:0] peak_position_b;
  logic [16:0] peak_value_a_re;
  logic [16:0] peak_value_a_im;
  logic [16:0] peak_value_b_re;
  logic [16:0] peak_value_b_im;
  logic [16:0] previous_value_a_re;
  logic [16:0] previous_value_a_im;
  logic [16:0] previous_value_b_re;
  logic [16:0] previous_value_b_im;
  logic [10:0] peak_count_a;
  logic [10:0] peak_count_b;
  logic [15:0] peak_offset_a;
  logic [15:0] peak_offset_b;
  logic        peak_window_valid;
  logic        peak_previous_lost;
  logic [7:0]  peak_sequence;
  logic [8:0]  previous_bin_a;
  logic [8:0]  previous_bin_b;

  // Frames
  logic         frame_valid;
  logic [127:0] frame_bytes;
  logic [23:0]  reported_range;
  logic         frame_sent;

  // Registers
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        coef_write;
  logic [8:0]  coef_address;
  logic [15:0] coef_data;
  logic        processing_enable;
  logic        window_valid;
  logic [15:0] min_sweep;
  logic [15:0] range_scale;
  logic [15:0] phase_scale;
  logic [15:0] track_window;

  // BIST
  logic         bist_start;
  logic         bist_active;
  logic         bist_enable;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_address;
  logic [31:0]  bist_data;
  logic [31:0]  bist_mask;
  logic [255:0] buffer_read_data;
  logic [15:0]  window_read_data;
  logic         bist_done;
  logic         bist_fail;
  logic [8:0]   bist_fail_mask;

  // Scan insertion replaces these ties with the chain outputs.
  assign scan_out = 4'd0;

  clock_reset u_clocks (
    .clk_pad    (clk),
    .adc_clk_pad(adc_clk),
    .spi_sck_pad(spi_sck),
    .rst_n_pad  (rst_n),
    .test_mode  (test_mode),
    .adc_clock  (adc_clock),
    .spi_clock  (spi_clock),
    .core_rst_n (core_rst_n),
    .adc_rst_n  (adc_rst_n)
  );

  adc_capture u_adc (
    .adc_clock    (adc_clock),
    .adc_rst_n    (adc_rst_n),
    .adc_data     (adc_data),
    .sweep_sync   (sweep_sync),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_valid (sample_valid),
    .sample_start (sample_start),
    .sample_beat_a(sample_beat_a),
    .sample_beat_b(sample_beat_b),
    .sample_ref_a (sample_ref_a),
    .sample_ref_b (sample_ref_b)
  );

  resampler #(
    .TAPS(TAPS)
  ) u_resampler (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .sample_valid     (sample_valid),
    .sample_start     (sample_start),
    .sample_beat_a    (sample_beat_a),
    .sample_beat_b    (sample_beat_b),
    .sample_ref_a     (sample_ref_a),
    .sample_ref_b     (sample_ref_b),
    .processing_enable(processing_enable),
    .min_sweep        (min_sweep),
    .point_valid      (point_valid),
    .point_laser      (point_laser),
    .point_index      (point_index),
    .point_value      (point_value),
    .sweep_begin      (sweep_begin),
    .sweep_end        (sweep_end),
    .sweep_count_a    (sweep_count_a),
    .sweep_count_b    (sweep_count_b),
    .sweep_offset_a   (sweep_offset_a),
    .sweep_offset_b   (sweep_offset_b),
    .sweep_active     (sweep_active)
  );

  window_stage u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_active      (bist_active),
    .point_valid      (point_valid),
    .point_laser      (point_laser),
    .point_index      (point_index),
    .point_value      (point_value),
    .sweep_begin      (sweep_begin),
    .sweep_end        (sweep_end),
    .sweep_count_a    (sweep_count_a),
    .sweep_count_b    (sweep_count_b),
    .sweep_offset_a   (sweep_offset_a),
    .sweep_offset_b   (sweep_offset_b),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_data        (coef_data),
    .coef_pending     (),
    .window_valid     (window_valid),
    .fill_write       (fill_write),
    .fill_laser       (fill_laser),
    .fill_index       (fill_index),
    .fill_value       (fill_value),
    .fill_begin       (fill_begin),
    .fill_end         (fill_end),
    .fill_count_a     (fill_count_a),
    .fill_count_b     (fill_count_b),
    .fill_offset_a    (fill_offset_a),
    .fill_offset_b    (fill_offset_b),
    .fill_window_valid(fill_window_valid),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_address     (bist_address),
    .bist_data        (bist_data[15:0]),
    .bist_mask        (bist_mask[15:0]),
    .bist_read_data   (window_read_data)
  );

  fft_engine u_fft (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .fill_write           (fill_write),
    .fill_laser           (fill_laser),
    .fill_index           (fill_index),
    .fill_value           (fill_value),
    .fill_begin           (fill_begin),
    .fill_end             (fill_end),
    .fill_count_a         (fill_count_a),
    .fill_count_b         (fill_count_b),
    .fill_offset_a        (fill_offset_a),
    .fill_offset_b        (fill_offset_b),
    .fill_window_valid    (fill_window_valid),
    .readout_start        (readout_start),
    .readout_count_a      (readout_count_a),
    .readout_count_b      (readout_count_b),
    .readout_offset_a     (readout_offset_a),
    .readout_offset_b     (readout_offset_b),
    .readout_window_valid (readout_window_valid),
    .readout_previous_lost(readout_previous_lost),
    .readout_sequence     (readout_sequence),
    .readout_read         (readout_read),
    .readout_bank_enable  (readout_bank_enable),
    .readout_address0     (readout_address0),
    .readout_address1     (readout_address1),
    .readout_data0        (readout_data0),
    .readout_data1        (readout_data1),
    .readout_done         (readout_done),
    .fft_busy             (fft_busy),
    .sweep_dropped        (sweep_dropped),
    .bist_active          (bist_active),
    .bist_enable          (bist_enable),
    .bist_men             (bist_men),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_address         (bist_address),
    .bist_data            (bist_data),
    .bist_mask            (bist_mask),
    .bist_read_data       (buffer_read_data)
  );

  peak_finder u_peak (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .bist_active          (bist_active),
    .readout_start        (readout_start),
    .readout_count_a      (readout_count_a),
    .readout_count_b      (readout_count_b),
    .readout_offset_a     (readout_offset_a),
    .readout_offset_b     (readout_offset_b),
    .readout_window_valid (readout_window_valid),
    .readout_previous_lost(readout_previous_lost),
    .readout_sequence     (readout_sequence),
    .readout_read         (readout_read),
    .readout_bank_enable  (readout_bank_enable),
    .readout_address0     (readout_address0),
    .readout_address1     (readout_address1),
    .readout_data0        (readout_data0),
    .readout_data1        (readout_data1),
    .readout_done         (readout_done),
    .previous_bin_a       (previous_bin_a),
    .previous_bin_b       (previous_bin_b),
    .peak_valid           (peak_valid),
    .peak_bin_a           (peak_bin_a),
    .peak_bin_b           (peak_bin_b),
    .peak_position_a      (peak_position_a),
    .peak_position_b      (peak_position_b),
    .peak_value_a_re      (peak_value_a_re),
    .peak_value_a_im      (peak_value_a_im),
    .peak_value_b_re      (peak_value_b_re),
    .peak_value_b_im      (peak_value_b_im),
    .previous_value_a_re  (previous_value_a_re),
    .previous_value_a_im  (previous_value_a_im),
    .previous_value_b_re  (previous_value_b_re),
    .previous_value_b_im  (previous_value_b_im),
    .peak_count_a         (peak_count_a),
    .peak_count_b         (peak_count_b),
    .peak_offset_a        (peak_offset_a),
    .peak_offset_b        (peak_offset_b),
    .peak_window_valid    (peak_window_valid),
    .peak_previous_lost   (peak_previous_lost),
    .peak_sequence        (peak_sequence)
  );

  range_tracker u_range (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bist_active        (bist_active),
    .peak_valid         (peak_valid),
    .peak_bin_a         (peak_bin_a),
    .peak_bin_b         (peak_bin_b),
    .peak_position_a    (peak_position_a),
    .peak_position_b    (peak_position_b),
    .peak_value_a_re    (peak_value_a_re),
    .peak_value_a_im    (peak_value_a_im),
    .peak_value_b_re    (peak_value_b_re),
    .peak_value_b_im    (peak_value_b_im),
    .previous_value_a_re(previous_value_a_re),
    .previous_value_a_im(previous_value_a_im),
    .previous_value_b_re(previous_value_b_re),
    .previous_value_b_im(previous_value_b_im),
    .peak_count_a       (peak_count_a),
    .peak_count_b       (peak_count_b),
    .peak_offset_a      (peak_offset_a),
    .peak_offset_b      (peak_offset_b),
    .peak_window_valid  (peak_window_valid),
    .peak_previous_lost (peak_previous_lost),
    .peak_sequence      (peak_sequence),
    .previous_bin_a     (previous_bin_a),
    .previous_bin_b     (previous_bin_b),
    .range_scale        (range_scale),
    .phase_scale        (phase_scale),
    .track_window       (track_window),
    .sweep_dropped      (sweep_dropped),
    .frame_valid        (frame_valid),
    .frame_bytes        (frame_bytes),
    .reported_range     (reported_range)
  );

  result_port u_result (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .bist_active(bist_active),
    .frame_valid(frame_valid),
    .frame_bytes(frame_bytes),
    .frame_sent (frame_sent),
    .res_data   (res_data),
    .res_clk    (res_clk),
    .res_frame  (res_frame)
  );

  spi_port u_spi (
    .spi_clock     (spi_clock),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  register_file u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .sweep_active     (sweep_active),
    .sweep_begin      (sweep_begin),
    .sweep_end        (sweep_end),
    .sweep_count_a    (sweep_count_a),
    .sweep_count_b    (sweep_count_b),
    .fft_busy         (fft_busy),
    .sweep_dropped    (sweep_dropped),
    .frame_sent       (frame_sent),
    .range_valid      (frame_valid),
    .range_value      (reported_range),
    .bist_active      (bist_active),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_mask   (bist_fail_mask),
    .bist_start       (bist_start),
    .coef_write       (coef_write),
    .coef_address     (coef_address),
    .coef_data        (coef_data),
    .processing_enable(processing_enable),
    .window_valid     (window_valid),
    .min_sweep        (min_sweep),
    .range_scale      (range_scale),
    .phase_scale      (phase_scale),
    .track_window     (track_window),
    .irq              (irq)
  );

  mbist u_mbist (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .bist_start    (bist_start),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_mask     (bist_mask),
    .bist_read_data({window_read_data, buffer_read_data}),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_fail_mask(bist_fail_mask)
  );

endmodule
