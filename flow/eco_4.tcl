# Slew, capacitance and setup ECO, second round
# The first round's routing moves and lengthens some nets that it did not
# repair (on r11's layout three read registers went over their limit when
# a neighbour in their scan chain was upsized and moved), and some of its
# sized paths come out slower once routed (r12: one path from +0.085 ns
# estimated to -0.150 ns extracted). This round repairs setup with
# buffers at slow drivers as well, then slew and capacitance, on the first round's
# extraction.
set eco_input 13_eco
set eco_output 14_eco
set eco_repair $::env(FLOW_DIR)/eco_setup.tcl
source $::env(FLOW_DIR)/eco_round.tcl
