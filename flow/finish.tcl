# Finishing
source $::env(FLOW_DIR)/common.tcl
set ::clock_tree_built 1
load_stage 9_route.odb
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Fill the rows
# Plain fill cells only: the kit's decap cells break M1.b beside routed
# wires.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins

# Fill the metals to the kit's density rules
# The project's fill rules take shapes from 5 um down to 1 um, 0.5 um
# from any wire, pin or obstruction, so the routed band reaches the
# density that the platform's single 2 x 5 um shape left it short of.
density_fill -rules $::env(FLOW_DIR)/fill.json

report_design_area
check_antennas -report_file $reports/final_antennas.txt

# Save the finished database
# The views go out before extraction, which drops the router's patches.
check_spares
save_stage 10_finish.odb
write_def $build_dir/10_finish.def

# Extract parasitics for the timing ECO
# Sign-off scales the extracted capacitance by 1.12 at the slow corner
# and by 0.88 at the fast one, so the ECO reads copies scaled alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_finish.spef
set handle [open $build_dir/10_finish.spef]
set spef [read $handle]
close $handle
foreach {corner factor} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $factor PF" scaled]} {
    utl::error FLW 50 "no capacitance unit line in 10_finish.spef"
  }
  set handle [open $build_dir/10_finish_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef -corner $corner $build_dir/10_finish_$corner.spef
}
unset spef scaled

# Report timing before the ECO
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/10_finish_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/10_finish_hold.txt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
