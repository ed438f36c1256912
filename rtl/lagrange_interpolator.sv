// Lagrange interpolator
module lagrange_interpolator #(
  parameter int TAPS      = 4,
  parameter int TAG_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [7:0]             phase,
  input  logic [TAPS-1:0][11:0]  samples,
  input  logic [TAG_WIDTH-1:0]   tag_in,
  output logic [15:0]            value,
  output logic [TAG_WIDTH-1:0]   tag_out
);

  localparam int PAIRS         = (TAPS + 1) / 2;
  localparam int PRODUCT_WIDTH = 28;
  localparam int PAIR_WIDTH    = PRODUCT_WIDTH + 1;
  localparam int SUM_WIDTH     = PRODUCT_WIDTH + 3;
  localparam int STAGES        = 5;

  logic [TAPS-1:0][15:0]                 table_coefficients;
  logic [TAPS-1:0][15:0]                 coefficient_q;
  logic [TAPS-1:0][11:0]                 sample_q;
  logic signed [PRODUCT_WIDTH-1:0]       product_q [TAPS];
  logic signed [PAIR_WIDTH-1:0]          pair_q [PAIRS];
  logic signed [SUM_WIDTH-1:0]           total_next;
  logic signed [SUM_WIDTH-11:0]          scaled_q;
  logic [TAG_WIDTH-1:0]                  tag_q [STAGES];

  // Look up coefficients
  lagrange_table #(
    .TAPS(TAPS)
  ) u_table (
    .phase       (phase),
    .coefficients(table_coefficients)
  );

  always_ff @(posedge clk) begin
    coefficient_q <= table_coefficients;
    sample_q <= samples;
  end

  // Multiply each tap
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
    always_ff @(posedge clk) begin
      product_q[tap] <= $signed(coefficient_q[tap]) * $signed(sample_q[tap]);
    end
  end

  // Add pairs
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < TAPS) begin : g_two
      always_ff @(posedge clk) begin
        pair_q[pair] <= PAIR_WIDTH'(product_q[2*pair]) + PAIR_WIDTH'(product_q[2*pair+1]);
      end
    end else begin : g_one
      always_ff @(posedge clk) begin
        pair_q[pair] <= PAIR_WIDTH'(product_q[2*pair]);
      end
    end
  end

  // Add pair sums and the rounding half
  always_comb begin
    total_next = SUM_WIDTH'(512);
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_next = total_next + SUM_WIDTH'(pair_q[pair]);
    end
  end

  // Scale by 2^-10 and saturate
  always_ff @(posedge clk) begin
    scaled_q <= total_next[SUM_WIDTH-1:10];
  end

  always_ff @(posedge clk) begin
    if (scaled_q > 32767) begin
      value <= 16'h7fff;
    end else if (scaled_q < -32768) begin
      value <= 16'h8000;
    end else begin
      value <= scaled_q[15:0];
    end
  end

  // Carry the tag alongside
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        tag_q[stage] <= '0;
      end
    end else begin
      tag_q[0] <= tag_in;
      for (int stage = 1; stage < STAGES; stage++) begin
        tag_q[stage] <= tag_q[stage-1];
      end
    end
  end

  assign tag_out = tag_q[STAGES-1];

endmodule
