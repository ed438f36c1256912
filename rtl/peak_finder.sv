// Peak search and interpolation
module peak_finder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,

  input  logic        readout_start,
  input  logic [10:0] readout_count_a,
  input  logic [10:0] readout_count_b,
  input  logic [15:0] readout_offset_a,
  input  logic [15:0] readout_offset_b,
  input  logic        readout_window_valid,
  input  logic        readout_previous_lost,
  input  logic [7:0]  readout_sequence,
  output logic        readout_read,
  output logic [1:0]  readout_bank_enable,
  output logic [8:0]  readout_address0,
  output logic [8:0]  readout_address1,
  input  logic [31:0] readout_data0,
  input  logic [31:0] readout_data1,
  output logic        readout_done,

  input  logic [8:0]  previous_bin_a,
  input  logic [8:0]  previous_bin_b,
  output logic        peak_valid,
  output logic [8:0]  peak_bin_a,
  output logic [8:0]  peak_bin_b,
  output logic [15:0] peak_position_a,
  output logic [15:0] peak_position_b,
  output logic [16:0] peak_value_a_re,
  output logic [16:0] peak_value_a_im,
  output logic [16:0] peak_value_b_re,
  output logic [16:0] peak_value_b_im,
  output logic [16:0] previous_value_a_re,
  output logic [16:0] previous_value_a_im,
  output logic [16:0] previous_value_b_re,
  output logic [16:0] previous_value_b_im,
  output logic [10:0] peak_count_a,
  output logic [10:0] peak_count_b,
  output logic [15:0] peak_offset_a,
  output logic [15:0] peak_offset_b,
  output logic        peak_window_valid,
  output logic        peak_previous_lost,
  output logic [7:0]  peak_sequence
);

  localparam logic [8:0] FIRST_BIN = 9'd1;
  localparam logic [8:0] LAST_BIN = 9'd511;
  localparam logic [3:0] FINISH_LAST = 4'd14;

  // Read schedule
  logic scan_q;
  logic second_q;
  logic [8:0] bin_q;

  logic [8:0] address_low;
  logic [8:0] address_high;
  logic [9:0] mirror;
  logic bank_low;
  logic bank_high;
  logic same_bank;
  logic issue_low;
  logic issue_high;
  logic scan_step_done;

  // Read tags, one per cycle of read latency and one for the input register
  logic [4:0] tag_valid_q;
  logic [4:0] tag_low_q;
  logic [4:0] tag_high_q;
  logic [4:0] tag_bank_low_q;
  logic [4:0] tag_bank_high_q;
  logic [4:0] tag_last_q;
  logic [8:0] tag_bin_q [5];

  // Read data, registered where it enters the unit
  logic [31:0] data0_q;
  logic [31:0] data1_q;

  // Bin pair
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic [31:0] held_word_q;
  logic [31:0] pair_low;

  // Separated spectra
  logic sep_valid_q;
  logic sep_last_q;
  logic [8:0] sep_bin_q;
  logic signed [16:0] sep_a_re_q;
  logic signed [16:0] sep_a_im_q;
  logic signed [16:0] sep_b_re_q;
  logic signed [16:0] sep_b_im_q;

  // Squared magnitudes in carry-save form
  logic tree_valid_q;
  logic tree_last_q;
  logic [8:0] tree_bin_q;
  logic [69:0] tree_a;
  logic [69:0] tree_b;
  logic [34:0] tree_sum_a_q;
  logic [34:0] tree_carry_a_q;
  logic [34:0] tree_sum_b_q;
  logic [34:0] tree_carry_b_q;
  logic [33:0] tree_value_a_q;
  logic [33:0] tree_value_b_q;
  logic [34:0] magnitude_a;
  logic [34:0] magnitude_b;

  // Running maximum
  logic [34:0] best_a_q;
  logic [34:0] left_a_q;
  logic [34:0] right_a_q;
  logic [34:0] last_a_q;
  logic want_right_a_q;
  logic [34:0] best_b_q;
  logic [34:0] left_b_q;
  logic [34:0] right_b_q;
  logic [34:0] last_b_q;
  logic want_right_b_q;
  logic first_bin;
  logic higher_a;
  logic higher_b;

  // Interpolation
  logic finish_q;
  logic laser_q;
  logic [3:0] finish_step_q;
  logic signed [37:0] slope;
  logic [36:0] divisor_q;
  logic [37:0] remainder_q;
  logic slope_odd_q;
  logic [19:0] low_q;
  logic [5:0] quotient_q;
  logic edge_q;
  logic negative_q;
  logic zero_q;
  logic [8:0] best_bin;
  logic first_division;
  logic low_half;
  logic [37:0] shifted;
  logic [19:0] high;
  logic [5:0] magnitude_delta;
  logic signed [6:0] delta;
  logic [15:0] position;

  // Map bin k and its mirror 1024-k to banks and addresses.
  // Word w = bitrev10(k) sits in bank parity(w) = parity(k) at w[9:1].
  assign mirror = 10'd0 - {1'b0, bin_q};
  assign address_low = {bin_q[0], bin_q[1], bin_q[2], bin_q[3], bin_q[4], bin_q[5], bin_q[6], bin_q[7], bin_q[8]};
  assign address_high = {mirror[0], mirror[1], mirror[2], mirror[3], mirror[4], mirror[5], mirror[6], mirror[7], mirror[8]};
  assign bank_low = ^bin_q;
  assign bank_high = ^mirror;
  assign same_bank = bank_low == bank_high;
  assign issue_low = !same_bank || !second_q;
  assign issue_high = !same_bank || second_q;
  assign scan_step_done = issue_high;

  // Step through the bins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_q <= 1'b0;
      second_q <= 1'b0;
      bin_q <= FIRST_BIN;
    end else if (bist_active) begin
      scan_q <= 1'b0;
      second_q <= 1'b0;
    end else if (readout_start && !scan_q && !finish_q) begin
      scan_q <= 1'b1;
      second_q <= 1'b0;
      bin_q <= FIRST_BIN;
    end else if (scan_q) begin
      if (same_bank) begin
        second_q <= !second_q;
      end
      if (scan_step_done) begin
        bin_q <= bin_q + 9'd1;
        if (bin_q == LAST_BIN) begin
          scan_q <= 1'b0;
        end
      end
    end
  end

  // Issue the read requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_read <= 1'b0;
      readout_bank_enable <= 2'b00;
      tag_valid_q[0] <= 1'b0;
    end else begin
      readout_read <= scan_q && !bist_active;
      readout_bank_enable[0] <= scan_q && !bist_active && ((issue_low && !bank_low) || (issue_high && !bank_high));
      readout_bank_enable[1] <= scan_q && !bist_active && ((issue_low && bank_low) || (issue_high && bank_high));
      tag_valid_q[0] <= scan_q && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_low && !bank_low) begin
      readout_address0 <= address_low;
    end else begin
      readout_address0 <= address_high;
    end
    if (issue_low && bank_low) begin
      readout_address1 <= address_low;
    end else begin
      readout_address1 <= address_high;
    end
    tag_low_q[0] <= issue_low;
    tag_high_q[0] <= issue_high;
    tag_bank_low_q[0] <= bank_low;
    tag_bank_high_q[0] <= bank_high;
    tag_last_q[0] <= issue_high && (bin_q == LAST_BIN);
    tag_bin_q[0] <= bin_q;
  end

  // Delay the tags to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q[4:1] <= 4'b0000;
    end else if (bist_active) begin
      tag_valid_q[4:1] <= 4'b0000;
    end else begin
      tag_valid_q[4:1] <= tag_valid_q[3:0];
    end
  end

  always_ff @(posedge clk) begin
    tag_low_q[4:1] <= tag_low_q[3:0];
    tag_high_q[4:1] <= tag_high_q[3:0];
    tag_bank_low_q[4:1] <= tag_bank_low_q[3:0];
    tag_bank_high_q[4:1] <= tag_bank_high_q[3:0];
    tag_last_q[4:1] <= tag_last_q[3:0];
    tag_bin_q[1] <= tag_bin_q[0];
    tag_bin_q[2] <= tag_bin_q[1];
    tag_bin_q[3] <= tag_bin_q[2];
    tag_bin_q[4] <= tag_bin_q[3];
  end

  // Register the read data before the adders. The readout multiplexer in
  // the engine and the separation adders do not fit one cycle together.
  always_ff @(posedge clk) begin
    data0_q <= readout_data0;
    data1_q <= readout_data1;
  end

  // Pair X[k] with X[N-k]. X[k] is held only when it came a cycle ahead
  // from the same bank.
  assign low_word = (tag_bank_low_q[4] ? data1_q : data0_q);
  assign high_word = (tag_bank_high_q[4] ? data1_q : data0_q);
  assign pair_low = tag_low_q[4] ? low_word : held_word_q;

  always_ff @(posedge clk) begin
    if (tag_valid_q[4] && tag_low_q[4]) begin
      held_word_q <= low_word;
    end
  end

  // Separate the two lasers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sep_valid_q <= 1'b0;
      sep_last_q <= 1'b0;
      readout_done <= 1'b0;
    end else begin
      sep_valid_q <= tag_valid_q[4] && tag_high_q[4] && !bist_active;
      sep_last_q <= tag_valid_q[4] && tag_last_q[4] && !bist_active;
      readout_done <= tag_valid_q[4] && tag_last_q[4] && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    sep_bin_q <= tag_bin_q[4];
    sep_a_re_q <= 17'($signed(pair_low[15:0])) + 17'($signed(high_word[15:0]));
    sep_a_im_q <= 17'($signed(pair_low[31:16])) - 17'($signed(high_word[31:16]));
    sep_b_re_q <= 17'($signed(pair_low[31:16])) + 17'($signed(high_word[31:16]));
    sep_b_im_q <= 17'($signed(high_word[15:0])) - 17'($signed(pair_low[15:0]));
  end

  // Capture the values at the previous peak bins
  always_ff @(posedge clk) begin
    if (sep_valid_q && (sep_bin_q == previous_bin_a)) begin
      previous_value_a_re <= sep_a_re_q;
      previous_value_a_im <= sep_a_im_q;
    end
    if (sep_valid_q && (sep_bin_q == previous_bin_b)) begin
      previous_value_b_re <= sep_b_re_q;
      previous_value_b_im <= sep_b_im_q;
    end
  end

  // Form re^2 + im^2 as a carry-save pair.
  // Each part v is squared as x^2 + s (2x + 1) with s its sign and
  // x = v ^ s, which is below 2^16, so no carry chain precedes the tree.
  function automatic logic [69:0] squared_magnitude(input logic [16:0] re, input logic [16:0] im);
    localparam int LEVELS = 8;
    localparam int ROWS [LEVELS + 1] = '{34, 23, 16, 11, 8, 6, 4, 3, 2};
    logic [34:0] rows [34];
    logic [34:0] next [34];
    logic [15:0] x;
    logic sign;
    for (int part = 0; part < 2; part++) begin
      sign = part == 0 ? re[16] : im[16];
      x = (part == 0 ? re[15:0] : im[15:0]) ^ {16{sign}};
      for (int i = 0; i < 16; i++) begin
        rows[17 * part + i] = 35'd0;
        for (int j = 0; j < i - 1; j++) begin
          rows[17 * part + i][i + j + 1] = x[i] & x[j];
        end
        if (i == 0) begin
          rows[17 * part][0] = x[0];
        end else begin
          rows[17 * part + i][2 * i] = x[i] & !x[i - 1];
          rows[17 * part + i][2 * i + 1] = x[i] & x[i - 1];
        end
      end
      rows[17 * part + 16] = {18'd0, x & {16{sign}}, sign};
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int g = 0; g < 34; g++) begin
        next[g] = 35'd0;
      end
      for (int g = 0; g < ROWS[level] / 3; g++) begin
        next[2 * g] = rows[3 * g] ^ rows[3 * g + 1] ^ rows[3 * g + 2];
        next[2 * g + 1] = ((rows[3 * g] & rows[3 * g + 1]) | (rows[3 * g] & rows[3 * g + 2]) | (rows[3 * g + 1] & rows[3 * g + 2])) << 1;
      end
      for (int g = 3 * (ROWS[level] / 3); g < ROWS[level]; g++) begin
        next[g - ROWS[level] / 3] = rows[g];
      end
      rows = next;
    end
    return {rows[1], rows[0]};
  endfunction

  assign tree_a = squared_magnitude(sep_a_re_q, sep_a_im_q);
  assign tree_b = squared_magnitude(sep_b_re_q, sep_b_im_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid_q <= 1'b0;
      tree_last_q <= 1'b0;
    end else begin
      tree_valid_q <= sep_valid_q && !bist_active;
      tree_last_q <= sep_last_q && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    tree_bin_q <= sep_bin_q;
    {tree_carry_a_q, tree_sum_a_q} <= tree_a;
    {tree_carry_b_q, tree_sum_b_q} <= tree_b;
    tree_value_a_q <= {sep_a_re_q, sep_a_im_q};
    tree_value_b_q <= {sep_b_re_q, sep_b_im_q};
  end

  // Add the carry-save pairs
  assign magnitude_a = tree_sum_a_q + tree_carry_a_q;
  assign magnitude_b = tree_sum_b_q + tree_carry_b_q;

  // Compare best - m against zero straight from the carry-save pair, so that
  // the comparison runs beside the addition instead of after it
  function automatic logic exceeds(input logic [34:0] best, input logic [34:0] sum, input logic [34:0] carry);
    logic [36:0] left;
    logic [36:0] right;
    logic [36:0] inverted_sum;
    logic [36:0] inverted_carry;
    logic [36:0] difference;
    inverted_sum = ~{2'b00, sum};
    inverted_carry = ~{2'b00, carry};
    left = {2'b00, best} ^ inverted_sum ^ inverted_carry;
    right = (({2'b00, best} & inverted_sum) | ({2'b00, best} & inverted_carry) | (inverted_sum & inverted_carry)) << 1;
    difference = left + right + 37'd2;
    return difference[36];
  endfunction

  // Keep the largest magnitude, the lowest bin on a tie
  assign first_bin = tree_bin_q == FIRST_BIN;
  assign higher_a = first_bin || exceeds(best_a_q, tree_sum_a_q, tree_carry_a_q);
  assign higher_b = first_bin || exceeds(best_b_q, tree_sum_b_q, tree_carry_b_q);

  // Laser B's neighbours move into laser A's registers once laser A is
  // interpolated, so the divider reads one register set without a mux.
  always_ff @(posedge clk) begin
    if (tree_valid_q) begin
      last_a_q <= magnitude_a;
      if (higher_a) begin
        best_a_q <= magnitude_a;
        left_a_q <= last_a_q;
        peak_bin_a <= tree_bin_q;
        {peak_value_a_re, peak_value_a_im} <= tree_value_a_q;
        want_right_a_q <= 1'b1;
      end else if (want_right_a_q) begin
        right_a_q <= magnitude_a;
        want_right_a_q <= 1'b0;
      end
      last_b_q <= magnitude_b;
      if (higher_b) begin
        best_b_q <= magnitude_b;
        left_b_q <= last_b_q;
        peak_bin_b <= tree_bin_q;
        {peak_value_b_re, peak_value_b_im} <= tree_value_b_q;
        want_right_b_q <= 1'b1;
      end else if (want_right_b_q) begin
        right_b_q <= magnitude_b;
        want_right_b_q <= 1'b0;
      end
    end else if (finish_q && !laser_q && (finish_step_q == FINISH_LAST)) begin
      best_a_q <= best_b_q;
      left_a_q <= left_b_q;
      right_a_q <= right_b_q;
    end
  end

  // Sequence the interpolation, laser A then laser B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
      laser_q <= 1'b0;
      finish_step_q <= 4'd0;
      peak_valid <= 1'b0;
    end else begin
      peak_valid <= finish_q && laser_q && (finish_step_q == FINISH_LAST) && !bist_active;
      if (bist_active) begin
        finish_q <= 1'b0;
      end else if (tree_valid_q && tree_last_q) begin
        finish_q <= 1'b1;
        laser_q <= 1'b0;
        finish_step_q <= 4'd0;
      end else if (finish_q) begin
        if (finish_step_q == FINISH_LAST) begin
          finish_step_q <= 4'd0;
          laser_q <= 1'b1;
          if (laser_q) begin
            finish_q <= 1'b0;
          end
        end else begin
          finish_step_q <= finish_step_q + 4'd1;
        end
      end
    end
  end

  // Divide |slope| by the curvature for six quotient bits, 32 down to 1.
  // Each bit takes two cycles, low half then high half of the subtraction.
  // The remainder starts as |slope| / 2 and takes the odd bit in the first
  // step, so that every step shifts the same way.
  assign first_division = finish_step_q <= 4'd3;
  assign low_half = !finish_step_q[0];
  assign shifted = {remainder_q[36:0], first_division && slope_odd_q};
  assign high = {1'b0, shifted[37:19]} - {2'b00, divisor_q[36:19]} - {19'd0, low_q[19]};

  // Form m[k+1] - m[k-1] and 2 m[k] - m[k-1] - m[k+1] in two steps, in the
  // registers of the division
  assign slope = $signed(remainder_q);

  always_ff @(posedge clk) begin
    if (finish_q && (finish_step_q == 4'd0)) begin
      remainder_q <= {3'b000, right_a_q} - {3'b000, left_a_q};
      divisor_q <= {1'b0, best_a_q, 1'b0} - {2'b00, left_a_q};
    end else if (finish_q && (finish_step_q == 4'd1)) begin
      divisor_q <= divisor_q - {2'b00, right_a_q};
      {remainder_q, slope_odd_q} <= slope[37] ? 39'(-slope) : 39'(slope);
      negative_q <= slope[37];
      quotient_q <= 6'd0;
    end else if (finish_q && (finish_step_q >= 4'd2) && (finish_step_q < FINISH_LAST)) begin
      if (low_half) begin
        low_q <= {1'b0, shifted[18:0]} - {1'b0, divisor_q[18:0]};
      end else begin
        quotient_q <= {quotient_q[4:0], !high[19]};
        if (high[19]) begin
          remainder_q <= shifted;
        end else begin
          remainder_q <= {high[18:0], low_q[18:0]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish_q && (finish_step_q == 4'd2)) begin
      zero_q <= divisor_q == 37'd0;
      edge_q <= (best_bin == FIRST_BIN) || (best_bin == LAST_BIN);
    end
  end

  // Apply the sign and the limits
  assign best_bin = laser_q ? peak_bin_b : peak_bin_a;
  assign magnitude_delta = quotient_q[5] ? 6'd32 : {1'b0, quotient_q[4:0]};
  assign delta = (edge_q || zero_q) ? 7'sd0 : (negative_q ? -$signed({1'b0, magnitude_delta}) : $signed({1'b0, magnitude_delta}));
  assign position = {1'b0, best_bin, 6'd0} + 16'($signed(delta));

  always_ff @(posedge clk) begin
    if (finish_q && (finish_step_q == FINISH_LAST)) begin
      if (laser_q) begin
        peak_position_b <= position;
      end else begin
        peak_position_a <= position;
      end
    end
  end

  // Hold the sweep data for the range step
  always_ff @(posedge clk) begin
    if (readout_start && !scan_q && !finish_q) begin
      peak_count_a <= readout_count_a;
      peak_count_b <= readout_count_b;
      peak_offset_a <= readout_offset_a;
      peak_offset_b <= readout_offset_b;
      peak_window_valid <= readout_window_valid;
      peak_previous_lost <= readout_previous_lost;
      peak_sequence <= readout_sequence;
    end
  end

endmodule
