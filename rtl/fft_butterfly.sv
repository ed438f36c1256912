// FFT butterfly
module fft_butterfly (
  input  logic               clk,
  input  logic signed [15:0] a_real,
  input  logic signed [15:0] a_imag,
  input  logic signed [15:0] b_real,
  input  logic signed [15:0] b_imag,
  input  logic        [14:0] twiddle_cosine,
  input  logic        [14:0] twiddle_sine,
  input  logic               twiddle_negate,
  output logic signed [15:0] sum_real,
  output logic signed [15:0] sum_imag,
  output logic signed [15:0] product_real,
  output logic signed [15:0] product_imag
);

  logic signed [16:0] half_sum_real;
  logic signed [16:0] half_sum_imag;
  logic signed [15:0] sum_real_q1;
  logic signed [15:0] sum_imag_q1;
  logic signed [16:0] real_cosine_q1;
  logic signed [16:0] real_sine_q1;
  logic signed [16:0] imag_cosine_q1;
  logic signed [16:0] imag_sine_q1;

  logic signed [15:0] sum_real_q2;
  logic signed [15:0] sum_imag_q2;
  logic signed [23:0] real_cosine_high_q2;
  logic signed [24:0] real_cosine_low_q2;
  logic signed [23:0] real_sine_high_q2;
  logic signed [24:0] real_sine_low_q2;
  logic signed [23:0] imag_cosine_high_q2;
  logic signed [24:0] imag_cosine_low_q2;
  logic signed [23:0] imag_sine_high_q2;
  logic signed [24:0] imag_sine_low_q2;

  logic signed [33:0] rotated_real;
  logic signed [33:0] rotated_imag;
  logic signed [15:0] sum_real_q3;
  logic signed [15:0] sum_imag_q3;
  logic signed [17:0] rounded_real_q3;
  logic signed [17:0] rounded_imag_q3;

  // Add and subtract
  // With W = s C - j S the real part of (a - b) W is s dr C + di S and the
  // imaginary part s di C - dr S, so the sign s goes into the order of each
  // difference and every multiplier sees an unsigned twiddle magnitude.
  assign half_sum_real = 17'(a_real) + 17'(b_real) + 17'sd1;
  assign half_sum_imag = 17'(a_imag) + 17'(b_imag) + 17'sd1;

  always_ff @(posedge clk) begin
    sum_real_q1 <= half_sum_real[16:1];
    sum_imag_q1 <= half_sum_imag[16:1];
    real_cosine_q1 <= twiddle_negate ? 17'(b_real) - 17'(a_real) : 17'(a_real) - 17'(b_real);
    imag_cosine_q1 <= twiddle_negate ? 17'(b_imag) - 17'(a_imag) : 17'(a_imag) - 17'(b_imag);
    real_sine_q1 <= 17'(a_imag) - 17'(b_imag);
    imag_sine_q1 <= 17'(b_real) - 17'(a_real);
  end

  // Multiply by both bytes of the twiddle magnitudes
  // The partial products are added up in the next stage together with the
  // complex sum, which keeps each stage to one short adder tree.
  always_ff @(posedge clk) begin
    sum_real_q2 <= sum_real_q1;
    sum_imag_q2 <= sum_imag_q1;
    real_cosine_high_q2 <= real_cosine_q1 * $signed({1'b0, twiddle_cosine[14:8]});
    real_cosine_low_q2 <= real_cosine_q1 * $signed({1'b0, twiddle_cosine[7:0]});
    real_sine_high_q2 <= real_sine_q1 * $signed({1'b0, twiddle_sine[14:8]});
    real_sine_low_q2 <= real_sine_q1 * $signed({1'b0, twiddle_sine[7:0]});
    imag_cosine_high_q2 <= imag_cosine_q1 * $signed({1'b0, twiddle_cosine[14:8]});
    imag_cosine_low_q2 <= imag_cosine_q1 * $signed({1'b0, twiddle_cosine[7:0]});
    imag_sine_high_q2 <= imag_sine_q1 * $signed({1'b0, twiddle_sine[14:8]});
    imag_sine_low_q2 <= imag_sine_q1 * $signed({1'b0, twiddle_sine[7:0]});
  end

  // Sum the partial products and round
  assign rotated_real = ((34'(real_cosine_high_q2) + 34'(real_sine_high_q2)) <<< 8)
                      + 34'(real_cosine_low_q2)
                      + 34'(real_sine_low_q2)
                      + 34'sd32768;
  assign rotated_imag = ((34'(imag_cosine_high_q2) + 34'(imag_sine_high_q2)) <<< 8)
                      + 34'(imag_cosine_low_q2)
                      + 34'(imag_sine_low_q2)
                      + 34'sd32768;

  always_ff @(posedge clk) begin
    sum_real_q3 <= sum_real_q2;
    sum_imag_q3 <= sum_imag_q2;
    rounded_real_q3 <= rotated_real[33:16];
    rounded_imag_q3 <= rotated_imag[33:16];
  end

  // Saturate to 16 bits
  assign sum_real = sum_real_q3;
  assign sum_imag = sum_imag_q3;
  assign product_real = saturate(rounded_real_q3);
  assign product_imag = saturate(rounded_imag_q3);

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endmodule
