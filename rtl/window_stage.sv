// Window stage
module window_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_active,
  input  logic        point_valid,
  input  logic        point_laser,
  input  logic [9:0]  point_index,
  input  logic [15:0] point_value,
  input  logic        sweep_begin,
  input  logic        sweep_end,
  input  logic [10:0] sweep_count_a,
  input  logic [10:0] sweep_count_b,
  input  logic [15:0] sweep_offset_a,
  input  logic [15:0] sweep_offset_b,
  input  logic        coef_write,
  input  logic [8:0]  coef_address,
  input  logic [15:0] coef_data,
  output logic        coef_pending,
  input  logic        window_valid,
  output logic        fill_write,
  output logic        fill_laser,
  output logic [9:0]  fill_index,
  output logic [15:0] fill_value,
  output logic        fill_begin,
  output logic        fill_end,
  output logic [10:0] fill_count_a,
  output logic [10:0] fill_count_b,
  output logic [15:0] fill_offset_a,
  output logic [15:0] fill_offset_b,
  output logic        fill_window_valid,
  input  logic        bist_enable,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_address,
  input  logic [15:0] bist_data,
  input  logic [15:0] bist_mask,
  output logic [15:0] bist_read_data
);

  // Stages: macro inputs, macro read, read register, product, fill outputs
  localparam int STAGES = 5;

  logic               pending_q;
  logic [8:0]         pending_address_q;
  logic [15:0]        pending_data_q;
  logic               write_now;
  logic [8:0]         read_address;

  logic               macro_enable_q;
  logic               macro_write_q;
  logic               macro_read_q;
  logic [8:0]         macro_address_q;
  logic [15:0]        macro_data_q;
  logic [15:0]        macro_read_data;
  logic [15:0]        read_data_q;

  logic [13:0]        control_q [STAGES];
  logic signed [15:0] value_q [3];
  logic signed [24:0] product_low_q;
  logic signed [24:0] product_high_q;
  logic signed [31:0] rounded;

  logic               clean;
  logic               window_clean_q;

  // Hold a coefficient write until a cycle without a point
  assign write_now = pending_q && !point_valid && !bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (coef_write) begin
      pending_q <= 1'b1;
    end else if (write_now) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      pending_address_q <= coef_address;
      pending_data_q <= coef_data;
    end
  end

  assign coef_pending = pending_q;

  // Fold the point index onto the stored half, w[i] = w[1023-i]
  assign read_address = point_index[9] ? ~point_index[8:0] : point_index[8:0];

  // Register the macro inputs, idle while BIST owns the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable_q <= 1'b0;
      macro_write_q <= 1'b0;
      macro_read_q <= 1'b0;
    end else begin
      macro_enable_q <= (point_valid || pending_q) && !bist_active;
      macro_write_q <= write_now;
      macro_read_q <= point_valid;
    end
  end

  always_ff @(posedge clk) begin
    macro_address_q <= point_valid ? read_address : pending_address_q;
    macro_data_q <= pending_data_q;
  end

  sram_512x16 u_coefficients (
    .clk         (clk),
    .enable      (macro_enable_q),
    .write       (macro_write_q),
    .read        (macro_read_q),
    .address     (macro_address_q),
    .write_data  (macro_data_q),
    .write_mask  (16'hffff),
    .read_data   (macro_read_data),
    .bist_enable (bist_enable),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_address(bist_address),
    .bist_data   (bist_data),
    .bist_mask   (bist_mask)
  );

  // Register the read data beside the macro
  always_ff @(posedge clk) begin
    read_data_q <= macro_read_data;
  end

  assign bist_read_data = read_data_q;

  // Delay the point and the sweep events with the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        control_q[stage] <= '0;
      end
    end else begin
      control_q[0] <= {point_valid, point_laser, point_index, sweep_begin, sweep_end};
      for (int stage = 1; stage < STAGES; stage++) begin
        control_q[stage] <= control_q[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    value_q[0] <= point_value;
    value_q[1] <= value_q[0];
    value_q[2] <= value_q[1];
  end

  // Multiply by the coefficient, an unsigned fraction. The product is
  // formed in two byte halves to keep one multiplier level in the stage.
  always_ff @(posedge clk) begin
    product_low_q <= value_q[2] * $signed({1'b0, read_data_q[7:0]});
    product_high_q <= value_q[2] * $signed({1'b0, read_data_q[15:8]});
  end

  // Join the halves and round to 16 bits
  assign rounded = (32'(product_high_q) <<< 8) + 32'(product_low_q) + 32'sd32768;

  always_ff @(posedge clk) begin
    fill_value <= rounded[31:16];
  end

  assign {fill_write, fill_laser, fill_index, fill_begin, fill_end} = control_q[STAGES-1];

  // Track whether the window stayed valid and unwritten over the sweep
  assign clean = window_valid && !pending_q && !coef_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_clean_q <= 1'b0;
    end else if (sweep_begin) begin
      window_clean_q <= clean;
    end else begin
      window_clean_q <= window_clean_q && clean;
    end
  end

  // Hold the sweep's counts until the next end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count_a <= '0;
      fill_count_b <= '0;
      fill_offset_a <= '0;
      fill_offset_b <= '0;
      fill_window_valid <= 1'b0;
    end else if (sweep_end) begin
      fill_count_a <= sweep_count_a;
      fill_count_b <= sweep_count_b;
      fill_offset_a <= sweep_offset_a;
      fill_offset_b <= sweep_offset_b;
      fill_window_valid <= window_clean_q && clean;
    end
  end

endmodule
