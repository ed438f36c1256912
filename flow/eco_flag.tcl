# Frame-sent fix on the spare cells
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_flag_layers.tcl
read_db $build_dir/release.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports

# Netlist change
# Each row is a spare pin, or a register's D pin, and the net that it
# takes. A net is named by the register pin that it leaves or enters
# (Q:register or D:register, the net of release 2.0 on that pin) or is a
# new net of the fix (new:name). Pins of a used spare that are not listed
# stay on their tie nets.
#
# Clusters 3_6 and 2_6, beside the result port and the frame-sent
# register: step_q >= 31 and the cut branch's term. Step bits 3:0 are
# decoded in 3_6, and their AND crosses to 2_6 inverted, into an inverter,
# whose larger gate keeps that long net within the antenna rule. The
# next state of closing_q with closing_q low is sending_q and
# bist_active, the cut condition. The old next state of frame_sent is 0
# whenever that condition holds, so the mux adds the term exactly.
# Output Y of spare_2_6_nand2_1 lies under another net's Metal2 wire and
# is not used.
#
# Clusters 1_5 and 1_6, beside the SPI port's address register: the
# decode of a read of address 0x00. fix_address_low_set is high when
# address bits 3:0 are not all 0, fix_address_high_set when bits 6:4 are
# not all 0 or no read is strobed. A read of ID then loads bits 0 and 1
# as 0 and bit 2 as 1 (0xC05B to 0xC05C). Output Y of spare_1_6_nand2_0
# lies under another net's Metal2 wire and is not used.
set fix_table {
  spare_3_6_nand2_0  A   Q:u_core.u_result.step_q[0]
  spare_3_6_nand2_0  B   Q:u_core.u_result.step_q[1]
  spare_3_6_nand2_0  Y   new:fix_step_1_0_low
  spare_3_6_nand2_1  A   Q:u_core.u_result.step_q[2]
  spare_3_6_nand2_1  B   Q:u_core.u_result.step_q[3]
  spare_3_6_nand2_1  Y   new:fix_step_3_2_low
  spare_3_6_nor2_0   A   new:fix_step_1_0_low
  spare_3_6_nor2_0   B   new:fix_step_3_2_low
  spare_3_6_nor2_0   Y   new:fix_step_3_0_high
  spare_3_6_inv_0    A   new:fix_step_3_0_high
  spare_3_6_inv_0    Y   new:fix_step_3_0_low
  spare_2_6_inv_1    A   new:fix_step_3_0_low
  spare_2_6_inv_1    Y   new:fix_step_3_0_set
  spare_2_6_a21oi    A1  Q:u_core.u_result.step_q[4]
  spare_2_6_a21oi    A2  new:fix_step_3_0_set
  spare_2_6_a21oi    B1  Q:u_core.u_result.step_q[5]
  spare_2_6_a21oi    Y   new:fix_step_below_close
  spare_2_6_nor2_1   A   Q:u_core.u_result.closing_q
  spare_2_6_nor2_1   B   new:fix_step_below_close
  spare_2_6_nor2_1   Y   new:fix_close_reached
  spare_2_6_mux2     A0  D:u_core.u_result.frame_sent
  spare_2_6_mux2     A1  new:fix_close_reached
  spare_2_6_mux2     S   D:u_core.u_result.closing_q
  spare_2_6_mux2     X   new:fix_frame_sent_next
  u_core.u_result.frame_sent  D  new:fix_frame_sent_next

  spare_1_5_nor2_0   A   Q:u_core.u_spi.reg_address[0]
  spare_1_5_nor2_0   B   Q:u_core.u_spi.reg_address[1]
  spare_1_5_nor2_0   Y   new:fix_address_1_0_zero
  spare_1_5_nor2_1   A   Q:u_core.u_spi.reg_address[2]
  spare_1_5_nor2_1   B   Q:u_core.u_spi.reg_address[3]
  spare_1_5_nor2_1   Y   new:fix_address_3_2_zero
  spare_1_5_nand2_0  A   new:fix_address_1_0_zero
  spare_1_5_nand2_0  B   new:fix_address_3_2_zero
  spare_1_5_nand2_0  Y   new:fix_address_low_set
  spare_1_6_inv_0    A   Q:u_core.u_spi.reg_read
  spare_1_6_inv_0    Y   new:fix_read_low
  spare_1_6_nor2_0   A   Q:u_core.u_spi.reg_address[4]
  spare_1_6_nor2_0   B   Q:u_core.u_spi.reg_address[5]
  spare_1_6_nor2_0   Y   new:fix_address_5_4_zero
  spare_1_6_nor2_1   A   Q:u_core.u_spi.reg_address[6]
  spare_1_6_nor2_1   B   new:fix_read_low
  spare_1_6_nor2_1   Y   new:fix_address_6_zero_read
  spare_1_6_nand2_1  A   new:fix_address_5_4_zero
  spare_1_6_nand2_1  B   new:fix_address_6_zero_read
  spare_1_6_nand2_1  Y   new:fix_address_high_set

  spare_2_6_o21ai    A1  new:fix_address_low_set
  spare_2_6_o21ai    A2  new:fix_address_high_set
  spare_2_6_o21ai    B1  D:u_core.u_regs.reg_read_data[0]
  spare_2_6_o21ai    Y   new:fix_read_data_0_low
  spare_2_6_inv_0    A   new:fix_read_data_0_low
  spare_2_6_inv_0    Y   new:fix_read_data_0
  u_core.u_regs.reg_read_data[0]  D  new:fix_read_data_0
  spare_1_6_o21ai    A1  new:fix_address_low_set
  spare_1_6_o21ai    A2  new:fix_address_high_set
  spare_1_6_o21ai    B1  D:u_core.u_regs.reg_read_data[1]
  spare_1_6_o21ai    Y   new:fix_read_data_1_low
  spare_1_6_inv_1    A   new:fix_read_data_1_low
  spare_1_6_inv_1    Y   new:fix_read_data_1
  u_core.u_regs.reg_read_data[1]  D  new:fix_read_data_1
  spare_1_5_inv_0    A   D:u_core.u_regs.reg_read_data[2]
  spare_1_5_inv_0    Y   new:fix_read_data_2_old_low
  spare_1_5_o21ai    A1  new:fix_address_low_set
  spare_1_5_o21ai    A2  new:fix_address_high_set
  spare_1_5_o21ai    B1  new:fix_read_data_2_old_low
  spare_1_5_o21ai    Y   new:fix_read_data_2
  u_core.u_regs.reg_read_data[2]  D  new:fix_read_data_2
}

