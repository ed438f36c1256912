// Phase tracker and range combiner
module range_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  input  logic         peak_valid,
  input  logic [8:0]   peak_bin_a,
  input  logic [8:0]   peak_bin_b,
  input  logic [15:0]  peak_position_a,
  input  logic [15:0]  peak_position_b,
  input  logic [16:0]  peak_value_a_re,
  input  logic [16:0]  peak_value_a_im,
  input  logic [16:0]  peak_value_b_re,
  input  logic [16:0]  peak_value_b_im,
  input  logic [16:0]  previous_value_a_re,
  input  logic [16:0]  previous_value_a_im,
  input  logic [16:0]  previous_value_b_re,
  input  logic [16:0]  previous_value_b_im,
  input  logic [10:0]  peak_count_a,
  input  logic [10:0]  peak_count_b,
  input  logic [15:0]  peak_offset_a,
  input  logic [15:0]  peak_offset_b,
  input  logic         peak_window_valid,
  input  logic         peak_previous_lost,
  input  logic [7:0]   peak_sequence,
  output logic [8:0]   previous_bin_a,
  output logic [8:0]   previous_bin_b,

  input  logic [15:0]  range_scale,
  input  logic [15:0]  phase_scale,
  input  logic [15:0]  track_window,
  input  logic         sweep_dropped,

  output logic         frame_valid,
  output logic [127:0] frame_bytes,
  output logic [23:0]  reported_range
);

  localparam logic [10:0] FULL_COUNT = 11'd1024;
  localparam logic [7:0] FRAME_MARKER = 8'hA5;
  localparam logic [23:0] RANGE_MAX = 24'hFFFFFF;
  localparam logic [5:0] RANGE_MULTIPLY = 6'd3;
  localparam logic [5:0] PHASE_MULTIPLY = 6'd22;
  localparam logic [5:0] MULTIPLY_STEPS = 6'd18;
  localparam logic [5:0] COARSE_STEP = 6'd21;
  localparam logic [5:0] TRACK_STEP = 6'd40;
  localparam logic [5:0] CLAMP_STEP = 6'd41;
  localparam logic [5:0] COMPARE_STEP = 6'd42;
  localparam logic [5:0] REPORT_STEP = 6'd43;
  localparam logic [5:0] COMBINE_LAST = 6'd44;

  // Step control
  logic angles_q;
  logic combine_q;
  logic [1:0] angle_index_q;
  logic [5:0] combine_step_q;
  logic cordic_start_q;
  logic cordic_done;
  logic [15:0] cordic_angle;
  logic [16:0] cordic_x;
  logic [16:0] cordic_y;

  // Register values of this step
  logic [15:0] range_scale_q;
  logic [15:0] phase_scale_q;
  logic [15:0] track_window_q;

  // Tracker state
  logic [15:0] stored_angle_a_q;
  logic [15:0] stored_angle_b_q;
  logic [15:0] stored_offset_a_q;
  logic [15:0] stored_offset_b_q;
  logic reference_a_q;
  logic reference_b_q;

  // Angles of this sweep
  logic [15:0] now_angle_a_q;
  logic [15:0] new_angle_a_q;
  logic [15:0] now_angle_b_q;
  logic [15:0] new_angle_b_q;

  // Phase changes
  logic [15:0] raw_phase_a_q;
  logic [15:0] raw_phase_b_q;
  logic signed [16:0] slip_a_q;
  logic signed [16:0] slip_b_q;
  logic [15:0] turn_a;
  logic [15:0] turn_b;
  logic later_a;
  logic earlier_a;
  logic steady_a;
  logic later_b;
  logic earlier_b;
  logic steady_b;
  logic usable_a;
  logic usable_b;
  logic [15:0] phase_a;
  logic [15:0] phase_b;
  logic [15:0] phase_a_q;
  logic [15:0] phase_b_q;
  logic usable_a_q;
  logic usable_b_q;
  logic corrected_q;
  logic ambiguous_q;

  // Range
  logic signed [16:0] phase_sum;
  logic [16:0] position_sum;
  logic range_multiply;
  logic phase_multiply;
  logic sign_step;
  logic [17:0] multiplicand;
  logic [18:0] addend;
  logic [18:0] partial_sum;
  logic [35:0] product_q;
  logic [23:0] coarse_q;
  logic signed [25:0] tracked_q;
  logic [23:0] refined_q;
  logic signed [24:0] distance_q;
  logic [23:0] distance_magnitude;
  logic outside_window;
  logic refined_flag;
  logic reseed_flag;

  // Drop counter
  logic [7:0] dropped_q;

  // Frame
  logic [7:0] sequence_q;
  logic [7:0] flags_q;
  logic [7:0] dropped_byte_q;
  logic [63:0] fields_q;
  logic [7:0] checksum;
  logic [7:0] checksum_q;

  // Share one CORDIC between the four angles
  always_comb begin
    case (angle_index_q)
      2'd0: begin
        cordic_x = previous_value_a_re;
        cordic_y = previous_value_a_im;
      end
      2'd1: begin
        cordic_x = peak_value_a_re;
        cordic_y = peak_value_a_im;
      end
      2'd2: begin
        cordic_x = previous_value_b_re;
        cordic_y = previous_value_b_im;
      end
      default: begin
        cordic_x = peak_value_b_re;
        cordic_y = peak_value_b_im;
      end
    endcase
  end

  cordic_vectoring u_cordic (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cordic_start_q),
    .x_in  (cordic_x),
    .y_in  (cordic_y),
    .done  (cordic_done),
    .angle (cordic_angle)
  );

  // Run the angles, then the combiner steps.
  // The peak unit holds its outputs until its next scan, so the step reads
  // them in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      angles_q <= 1'b0;
      combine_q <= 1'b0;
      angle_index_q <= 2'd0;
      combine_step_q <= 6'd0;
      cordic_start_q <= 1'b0;
      frame_valid <= 1'b0;
    end else begin
      cordic_start_q <= 1'b0;
      frame_valid <= 1'b0;
      if (bist_active) begin
        angles_q <= 1'b0;
        combine_q <= 1'b0;
      end else if (peak_valid && !angles_q && !combine_q) begin
        angles_q <= 1'b1;
        angle_index_q <= 2'd0;
        cordic_start_q <= 1'b1;
      end else if (angles_q && cordic_done) begin
        angle_index_q <= angle_index_q + 2'd1;
        if (angle_index_q == 2'd3) begin
          angles_q <= 1'b0;
          combine_q <= 1'b1;
          combine_step_q <= 6'd0;
        end else begin
          cordic_start_q <= 1'b1;
        end
      end else if (combine_q) begin
        combine_step_q <= combine_step_q + 6'd1;
        if (combine_step_q == COMBINE_LAST) begin
          combine_q <= 1'b0;
          frame_valid <= 1'b1;
        end
      end
    end
  end

  // Sample the register values at the start of the step
  always_ff @(posedge clk) begin
    if (peak_valid && !angles_q && !combine_q) begin
      range_scale_q <= range_scale;
      phase_scale_q <= phase_scale;
      track_window_q <= track_window;
    end
  end

  // Collect the angles
  always_ff @(posedge clk) begin
    if (angles_q && cordic_done) begin
      case (angle_index_q)
        2'd0:    now_angle_a_q <= cordic_angle;
        2'd1:    new_angle_a_q <= cordic_angle;
        2'd2:    now_angle_b_q <= cordic_angle;
        default: new_angle_b_q <= cordic_angle;
      endcase
    end
  end

  // Take the phase changes and the offset moves
  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == 6'd0)) begin
      raw_phase_a_q <= now_angle_a_q - stored_angle_a_q;
      raw_phase_b_q <= now_angle_b_q - stored_angle_b_q;
      slip_a_q <= $signed({1'b0, peak_offset_a}) - $signed({1'b0, stored_offset_a_q});
      slip_b_q <= $signed({1'b0, peak_offset_b}) - $signed({1'b0, stored_offset_b_q});
    end
  end

  // Judge record slips
  assign turn_a = {1'b0, previous_bin_a, 6'd0};
  assign turn_b = {1'b0, previous_bin_b, 6'd0};
  assign steady_a = (slip_a_q >= -17'sd288) && (slip_a_q <= 17'sd288);
  assign later_a = (slip_a_q >= 17'sd384) && (slip_a_q <= 17'sd1024);
  assign earlier_a = (slip_a_q >= -17'sd1024) && (slip_a_q <= -17'sd384);
  assign steady_b = (slip_b_q >= -17'sd288) && (slip_b_q <= 17'sd288);
  assign later_b = (slip_b_q >= 17'sd384) && (slip_b_q <= 17'sd1024);
  assign earlier_b = (slip_b_q >= -17'sd1024) && (slip_b_q <= -17'sd384);

  // Use a phase change only between two complete records
  assign usable_a = reference_a_q && !peak_previous_lost && peak_window_valid && (peak_count_a == FULL_COUNT) && (steady_a || later_a || earlier_a);
  assign usable_b = reference_b_q && !peak_previous_lost && peak_window_valid && (peak_count_b == FULL_COUNT) && (steady_b || later_b || earlier_b);

  // Undo a one-crossing shift of the record, 64 units per bin
  always_comb begin
    phase_a = raw_phase_a_q;
    if (later_a) begin
      phase_a = raw_phase_a_q - turn_a;
    end else if (earlier_a) begin
      phase_a = raw_phase_a_q + turn_a;
    end
    phase_b = raw_phase_b_q;
    if (later_b) begin
      phase_b = raw_phase_b_q - turn_b;
    end else if (earlier_b) begin
      phase_b = raw_phase_b_q + turn_b;
    end
  end

  // Keep the phase changes and the slip flags
  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == 6'd1)) begin
      phase_a_q <= usable_a ? phase_a : 16'd0;
      phase_b_q <= usable_b ? phase_b : 16'd0;
      usable_a_q <= usable_a;
      usable_b_q <= usable_b;
      corrected_q <= (reference_a_q && (later_a || earlier_a)) || (reference_b_q && (later_b || earlier_b));
      ambiguous_q <= (reference_a_q && !(steady_a || later_a || earlier_a)) || (reference_b_q && !(steady_b || later_b || earlier_b));
    end
  end

  // Add the peak positions and the phase changes
  assign phase_sum = 17'($signed(phase_a_q)) + 17'($signed(phase_b_q));
  assign position_sum = {1'b0, peak_position_a} + {1'b0, peak_position_b};

  // Scale both sums in one shift-and-add multiplier, positions first.
  // The multiplier bits leave the low end of the product register and the
  // last one, the sign, subtracts.
  assign range_multiply = (combine_step_q >= RANGE_MULTIPLY) && (combine_step_q < RANGE_MULTIPLY + MULTIPLY_STEPS);
  assign phase_multiply = (combine_step_q >= PHASE_MULTIPLY) && (combine_step_q < PHASE_MULTIPLY + MULTIPLY_STEPS);
  assign sign_step = (combine_step_q == RANGE_MULTIPLY + MULTIPLY_STEPS - 6'd1) || (combine_step_q == PHASE_MULTIPLY + MULTIPLY_STEPS - 6'd1);
  assign multiplicand = range_multiply ? {2'b00, range_scale_q} : 18'($signed(phase_scale_q));
  assign addend = product_q[0] ? {multiplicand[17], multiplicand} : 19'd0;
  assign partial_sum = sign_step ? {product_q[35], product_q[35:18]} - addend : {product_q[35], product_q[35:18]} + addend;

  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == 6'd2)) begin
      product_q <= {18'd0, 1'b0, position_sum};
    end else if (combine_q && (combine_step_q == COARSE_STEP)) begin
      product_q <= {18'd0, 18'($signed(phase_sum))};
    end else if (combine_q && (range_multiply || phase_multiply)) begin
      product_q <= {partial_sum, product_q[17:1]};
    end
  end

  // Limit the coarse range
  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == COARSE_STEP)) begin
      coarse_q <= product_q[32] ? RANGE_MAX : product_q[31:8];
    end
  end

  // Add the displacement to the last range
  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == TRACK_STEP)) begin
      tracked_q <= $signed({2'b00, reported_range}) + 26'($signed(product_q[32:16]));
    end
  end

  // Clamp the refined range
  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == CLAMP_STEP)) begin
      if (tracked_q < 26'sd0) begin
        refined_q <= 24'd0;
      end else if (tracked_q > $signed({2'b00, RANGE_MAX})) begin
        refined_q <= RANGE_MAX;
      end else begin
        refined_q <= tracked_q[23:0];
      end
    end
  end

  // Compare refined and coarse ranges
  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == COMPARE_STEP)) begin
      distance_q <= $signed({1'b0, refined_q}) - $signed({1'b0, coarse_q});
    end
  end

  assign distance_magnitude = distance_q[24] ? 24'(-distance_q) : distance_q[23:0];
  assign outside_window = distance_magnitude > {8'd0, track_window_q};
  assign refined_flag = usable_a_q && usable_b_q && !outside_window;
  assign reseed_flag = usable_a_q && usable_b_q && outside_window;

  // Report the range and fill in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported_range <= 24'd0;
    end else if (combine_q && (combine_step_q == REPORT_STEP)) begin
      reported_range <= refined_flag ? refined_q : coarse_q;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == REPORT_STEP)) begin
      sequence_q <= peak_sequence;
      flags_q[0] <= refined_flag;
      flags_q[1] <= peak_count_a != FULL_COUNT;
      flags_q[2] <= peak_count_b != FULL_COUNT;
      flags_q[3] <= !peak_window_valid;
      flags_q[4] <= peak_previous_lost;
      flags_q[5] <= reseed_flag;
      flags_q[6] <= corrected_q;
      flags_q[7] <= ambiguous_q;
      fields_q <= {phase_b_q, phase_a_q, peak_position_b, peak_position_a};
    end
  end

  // Close the frame with the complement of the checksum
  // A stuck res_data line puts one bit value in all 16 bytes, and the
  // plain XOR of fifteen equal bits has that same value, so it would pass.
  assign checksum = FRAME_MARKER
                  ^ sequence_q
                  ^ flags_q
                  ^ dropped_byte_q
                  ^ reported_range[7:0]
                  ^ reported_range[15:8]
                  ^ reported_range[23:16]
                  ^ fields_q[7:0]
                  ^ fields_q[15:8]
                  ^ fields_q[23:16]
                  ^ fields_q[31:24]
                  ^ fields_q[39:32]
                  ^ fields_q[47:40]
                  ^ fields_q[55:48]
                  ^ fields_q[63:56];

  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == COMBINE_LAST)) begin
      checksum_q <= ~checksum;
    end
  end

  assign frame_bytes = {checksum_q, fields_q, reported_range, dropped_byte_q, flags_q, sequence_q, FRAME_MARKER};

  // Count drops since the last frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 8'd0;
      dropped_byte_q <= 8'd0;
    end else if (combine_q && (combine_step_q == REPORT_STEP)) begin
      dropped_byte_q <= dropped_q;
      dropped_q <= {7'd0, sweep_dropped};
    end else if (sweep_dropped && (dropped_q != 8'hFF)) begin
      dropped_q <= dropped_q + 8'd1;
    end
  end

  // Adopt the new peaks as references
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_a_q <= 1'b0;
      reference_b_q <= 1'b0;
      previous_bin_a <= 9'd0;
      previous_bin_b <= 9'd0;
    end else if (bist_active) begin
      reference_a_q <= 1'b0;
      reference_b_q <= 1'b0;
    end else if (combine_q && (combine_step_q == REPORT_STEP)) begin
      reference_a_q <= peak_window_valid && (peak_count_a == FULL_COUNT);
      reference_b_q <= peak_window_valid && (peak_count_b == FULL_COUNT);
      previous_bin_a <= peak_bin_a;
      previous_bin_b <= peak_bin_b;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_q && (combine_step_q == REPORT_STEP)) begin
      stored_angle_a_q <= new_angle_a_q;
      stored_angle_b_q <= new_angle_b_q;
      stored_offset_a_q <= peak_offset_a;
      stored_offset_b_q <= peak_offset_b;
    end
  end

endmodule
