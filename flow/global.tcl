# Global placement
source $::env(FLOW_DIR)/common.tcl
load_stage 6_pdn.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Place globally
# Timing-driven placement aborts on this netlist inside the timer's
# required-time search (RequiredCmp::requiredsSave, from the resizer's
# rebuffering), with one thread or four and with one corner or two, so
# placement is wire-driven and repair_timing follows in the placement
# stage. The partial blockage over the gap between the macro columns
# keeps room for the wiring into the band.
place_read_registers
global_placement -density 0.6
save_stage 7_1_global.odb

