// SRAM pin rule results
`timescale 1ns / 1ps

package sram_check;

  localparam int PRINT_LIMIT = 20;

  // The testbench sets this once the first reset has acted, because a
  // gate-level run starts from random register contents.
  bit armed = 1'b0;

  int macros = 0;
  int violations = 0;

  function automatic void violation(string where, string message);
    violations++;
    if (violations <= PRINT_LIMIT) begin
      $display("ERROR at %0.3f ns: %s: %s", $realtime, where, message);
    end
  endfunction

endpackage
