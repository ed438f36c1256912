// Crossing phase divider
module crossing_divider #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid_in,
  input  logic [11:0]          numerator,
  input  logic [11:0]          denominator,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic                 valid_out,
  output logic [7:0]           quotient,
  output logic [TAG_WIDTH-1:0] tag_out
);

  localparam int STAGES = 4;

  logic [11:0]          remainder_q [STAGES+1];
  logic [11:0]          divisor_q [STAGES+1];
  logic [13:0]          triple_q [STAGES+1];
  logic [7:0]           bits_q [STAGES+1];
  logic [STAGES:0]      valid_q;
  logic [TAG_WIDTH-1:0] tag_q [STAGES+1];

  // Take two quotient bits at once from 4r - d, 4r - 2d and 4r - 3d and
  // return them above the new remainder. The remainder never exceeds the
  // divisor, so a numerator equal to the divisor gives all ones, which is
  // min(255, 256).
  function automatic logic [13:0] divide_step(logic [11:0] remainder, logic [11:0] divisor, logic [13:0] triple);
    logic [13:0] shifted;
    logic [14:0] minus_one;
    logic [14:0] minus_two;
    logic [14:0] minus_three;
    logic [13:0] result;
    shifted = {remainder, 2'b00};
    minus_one = {1'b0, shifted} - {3'b000, divisor};
    minus_two = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    minus_three = {1'b0, shifted} - {1'b0, triple};
    if (!minus_three[14]) begin
      result = {2'd3, minus_three[11:0]};
    end else if (!minus_two[14]) begin
      result = {2'd2, minus_two[11:0]};
    end else if (!minus_one[14]) begin
      result = {2'd1, minus_one[11:0]};
    end else begin
      result = {2'd0, shifted[11:0]};
    end
    return result;
  endfunction

  // Register operands
  always_ff @(posedge clk) begin
    remainder_q[0] <= numerator;
    divisor_q[0] <= denominator;
    triple_q[0] <= {2'b00, denominator} + {1'b0, denominator, 1'b0};
    bits_q[0] <= 8'd0;
  end

  // Take two quotient bits per stage
  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic [13:0] step;

    assign step = divide_step(remainder_q[stage-1], divisor_q[stage-1], triple_q[stage-1]);

    always_ff @(posedge clk) begin
      remainder_q[stage] <= step[11:0];
      divisor_q[stage] <= divisor_q[stage-1];
      triple_q[stage] <= triple_q[stage-1];
      bits_q[stage] <= {bits_q[stage-1][5:0], step[13:12]};
    end
  end

  // Carry valid and tag alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int stage = 0; stage <= STAGES; stage++) begin
        tag_q[stage] <= '0;
      end
    end else begin
      valid_q <= {valid_q[STAGES-1:0], valid_in};
      tag_q[0] <= tag_in;
      for (int stage = 1; stage <= STAGES; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  assign valid_out = valid_q[STAGES];
  assign quotient = bits_q[STAGES];
  assign tag_out = tag_q[STAGES];

endmodule
