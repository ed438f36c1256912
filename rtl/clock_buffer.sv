// Clock buffer
module clock_buffer (
  input  logic clock_in,
  output logic clock_out
);

  sg13g2_buf_8 u_cell (
    .A(clock_in),
    .X(clock_out)
  );

endmodule
