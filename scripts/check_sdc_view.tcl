# Written constraints read-back
source $::env(FLOW_DIR)/common.tcl
set written $::env(VIEWS_WRITTEN_SDC)

# Read them on the final database
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_flow_sdc $written

# Write them again, which must give the same text
set again [file rootname $written].again.sdc
write_sdc -no_timestamp $again
set handle [open $written]
set first [read $handle]
close $handle
set handle [open $again]
set second [read $handle]
close $handle
file delete $again
if {$first ne $second} {
  utl::error FLW 33 "$written does not read back to the same constraints"
}
set lines [llength [split [string trim $first] \n]]
puts "check: $written reads back to the same $lines lines, clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]"
