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

source $::env(FLOW_DIR)/eco_spares.tcl
