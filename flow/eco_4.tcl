# Slew and capacitance ECO, second round
# The first round's routing moves and lengthens some nets that it did not
# repair (on r11's layout three read registers went over their limit when a
# neighbour in their scan chain was upsized and moved),
# so the round runs once more on its extraction.
set eco_input 13_eco
set eco_output final
set eco_repair $::env(FLOW_DIR)/eco_electrical.tcl
source $::env(FLOW_DIR)/eco_round.tcl
