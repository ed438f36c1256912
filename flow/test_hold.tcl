# Scan shift and capture timing
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1

# Read the tree with the shift constraints
# The flow's own constraints create the result port's launch clock on its
# multiplexer, so clk never reaches those registers there, and the scan
# paths out of them and out of the adc_clk and spi_sck trees are first
# timed in test mode. In shift every register runs on clk and scan_en is
# held at 1, so only scan paths are timed for hold, and each delay cell
# goes on a scan input alone.
load_stage 8_cts.odb constraints/coswig_shift.sdc
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "shift hold before repair"
report_worst_slack -min
report_checks -path_delay min -scenes slow -group_path_count 10 -format end

# Repair hold with margin
# Shift runs at 20 MHz, so setup has over 40 ns to give. The margin
# covers the change from estimated to extracted wires.
repair_timing -hold -hold_margin 0.15 -verbose
detailed_placement
check_placement -verbose
global_connect

# Repair the switch into capture
# Capture mode frees scan_en, which must reach the falling-edge capture
# registers on the west edge half a test cycle after its 20 ns input
# delay. Only setup is repaired here. Capture hold on the functional
# pins is left to the report, since delay cells there would sit on
# functional paths.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk -max 20.0 [get_ports scan_en]
set_input_delay -clock clk -min 0.0 [get_ports scan_en]
estimate_parasitics -placement
puts "capture setup before repair"
report_worst_slack -max
repair_timing -setup -setup_margin 0.2 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "capture timing after repair"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -scenes slow -group_path_count 10 -format end

check_spares
save_stage 8_test_hold.odb
