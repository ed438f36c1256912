// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_sim;

  localparam int CHAINS = 4;
  localparam int PERIOD_NS = 50;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;
  wire [7:0] res_data;
  wire res_clk;
  wire res_frame;
  wire spi_miso;
  wire irq;

  coswig dut (
    .adc_data  (24'd0),
    .adc_clk   (1'b0),
    .sweep_sync(1'b0),
    .res_data  (res_data),
    .res_clk   (res_clk),
    .res_frame (res_frame),
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run the test clock
  // Rising edges fall on multiples of the period, falling edges half
  // a period later.
  initial begin
    clk = 1'b1;
    forever begin
      #(PERIOD_NS / 2);
      clk = ~clk;
    end
  end

  int length [CHAINS];
  int margin;
  int segment;
  int total;
  int longest;
  bit stream [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int reported;

  // Build walking one, walking zero and pseudo-random segments
  // Each segment is the longest chain plus a margin, so every chain
  // holds a whole segment at some point.
  task automatic build_stream();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hace1_0001 + 32'(chain) * 32'h9e37_79b9;
      for (int index = 0; index < segment; index++) begin
        stream[chain].push_back(index == chain);
      end
      for (int index = 0; index < segment; index++) begin
        stream[chain].push_back(index != chain + 1);
      end
      for (int index = 0; index < segment; index++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain].push_back(state[0]);
      end
    end
  endtask

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL: no +length%0d given", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 16;
    end
    segment = longest + margin;
    build_stream();
    total = stream[0].size();
    $display("scan: %0d chains of %0d %0d %0d %0d flops, %0d bits each, clk at %0d ns",
             CHAINS, length[0], length[1], length[2], length[3], total, PERIOD_NS);

    // Enter shift mode
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    scan_in = 4'b0;
    reported = 0;

    // Strobe before and drive after each falling edge
    // Chains start with falling-edge flops, so a bit driven after
    // falling edge k is strobed before falling edge k + length.
    #(PERIOD_NS / 2 - 5);
    for (int cycle = 0; cycle < total + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - length[chain];
        if (source >= 0 && source < total) begin
          compared[chain]++;
          if (scan_out[chain] !== stream[chain][source]) begin
            mismatches[chain]++;
            if (reported < 20) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b (bit %0d of the stream)",
                       chain, cycle, scan_out[chain], stream[chain][source], source);
              reported++;
            end
          end
        end
      end
      #10;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < total ? stream[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS - 10);
      if (cycle % 1000 == 999) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, total + longest);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops: %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
    end
    if (mismatches[0] + mismatches[1] + mismatches[2] + mismatches[3] == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
