# Antenna diode ECO
# The kit's antenna deck, run so that a driver that only a higher metal
# joins gives no protection, found gates over the ratio of 200 that the
# router's own check passes. Each gets a diode beside its pin.
set eco_input 15_eco
set eco_output final
set eco_repair $::env(FLOW_DIR)/eco_antenna.tcl
source $::env(FLOW_DIR)/eco_round.tcl
