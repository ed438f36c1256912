# Slew and capacitance ECO, first round
# Buffers that the timing rounds add are sized without the wires that
# they will drive, so a few end up over their slew and capacitance
# limits once routed. This round sizes cells on the paths that miss
# setup, without adding nets, and then upsizes or buffers the drivers
# near their limits, both read on the second timing round's extraction.
set eco_input 12_eco
set eco_output 13_eco
set eco_repair $::env(FLOW_DIR)/eco_electrical.tcl
source $::env(FLOW_DIR)/eco_round.tcl
