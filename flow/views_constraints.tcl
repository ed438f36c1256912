# Constraints of one mode as the timer writes them
source $::env(FLOW_DIR)/common.tcl

# Read the setup corner's views and the final database
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

# Read the mode's constraints from the copy of the committed files
# Their top files source the shared pieces by paths from the root.
cd $::env(VIEWS_SDC_ROOT)
foreach file $::env(VIEWS_SDC) {
  read_flow_sdc $file
}

# Mark the clocks as propagated, since they drive a routed tree
foreach clock [all_clocks] {
  set_propagated_clock $clock
}

# Write them back
write_sdc -no_timestamp $::env(VIEWS_WRITTEN_SDC)
puts "wrote $::env(VIEWS_WRITTEN_SDC): [llength [all_clocks]] clocks"
