# Placement
source $::env(FLOW_DIR)/common.tcl
load_stage 7_1_spares.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Release the read registers
# Legalization and repair may then move or size them like any cell. The
# spare cells stay fixed.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst getPlacementStatus] eq "FIRM" &&
      ![regexp {^spare_\d+_\d+_} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner on legal locations
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -max_passes 20
save_stage 7_2_repair.odb

# Legalize the repairs
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Check the placed design
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_constrained

# Report timing at the slow corner
estimate_parasitics -placement
set reports $build_dir/reports
file mkdir $reports
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 > $reports/7_place_setup.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end >> $reports/7_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/7_place_hold.txt
report_design_area

# Measure utilization with and without the spares
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0
set macro_area 0
set spare_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    }
  }
}
puts [format "utilization %.1f%% with the spares, %.1f%% without: cells %.0f um2 (spares %.0f um2), macros %.0f um2, core %.0f um2" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($cell_area - $spare_area + $macro_area) / $core_area}] \
  $cell_area $spare_area $macro_area $core_area]

# Note where the spares stand
# Every later stage holds them to this list.
set handle [open $build_dir/spares.txt w]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
    puts $handle [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
close $handle
check_spares

save_stage 7_place.odb
write_def $build_dir/7_place.def

# Draw the placed layout
# Cells, macros and pads are shown without the supply grid.
set picture $build_dir/placed.png
gui::show "
  gui::set_display_controls * visible false
  gui::set_display_controls Layers/* visible true
  gui::set_display_controls Nets/* visible true
  gui::set_display_controls Nets/Power visible false
  gui::set_display_controls Nets/Ground visible false
  gui::set_display_controls Instances/* visible true
  gui::set_display_controls {Shape Types/*} visible true
  gui::set_display_controls {Shape Types/Routing/*} visible false
  gui::set_display_controls {Misc/Instances/Names} visible true
  gui::set_display_controls {Misc/Scale bar} visible true
  gui::fit
  save_image -width 1000 $picture
" false
puts "wrote $picture"
