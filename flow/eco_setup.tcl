# Setup, slew and capacitance repair of an ECO round

# Repair the paths that miss setup, with buffers allowed
# Sizing alone can't help a weak cell that has no stronger twin, such as
# an xnor2_1 on a long net (r12: 0.106 pF and 1.37 ns of slew on the
# path into u_cordic.y_q[17]). A buffer splits such a net. The margin
# covers the detailed routing of the round's changes. The slew and
# capacitance repair follows, so that it sees the new buffers' nets.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    set_false_path -from $clock
    set_false_path -to $clock
  }
}
repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_buffer_removal -repair_tns 100 -verbose

# Size the rest and repair slew and capacitance
source $::env(FLOW_DIR)/eco_electrical.tcl
