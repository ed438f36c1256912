# Scan shift mode

set coswig_mode shift

# Shift at the tester's 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]

# Select clk for every register and shift the chains. The reset
# synchronizers are bypassed, so rst_n reaches every reset pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/adc_port.tcl
source constraints/result_port.tcl
source constraints/spi_port.tcl
source constraints/scan_ports.tcl
source constraints/asynchronous.tcl
source constraints/board.tcl
source constraints/margins.tcl
