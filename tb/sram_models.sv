// SRAM macro models with pin rules
`timescale 1ns / 1ps

module sram_pin_rules (
  input wire clock,
  input wire enable,
  input wire write,
  input wire read,
  input wire bist_enable,
  input wire bist_men,
  input wire bist_wen,
  input wire bist_ren
);

  bit started = 1'b0;
  int samples = 0;
  int quiet_after = 0;
  bit enable_q1;
  bit enable_q2;
  bit bist_enable_q1;
  bit bist_men_q1;

  string where;

  initial begin
    where = $sformatf("%m");
  end

  function automatic void violation(string message);
    sram_check::violation(where, message);
  endfunction

  // Sample in the middle of the cycle. The pins change only after rising
  // edges, and in a zero-delay netlist a register can update before a
  // later branch of the clock tree rises.
  always @(negedge clock) begin
    if (sram_check::armed) begin
      if (!started) begin
        started = 1'b1;
        sram_check::macros++;
      end

      // One operation per port
      if (enable && read && write) begin
        violation("A_REN and A_WEN high together with A_MEN");
      end
      if (bist_men && bist_ren && bist_wen) begin
        violation("A_BIST_REN and A_BIST_WEN high together with A_BIST_MEN");
      end

      // BIST port idle outside BIST
      if (!bist_enable && (bist_men || bist_wen || bist_ren)) begin
        violation($sformatf("BIST port active while A_BIST_EN is low (A_BIST_MEN %b, A_BIST_WEN %b, A_BIST_REN %b)", bist_men, bist_wen, bist_ren));
      end

      // No functional access in BIST
      if (bist_enable && enable) begin
        violation("A_MEN high while A_BIST_EN is high");
      end

      // Quiet cycles around each A_BIST_EN change
      if (samples >= 2 && bist_enable != bist_enable_q1) begin
        if (bist_enable && (enable_q1 || enable_q2)) begin
          violation("A_MEN high in the two cycles before A_BIST_EN rose");
        end
        if (bist_enable && bist_men) begin
          violation("A_BIST_MEN high in the cycle in which A_BIST_EN rose");
        end
        if (!bist_enable && bist_men_q1) begin
          violation("A_BIST_MEN high in the cycle before A_BIST_EN fell");
        end
        quiet_after = bist_enable ? 0 : 2;
      end
      if (quiet_after > 0) begin
        if (enable) begin
          violation("A_MEN high in the two cycles after A_BIST_EN fell");
        end
        quiet_after--;
      end

      // Shift the history
      enable_q2 = enable_q1;
      enable_q1 = enable;
      bist_enable_q1 = bist_enable;
      bist_men_q1 = bist_men;
      samples++;
    end
  end

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  // Kit behaviour
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) u_memory (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  sram_pin_rules u_rules (
    .clock      (A_CLK),
    .enable     (A_MEN),
    .write      (A_WEN),
    .read       (A_REN),
    .bist_enable(A_BIST_EN),
    .bist_men   (A_BIST_MEN),
    .bist_wen   (A_BIST_WEN),
    .bist_ren   (A_BIST_REN)
  );

endmodule

module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  // Kit behaviour
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(16),
    .P_ADDR_WIDTH(9)
  ) u_memory (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  sram_pin_rules u_rules (
    .clock      (A_CLK),
    .enable     (A_MEN),
    .write      (A_WEN),
    .read       (A_REN),
    .bist_enable(A_BIST_EN),
    .bist_men   (A_BIST_MEN),
    .bist_wen   (A_BIST_WEN),
    .bist_ren   (A_BIST_REN)
  );

endmodule
