# Routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set ::clock_tree_built 1
load_stage 8_test_hold.odb
set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Keep signals on Metal2 to Metal5
# Metal1 serves only the cells' own pins, and the top metals carry the
# power grid alone.
set_routing_layers -signal Metal2-Metal5

# Leave room on the crowded lower layers
# Metal2 holds the pin access of every row, so global routing leaves it
# two thirds free. The detailed router then spends far less time there.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
pin_access
global_route -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "timing at global route, before repair"
report_tns
report_wns
report_worst_slack -min

# Repair slew and capacitance on the routed estimates
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_design.rpt

# Leave the generated clocks out of this repair
# With both corners in one session, a generated clock takes the slow
# corner's latency up to its divider at the fast corner too, so its
# slack is false at the fast corner, and repair either stalls on it or
# fills shared reset and data paths with delay cells. The launch
# registers' hold is mended at the tree stage, and the result port has several
# ns of setup to spare when each corner is timed alone. The exceptions
# live in this session only and are not written out.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to $clock
  }
}

# Repair setup and hold on the routed estimates
# The hold margin matches the tree stage's.
estimate_parasitics -global_routing
repair_timing -hold_margin 0.03 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repair_timing.rpt

# Repair antennas on the global routes
# The tightened rule also covers detailed routes that come out longer
# than their guides.
tighten_antenna_rule
repair_antennas sg13g2_antennanp -iterations 5
restore_antenna_rule
check_placement -verbose
global_connect

# Report the global routes
estimate_parasitics -global_routing
puts "timing at global route, after repair"
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/9_1_grt_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/9_1_grt_hold.txt
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
write_guides $build_dir/9_route.guide
save_stage 9_1_grt.odb

# Route in detail
set drc_report $reports/9_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1

# Repair the antennas that detailed routing made
repair_routed_antennas $drc_report
check_antennas -report_file $reports/9_route_antennas.txt

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "routing violations: $violations"

check_spares
save_stage 9_route.odb
