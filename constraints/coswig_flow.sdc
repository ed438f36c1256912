# Implementation constraints

set coswig_mode flow

create_clock -name clk -period 8.695 [get_ports clk]

# Find the shared pieces beside this file. The stock flow reads it from its
# own folder, so a path from the project's root would not resolve there.
set constraints_dir constraints
if {[info exists ::env(SDC_FILE)]} {
  set constraints_dir [file dirname $::env(SDC_FILE)]
}

# test_mode and scan_en stay free here, unlike in the sign-off modes. The
# clock multiplexers then pass clk as well as adc_clk and spi_sck, so that
# placement, the tree and repair see the shift and capture paths too.
source $constraints_dir/adc_port.tcl
source $constraints_dir/result_port.tcl
source $constraints_dir/spi_port.tcl
source $constraints_dir/asynchronous.tcl

# Time the scan pins at 40% of the core clock
set test_budget [expr {0.4 * 8.695}]
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay -clock clk -max $test_budget $scan_inputs
set_input_delay -clock clk -min 0.0 $scan_inputs
set_output_delay -clock clk -max $test_budget [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]

# Give scan_en the window that it has in capture. There it arrives 20 ns
# into the 50 ns test cycle and must reach the falling-edge registers by
# 25 ns. Under the two-cycle setup below, a falling edge captures 1.5 core
# cycles after launch, so this delay leaves them the same 5 ns, and every
# repair in the flow sees the scan_en tree as capture does (r11 missed
# capture setup by 0.128 ns with 9.6 ns here).
set_input_delay -clock clk -max [expr {1.5 * 8.695 - 5.0}] [get_ports scan_en]

# Time the functional data pins against clk as well, for their hold in
# capture, where the scan clock runs their registers
set test_inputs [get_ports {adc_data* spi_mosi}]
set_input_delay -clock clk -max $test_budget -add_delay $test_inputs
set_input_delay -clock clk -min 0.0 -add_delay $test_inputs
set_output_delay -clock clk -max $test_budget -add_delay [get_ports spi_miso]
set_output_delay -clock clk -min 0.0 -add_delay [get_ports spi_miso]

# Give the pin paths that only test runs on clk two core cycles for setup.
# The scan clock runs at 50 ns, while at 8.7 ns no output pad drives 10 pF
# within 40% of a cycle, and an ADC pin reaches its falling-edge register
# in half a cycle. Hold stays on the launch edge.
set test_pins [get_ports {adc_data* spi_mosi spi_miso scan_in* scan_en scan_out*}]
set_multicycle_path -setup 2 -from [get_clocks clk] -through $test_pins
set_multicycle_path -hold 1 -from [get_clocks clk] -through $test_pins

# Cut the setup pairings that a free test_mode makes up at these pins: a
# functional budget against a register on the scan clock, and the reverse.
# Silicon runs each pin on one clock or the other, never across them.
set muxed_pins [get_ports {adc_data* spi_mosi spi_miso}]
set_false_path -setup -from [get_clocks {adc_clk spi_sck}] -through $muxed_pins -to [get_clocks clk]
set_false_path -setup -from [get_clocks clk] -through $muxed_pins -to [get_clocks {adc_clk spi_sck}]

# Cut the scan pins from the functional clocks. They act only in test
# mode, where every register behind them runs on clk, so their pairings
# with adc_clk, spi_sck and res_clk_launch are made up by the free
# test_mode and would only draw repair effort.
set_false_path -from [get_ports {scan_en scan_in*}] -to [get_clocks {adc_clk spi_sck res_clk_launch}]

# Give the synchronized inputs a clock of zero delay, and bound the
# forwarded clock from its divider to the pin. The flow's endpoint check
# would otherwise list their first registers and the res_clk port as
# unconstrained. The 8.0 ns bounds from the pads still govern the inputs.
set_input_delay -clock adc_clk 0.0 [get_ports sweep_sync]
set_input_delay -clock clk 0.0 [get_ports spi_cs_n]
set_max_delay 8.0 -ignore_clock_latency -to [get_ports res_clk]

source $constraints_dir/board.tcl
source $constraints_dir/margins.tcl
