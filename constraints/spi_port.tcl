# SPI port

if {$coswig_mode in {func bist flow}} {

  # Create the SPI clock at its fastest
  create_clock -name spi_sck -period 50.0 [get_ports spi_sck]

  # Time MOSI against the sampling edge and MISO against the next one
  set_input_delay -clock spi_sck -max 20.0 [get_ports spi_mosi]
  set_input_delay -clock spi_sck -min 0.0 [get_ports spi_mosi]
  set_output_delay -clock spi_sck -max 25.0 [get_ports spi_miso]
  set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

} else {

  # Time the data pins at 40% of the 50 ns scan clock, which runs the SPI
  # registers in test
  set_input_delay -clock clk -max 20.0 [get_ports spi_mosi]
  set_input_delay -clock clk -min 0.0 [get_ports spi_mosi]
  set_output_delay -clock clk -max 20.0 [get_ports spi_miso]
  set_output_delay -clock clk -min 0.0 [get_ports spi_miso]
}
