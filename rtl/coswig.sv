// Coswig-DSP chip top with pad ring
module coswig #(
  parameter int TAPS = 2
) (
  input  logic [23:0] adc_data,
  input  logic        adc_clk,
  input  logic        sweep_sync,
  // Outputs are nets, because the kit's pad models declare the pad pin inout.
  output wire  [7:0]  res_data,
  output wire         res_clk,
  output wire         res_frame,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output wire  [3:0]  scan_out
);

  logic [23:0] adc_data_p2c;
  logic adc_clk_p2c;
  logic sweep_sync_p2c;
  logic [7:0] res_data_c2p;
  logic res_clk_c2p;
  logic res_frame_c2p;
  logic clk_p2c;
  logic rst_n_p2c;
  logic spi_sck_p2c;
  logic spi_cs_n_p2c;
  logic spi_mosi_p2c;
  logic spi_miso_c2p;
  logic irq_c2p;
  logic test_mode_p2c;
  (* keep *) logic scan_en_p2c;
  (* keep *) logic [3:0] scan_in_p2c;
  logic [3:0] scan_out_c2p;

  // West pads
  sg13g2_IOPadIn u_pad_adc_data_0 (
    .pad(adc_data[0]),
    .p2c(adc_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_adc_data_1 (
    .pad(adc_data[1]),
    .p2c(adc_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_adc_data_2 (
    .pad(adc_data[2]),
    .p2c(adc_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_adc_data_3 (
    .pad(adc_data[3]),
    .p2c(adc_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_adc_data_4 (
    .pad(adc_data[4]),
    .p2c(adc_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_adc_data_5 (
    .pad(adc_data[5]),
    .p2c(adc_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_adc_data_6 (
    .pad(adc_data[6]),
    .p2c(adc_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_adc_data_7 (
    .pad(adc_data[7]),
    .p2c(adc_data_p2c[7])
  );

  sg13g2_IOPadIn u_pad_adc_data_8 (
    .pad(adc_data[8]),
    .p2c(adc_data_p2c[8])
  );

  sg13g2_IOPadIn u_pad_adc_data_9 (
    .pad(adc_data[9]),
    .p2c(adc_data_p2c[9])
  );

  sg13g2_IOPadIn u_pad_adc_data_10 (
    .pad(adc_data[10]),
    .p2c(adc_data_p2c[10])
  );

  sg13g2_IOPadIn u_pad_adc_data_11 (
    .pad(adc_data[11]),
    .p2c(adc_data_p2c[11])
  );

  sg13g2_IOPadIn u_pad_adc_data_12 (
    .pad(adc_data[12]),
    .p2c(adc_data_p2c[12])
  );

  sg13g2_IOPadIn u_pad_adc_data_13 (
    .pad(adc_data[13]),
    .p2c(adc_data_p2c[13])
  );

  sg13g2_IOPadIn u_pad_adc_data_14 (
    .pad(adc_data[14]),
    .p2c(adc_data_p2c[14])
  );

  sg13g2_IOPadIn u_pad_adc_data_15 (
    .pad(adc_data[15]),
    .p2c(adc_data_p2c[15])
  );

  sg13g2_IOPadIn u_pad_adc_data_16 (
    .pad(adc_data[16]),
    .p2c(adc_data_p2c[16])
  );

  sg13g2_IOPadIn u_pad_adc_data_17 (
    .pad(adc_data[17]),
    .p2c(adc_data_p2c[17])
  );

  sg13g2_IOPadIn u_pad_adc_data_18 (
    .pad(adc_data[18]),
    .p2c(adc_data_p2c[18])
  );

  sg13g2_IOPadIn u_pad_adc_data_19 (
    .pad(adc_data[19]),
    .p2c(adc_data_p2c[19])
  );

  sg13g2_IOPadIn u_pad_adc_data_20 (
    .pad(adc_data[20]),
    .p2c(adc_data_p2c[20])
  );

  sg13g2_IOPadIn u_pad_adc_data_21 (
    .pad(adc_data[21]),
    .p2c(adc_data_p2c[21])
  );

  sg13g2_IOPadIn u_pad_adc_data_22 (
    .pad(adc_data[22]),
    .p2c(adc_data_p2c[22])
  );

  sg13g2_IOPadIn u_pad_adc_data_23 (
    .pad(adc_data[23]),
    .p2c(adc_data_p2c[23])
  );

  sg13g2_IOPadIn u_pad_adc_clk (
    .pad(adc_clk),
    .p2c(adc_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_sweep_sync (
    .pad(sweep_sync),
    .p2c(sweep_sync_p2c)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

  // East pads
  sg13g2_IOPadOut16mA u_pad_res_data_0 (
    .pad(res_data[0]),
    .c2p(res_data_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_1 (
    .pad(res_data[1]),
    .c2p(res_data_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_2 (
    .pad(res_data[2]),
    .c2p(res_data_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_3 (
    .pad(res_data[3]),
    .c2p(res_data_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_4 (
    .pad(res_data[4]),
    .c2p(res_data_c2p[4])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_5 (
    .pad(res_data[5]),
    .c2p(res_data_c2p[5])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_6 (
    .pad(res_data[6]),
    .c2p(res_data_c2p[6])
  );

  sg13g2_IOPadOut16mA u_pad_res_data_7 (
    .pad(res_data[7]),
    .c2p(res_data_c2p[7])
  );

  sg13g2_IOPadOut16mA u_pad_res_clk (
    .pad(res_clk),
    .c2p(res_clk_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_res_frame (
    .pad(res_frame),
    .c2p(res_frame_c2p)
  );

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east_2 ();

  // North pads
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_p2c)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_p2c)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad(irq),
    .c2p(irq_c2p)
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

  // South pads
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_p2c)
  );

  // Scan insertion connects these inputs, so they are kept although
  // nothing in the RTL reads them.
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_p2c)
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad(scan_in[0]),
    .p2c(scan_in_p2c[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad(scan_in[1]),
    .p2c(scan_in_p2c[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad(scan_in[2]),
    .p2c(scan_in_p2c[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad(scan_in[3]),
    .p2c(scan_in_p2c[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad(scan_out[0]),
    .c2p(scan_out_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad(scan_out[1]),
    .c2p(scan_out_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad(scan_out[2]),
    .c2p(scan_out_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad(scan_out[3]),
    .c2p(scan_out_c2p[3])
  );

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();

  // Core
  coswig_core #(
    .TAPS(TAPS)
  ) u_core (
    .adc_data  (adc_data_p2c),
    .adc_clk   (adc_clk_p2c),
    .sweep_sync(sweep_sync_p2c),
    .res_data  (res_data_c2p),
    .res_clk   (res_clk_c2p),
    .res_frame (res_frame_c2p),
    .clk       (clk_p2c),
    .rst_n     (rst_n_p2c),
    .spi_sck   (spi_sck_p2c),
    .spi_cs_n  (spi_cs_n_p2c),
    .spi_mosi  (spi_mosi_p2c),
    .spi_miso  (spi_miso_c2p),
    .irq       (irq_c2p),
    .test_mode (test_mode_p2c),
    .scan_en   (scan_en_p2c),
    .scan_in   (scan_in_p2c),
    .scan_out  (scan_out_c2p)
  );

endmodule
