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
  int position_bits;
  int position_start;
  int position_read [CHAINS][];
  int inverse_read [CHAINS][];
  int misplaced [CHAINS];

  // Listed flops, read by instance name
  `include "scan_shift_taps.svh"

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

  // Add one load per bit of the flop index, then its inverse
  // After a load of the longest chain's length, the flop at index i
  // holds bit k of i, so each flop reads back its own index.
  task automatic build_position_loads();
    position_start = stream[0].size();
    for (int load = 0; load < 2 * position_bits; load++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int offset = 0; offset < longest; offset++) begin
          int index;
          index = longest - 1 - offset;
          stream[chain].push_back(index[load / 2] ^ load[0]);
        end
      end
    end
  endtask

  // Read every listed flop at the end of a position load
  // Chains start with their falling-edge flops, so after a falling edge
  // every flop holds the bit of its own index.
  task automatic read_position(int load);
    read_taps();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < length[chain]; index++) begin
        if (load[0]) begin
          inverse_read[chain][index] |= int'(!tap[chain][index]) << (load / 2);
        end else begin
          position_read[chain][index] |= int'(tap[chain][index]) << (load / 2);
        end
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
    if (longest > TAPPED) begin
      $display("SCAN FAIL: chains of up to %0d flops, %0d read back by name", longest, TAPPED);
      $finish;
    end
    segment = longest + margin;
    position_bits = $clog2(longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      position_read[chain] = new[length[chain]];
      inverse_read[chain] = new[length[chain]];
    end
    build_stream();
    build_position_loads();
    total = stream[0].size();
    $display("scan: %0d chains of %0d %0d %0d %0d flops, %0d bits each, clk at %0d ns",
             CHAINS, length[0], length[1], length[2], length[3], total, PERIOD_NS);
    $display("scan: %0d loads from bit %0d read back every flop's index", 2 * position_bits, position_start);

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
      if (cycle > position_start && (cycle - position_start) % longest == 0) begin
        read_position((cycle - position_start) / longest - 1);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < total ? stream[chain][cycle] : 1'b0;
      end
      #(PERIOD_NS - 10);
      if (cycle % 1000 == 999) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, total + longest);
      end
    end

    // Compare each flop's index with its place in the chain file
    reported = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < length[chain]; index++) begin
        if (position_read[chain][index] != index || inverse_read[chain][index] != index) begin
          misplaced[chain]++;
          if (reported < 20) begin
            $display("scan: chain %0d index %0d reads as index %0d (inverse loads: %0d)",
                     chain, index, position_read[chain][index], inverse_read[chain][index]);
            reported++;
          end
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flops: %0d bits compared, %0d mismatches, %0d flops not at their listed index",
               chain, length[chain], compared[chain], mismatches[chain], misplaced[chain]);
    end
    if (mismatches.sum() + misplaced.sum() == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
