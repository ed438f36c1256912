// Result frame port
module result_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         bist_active,
  input  logic         frame_valid,
  input  logic [127:0] frame_bytes,
  output logic         frame_sent,
  output logic [7:0]   res_data,
  output logic         res_clk,
  output logic         res_frame
);

  localparam logic [5:0] LAST_STEP = 6'd33;
  localparam logic [5:0] LAST_BYTE_STEP = 6'd29;
  localparam logic [5:0] CLOSE_STEP = 6'd31;
  localparam logic [5:0] FIRST_PORT_EDGE = 6'd2;
  localparam logic [5:0] LAST_PORT_EDGE = 6'd32;

  logic sending_q;
  logic closing_q;
  logic [5:0] step_q;
  logic [5:0] next_step;
  logic [3:0] byte_index;
  logic divider_q;
  logic [7:0] next_data_q;
  logic next_frame_q;
  logic port_toggle_q;
  logic port_clock_q;
  logic port_reset_n;
  logic res_clk_launch;
  logic launch_clock;
  logic [7:0] res_data_q;
  logic res_frame_q;

  assign next_step = step_q + 6'd1;
  assign byte_index = next_step[4:1];

  // Count the steps of a frame
  // Step n ends on clk edge S + n, where S is the launch edge of byte 0.
  // Byte j is launched on edge S + 2j and res_clk toggles half a cycle
  // after edge S + 2j + 1. The next byte is loaded only on the edges between
  // launches, so it is stable around every launch edge. The range tracker
  // holds frame_bytes until its next frame, which is read here in place.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q <= 1'b0;
      closing_q <= 1'b0;
      step_q <= 6'd0;
      divider_q <= 1'b0;
      next_data_q <= 8'd0;
      next_frame_q <= 1'b0;
      port_toggle_q <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      port_toggle_q <= 1'b0;
      if (closing_q) begin
        divider_q <= !divider_q;
        if (divider_q) begin
          closing_q <= 1'b0;
        end
      end else if (sending_q && bist_active) begin
        // Cut the frame. The divider is forced low here so that its next
        // rising edge launches res_frame low with stable data.
        sending_q <= 1'b0;
        closing_q <= 1'b1;
        divider_q <= 1'b0;
        next_data_q <= 8'd0;
        next_frame_q <= 1'b0;
        port_toggle_q <= port_clock_q;
      end else if (sending_q) begin
        divider_q <= !divider_q;
        step_q <= next_step;
        port_toggle_q <= !next_step[0] && (next_step >= FIRST_PORT_EDGE) && (next_step <= LAST_PORT_EDGE);
        if (step_q[0] && (step_q <= LAST_BYTE_STEP)) begin
          next_data_q <= frame_bytes[8*byte_index +: 8];
        end
        if (step_q == CLOSE_STEP) begin
          next_data_q <= 8'd0;
          next_frame_q <= 1'b0;
        end
        if (step_q == LAST_STEP) begin
          sending_q <= 1'b0;
          frame_sent <= 1'b1;
        end
      end else if (frame_valid && !bist_active) begin
        sending_q <= 1'b1;
        step_q <= 6'd0;
        next_data_q <= frame_bytes[7:0];
        next_frame_q <= 1'b1;
      end
    end
  end

  // Release the falling-edge flop from a local synchronizer. The core
  // reset tree takes most of the half cycle that a falling-edge flop leaves
  // for recovery.
  reset_sync u_port_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_reset_n)
  );

  // Toggle the forwarded clock on the falling edge
  always_ff @(negedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      port_clock_q <= 1'b0;
    end else if (port_toggle_q) begin
      port_clock_q <= !port_clock_q;
    end
  end

  // Divide clk by two for the output registers, except in test mode
  clock_mux u_launch_mux (
    .clock0(divider_q),
    .clock1(clk),
    .select(test_mode),
    .clock (res_clk_launch)
  );

  clock_buffer u_launch_clock (
    .clock_in (res_clk_launch),
    .clock_out(launch_clock)
  );

  // Launch each byte 1.5 cycles ahead of its res_clk edge
  always_ff @(posedge launch_clock or negedge rst_n) begin
    if (!rst_n) begin
      res_data_q <= 8'd0;
      res_frame_q <= 1'b0;
    end else begin
      res_data_q <= next_data_q;
      res_frame_q <= next_frame_q;
    end
  end

  clock_buffer u_port_clock (
    .clock_in (port_clock_q),
    .clock_out(res_clk)
  );

  assign res_data = res_data_q;
  assign res_frame = res_frame_q;

endmodule
