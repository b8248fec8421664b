# ===========================================================================
# patch_1_3.tcl: release 1.3 changes through the top's spare cells
# ===========================================================================

# ---------------------------------------------------------------------------
# ID revision 0x02
# ---------------------------------------------------------------------------

# Only the ID register sets read data bit 30, so the next state of
# s_axi_rdata[30] marks an ID read. Bit 1 is set and bit 0 cleared with it.
patch_pin spare_00_or2_1_1 A _06014_
patch_pin spare_00_or2_1_1 B _06211_
patch_pin {u_axi_slave.s_axi_rdata[1]$_DFFE_PP0P_} D id_revision_bit1
patch_pin spare_00_or2_1_1 X id_revision_bit1

patch_pin spare_00_mux2_1_1 A0 net7933
patch_pin spare_00_mux2_1_1 S _06211_
patch_pin {u_axi_slave.s_axi_rdata[0]$_DFFE_PP0P_} D id_revision_bit0
patch_pin spare_00_mux2_1_1 X id_revision_bit0
