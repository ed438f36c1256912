// Zero-crossing resampler
module resampler #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic        sample_start,
  input  logic [11:0] sample_beat_a,
  input  logic [11:0] sample_beat_b,
  input  logic [11:0] sample_ref_a,
  input  logic [11:0] sample_ref_b,
  input  logic        processing_enable,
  input  logic [15:0] min_sweep,
  output logic        point_valid,
  output logic        point_laser,
  output logic [9:0]  point_index,
  output logic [15:0] point_value,
  output logic        sweep_begin,
  output logic        sweep_end,
  output logic [10:0] sweep_count_a,
  output logic [10:0] sweep_count_b,
  output logic [15:0] sweep_offset_a,
  output logic [15:0] sweep_offset_b,
  output logic        sweep_active
);

  // A point is issued two sets after the set of its crossing, when the
  // divider has finished, so the history holds TAP_OFFSET samples beyond the
  // newest tap. Every sweep event is issued on that same schedule, which
  // keeps the latency from a sweep's last sample to its end fixed.
  localparam int LOOKAHEAD  = TAPS / 2 - 1;
  localparam int TAP_OFFSET = 2 - LOOKAHEAD;
  localparam int HISTORY    = TAPS + TAP_OFFSET;
  localparam int ENTRIES    = 4;
  localparam int TAG_WIDTH  = 14;

  // Starts closer than SHORTEST sets are ignored, so that the counts and
  // offsets of one sweep are still held when its end leaves the
  // interpolator.
  localparam int SHORTEST   = LOOKAHEAD + 3;

  logic [1:0][11:0]           reference;
  logic [1:0][11:0]           previous_q;
  logic [1:0][11:0]           magnitude_q;
  logic [1:0]                 crossing;
  logic [1:0][11:0]           numerator;
  logic [1:0][11:0]           denominator;

  logic [15:0]                sample_number_q;
  logic [15:0]                sample_number_next;
  logic                       started_q;
  logic                       long_enough;
  logic                       accept;

  logic [11:0]                held_numerator_q;
  logic [11:0]                held_denominator_q;
  logic                       divider_valid;
  logic [11:0]                divider_numerator;
  logic [11:0]                divider_denominator;
  logic [2:0]                 divider_tag;
  logic                       quotient_valid;
  logic [7:0]                 quotient;
  logic [2:0]                 quotient_tag;

  logic [1:0]                 write_slot_q;
  logic [1:0]                 read_slot_q;
  logic [ENTRIES-1:0]         entry_cross_a_q;
  logic [ENTRIES-1:0]         entry_cross_b_q;
  logic [ENTRIES-1:0]         entry_start_q;
  logic [ENTRIES-1:0][7:0]    entry_phase_a_q;
  logic [ENTRIES-1:0][7:0]    entry_phase_b_q;

  logic [11:0]                beat_a_q;
  logic [11:0]                beat_b_q;
  logic                       delayed_valid_q;
  logic                       slot_a_q;
  logic                       slot_b_q;
  logic [HISTORY-1:0][11:0]   history_a_q;
  logic [HISTORY-1:0][11:0]   history_b_q;
  logic [TAPS-1:0][11:0]      taps_a;
  logic [TAPS-1:0][11:0]      taps_b;

  logic                       open_q;
  logic [10:0]                count_a_q;
  logic [10:0]                count_b_q;
  logic [8:0]                 entries_since_q;
  logic [15:0]                offset_a_q;
  logic [15:0]                offset_b_q;
  logic                       complete;
  logic                       live_a;
  logic                       live_b;
  logic                       start_bounded;
  logic                       end_now;
  logic                       begin_now;
  logic                       issue_a;
  logic                       issue_b;
  logic [9:0]                 issue_index;
  logic [15:0]                first_offset_a;
  logic [15:0]                first_offset_b;

  logic [1:0]                 next_slot;
  logic                       next_is_b;
  logic                       phase_bypass;
  logic [7:0]                 stored_phase;
  logic [7:0]                 phase_q;
  logic [TAPS-1:0][11:0]      interpolator_samples;
  logic [TAG_WIDTH-1:0]       interpolator_tag;
  logic [TAG_WIDTH-1:0]       result_tag;

  // Number the sets since the last accepted start
  assign sample_number_next = (&sample_number_q) ? sample_number_q : sample_number_q + 16'd1;
  assign long_enough = (sample_number_next >= min_sweep) && (sample_number_next >= 16'(SHORTEST));
  assign accept = sample_valid && sample_start && processing_enable && (!started_q || long_enough);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_number_q <= '0;
      started_q <= 1'b0;
    end else begin
      if (sample_valid) begin
        sample_number_q <= accept ? 16'd0 : sample_number_next;
      end
      // Forget the last start while processing is off, so that the first
      // start after BIST is not held to MIN_SWEEP.
      if (!processing_enable) begin
        started_q <= 1'b0;
      end else if (accept) begin
        started_q <= 1'b1;
      end
    end
  end

  // Detect sign changes and form the divider operands
  assign reference = {sample_ref_b, sample_ref_a};

  for (genvar laser = 0; laser < 2; laser++) begin : g_detect
    logic [11:0] minuend;
    logic [11:0] subtrahend;

    assign crossing[laser] = previous_q[laser][11] ^ reference[laser][11];
    assign numerator[laser] = magnitude_q[laser];

    // Across a sign change |r[n-1]| + |r[n]| equals |r[n-1] - r[n]|
    assign minuend = previous_q[laser][11] ? reference[laser] : previous_q[laser];
    assign subtrahend = previous_q[laser][11] ? previous_q[laser] : reference[laser];
    assign denominator[laser] = minuend - subtrahend;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        previous_q[laser] <= '0;
        magnitude_q[laser] <= '0;
      end else if (sample_valid) begin
        previous_q[laser] <= reference[laser];
        magnitude_q[laser] <= reference[laser][11] ? -reference[laser] : reference[laser];
      end
    end
  end

  // Feed laser A at once and laser B one cycle later
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      held_numerator_q <= numerator[1];
      held_denominator_q <= denominator[1];
    end
  end

  assign divider_valid = sample_valid || delayed_valid_q;
  assign divider_numerator = sample_valid ? numerator[0] : held_numerator_q;
  assign divider_denominator = sample_valid ? denominator[0] : held_denominator_q;
  assign divider_tag = sample_valid ? {1'b0, write_slot_q} : {1'b1, write_slot_q - 2'd1};

  crossing_divider #(
    .TAG_WIDTH(3)
  ) u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .valid_in   (divider_valid),
    .numerator  (divider_numerator),
    .denominator(divider_denominator),
    .tag_in     (divider_tag),
    .valid_out  (quotient_valid),
    .quotient   (quotient),
    .tag_out    (quotient_tag)
  );

  // Record each set's crossings and start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot_q <= '0;
      entry_cross_a_q <= '0;
      entry_cross_b_q <= '0;
      entry_start_q <= '0;
    end else if (sample_valid) begin
      write_slot_q <= write_slot_q + 2'd1;
      entry_cross_a_q[write_slot_q] <= crossing[0];
      entry_cross_b_q[write_slot_q] <= crossing[1];
      entry_start_q[write_slot_q] <= accept;
    end
  end

  // Store each phase when the divider delivers it
  always_ff @(posedge clk) begin
    if (quotient_valid && !quotient_tag[2]) begin
      entry_phase_a_q[quotient_tag[1:0]] <= quotient;
    end
    if (quotient_valid && quotient_tag[2]) begin
      entry_phase_b_q[quotient_tag[1:0]] <= quotient;
    end
  end

  // Shift the beat histories one cycle behind the references
  always_ff @(posedge clk) begin
    if (sample_valid) begin
      beat_a_q <= sample_beat_a;
      beat_b_q <= sample_beat_b;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delayed_valid_q <= 1'b0;
      slot_a_q <= 1'b0;
      slot_b_q <= 1'b0;
      history_a_q <= '0;
      history_b_q <= '0;
    end else begin
      delayed_valid_q <= sample_valid;
      slot_a_q <= delayed_valid_q;
      slot_b_q <= slot_a_q;
      if (delayed_valid_q) begin
        history_a_q <= {history_a_q[HISTORY-2:0], beat_a_q};
        history_b_q <= {history_b_q[HISTORY-2:0], beat_b_q};
      end
    end
  end

  // Pick the taps, oldest sample first
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    assign taps_a[tap] = history_a_q[TAP_OFFSET + TAPS - 1 - tap];
    assign taps_b[tap] = history_b_q[TAP_OFFSET + TAPS - 1 - tap];
  end

  // Decide the end of the open sweep. It ends once both lasers are full, or
  // when a start lies within LOOKAHEAD entries and no entry before that
  // start holds one of its points.
  assign complete = count_a_q[10] && count_b_q[10];
  assign live_a = !count_a_q[10];
  assign live_b = !count_b_q[10];

  always_comb begin
    logic [1:0] slot;
    logic       blocked;
    start_bounded = 1'b0;
    blocked = 1'b0;
    for (int ahead = 0; ahead <= LOOKAHEAD; ahead++) begin
      slot = read_slot_q + 2'(ahead);
      start_bounded = start_bounded | (entry_start_q[slot] & !blocked);
      blocked = blocked | (entry_cross_a_q[slot] & live_a) | (entry_cross_b_q[slot] & live_b);
    end
  end

  assign end_now = slot_a_q && open_q && (complete || start_bounded);
  assign issue_a = slot_a_q && open_q && !start_bounded && entry_cross_a_q[read_slot_q] && live_a;
  assign begin_now = slot_b_q && entry_start_q[read_slot_q];
  assign issue_b = slot_b_q && open_q && entry_cross_b_q[read_slot_q] && live_b;

  // Form the crossing offset of a first point
  assign first_offset_a = entries_since_q[8] ? 16'hffff : {entries_since_q[7:0], entry_phase_a_q[read_slot_q]};
  assign first_offset_b = entries_since_q[8] ? 16'hffff : {entries_since_q[7:0], entry_phase_b_q[read_slot_q]};

  // Track the open sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_q <= 2'd2;
      open_q <= 1'b0;
      count_a_q <= '0;
      count_b_q <= '0;
      entries_since_q <= '0;
      offset_a_q <= '0;
      offset_b_q <= '0;
    end else begin
      if (slot_b_q) begin
        read_slot_q <= read_slot_q + 2'd1;
      end
      if (end_now) begin
        open_q <= 1'b0;
      end else if (begin_now) begin
        open_q <= 1'b1;
      end
      if (begin_now) begin
        count_a_q <= '0;
        count_b_q <= '0;
        entries_since_q <= '0;
        offset_a_q <= '0;
        offset_b_q <= '0;
      end else begin
        if (issue_a) begin
          count_a_q <= count_a_q + 11'd1;
        end
        if (issue_a && count_a_q == 11'd0) begin
          offset_a_q <= first_offset_a;
        end
        if (issue_b) begin
          count_b_q <= count_b_q + 11'd1;
        end
        if (issue_b && count_b_q == 11'd0) begin
          offset_b_q <= first_offset_b;
        end
        if (slot_b_q && !entries_since_q[8]) begin
          entries_since_q <= entries_since_q + 9'd1;
        end
      end
    end
  end

  // Hold the counts and offsets of the sweep that ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count_a <= '0;
      sweep_count_b <= '0;
      sweep_offset_a <= '0;
      sweep_offset_b <= '0;
    end else if (end_now) begin
      sweep_count_a <= count_a_q;
      sweep_count_b <= count_b_q;
      sweep_offset_a <= offset_a_q;
      sweep_offset_b <= offset_b_q;
    end
  end

  assign sweep_active = open_q;

  // Select each slot's phase a cycle ahead, so that the coefficient table
  // starts from a register. A phase that the divider delivers in that same
  // cycle is taken from its output.
  assign next_slot = read_slot_q + 2'(slot_b_q);
  assign next_is_b = slot_a_q;
  assign phase_bypass = quotient_valid && quotient_tag == {next_is_b, next_slot};
  assign stored_phase = next_is_b ? entry_phase_b_q[next_slot] : entry_phase_a_q[next_slot];

  always_ff @(posedge clk) begin
    phase_q <= phase_bypass ? quotient : stored_phase;
  end

  // Interpolate laser A in the first slot and laser B in the second
  assign issue_index = slot_b_q ? count_b_q[9:0] : count_a_q[9:0];
  assign interpolator_samples = slot_b_q ? taps_b : taps_a;
  assign interpolator_tag = {issue_a || issue_b, slot_b_q, issue_index, begin_now, end_now};

  lagrange_interpolator #(
    .TAPS     (TAPS),
    .TAG_WIDTH(TAG_WIDTH)
  ) u_interpolator (
    .clk    (clk),
    .rst_n  (rst_n),
    .phase  (phase_q),
    .samples(interpolator_samples),
    .tag_in (interpolator_tag),
    .value  (point_value),
    .tag_out(result_tag)
  );

  assign point_valid = result_tag[13];
  assign point_laser = result_tag[12];
  assign point_index = result_tag[11:2];
  assign sweep_begin = result_tag[1];
  assign sweep_end = result_tag[0];

endmodule
