# Frame-sent fix: final views and parasitics
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_flag_layers.tcl
read_db $build_dir/routed.odb
set block [ord::get_db_block]

# Check the spares against the plan and the fix's table
set faults [spare_faults $block $build_dir/spares.txt $build_dir/spares_used.txt]
foreach fault $faults {
  puts "spare fault: $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 76 "[llength $faults] spare faults after the fix"
}
puts "check: the spares match the plan and the fix's table"

# List the touched nets with their layers in release 2.0 and now
set handle [open $build_dir/touched_nets.txt]
set lines [split [string trim [read $handle]] \n]
close $handle
set frozen_layers {Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2}
set faults {}
puts "touched nets: layers in the start database and after the fix"
foreach line $lines {
  lassign [regexp -all -inline {\S+} $line] name mode before
  set net [$block findNet $name]
  set after [wire_layers $net]
  puts [format "  %-40s %-8s %-44s %s" $name $mode $before [expr {[llength $after] ? [join $after ,] : "-"}]]
  foreach layer $after {
    if {$layer in $frozen_layers && [lsearch [split $before ,] $layer] < 0} {
      lappend faults "$name gained wires on $layer"
    }
  }
}
if {[llength $faults] > 0} {
  utl::error FLW 80 "the fix put wires on frozen layers:\n[join $faults \n]"
}

# Write the fix's views
# They go out before extraction, which drops the router's patches.
save_stage final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
puts "wrote $build_dir/final.def and $build_dir/final.v"

# Extract the parasitics for each corner
# Sign-off's corner scaling is applied as in the finishing stage.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
set handle [open $build_dir/final.spef]
set spef [read $handle]
close $handle
foreach {corner factor} {slow 1.12 fast 0.88} {
  regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $factor PF" scaled
  set handle [open $build_dir/final_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
  puts "wrote $build_dir/final_$corner.spef"
}
