# Repairs of the last ECO round
# Hold first, then the gates still over the antenna rule.
source $::env(FLOW_DIR)/eco_hold.tcl
source $::env(FLOW_DIR)/eco_antenna_gates.tcl
