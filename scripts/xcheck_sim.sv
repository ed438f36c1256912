// Unknown output check after reset
`timescale 1ns/1ps

module xcheck_sim;

  localparam real CLK_PERIOD_NS = 8.695;
  localparam real ADC_PERIOD_NS = 20.0;
  localparam real SPI_PERIOD_NS = 50.0;
  localparam int CHECK_AFTER_CYCLES = 10;

  logic clk;
  logic adc_clk;
  logic [23:0] adc_data;
  logic sweep_sync;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [7:0] res_data;
  wire res_clk;
  wire res_frame;
  wire spi_miso;
  wire irq;
  wire [3:0] scan_out;

  coswig dut (
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .sweep_sync(sweep_sync),
    .res_data  (res_data),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  wire [15:0] outputs = {res_data, res_clk, res_frame, spi_miso, irq, scan_out};

  // Run the core and ADC clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  initial begin
    adc_clk = 1'b0;
    forever begin
      #(ADC_PERIOD_NS / 2);
      adc_clk = ~adc_clk;
    end
  end

  // Change the ADC data a quarter period after each edge
  initial begin
    adc_data = 24'h000000;
    forever begin
      @(adc_clk);
      #(ADC_PERIOD_NS / 4);
      adc_data = adc_data + 24'h0a5003;
    end
  end

  real reset_ns;
  real run_ns;
  logic [15:0] chip_id;
  real check_from_ns;
  int samples;
  int unknown;
  logic [15:0] read_value;

  // Sample every output each nanosecond once checking has begun
  initial begin
    samples = 0;
    unknown = 0;
    wait (check_from_ns > 0.0);
    #(check_from_ns);
    forever begin
      samples++;
      if ($isunknown(outputs)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("xcheck: %0.1f ns: res_data %b res_clk %b res_frame %b spi_miso %b irq %b scan_out %b",
                   $realtime, res_data, res_clk, res_frame, spi_miso, irq, scan_out);
        end
      end
      #1;
    end
  end

  // Read one register over SPI, mode 0, most significant bit first
  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [15:0] command;
    logic [31:0] received;
    command = {1'b0, address, 8'h00};
    spi_cs_n = 1'b0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      spi_mosi = bit_index < 16 ? command[15 - bit_index] : 1'b0;
      #(SPI_PERIOD_NS / 2);
      received = {received[30:0], spi_miso};
      spi_sck = 1'b1;
      #(SPI_PERIOD_NS / 2);
      spi_sck = 1'b0;
    end
    #(SPI_PERIOD_NS / 2);
    spi_cs_n = 1'b1;
    value = received[15:0];
  endtask

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      reset_ns = 100.0;
    end
    if (!$value$plusargs("chip_id=%h", chip_id)) begin
      chip_id = 16'hc05b;
    end
    if (!$value$plusargs("run_ns=%f", run_ns)) begin
      run_ns = 5000.0;
    end
    check_from_ns = 0.0;

    // Hold the functional mode and idle SPI
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0000;
    sweep_sync = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    $display("xcheck: functional mode, clk %0.3f ns, adc_clk %0.1f ns, rst_n low for %0.1f ns, run %0.0f ns",
             CLK_PERIOD_NS, ADC_PERIOD_NS, reset_ns, run_ns);

    // Pulse the reset
    #(2 * CLK_PERIOD_NS);
    if (reset_ns > 0.0) begin
      rst_n = 1'b0;
      #(reset_ns);
      rst_n = 1'b1;
      $display("xcheck: %0.1f ns: rst_n released", $realtime);
    end else begin
      $display("xcheck: rst_n never asserted");
    end
    check_from_ns = CHECK_AFTER_CYCLES * CLK_PERIOD_NS;
    $display("xcheck: checking every output each ns from %0.1f ns", $realtime + check_from_ns);

    // Read the chip identifier to drive spi_miso
    #(500.0);
    $display("xcheck: %0.1f ns: reading ID over SPI", $realtime);
    spi_read(7'h00, read_value);
    $display("xcheck: %0.1f ns: ID reads %h", $realtime, read_value);

    // Run to the end
    while ($realtime < run_ns) begin
      #(1000.0);
      $display("xcheck: %0.0f ns, %0d samples, %0d unknown", $realtime, samples, unknown);
    end

    if (read_value !== chip_id) begin
      $display("XCHECK FAIL: ID read %h, expected %h", read_value, chip_id);
    end else if (samples > 0 && unknown == 0) begin
      $display("XCHECK PASS: %0d samples of 16 output bits, none unknown", samples);
    end else begin
      $display("XCHECK FAIL: %0d of %0d samples hold an unknown output", unknown, samples);
    end
    $finish;
  end

endmodule
