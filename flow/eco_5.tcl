# Slew, capacitance and setup ECO, last round
# The same repairs once more on the second round's extraction, for what
# that round's routing changed. A clean database passes through with no
# change.
set eco_input 14_eco
set eco_output 15_eco
set eco_repair $::env(FLOW_DIR)/eco_setup.tcl
source $::env(FLOW_DIR)/eco_round.tcl
