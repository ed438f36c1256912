# BIST fix on the spare cells
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_flag_layers.tcl
read_db $build_dir/release.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Netlist change
# Each row is a pin and the net that it takes, in the forms that
# eco_spares.tcl lists. Pins of a used spare that are not listed stay on
# their tie nets.
#
# Cluster 1_4, beside the resampler's open-sweep register (sweep_active):
# its next state is held low while BIST runs. The inverter takes
# bist_active from the nearest branch of its buffer tree that can take
# another load, and selects the old next state while BIST is idle. The
# mux's A0 stays on its tie-low net. That branch's new wire is over
# 300 um, much of it on Metal4, which the net's driver joins only on
# Metal5, so the second inverter's gate joins the first's to keep the
# wire within the antenna ratio. Its output stays open.
#
# Cluster 2_3, beside the buffer control's sequence counter: the counter
# takes every fill_begin. Its enable is the NAND of fill_begin and
# bist_active low, which also feeds the sweep-open register, and reaches
# the counter through two buffers. Their outputs are left open, and the
# two inverters drive the buffers' nets from fill_begin instead, so the
# enable net itself keeps its wires.
set fix_table {
  spare_1_4_inv_0  A   T:u_core.u_mbist.bist_active
  spare_1_4_inv_1  A   T:u_core.u_mbist.bist_active
  spare_1_4_inv_0  Y   new:fix_bist_idle
  spare_1_4_mux2   A1  D:u_core.u_resampler.sweep_active
  spare_1_4_mux2   S   new:fix_bist_idle
  spare_1_4_mux2   X   new:fix_open_next
  u_core.u_resampler.sweep_active  D  new:fix_open_next

  fanout5656       X   none:
  fanout5657       X   none:
  spare_2_3_inv_0  A   Q:u_core.u_window.fill_begin
  spare_2_3_inv_0  Y   out:fanout5656
  spare_2_3_inv_1  A   Q:u_core.u_window.fill_begin
  spare_2_3_inv_1  Y   out:fanout5657
}

# The two buffers are named as the repair step named them, so they are
# checked to sit on the enable net, and the enable net to feed the
# sweep-open register, before anything changes.
set fix_expect {
  fanout5656                                      A   out:load:Q:u_core.u_window.fill_begin
  fanout5657                                      A   out:load:Q:u_core.u_window.fill_begin
  driver:D:u_core.u_fft.u_control.sweep_open_q    B1  out:load:Q:u_core.u_window.fill_begin
  _79605_                                         A2  out:fanout5656
  _79605_                                         B1  out:_79604_
}

# Route the two-pin net into pin B1 of _79605_ again with the fix. Its
# held via beside pin A2, which takes a new wire of the first enable net,
# leaves the router no access to that pin.
set fix_reroute {
  out:_79604_
}

source $::env(FLOW_DIR)/eco_spares.tcl
