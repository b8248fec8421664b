// ===========================================================================
// dvc_tb.f: simulator file list of the top-level testbench
// ===========================================================================

// RTL
rtl/common/dvc_clock_buffer.sv
rtl/common/dvc_clock_gate.sv
rtl/common/dvc_clock_mux.sv
rtl/common/dvc_reset_retime.sv
rtl/common/dvc_reset_sync.sv
rtl/common/dvc_sram_512x64.sv
rtl/common/dvc_sync.sv
rtl/branch/dvc_branch.sv
rtl/branch/dvc_branch_bist.sv
rtl/branch/dvc_branch_delay.sv
rtl/branch/dvc_branch_demod.sv
rtl/branch/dvc_branch_derotate.sv
rtl/branch/dvc_branch_divider.sv
rtl/branch/dvc_branch_input.sv
rtl/branch/dvc_branch_lock.sv
rtl/branch/dvc_branch_noise.sv
rtl/branch/dvc_branch_phase_step.sv
rtl/branch/dvc_branch_prev.sv
rtl/branch/dvc_branch_scale.sv
rtl/branch/dvc_branch_soft.sv
rtl/branch/dvc_branch_sync.sv
rtl/branch/dvc_branch_write_queue.sv
rtl/top/dvc_align_control.sv
rtl/top/dvc_axi_slave.sv
rtl/top/dvc_clock_reset.sv
rtl/top/dvc_combiner.sv
rtl/top/dvc_jtag_tap.sv
rtl/top/dvc_mbist_control.sv
rtl/top/dvc_output_fifo.sv
rtl/top/dvc_register_file.sv
rtl/top/dvc_top.sv

// The bench's own SRAM model, which can hold a stuck bit, and the PDK models
// of the cells that the RTL instantiates
tb/dvc_sram_model.sv
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

// Testbench, and the skew model of the BIST status crossing, which names
// nets inside the design and is therefore left out of other tools' lists
tb/dvc_tb.sv
tb/dvc_tb_skew.sv
