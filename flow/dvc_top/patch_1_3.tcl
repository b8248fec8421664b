# ===========================================================================
# patch_1_3.tcl: release 1.3 changes through the top's spare cells
# ===========================================================================

# ---------------------------------------------------------------------------
# ID revision 0x02
# ---------------------------------------------------------------------------

# _06192_ is low exactly when a read of the ID register is taken, so it sets
# read data bit 1 and clears bit 0 on that read alone.
patch_pin spare_00_mux2_1_1 A0 spare_00_tiehi_1_net
patch_pin spare_00_mux2_1_1 A1 _06014_
patch_pin spare_00_mux2_1_1 S _06192_
patch_pin {u_axi_slave.s_axi_rdata[1]$_DFFE_PP0P_} D id_revision_bit1
patch_pin spare_00_mux2_1_1 X id_revision_bit1

patch_pin spare_00_and2_1_1 A net7933
patch_pin spare_00_and2_1_1 B _06192_
patch_pin {u_axi_slave.s_axi_rdata[0]$_DFFE_PP0P_} D id_revision_bit0
patch_pin spare_00_and2_1_1 X id_revision_bit0

# ---------------------------------------------------------------------------
# ALIGN_TIMEOUT reset value 7
# ---------------------------------------------------------------------------

# The flip-flops reset only to 0, so bits 0 to 2 now hold their value
# inverted and bit 3, which held it inverted for the old value of 8, holds
# it true. Each write-data input and each reader of the value turns with it.
# The existing next-state gates already clear all four on either reset.

# Write data of bits 0, 1 and 3, inverted beside the register file
patch_pin spare_00_xnor2_1_1 A net3130
patch_pin spare_00_xnor2_1_1 Y timeout_write0_n
patch_pin _13964_ A1 timeout_write0_n

patch_pin spare_00_nand2_1_1 A net3131
patch_pin spare_00_nand2_1_1 Y timeout_write1_n
patch_pin _13966_ A1 timeout_write1_n

patch_pin spare_00_nor2_1_1 A net3133
patch_pin spare_00_nor2_1_1 Y timeout_write3_n
patch_pin _13970_ A1 timeout_write3_n

# Bit 2's write gate takes the data before its inverting gate
patch_pin _13969_ A1 net3132

# Readers of bits 0 to 2, behind an inverter on each flip-flop. The hold
# gates and the next flip-flop's scan input stay on Q.
patch_pin spare_03_inv_2_1 A {u_register_file.align_timeout[0]}
patch_pin spare_03_inv_2_1 Y timeout_value0
patch_pin _13709_ A1 timeout_value0
patch_pin rebuffer3133 A timeout_value0

patch_pin spare_03_nand2_1_1 A {u_register_file.align_timeout[1]}
patch_pin spare_03_nand2_1_1 Y timeout_value1
patch_pin _13751_ A2 timeout_value1
patch_pin rebuffer3134 A timeout_value1

patch_pin spare_00_inv_2_1 A {u_register_file.align_timeout[2]}
patch_pin spare_00_inv_2_1 Y timeout_value2
patch_pin _13769_ B1 timeout_value2
patch_pin rebuffer3135 A timeout_value2

# Readers of bit 3 move from its inverted copies to the true ones
patch_pin _13785_ A2 _00010_
patch_pin _15460_ B1 net3018
patch_pin _15461_ A1 net3017

# Stored polarity, for the scan chain description
patch_polarity {u_register_file.align_timeout[0]$_DFFE_PP0P_} inverted
patch_polarity {u_register_file.align_timeout[1]$_DFFE_PP0P_} inverted
patch_polarity {u_register_file.align_timeout[2]$_DFFE_PP0P_} inverted
patch_polarity {u_register_file.align_timeout[3]$_DFFE_PP1P_} true
