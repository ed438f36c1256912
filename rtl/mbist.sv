// March C- memory BIST
module mbist #(
  parameter int DRAIN_CYCLES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_start,
  output logic         bist_active,
  output logic         bist_enable,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_address,
  output logic [31:0]  bist_data,
  output logic [31:0]  bist_mask,
  input  logic [271:0] bist_read_data,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [8:0]   bist_fail_mask
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_ENTER,
    STATE_MARCH,
    STATE_LEAVE,
    STATE_EXIT
  } state_t;

  state_t      state_q;
  logic [3:0]  wait_q;
  logic [2:0]  element_q;
  logic        phase_q;
  logic [8:0]  address_q;
  logic        element_down;
  logic        element_two_ops;
  logic        operation_read;
  logic        last_operation;
  logic        last_address;
  logic        data_q;
  logic        expect_q;
  logic [2:0]  check_q;
  logic [2:0]  expect_delay_q;
  logic [8:0]  any_one_q;
  logic [8:0]  all_one_q;
  logic [8:0]  mismatch;

  // Decode the march element
  // Elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), up(r0). Reads expect ~element[0], writes store element[0].
  assign element_down = (element_q == 3'd3) || (element_q == 3'd4);
  assign element_two_ops = (element_q != 3'd0) && (element_q != 3'd5);
  assign operation_read = (element_q == 3'd5) || (element_two_ops && !phase_q);
  assign last_address = element_down ? (address_q == 9'd0) : (address_q == 9'd511);
  assign last_operation = last_address && (phase_q || !element_two_ops);

  // Sequence the run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      wait_q <= 4'd0;
      element_q <= 3'd0;
      phase_q <= 1'b0;
      address_q <= 9'd0;
      bist_active <= 1'b0;
      bist_enable <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (bist_start) begin
            state_q <= STATE_DRAIN;
            wait_q <= 4'(DRAIN_CYCLES - 1);
            bist_active <= 1'b1;
          end
        end

        // Give the units time to abort and idle their macros
        STATE_DRAIN: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            state_q <= STATE_ENTER;
            bist_enable <= 1'b1;
          end
        end

        // Keep both enables low two cycles after A_BIST_EN rises
        // The port registers lag the state by one cycle, so one cycle here
        // gives two at the macro pins.
        STATE_ENTER: begin
          state_q <= STATE_MARCH;
          element_q <= 3'd0;
          phase_q <= 1'b0;
          address_q <= 9'd0;
        end

        STATE_MARCH: begin
          phase_q <= element_two_ops && !phase_q;
          if (phase_q || !element_two_ops) begin
            address_q <= element_down ? address_q - 9'd1 : address_q + 9'd1;
          end
          if (last_operation) begin
            element_q <= element_q + 3'd1;
            address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 9'd511 : 9'd0;
            if (element_q == 3'd5) begin
              state_q <= STATE_LEAVE;
              wait_q <= 4'd2;
            end
          end
        end

        // Keep both enables low two cycles before A_BIST_EN falls
        // The first cycle here still carries the last operation.
        STATE_LEAVE: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            state_q <= STATE_EXIT;
            wait_q <= 4'd1;
            bist_enable <= 1'b0;
          end
        end

        // Hold the units off two cycles after A_BIST_EN falls
        STATE_EXIT: begin
          wait_q <= wait_q - 4'd1;
          if (wait_q == 4'd0) begin
            state_q <= STATE_IDLE;
            bist_active <= 1'b0;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // Drive the BIST ports from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_address <= 9'd0;
      data_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      bist_men <= state_q == STATE_MARCH;
      bist_wen <= state_q == STATE_MARCH && !operation_read;
      bist_ren <= state_q == STATE_MARCH && operation_read;
      bist_address <= address_q;
      data_q <= element_q[0];
      expect_q <= !element_q[0];
    end
  end

  assign bist_data = {32{data_q}};

  // Every BIST write covers the whole word.
  assign bist_mask = '1;

  // Delay checks to the reduced read data
  // Read data reaches the read registers two cycles after the read and the
  // reduce registers one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_q <= 3'd0;
      expect_delay_q <= 3'd0;
    end else begin
      check_q <= {check_q[1:0], bist_ren};
      expect_delay_q <= {expect_delay_q[1:0], expect_q};
    end
  end

  // Reduce each macro's word where it arrives
  // The read registers sit beside macros up to 1.4 mm away, so each word is
  // reduced to two bits and registered before the compare. This keeps the
  // expected value off the long path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_one_q <= 9'd0;
      all_one_q <= 9'd0;
    end else if (check_q[1]) begin
      for (int m = 0; m < 8; m++) begin
        any_one_q[m] <= |bist_read_data[32 * m +: 32];
        all_one_q[m] <= &bist_read_data[32 * m +: 32];
      end
      any_one_q[8] <= |bist_read_data[271:256];
      all_one_q[8] <= &bist_read_data[271:256];
    end
  end

  assign mismatch = expect_delay_q[2] ? ~all_one_q : any_one_q;

  // Accumulate failures per macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail_mask <= 9'd0;
      bist_done <= 1'b0;
    end else begin
      if (state_q == STATE_IDLE && bist_start) begin
        bist_fail_mask <= 9'd0;
        bist_done <= 1'b0;
      end else if (check_q[2]) begin
        bist_fail_mask <= bist_fail_mask | mismatch;
      end
      if (state_q == STATE_EXIT && wait_q == 4'd0) begin
        bist_done <= 1'b1;
      end
    end
  end

  assign bist_fail = |bist_fail_mask;

endmodule
