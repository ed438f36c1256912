// Register file
module register_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  input  logic        sweep_active,
  input  logic        sweep_begin,
  input  logic        sweep_end,
  input  logic [10:0] sweep_count_a,
  input  logic [10:0] sweep_count_b,
  input  logic        fft_busy,
  input  logic        sweep_dropped,
  input  logic        frame_sent,
  input  logic        range_valid,
  input  logic [23:0] range_value,
  input  logic        bist_active,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [8:0]  bist_fail_mask,
  output logic        bist_start,
  output logic        coef_write,
  output logic [8:0]  coef_address,
  output logic [15:0] coef_data,
  output logic        processing_enable,
  output logic        window_valid,
  output logic [15:0] min_sweep,
  output logic [15:0] range_scale,
  output logic [15:0] phase_scale,
  output logic [15:0] track_window,
  output logic        irq
);

  localparam logic [6:0] ADDRESS_ID = 7'h00;
  localparam logic [6:0] ADDRESS_CTRL = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS = 7'h02;
  localparam logic [6:0] ADDRESS_IRQ_FLAGS = 7'h03;
  localparam logic [6:0] ADDRESS_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDRESS_MIN_SWEEP = 7'h05;
  localparam logic [6:0] ADDRESS_RANGE_SCALE = 7'h06;
  localparam logic [6:0] ADDRESS_PHASE_SCALE = 7'h07;
  localparam logic [6:0] ADDRESS_TRACK_WINDOW = 7'h08;
  localparam logic [6:0] ADDRESS_DROPPED = 7'h09;
  localparam logic [6:0] ADDRESS_BIST_CMD = 7'h0A;
  localparam logic [6:0] ADDRESS_BIST_STATUS = 7'h0B;
  localparam logic [6:0] ADDRESS_SWEEPS = 7'h0C;
  localparam logic [6:0] ADDRESS_RANGE_LOW = 7'h0D;
  localparam logic [6:0] ADDRESS_RANGE_HIGH = 7'h0E;
  localparam logic [6:0] ADDRESS_FFT_CYCLES = 7'h0F;
  localparam logic [6:0] ADDRESS_WIN_ADDR = 7'h10;
  localparam logic [6:0] ADDRESS_WIN_DATA = 7'h11;

  localparam logic [15:0] CHIP_ID = 16'hC05B;
  localparam logic [15:0] BIST_KEY = 16'hB157;

  logic        enable_q;
  logic        window_valid_q;
  logic [3:0]  irq_flags_q;
  logic [3:0]  irq_enable_q;
  logic [15:0] min_sweep_q;
  logic [15:0] range_scale_q;
  logic [15:0] phase_scale_q;
  logic [15:0] track_window_q;
  logic [15:0] dropped_q;
  logic [15:0] sweeps_q;
  logic [23:0] range_q;
  logic        fft_busy_q;
  logic [15:0] fft_count_q;
  logic [15:0] fft_cycles_q;
  logic [8:0]  window_address_q;
  logic        bist_done_seen_q;
  logic        write_ctrl;
  logic        write_irq_flags;
  logic        write_dropped;
  logic        write_window_data;
  logic        short_sweep;
  logic [3:0]  flag_set;
  logic [3:0]  flag_clear;
  logic [15:0] dropped_kept;
  logic [15:0] read_value;

  // Decode writes
  assign write_ctrl = reg_write && reg_address == ADDRESS_CTRL;
  assign write_irq_flags = reg_write && reg_address == ADDRESS_IRQ_FLAGS;
  assign write_dropped = reg_write && reg_address == ADDRESS_DROPPED;

  // Drop coefficient writes while BIST runs. The window stage holds only
  // one pending write, and March C- overwrites the macro anyway.
  assign write_window_data = reg_write && reg_address == ADDRESS_WIN_DATA && !bist_active;

  // Store the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 4'd0;
      min_sweep_q <= 16'h0800;
      range_scale_q <= 16'h0100;
      phase_scale_q <= 16'h0100;
      track_window_q <= 16'h0400;
    end else if (reg_write) begin
      case (reg_address)
        ADDRESS_IRQ_ENABLE: irq_enable_q <= reg_write_data[3:0];
        ADDRESS_MIN_SWEEP: min_sweep_q <= reg_write_data;
        ADDRESS_RANGE_SCALE: range_scale_q <= reg_write_data;
        ADDRESS_PHASE_SCALE: phase_scale_q <= reg_write_data;
        ADDRESS_TRACK_WINDOW: track_window_q <= reg_write_data;
        default: ;
      endcase
    end
  end

  // Keep CTRL, clearing window_valid on coefficient writes and BIST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      window_valid_q <= 1'b0;
    end else begin
      if (write_ctrl) begin
        enable_q <= reg_write_data[0];
        window_valid_q <= reg_write_data[1];
      end
      if (write_window_data || bist_active) begin
        window_valid_q <= 1'b0;
      end
    end
  end

  // Load window coefficients
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_address_q <= 9'd0;
      coef_write <= 1'b0;
      coef_address <= 9'd0;
      coef_data <= 16'd0;
    end else begin
      coef_write <= write_window_data;
      if (reg_write && reg_address == ADDRESS_WIN_ADDR) begin
        window_address_q <= reg_write_data[8:0];
      end
      if (write_window_data) begin
        coef_address <= window_address_q;
        coef_data <= reg_write_data;
        window_address_q <= window_address_q + 9'd1;
      end
    end
  end

  // Start BIST on the key
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= reg_write && reg_address == ADDRESS_BIST_CMD && reg_write_data == BIST_KEY;
    end
  end

  // Collect interrupt events
  assign short_sweep = sweep_end && (sweep_count_a < 11'd1024 || sweep_count_b < 11'd1024);
  assign flag_set = {short_sweep, bist_done && !bist_done_seen_q, sweep_dropped, frame_sent};
  assign flag_clear = write_irq_flags ? reg_write_data[3:0] : 4'd0;

  // Update flags, a set winning over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_flags_q <= 4'd0;
      bist_done_seen_q <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_flags_q <= (irq_flags_q & ~flag_clear) | flag_set;
      bist_done_seen_q <= bist_done;
      irq <= |(irq_flags_q & irq_enable_q);
    end
  end

  // Count drops, saturating, with a count winning over a clear
  assign dropped_kept = write_dropped ? (dropped_q & ~reg_write_data) : dropped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 16'd0;
    end else if (sweep_dropped && dropped_kept != 16'hFFFF) begin
      dropped_q <= dropped_kept + 16'd1;
    end else begin
      dropped_q <= dropped_kept;
    end
  end

  // Count sweeps and keep the last range
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps_q <= 16'd0;
      range_q <= 24'd0;
    end else begin
      if (sweep_begin) begin
        sweeps_q <= sweeps_q + 16'd1;
      end
      if (range_valid) begin
        range_q <= range_value;
      end
    end
  end

  // Measure each transform, skipping those that BIST cuts short
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_busy_q <= 1'b0;
      fft_count_q <= 16'd0;
      fft_cycles_q <= 16'd0;
    end else begin
      fft_busy_q <= fft_busy;
      if (fft_busy && !fft_busy_q) begin
        fft_count_q <= 16'd1;
      end else if (fft_busy && fft_count_q != 16'hFFFF) begin
        fft_count_q <= fft_count_q + 16'd1;
      end
      if (fft_busy_q && !fft_busy && !bist_active) begin
        fft_cycles_q <= fft_count_q;
      end
    end
  end

  // Select read data
  always_comb begin
    case (reg_address)
      ADDRESS_ID: read_value = CHIP_ID;
      ADDRESS_CTRL: read_value = {14'd0, window_valid_q, enable_q};
      ADDRESS_STATUS: read_value = {12'd0, window_valid_q, bist_active, fft_busy, sweep_active};
      ADDRESS_IRQ_FLAGS: read_value = {12'd0, irq_flags_q};
      ADDRESS_IRQ_ENABLE: read_value = {12'd0, irq_enable_q};
      ADDRESS_MIN_SWEEP: read_value = min_sweep_q;
      ADDRESS_RANGE_SCALE: read_value = range_scale_q;
      ADDRESS_PHASE_SCALE: read_value = phase_scale_q;
      ADDRESS_TRACK_WINDOW: read_value = track_window_q;
      ADDRESS_DROPPED: read_value = dropped_q;
      ADDRESS_BIST_STATUS: read_value = {bist_done, bist_fail, 5'd0, bist_fail_mask};
      ADDRESS_SWEEPS: read_value = sweeps_q;
      ADDRESS_RANGE_LOW: read_value = range_q[15:0];
      ADDRESS_RANGE_HIGH: read_value = {8'd0, range_q[23:16]};
      ADDRESS_FFT_CYCLES: read_value = fft_cycles_q;
      ADDRESS_WIN_ADDR: read_value = {7'd0, window_address_q};
      default: read_value = 16'd0;
    endcase
  end

  // Register read data, taken before any update of the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read_data <= 16'd0;
    end else if (reg_read) begin
      reg_read_data <= read_value;
    end
  end

  // Drive the units
  assign processing_enable = enable_q & ~bist_active;
  assign window_valid = window_valid_q;
  assign min_sweep = min_sweep_q;
  assign range_scale = range_scale_q;
  assign phase_scale = phase_scale_q;
  assign track_window = track_window_q;

endmodule
