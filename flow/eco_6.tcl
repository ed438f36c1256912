# Hold and antenna gate ECO
# The rounds before this one can take hold below its margin, so this
# round repairs hold first (flow/eco_hold.tcl). Then: repair diodes that
# find no free site beside their gate land far away and join the net
# above the metal that breaks the rule, so a few gates stay over the
# kit's ratio after every repair round. This round gives each such gate
# a larger input instead.
set eco_input 15_eco
set eco_output final
set eco_repair $::env(FLOW_DIR)/eco_final.tcl
source $::env(FLOW_DIR)/eco_round.tcl
