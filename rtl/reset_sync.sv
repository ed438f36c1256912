// Reset synchronizer with test bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Scan must control every reset pin, so the pad reset bypasses the
  // synchronizer in test mode.
  clock_mux u_bypass (
    .clock0(stage2_q),
    .clock1(rst_n_in),
    .select(test_mode),
    .clock (rst_n_out)
  );

endmodule
