# Antenna gate ECO
# Repair diodes that find no free site beside their gate land far away
# and join the net above the metal that breaks the rule, so a few gates
# stay over the kit's ratio after every repair round. This round gives
# each such gate a larger input instead.
set eco_input 15_eco
set eco_output final
set eco_repair $::env(FLOW_DIR)/eco_antenna_gates.tcl
source $::env(FLOW_DIR)/eco_round.tcl
