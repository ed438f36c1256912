// SPI register port
module spi_port (
  input  logic        spi_clock,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        core_rst_n,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  logic        frame_clear_n;
  logic        frame_rst_n;
  logic [3:0]  bit_index_q;
  logic        command_done_q;
  logic        command_write_q;
  logic [6:0]  command_address_q;
  logic        first_word_done_q;
  logic [14:0] shift_q;
  logic        miso_q;
  logic [14:0] miso_shift_q;
  logic        command_complete;
  logic        word_complete;
  logic        read_load;
  logic [15:0] word_data;
  logic [6:0]  hold_address_q;
  logic [15:0] hold_data_q;
  logic        write_toggle_q;
  logic        read_toggle_q;
  logic        select_high;
  logic        select_seen_q;
  logic        write_toggle_sync;
  logic        read_toggle_sync;
  logic        write_toggle_seen_q;
  logic        read_toggle_seen_q;
  logic        write_event;
  logic        read_event;
  logic        read_capture_q;
  logic [15:0] read_hold_q;

  // Clear the frame while deselected or in reset
  assign frame_clear_n = rst_n & ~spi_cs_n;

  // Scan must control every reset pin, so the pad reset bypasses the
  // chip-select clear in test mode.
  clock_mux u_frame_reset_bypass (
    .clock0(frame_clear_n),
    .clock1(rst_n),
    .select(test_mode),
    .clock (frame_rst_n)
  );

  // Decode frame positions
  assign command_complete = !command_done_q && (bit_index_q == 4'd7);
  assign word_complete = command_done_q && command_write_q && (bit_index_q == 4'd15);
  assign read_load = command_done_q && !command_write_q && !first_word_done_q && (bit_index_q == 4'd7);
  assign word_data = {shift_q, spi_mosi};

  // Count bits and shift MOSI
  // Every frame register clears to zero. A simulator sees the clear only
  // when it changes, and one that starts at zero with spi_cs_n high then
  // still begins with a cleared frame.
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_index_q <= 4'd0;
      command_done_q <= 1'b0;
      command_write_q <= 1'b0;
      command_address_q <= 7'd0;
      first_word_done_q <= 1'b0;
      shift_q <= 15'd0;
    end else begin
      shift_q <= word_data[14:0];
      bit_index_q <= bit_index_q + 4'd1;
      if (command_complete) begin
        bit_index_q <= 4'd0;
        command_done_q <= 1'b1;
        command_write_q <= shift_q[6];
        command_address_q <= word_data[6:0];
      end
      if (command_done_q && bit_index_q == 4'd15) begin
        first_word_done_q <= 1'b1;
      end
    end
  end

  // Launch MISO on the sampling edge
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
      miso_shift_q <= 15'd0;
    end else if (read_load) begin
      miso_q <= read_hold_q[15];
      miso_shift_q <= read_hold_q[14:0];
    end else begin
      miso_q <= miso_shift_q[14];
      miso_shift_q <= {miso_shift_q[13:0], 1'b0};
    end
  end

  assign spi_miso = miso_q;

  // Hold completed requests apart from the frame logic
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      hold_address_q <= 7'd0;
      hold_data_q <= 16'd0;
      write_toggle_q <= 1'b0;
      read_toggle_q <= 1'b0;
    end else if (word_complete) begin
      hold_address_q <= command_address_q;
      hold_data_q <= word_data;
      write_toggle_q <= !write_toggle_q;
    end else if (command_complete && !shift_q[6]) begin
      hold_address_q <= word_data[6:0];
      read_toggle_q <= !read_toggle_q;
    end
  end

  // Synchronize chip select and request toggles
  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_select_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (spi_cs_n),
    .data_out(select_high)
  );

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_write_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (write_toggle_q),
    .data_out(write_toggle_sync)
  );

  sync_cell #(
    .RESET_VALUE(1'b0)
  ) u_read_sync (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .data_in (read_toggle_q),
    .data_out(read_toggle_sync)
  );

  assign write_event = write_toggle_sync ^ write_toggle_seen_q;
  assign read_event = read_toggle_sync ^ read_toggle_seen_q;

  // Issue requests of transfers that began after reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      select_seen_q <= 1'b0;
      write_toggle_seen_q <= 1'b0;
      read_toggle_seen_q <= 1'b0;
      reg_write <= 1'b0;
      reg_read <= 1'b0;
      reg_address <= 7'd0;
      reg_write_data <= 16'd0;
      read_capture_q <= 1'b0;
    end else begin
      select_seen_q <= select_seen_q | select_high;
      write_toggle_seen_q <= write_toggle_sync;
      read_toggle_seen_q <= read_toggle_sync;
      reg_write <= write_event & select_seen_q;
      reg_read <= read_event & select_seen_q;
      read_capture_q <= reg_read;
      if (write_event || read_event) begin
        reg_address <= hold_address_q;
      end
      if (write_event) begin
        reg_write_data <= hold_data_q;
      end
    end
  end

  // Capture read data for the MISO shifter
  // The SPI side loads this register at the last edge of the dummy byte
  // without a synchronizer. It was written about 50 ns after the command
  // byte ended and holds still for the 350 ns or more until that edge.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_hold_q <= 16'd0;
    end else if (read_capture_q) begin
      read_hold_q <= reg_read_data;
    end
  end

endmodule
