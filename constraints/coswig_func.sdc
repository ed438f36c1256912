# Functional mode

set coswig_mode func

create_clock -name clk -period 8.695 [get_ports clk]

# Hold the chip out of test. The clock multiplexers then pass adc_clk,
# spi_sck and the result divider, and the reset synchronizers are used.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/adc_port.tcl
source constraints/result_port.tcl
source constraints/spi_port.tcl
source constraints/scan_ports.tcl
source constraints/asynchronous.tcl
source constraints/board.tcl
source constraints/margins.tcl
