# Slew and capacitance ECO
# Buffers that the timing rounds add are sized without the wires that
# they will drive, so a few end up over their slew and capacitance
# limits once routed. This round upsizes or buffers their drivers, read
# on the second round's extraction, and then sizes cells on the paths
# that miss setup, without adding nets.
set eco_input 12_eco
set eco_output final
set eco_repair $::env(FLOW_DIR)/eco_electrical.tcl
source $::env(FLOW_DIR)/eco_round.tcl
