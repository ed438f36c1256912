# ADC port

set adc_data_ports [get_ports adc_data*]

if {$coswig_mode in {func bist flow}} {

  # Create the forwarded ADC clock
  create_clock -name adc_clk -period 20.0 [get_ports adc_clk]

  # Time each sample set against both edges of adc_clk at the pad pin
  set_input_delay -clock adc_clk -max 4.0 $adc_data_ports
  set_input_delay -clock adc_clk -min 0.8 $adc_data_ports
  set_input_delay -clock adc_clk -clock_fall -max 4.0 -add_delay $adc_data_ports
  set_input_delay -clock adc_clk -clock_fall -min 0.8 -add_delay $adc_data_ports

} else {

  # Time the data at 40% of the 50 ns scan clock, which runs the capture
  # registers in test
  set_input_delay -clock clk -max 20.0 $adc_data_ports
  set_input_delay -clock clk -min 0.0 $adc_data_ports
}
