// Sweep buffer rotation
module buffer_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  input  logic        fill_begin,
  input  logic        fill_end,
  input  logic [10:0] fill_count_a,
  input  logic [10:0] fill_count_b,
  input  logic [15:0] fill_offset_a,
  input  logic [15:0] fill_offset_b,
  input  logic        fill_window_valid,

  input  logic        transform_done,
  input  logic        readout_done,

  output logic [3:0]  fill_select,
  output logic        transform_start,
  output logic [3:0]  source_select,
  output logic [3:0]  scratch_select,
  output logic [10:0] transform_count_a,
  output logic [10:0] transform_count_b,

  output logic [3:0]  readout_select,
  output logic        readout_start,
  output logic [10:0] readout_count_a,
  output logic [10:0] readout_count_b,
  output logic [15:0] readout_offset_a,
  output logic [15:0] readout_offset_b,
  output logic        readout_window_valid,
  output logic        readout_previous_lost,
  output logic [7:0]  readout_sequence,

  output logic        fft_busy,
  output logic        sweep_dropped
);

  logic [1:0] fill_buffer_q;
  logic       sweep_open_q;
  logic       running_q;
  logic       written_q;
  logic [1:0] source_buffer_q;
  logic [1:0] scratch_buffer_q;
  logic       readout_valid_q;
  logic [1:0] readout_buffer_q;
  logic [7:0] sequence_q;
  logic [7:0] fill_sequence_q;
  logic       lost_pending_q;

  logic [10:0] transform_count_a_q;
  logic [10:0] transform_count_b_q;
  logic [15:0] transform_offset_a_q;
  logic [15:0] transform_offset_b_q;
  logic        transform_window_valid_q;
  logic        transform_previous_lost_q;
  logic [7:0]  transform_sequence_q;

  logic [3:0] free;
  logic       accept;
  logic       drop;
  logic [1:0] scratch_pick;
  logic [1:0] fill_pick;
  logic       finish;

  // Decode the roles
  assign fill_select = one_hot(fill_buffer_q);
  assign source_select = one_hot(source_buffer_q);
  assign scratch_select = one_hot(scratch_buffer_q);
  assign readout_select = readout_valid_q ? one_hot(readout_buffer_q) : 4'b0000;

  // Accept or drop a finished sweep
  // The transform of a sweep starts in the cycle that accepts it, and it
  // stays busy until its spectrum is handed over, so no transform ever waits.
  // A sweep that ends while one runs is dropped, and its buffer stays the
  // fill buffer for the next sweep.
  assign accept = fill_end & sweep_open_q & ~running_q & ~bist_active;
  assign drop = fill_end & sweep_open_q & running_q & ~bist_active;

  // Pick the scratch and the next fill buffer
  // At most the fill and the readout buffer are in use when a sweep is
  // accepted, so two buffers are free.
  assign free = ~(fill_select | readout_select);
  assign scratch_pick = lowest(free);
  assign fill_pick = highest(free);

  // Hand the spectrum over once the readout buffer is free
  assign finish = written_q & ~readout_valid_q;

  // Rotate the buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_buffer_q <= 2'd0;
      sweep_open_q <= 1'b0;
      running_q <= 1'b0;
      written_q <= 1'b0;
      source_buffer_q <= 2'd0;
      scratch_buffer_q <= 2'd0;
      readout_valid_q <= 1'b0;
      readout_buffer_q <= 2'd0;
      transform_start <= 1'b0;
      readout_start <= 1'b0;
      sweep_dropped <= 1'b0;
    end else if (bist_active) begin
      sweep_open_q <= 1'b0;
      running_q <= 1'b0;
      written_q <= 1'b0;
      readout_valid_q <= 1'b0;
      transform_start <= 1'b0;
      readout_start <= 1'b0;
      sweep_dropped <= 1'b0;
    end else begin
      transform_start <= accept;
      readout_start <= finish;
      sweep_dropped <= drop;

      if (fill_begin) begin
        sweep_open_q <= 1'b1;
      end else if (fill_end) begin
        sweep_open_q <= 1'b0;
      end

      if (accept) begin
        running_q <= 1'b1;
        source_buffer_q <= fill_buffer_q;
        scratch_buffer_q <= scratch_pick;
        fill_buffer_q <= fill_pick;
      end

      if (transform_done) begin
        written_q <= 1'b1;
      end

      if (finish) begin
        written_q <= 1'b0;
        running_q <= 1'b0;
        readout_valid_q <= 1'b1;
        readout_buffer_q <= source_buffer_q;
      end else if (readout_done) begin
        readout_valid_q <= 1'b0;
      end
    end
  end

  // Number the sweeps and remember drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= 8'd0;
      fill_sequence_q <= 8'd0;
      lost_pending_q <= 1'b0;
    end else begin
      if (fill_begin & ~bist_active) begin
        sequence_q <= sequence_q + 8'd1;
        fill_sequence_q <= sequence_q;
      end

      if (drop) begin
        lost_pending_q <= 1'b1;
      end else if (accept) begin
        lost_pending_q <= 1'b0;
      end
    end
  end

  // Keep the sweep data of the transform and the readout
  always_ff @(posedge clk) begin
    if (accept) begin
      transform_count_a_q <= fill_count_a;
      transform_count_b_q <= fill_count_b;
      transform_offset_a_q <= fill_offset_a;
      transform_offset_b_q <= fill_offset_b;
      transform_window_valid_q <= fill_window_valid;
      transform_previous_lost_q <= lost_pending_q;
      transform_sequence_q <= fill_sequence_q;
    end

    if (finish) begin
      readout_count_a <= transform_count_a_q;
      readout_count_b <= transform_count_b_q;
      readout_offset_a <= transform_offset_a_q;
      readout_offset_b <= transform_offset_b_q;
      readout_window_valid <= transform_window_valid_q;
      readout_previous_lost <= transform_previous_lost_q;
      readout_sequence <= transform_sequence_q;
    end
  end

  assign transform_count_a = transform_count_a_q;
  assign transform_count_b = transform_count_b_q;
  assign fft_busy = running_q;

  function automatic logic [3:0] one_hot(input logic [1:0] index);
    return 4'b0001 << index;
  endfunction

  function automatic logic [1:0] lowest(input logic [3:0] mask);
    if (mask[0]) begin
      return 2'd0;
    end
    if (mask[1]) begin
      return 2'd1;
    end
    if (mask[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  function automatic logic [1:0] highest(input logic [3:0] mask);
    if (mask[3]) begin
      return 2'd3;
    end
    if (mask[2]) begin
      return 2'd2;
    end
    if (mask[1]) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

endmodule
