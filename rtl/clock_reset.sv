// Clocks and resets
module clock_reset (
  input  logic clk_pad,
  input  logic adc_clk_pad,
  input  logic spi_sck_pad,
  input  logic rst_n_pad,
  input  logic test_mode,
  output logic adc_clock,
  output logic spi_clock,
  output logic core_rst_n,
  output logic adc_rst_n
);

  // Select the core clock in test mode
  clock_mux u_adc_clock_mux (
    .clock0(adc_clk_pad),
    .clock1(clk_pad),
    .select(test_mode),
    .clock (adc_clock)
  );

  clock_mux u_spi_clock_mux (
    .clock0(spi_sck_pad),
    .clock1(clk_pad),
    .select(test_mode),
    .clock (spi_clock)
  );

  // Release each domain on its own clock
  reset_sync u_core_reset (
    .clk      (clk_pad),
    .rst_n_in (rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk      (adc_clock),
    .rst_n_in (rst_n_pad),
    .test_mode(test_mode),
    .rst_n_out(adc_rst_n)
  );

endmodule
