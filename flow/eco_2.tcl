# Timing ECO, second round
set eco_input 11_eco
set eco_output final
source $::env(FLOW_DIR)/eco_round.tcl
