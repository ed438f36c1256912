# Asynchronous inputs and crossings

set asynchronous_inputs [get_ports {rst_n sweep_sync spi_cs_n}]

# Bound each asynchronous input from its pad to the registers it reaches,
# and cut hold, since no clock launches it. spi_cs_n is one of them
# because it also feeds a clk synchronizer, and the 20 ns of an spi_sck
# input delay would count against that bound. Its frame clear then
# releases within 8 ns of the pad, inside the 30 ns before the first edge.
set_max_delay 8.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Bound irq the same way, a level that stays high until software clears it
set_max_delay 8.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

if {$coswig_mode in {func bist flow}} {

  # Bound every crossing between the pad clocks by 8.0 ns, a little under
  # one core cycle, and cut hold, since their phases are unrelated. Clock
  # groups or full false paths would leave these paths with no bound.
  foreach {launch capture} {clk adc_clk adc_clk clk clk spi_sck spi_sck clk adc_clk spi_sck spi_sck adc_clk} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
