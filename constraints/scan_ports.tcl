# Scan ports

if {$coswig_mode in {shift capture}} {

  # Time the chains' pins at 40% of the 50 ns scan clock
  set_input_delay -clock clk -max 20.0 [get_ports scan_in*]
  set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
  set_output_delay -clock clk -max 20.0 [get_ports scan_out*]
  set_output_delay -clock clk -min 0.0 [get_ports scan_out*]
}

if {$coswig_mode eq "capture"} {

  # Time the switch between shift and capture
  set_input_delay -clock clk -max 20.0 [get_ports scan_en]
  set_input_delay -clock clk -min 0.0 [get_ports scan_en]
}

if {$coswig_mode in {func bist}} {

  # Bound the scan pins like the asynchronous ones outside test. No chain
  # shifts there and nothing reads the scan outputs, but the scan flops
  # still check their scan inputs. No pad drives 10 pF within 40% of an
  # 8.7 ns cycle, so a clocked budget would fail at the outputs.
  set_max_delay 8.0 -ignore_clock_latency -from [get_ports scan_in*]
  set_max_delay 8.0 -ignore_clock_latency -to [get_ports scan_out*]
  set_false_path -hold -from [get_ports scan_in*]
  set_false_path -hold -to [get_ports scan_out*]
}
