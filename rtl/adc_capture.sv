// ADC capture
module adc_capture (
  input  logic        adc_clock,
  input  logic        adc_rst_n,
  input  logic [23:0] adc_data,
  input  logic        sweep_sync,
  input  logic        clk,
  input  logic        rst_n,
  output logic        sample_valid,
  output logic        sample_start,
  output logic [11:0] sample_beat_a,
  output logic [11:0] sample_beat_b,
  output logic [11:0] sample_ref_a,
  output logic [11:0] sample_ref_b
);

  logic [23:0] beat_fall_q;
  logic [23:0] beat_q;
  logic [23:0] reference_q;
  logic        sweep_sync_synced;
  logic        sweep_history_q;
  logic        capture_valid_q;
  logic [48:0] write_data;
  logic [48:0] read_data;
  logic        read_empty;
  logic        read_enable;

  // Capture each launch on the opposite edge
  always_ff @(negedge adc_clock) begin
    beat_fall_q <= adc_data;
  end

  always_ff @(posedge adc_clock) begin
    reference_q <= adc_data;
    beat_q <= beat_fall_q;
  end

  // Tag rising edges of sweep_sync. All three flops reset to 1, so a
  // sweep_sync that is high when reset ends starts nothing.
  sync_cell #(
    .RESET_VALUE(1'b1)
  ) u_sweep_sync (
    .clk     (adc_clock),
    .rst_n   (adc_rst_n),
    .data_in (sweep_sync),
    .data_out(sweep_sync_synced)
  );

  // Write from the second edge after reset, when a whole set stands ready
  always_ff @(posedge adc_clock or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sweep_history_q <= 1'b1;
      capture_valid_q <= 1'b0;
    end else begin
      sweep_history_q <= sweep_sync_synced;
      capture_valid_q <= 1'b1;
    end
  end

  assign write_data = {sweep_sync_synced && !sweep_history_q, beat_q, reference_q};

  async_fifo #(
    .WIDTH(49)
  ) u_fifo (
    .write_clk   (adc_clock),
    .write_rst_n (adc_rst_n),
    .write_enable(capture_valid_q),
    .write_data  (write_data),
    .write_full  (),
    .read_clk    (clk),
    .read_rst_n  (rst_n),
    .read_enable (read_enable),
    .read_data   (read_data),
    .read_empty  (read_empty)
  );

  // Present at most one set every second cycle
  assign read_enable = !read_empty && !sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_start <= 1'b0;
    end else begin
      sample_valid <= read_enable;
      sample_start <= read_enable && read_data[48];
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      sample_beat_b <= read_data[47:36];
      sample_beat_a <= read_data[35:24];
      sample_ref_b <= read_data[23:12];
      sample_ref_a <= read_data[11:0];
    end
  end

endmodule
