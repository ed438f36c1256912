// CORDIC angle in vectoring mode
module cordic_vectoring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [16:0] x_in,
  input  logic [16:0] y_in,
  output logic        done,
  output logic [15:0] angle
);

  localparam int LAST = 13;

  logic signed [19:0] x_q;
  logic signed [19:0] y_q;
  logic [15:0] z_q;
  logic [3:0] step_q;
  logic busy_q;

  logic signed [19:0] x_wide;
  logic signed [19:0] y_wide;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic [15:0] step_angle;
  logic rotate_down;

  // Hold atan(2^-i) for one turn of 65536, that is
  // round(65536 * atan(2^-i) / (2 * pi)) rounded half away from zero.
  always_comb begin
    case (step_q)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // Shift and choose the direction
  assign x_wide = {{3{x_in[16]}}, x_in};
  assign y_wide = {{3{y_in[16]}}, y_in};
  assign x_shifted = x_q >>> step_q;
  assign y_shifted = y_q >>> step_q;
  assign rotate_down = ~y_q[19];

  // Sequence the iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      step_q <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= busy_q && (step_q == 4'(LAST));
      if (start) begin
        busy_q <= 1'b1;
        step_q <= 4'd0;
      end else if (busy_q) begin
        if (step_q == 4'(LAST)) begin
          busy_q <= 1'b0;
        end
        step_q <= step_q + 4'd1;
      end
    end
  end

  // Rotate the vector towards the x axis
  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in[16]) begin
        x_q <= -x_wide;
        y_q <= -y_wide;
        z_q <= 16'd32768;
      end else begin
        x_q <= x_wide;
        y_q <= y_wide;
        z_q <= 16'd0;
      end
    end else if (busy_q) begin
      if (rotate_down) begin
        x_q <= x_q + y_shifted;
        y_q <= y_q - x_shifted;
        z_q <= z_q + step_angle;
      end else begin
        x_q <= x_q - y_shifted;
        y_q <= y_q + x_shifted;
        z_q <= z_q - step_angle;
      end
    end
  end

  assign angle = z_q;

endmodule
