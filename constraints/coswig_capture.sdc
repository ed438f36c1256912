# Scan capture mode

set coswig_mode capture

# Capture at the tester's 20 MHz
create_clock -name clk -period 50.0 [get_ports clk]

# Select clk for every register. scan_en stays free, so the paths between
# the functional clock domains, now all on clk, are timed for hold.
set_case_analysis 1 [get_ports test_mode]

source constraints/adc_port.tcl
source constraints/result_port.tcl
source constraints/spi_port.tcl
source constraints/scan_ports.tcl
source constraints/asynchronous.tcl
source constraints/board.tcl
source constraints/margins.tcl