# Find a register by its RTL name
# Synthesis names a flop after its register with a suffix of its kind,
# such as u_core.u_result.step_q\[0\]$_DFFE_PN0P_.
proc find_register {name} {
  set block [ord::get_db_block]
  set escaped [string map {[ \\[ ] \\]} $name]
  set found {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first "$escaped\$_" $inst_name] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 70 "register $name matches [llength $found] flops"
  }
  return [lindex $found 0]
}

# Return an instance's pin, or stop
proc find_pin {inst_name pin} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [find_register $inst_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 71 "$inst_name has no pin $pin"
  }
  return $iterm
}

# Resolve the table
# Every net is found before anything is changed.
set rows {}
set new_nets {}
foreach {inst_name pin source} $fix_table {
  set iterm [find_pin $inst_name $pin]
  lassign [split $source :] kind name
  switch $kind {
    Q - D {
      set net [[find_register $name] findITerm $kind]
      set net [$net getNet]
      if {$net eq "NULL"} {
        utl::error FLW 72 "$name/$kind is on no net"
      }
      set net_name [$net getName]
    }
    new {
      set net_name $name
      dict set new_nets $name 1
    }
    default {
      utl::error FLW 73 "unknown net source $source"
    }
  }
  lappend rows [list $iterm $inst_name $pin $source $net_name]
}

# Print the table with its nets
puts "fix table: [llength $rows] pins"
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  puts [format "  %-34s %-3s %-38s %s" $inst_name $pin $source $net_name]
}

# Collect the nets that the fix touches
# A tie net or old next-state net that loses a pin loses its wires and
# is routed again. A net that only gains loads keeps its wires and gets a
# branch to each new load. New nets are routed whole.
set touched {}
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] "reroute loses $inst_name/$pin"
  }
  if {![dict exists $new_nets $net_name] && ![dict exists $touched $net_name]} {
    dict set touched $net_name "branch gains $inst_name/$pin"
  }
}

# List the touched nets with their layers in release 2.0
# A net with wires on Metal5 or Via4 would lose them when it is routed
# again on Metal1 to Metal4, which changes a frozen mask.
set held_layers {Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2}
set handle [open $build_dir/touched_nets.txt w]
set faults {}
puts "touched nets: [dict size $touched] in release 2.0, [dict size $new_nets] new"
dict for {name why} $touched {
  set net [$block findNet $name]
  set layers [wire_layers $net]
  set mode [lindex $why 0]
  puts [format "  %-40s %-46s release 2.0: %s" $name $why [expr {[llength $layers] ? [join $layers ,] : "no wires"}]]
  puts $handle "$name $mode [expr {[llength $layers] ? [join $layers ,] : "-"}]"
  foreach layer $layers {
    if {$mode eq "reroute" && $layer in $held_layers} {
      lappend faults "$name has wires on $layer"
    }
  }
  if {[$net isSpecial]} {
    lappend faults "$name is a special net"
  }
}
foreach name [dict keys $new_nets] {
  puts $handle "$name new -"
}
close $handle
if {[llength $faults] > 0} {
  utl::error FLW 74 "the fix would route again nets with frozen wires:\n[join $faults \n]"
}
puts "check: no net that is routed again has wires above Metal4"

# Free the used spares
set used {}
foreach row $rows {
  set inst [[lindex $row 0] getInst]
  if {[string match spare_* [$inst getName]] && ![dict exists $used [$inst getName]]} {
    dict set used [$inst getName] 1
    $inst setDoNotTouch 0
  }
}
dict for {name why} $touched {
  [$block findNet $name] setDoNotTouch 0
}
puts "spares used: [dict size $used] in [llength [lsort -unique [lmap name [dict keys $used] {regexp -inline {^spare_\d+_\d+} $name}]]] clusters"

# Rewire the pins
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm disconnect
  $iterm connect $net
}

# Take the wires off the nets that are routed again
foreach name [dict keys $touched] {
  if {[lindex [dict get $touched $name] 0] ne "reroute"} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setWireOrdered 0
}

# Check the nets of the fix
foreach name [dict keys $new_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || $loads < 1} {
    utl::error FLW 75 "new net $name has $drivers drivers and $loads loads"
  }
}
dict for {name why} $touched {
  set net [$block findNet $name]
  puts [format "  %-40s now %d pins" $name [llength [$net getITerms]]]
}

# Write the used pins for the spare check
set handle [open $build_dir/spares_used.txt w]
foreach row $rows {
  lassign $row iterm inst_name pin source net_name
  if {[string match spare_* $inst_name]} {
    puts $handle "$inst_name $pin $net_name"
  }
}
close $handle

# Write the patched database and netlist
write_db $build_dir/patched.odb
write_def $build_dir/patched.def
write_verilog $build_dir/patched.v
puts "wrote $build_dir/patched.odb, patched.def and patched.v"
