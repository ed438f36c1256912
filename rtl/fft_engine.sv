// FFT engine and sweep buffers
module fft_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_write,
  input  logic         fill_laser,
  input  logic [9:0]   fill_index,
  input  logic [15:0]  fill_value,
  input  logic         fill_begin,
  input  logic         fill_end,
  input  logic [10:0]  fill_count_a,
  input  logic [10:0]  fill_count_b,
  input  logic [15:0]  fill_offset_a,
  input  logic [15:0]  fill_offset_b,
  input  logic         fill_window_valid,

  output logic         readout_start,
  output logic [10:0]  readout_count_a,
  output logic [10:0]  readout_count_b,
  output logic [15:0]  readout_offset_a,
  output logic [15:0]  readout_offset_b,
  output logic         readout_window_valid,
  output logic         readout_previous_lost,
  output logic [7:0]   readout_sequence,
  input  logic         readout_read,
  input  logic [1:0]   readout_bank_enable,
  input  logic [8:0]   readout_address0,
  input  logic [8:0]   readout_address1,
  output logic [31:0]  readout_data0,
  output logic [31:0]  readout_data1,
  input  logic         readout_done,

  output logic         fft_busy,
  output logic         sweep_dropped,

  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_address,
  input  logic [31:0]  bist_data,
  input  logic [31:0]  bist_mask,
  output logic [255:0] bist_read_data
);

  // Schedule
  // A read leaves the bank input registers in cycle R and its results are
  // in the bank input registers in cycle R+8. Each stage lasts 520 cycles,
  // so the first read of a stage comes one cycle after the last write of
  // the stage before. Bit p of each pipe register belongs to the read that
  // left the bank input registers p cycles ago.
  localparam int STAGE_LENGTH = 520;

  logic [3:0]  fill_select;
  logic        transform_start;
  logic [3:0]  source_select;
  logic [3:0]  scratch_select;
  logic [10:0] transform_count_a;
  logic [10:0] transform_count_b;
  logic [3:0]  readout_select;
  logic        transform_done_q;

  logic        running_q;
  logic [3:0]  stage_q;
  logic [9:0]  count_q;
  logic [8:0]  butterfly;
  logic [8:0]  low_mask;
  logic        stage_end;

  logic        a1_valid_q;
  logic        a1_odd_q;
  logic        a1_last_q;
  logic        a1_parity_q;
  logic [9:0]  a1_index_q;
  logic [9:0]  a1_span_q;
  logic [8:0]  a1_exponent_q;
  logic [9:0]  a1_partner;

  logic        a2_valid_q;
  logic        a2_odd_q;
  logic        a2_last_q;
  logic        a2_swap_q;
  logic [3:0]  a2_zero_q;
  logic [8:0]  a2_address0_q;
  logic [8:0]  a2_address1_q;
  logic [8:0]  a2_exponent_q;

  logic [6:0]      pipe_valid_q;
  logic [6:0]      pipe_odd_q;
  logic [7:0]      pipe_last_q;
  logic [6:0]      pipe_swap_q;
  logic [7:0][8:0] pipe_address0_q;
  logic [7:0][8:0] pipe_address1_q;
  logic [3:0][3:0] pipe_zero_q;
  logic [2:0][8:0] pipe_exponent_q;

  logic [3:0]  read_select_q;
  logic [3:0]  write_select_q;
  logic [3:0]  engine_select_q;
  logic [31:0] engine_data0_q;
  logic [31:0] engine_data1_q;
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [3:0]  zero;

  logic [14:0] twiddle_cosine;
  logic [14:0] twiddle_sine;
  logic        twiddle_negate;
  logic [15:0] sum_real;
  logic [15:0] sum_imag;
  logic [15:0] product_real;
  logic [15:0] product_imag;
  logic [31:0] write_data0_q;
  logic [31:0] write_data1_q;

  logic [7:0]  fill_bank_select_q;
  logic        fill_laser_q;
  logic [8:0]  fill_address_q;
  logic [15:0] fill_value_q;

  logic [7:0]       bank_enable_q;
  logic [7:0]       bank_write_q;
  logic [7:0]       bank_read_q;
  logic [7:0][8:0]  bank_address_q;
  logic [7:0][31:0] bank_data_q;
  logic [7:0][1:0]  bank_mask_q;

  logic [31:0] macro_data00;
  logic [31:0] macro_data01;
  logic [31:0] macro_data10;
  logic [31:0] macro_data11;
  logic [31:0] macro_data20;
  logic [31:0] macro_data21;
  logic [31:0] macro_data30;
  logic [31:0] macro_data31;
  logic [31:0] read_data_q00;
  logic [31:0] read_data_q01;
  logic [31:0] read_data_q10;
  logic [31:0] read_data_q11;
  logic [31:0] read_data_q20;
  logic [31:0] read_data_q21;
  logic [31:0] read_data_q30;
  logic [31:0] read_data_q31;

  buffer_control u_control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bist_active          (bist_active),
    .fill_begin           (fill_begin),
    .fill_end             (fill_end),
    .fill_count_a         (fill_count_a),
    .fill_count_b         (fill_count_b),
    .fill_offset_a        (fill_offset_a),
    .fill_offset_b        (fill_offset_b),
    .fill_window_valid    (fill_window_valid),
    .transform_done       (transform_done_q),
    .readout_done         (readout_done),
    .fill_select          (fill_select),
    .transform_start      (transform_start),
    .source_select        (source_select),
    .scratch_select       (scratch_select),
    .transform_count_a    (transform_count_a),
    .transform_count_b    (transform_count_b),
    .readout_select       (readout_select),
    .readout_start        (readout_start),
    .readout_count_a      (readout_count_a),
    .readout_count_b      (readout_count_b),
    .readout_offset_a     (readout_offset_a),
    .readout_offset_b     (readout_offset_b),
    .readout_window_valid (readout_window_valid),
    .readout_previous_lost(readout_previous_lost),
    .readout_sequence     (readout_sequence),
    .fft_busy             (fft_busy),
    .sweep_dropped        (sweep_dropped)
  );

  // Count stages and butterflies
  assign stage_end = count_q == 10'(STAGE_LENGTH - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      stage_q <= 4'd0;
      count_q <= 10'd0;
    end else if (bist_active) begin
      running_q <= 1'b0;
    end else if (transform_start) begin
      running_q <= 1'b1;
      stage_q <= 4'd0;
      count_q <= 10'd0;
    end else if (running_q) begin
      if (stage_end) begin
        count_q <= 10'd0;
        stage_q <= stage_q + 4'd1;
        if (stage_q == 4'd9) begin
          running_q <= 1'b0;
        end
      end else begin
        count_q <= count_q + 10'd1;
      end
    end
  end

  // Spread the butterfly number into the word index
  // Word i is the butterfly number with a zero put in at bit 9-s, its
  // partner is i + 512 >> s, and the twiddle exponent is the butterfly
  // number shifted up by s. Inserting a bit keeps the parity.
  assign butterfly = count_q[8:0];
  assign low_mask = 9'h1ff >> stage_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid_q <= 1'b0;
      a1_last_q <= 1'b0;
    end else begin
      a1_valid_q <= running_q & ~count_q[9] & ~bist_active;
      a1_last_q <= running_q & (stage_q == 4'd9) & (count_q == 10'd511) & ~bist_active;
    end
  end

  always_ff @(posedge clk) begin
    a1_odd_q <= stage_q[0];
    a1_parity_q <= ^butterfly;
    a1_index_q <= {butterfly & ~low_mask, 1'b0} | {1'b0, butterfly & low_mask};
    a1_span_q <= {1'b0, low_mask} + 10'd1;
    a1_exponent_q <= 9'(butterfly << stage_q);
  end

  // Place both words in their banks
  assign a1_partner = a1_index_q | a1_span_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a2_valid_q <= 1'b0;
      a2_last_q <= 1'b0;
      read_select_q <= 4'b0000;
    end else begin
      a2_valid_q <= a1_valid_q & ~bist_active;
      a2_last_q <= a1_last_q & ~bist_active;
      read_select_q <= (a1_valid_q & ~bist_active) ? (a1_odd_q ? scratch_select : source_select) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    a2_odd_q <= a1_odd_q;
    a2_swap_q <= a1_parity_q;
    a2_address0_q <= a1_parity_q ? a1_partner[9:1] : a1_index_q[9:1];
    a2_address1_q <= a1_parity_q ? a1_index_q[9:1] : a1_partner[9:1];
    a2_exponent_q <= a1_exponent_q;

    // Zero the words past each point count in stage 0, the only stage whose span is 512
    a2_zero_q[0] <= a1_span_q[9] & ({1'b0, a1_index_q} >= transform_count_a);
    a2_zero_q[1] <= a1_span_q[9] & ({1'b0, a1_index_q} >= transform_count_b);
    a2_zero_q[2] <= a1_span_q[9] & ({1'b0, a1_partner} >= transform_count_a);
    a2_zero_q[3] <= a1_span_q[9] & ({1'b0, a1_partner} >= transform_count_b);
  end

  // Carry each butterfly along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid_q <= '0;
      pipe_last_q <= '0;
    end else if (bist_active) begin
      pipe_valid_q <= '0;
      pipe_last_q <= '0;
    end else begin
      pipe_valid_q <= {pipe_valid_q[5:0], a2_valid_q};
      pipe_last_q <= {pipe_last_q[6:0], a2_last_q};
    end
  end

  always_ff @(posedge clk) begin
    pipe_odd_q <= {pipe_odd_q[5:0], a2_odd_q};
    pipe_swap_q <= {pipe_swap_q[5:0], a2_swap_q};
    pipe_address0_q <= {pipe_address0_q[6:0], a2_address0_q};
    pipe_address1_q <= {pipe_address1_q[6:0], a2_address1_q};
    pipe_zero_q <= {pipe_zero_q[2:0], a2_zero_q};
    pipe_exponent_q <= {pipe_exponent_q[1:0], a2_exponent_q};
  end

  // Select the source buffer's read data
  always_ff @(posedge clk) begin
    engine_select_q <= pipe_odd_q[1] ? scratch_select : source_select;
    engine_data0_q <= ({32{engine_select_q[0]}} & read_data_q00)
                    | ({32{engine_select_q[1]}} & read_data_q10)
                    | ({32{engine_select_q[2]}} & read_data_q20)
                    | ({32{engine_select_q[3]}} & read_data_q30);
    engine_data1_q <= ({32{engine_select_q[0]}} & read_data_q01)
                    | ({32{engine_select_q[1]}} & read_data_q11)
                    | ({32{engine_select_q[2]}} & read_data_q21)
                    | ({32{engine_select_q[3]}} & read_data_q31);
  end

  // Order the pair and clear unfilled halves
  // Stage 0 reads zero at and above each laser's point count, so stale data
  // from an earlier sweep is never used.
  assign zero = pipe_zero_q[3];
  assign word_a = pipe_swap_q[3] ? engine_data1_q : engine_data0_q;
  assign word_b = pipe_swap_q[3] ? engine_data0_q : engine_data1_q;

  twiddle_table u_twiddle (
    .clk     (clk),
    .exponent(pipe_exponent_q[2]),
    .cosine  (twiddle_cosine),
    .sine    (twiddle_sine),
    .negate  (twiddle_negate)
  );

  fft_butterfly u_butterfly (
    .clk           (clk),
    .a_real        (zero[0] ? 16'sd0 : word_a[15:0]),
    .a_imag        (zero[1] ? 16'sd0 : word_a[31:16]),
    .b_real        (zero[2] ? 16'sd0 : word_b[15:0]),
    .b_imag        (zero[3] ? 16'sd0 : word_b[31:16]),
    .twiddle_cosine(twiddle_cosine),
    .twiddle_sine  (twiddle_sine),
    .twiddle_negate(twiddle_negate),
    .sum_real      (sum_real),
    .sum_imag      (sum_imag),
    .product_real  (product_real),
    .product_imag  (product_imag)
  );

  // Route the results to their banks
  always_ff @(posedge clk) begin
    write_data0_q <= pipe_swap_q[6] ? {product_imag, product_real} : {sum_imag, sum_real};
    write_data1_q <= pipe_swap_q[6] ? {sum_imag, sum_real} : {product_imag, product_real};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_q <= 4'b0000;
      transform_done_q <= 1'b0;
    end else begin
      write_select_q <= (pipe_valid_q[6] & ~bist_active) ? (pipe_odd_q[6] ? source_select : scratch_select) : 4'b0000;
      transform_done_q <= pipe_last_q[7] & ~bist_active;
    end
  end

  // Register the fill port
  // Word i of a sweep lives in bank parity(i) at address i[9:1].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_bank_select_q <= 8'h00;
    end else begin
      for (int n = 0; n < 8; n++) begin
        fill_bank_select_q[n] <= fill_write & ~bist_active & fill_select[n / 2] & ((^fill_index) == n[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill_laser_q <= fill_laser;
    fill_address_q <= fill_index[9:1];
    fill_value_q <= fill_value;
  end

  // Load the bank input registers
  // Every bank serves one role at a time, so the selects are one-hot and
  // were registered a cycle ahead, which keeps this mux two gates deep.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= 8'h00;
      bank_write_q <= 8'h00;
      bank_read_q <= 8'h00;
    end else begin
      for (int n = 0; n < 8; n++) begin
        bank_enable_q[n] <= ~bist_active
                          & (fill_bank_select_q[n]
                           | read_select_q[n / 2]
                           | write_select_q[n / 2]
                           | (readout_select[n / 2] & readout_read & readout_bank_enable[n % 2]));
        bank_write_q[n] <= fill_bank_select_q[n] | write_select_q[n / 2];
        bank_read_q[n] <= read_select_q[n / 2] | readout_select[n / 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      bank_address_q[n] <= ({9{fill_bank_select_q[n]}} & fill_address_q)
                         | ({9{read_select_q[n / 2]}} & ((n % 2 == 0) ? a2_address0_q : a2_address1_q))
                         | ({9{write_select_q[n / 2]}} & ((n % 2 == 0) ? pipe_address0_q[7] : pipe_address1_q[7]))
                         | ({9{readout_select[n / 2]}} & ((n % 2 == 0) ? readout_address0 : readout_address1));
      bank_data_q[n] <= fill_bank_select_q[n] ? {fill_value_q, fill_value_q} : ((n % 2 == 0) ? write_data0_q : write_data1_q);
      bank_mask_q[n] <= fill_bank_select_q[n] ? {fill_laser_q, ~fill_laser_q} : 2'b11;
    end
  end

  // Sweep buffer macros
  sram_512x32 u_buffer0_bank0 (
    .clk         (clk),
    .enable      (bank_enable_q[0]),
    .write       (bank_write_q[0]),
    .read        (bank_read_q[0]),
    .address     (bank_address_q[0]),
    .write_data  (bank_data_q[0]),
    .write_mask  ({{16{bank_mask_q[0][1]}}, {16{bank_mask_q[0][0]}}}),
    .read_data   (macro_data00),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer0_bank1 (
    .clk         (clk),
    .enable      (bank_enable_q[1]),
    .write       (bank_write_q[1]),
    .read        (bank_read_q[1]),
    .address     (bank_address_q[1]),
    .write_data  (bank_data_q[1]),
    .write_mask  ({{16{bank_mask_q[1][1]}}, {16{bank_mask_q[1][0]}}}),
    .read_data   (macro_data01),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer1_bank0 (
    .clk         (clk),
    .enable      (bank_enable_q[2]),
    .write       (bank_write_q[2]),
    .read        (bank_read_q[2]),
    .address     (bank_address_q[2]),
    .write_data  (bank_data_q[2]),
    .write_mask  ({{16{bank_mask_q[2][1]}}, {16{bank_mask_q[2][0]}}}),
    .read_data   (macro_data10),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer1_bank1 (
    .clk         (clk),
    .enable      (bank_enable_q[3]),
    .write       (bank_write_q[3]),
    .read        (bank_read_q[3]),
    .address     (bank_address_q[3]),
    .write_data  (bank_data_q[3]),
    .write_mask  ({{16{bank_mask_q[3][1]}}, {16{bank_mask_q[3][0]}}}),
    .read_data   (macro_data11),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer2_bank0 (
    .clk         (clk),
    .enable      (bank_enable_q[4]),
    .write       (bank_write_q[4]),
    .read        (bank_read_q[4]),
    .address     (bank_address_q[4]),
    .write_data  (bank_data_q[4]),
    .write_mask  ({{16{bank_mask_q[4][1]}}, {16{bank_mask_q[4][0]}}}),
    .read_data   (macro_data20),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer2_bank1 (
    .clk         (clk),
    .enable      (bank_enable_q[5]),
    .write       (bank_write_q[5]),
    .read        (bank_read_q[5]),
    .address     (bank_address_q[5]),
    .write_data  (bank_data_q[5]),
    .write_mask  ({{16{bank_mask_q[5][1]}}, {16{bank_mask_q[5][0]}}}),
    .read_data   (macro_data21),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer3_bank0 (
    .clk         (clk),
    .enable      (bank_enable_q[6]),
    .write       (bank_write_q[6]),
    .read        (bank_read_q[6]),
    .address     (bank_address_q[6]),
    .write_data  (bank_data_q[6]),
    .write_mask  ({{16{bank_mask_q[6][1]}}, {16{bank_mask_q[6][0]}}}),
    .read_data   (macro_data30),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  sram_512x32 u_buffer3_bank1 (
    .clk         (clk),
    .enable      (bank_enable_q[7]),
    .write       (bank_write_q[7]),
    .read        (bank_read_q[7]),
    .address     (bank_address_q[7]),
    .write_data  (bank_data_q[7]),
    .write_mask  ({{16{bank_mask_q[7][1]}}, {16{bank_mask_q[7][0]}}}),
    .read_data   (macro_data31),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  // Register read data beside each macro
  always_ff @(posedge clk) begin
    read_data_q00 <= macro_data00;
    read_data_q01 <= macro_data01;
    read_data_q10 <= macro_data10;
    read_data_q11 <= macro_data11;
    read_data_q20 <= macro_data20;
    read_data_q21 <= macro_data21;
    read_data_q30 <= macro_data30;
    read_data_q31 <= macro_data31;
  end

  // Select the readout buffer's read data
  assign readout_data0 = ({32{readout_select[0]}} & read_data_q00)
                       | ({32{readout_select[1]}} & read_data_q10)
                       | ({32{readout_select[2]}} & read_data_q20)
                       | ({32{readout_select[3]}} & read_data_q30);
  assign readout_data1 = ({32{readout_select[0]}} & read_data_q01)
                       | ({32{readout_select[1]}} & read_data_q11)
                       | ({32{readout_select[2]}} & read_data_q21)
                       | ({32{readout_select[3]}} & read_data_q31);

  // Return read data for BIST
  assign bist_read_data = {read_data_q31, read_data_q30, read_data_q21, read_data_q20,
                           read_data_q11, read_data_q10, read_data_q01, read_data_q00};

endmodule
