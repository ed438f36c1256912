# Result port

set result_ports [get_ports {res_data* res_frame}]

if {$coswig_mode in {func bist flow}} {

  # Clock the output registers on clk/2. The clock is created on the
  # multiplexer behind the divider, because the tree builder fails on a
  # clock created at a register's own output.
  create_generated_clock -name res_clk_launch -source [get_ports clk] -divide_by 2 \
    [get_pins u_core.u_result.u_launch_mux.u_cell/X]
}

# Forward clk/4 from the falling-edge divider. Its first rise comes on the
# falling clk edge 1.5 cycles after the launch of byte 0, hence edge 4.
create_generated_clock -name res_clk -source [get_ports clk] -edges {4 8 12} [get_ports res_clk]

if {$coswig_mode in {func bist flow}} {

  # Time each byte and the frame against both edges of res_clk at its pin
  set_output_delay -clock res_clk -max 8.0 $result_ports
  set_output_delay -clock res_clk -min 0.0 $result_ports
  set_output_delay -clock res_clk -clock_fall -max 8.0 -add_delay $result_ports
  set_output_delay -clock res_clk -clock_fall -min 0.0 -add_delay $result_ports

} else {

  # Time the outputs at 40% of the 50 ns scan clock, which runs the output
  # registers themselves in test
  set_output_delay -clock clk -max 20.0 $result_ports
  set_output_delay -clock clk -min 0.0 $result_ports
}
