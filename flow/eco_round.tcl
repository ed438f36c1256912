# One round of timing and routing ECO
# The round reads $eco_input, makes the repairs in $eco_repair and writes
# $eco_output, all three set by the stage script that sources this file.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/antenna.tcl
set ::clock_tree_built 1
load_stage $eco_input.odb
set block [ord::get_db_block]
set eco_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $eco_dont_use
set_propagated_clock [all_clocks]
set reports $build_dir/reports
file mkdir $reports

# Read the parasitics of the finished layout
# They are scaled to the sign-off corners. Extraction in this session
# would break the router's wires.
read_spef -corner slow $build_dir/${eco_input}_slow.spef
read_spef -corner fast $build_dir/${eco_input}_fast.spef
puts "timing before the ECO"
report_tns
report_wns
report_worst_slack -min

# Take out fill
# Fill cells and metal fill would block the repairs and their routes.
# Both are put back at the end.
remove_fillers
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}

# Note each net's pins and their places
# A net whose pins change in the repair loses its wires and is routed
# again, as is every net of a moved or resized cell.
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set signature {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend signature [$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }
    dict set pins [$net getName] [lsort $signature]
  }
  return $pins
}
set pins_before [net_pins $block]

# Note each cell's master
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Track the changes for incremental global routing
global_route -start_incremental

# Make the round's repairs
source $eco_repair

# Place the new and resized cells
# Every other cell is locked, so that only the repair's cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed
set pins_after [net_pins $block]
set changed 0
dict for {net_name signature} $pins_after {
  if {![dict exists $pins_before $net_name] || [dict get $pins_before $net_name] ne $signature} {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
puts "ECO changed $changed nets"
global_route -end_incremental -congestion_report_file $reports/${eco_output}_congestion.rpt

# Route the changed nets and repair antennas
file delete -force $reports/${eco_output}_route_drc.rpt
detailed_route -output_drc $reports/${eco_output}_route_drc.rpt -verbose 1
repair_routed_antennas $reports/${eco_output}_route_drc.rpt
set violations 0
if {[file exists $reports/${eco_output}_route_drc.rpt]} {
  set file [open $reports/${eco_output}_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "routing violations: $violations"

# Fill again
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supply_pins
density_fill -rules $::env(FLOW_DIR)/fill.json

# Write the round's views
# They go out before extraction, which drops the router's patches.
check_spares
save_stage $eco_output.odb
write_def $build_dir/$eco_output.def
write_verilog $build_dir/$eco_output.v
puts "wrote $build_dir/$eco_output.def and $build_dir/$eco_output.v"

# Report timing on extracted parasitics
# Sign-off's corner scaling is applied as in the finishing stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$eco_output.spef
set handle [open $build_dir/$eco_output.spef]
set spef [read $handle]
close $handle
foreach {corner factor} {slow 1.12 fast 0.88} {
  regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $factor PF" scaled
  set handle [open $build_dir/${eco_output}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  read_spef -corner $corner $build_dir/${eco_output}_$corner.spef
}
unset spef scaled
puts "timing after the ECO"
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators -scenes slow > $reports/${eco_output}_electrical.txt
set handle [open $reports/${eco_output}_electrical.txt]
puts "slew and capacitance after the ECO: [regexp -all -line {\(VIOLATED\)$} [read $handle]] pins over at the slow corner, pads included"
close $handle
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/${eco_output}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/${eco_output}_hold.txt
