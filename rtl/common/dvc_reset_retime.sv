// ===========================================================================
// dvc_reset_retime.sv: reset copy synchronized on both edges
// ===========================================================================

module dvc_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_q;
  logic stage2_q;

  // No asynchronous clear, so that assertion is timed like release
  always_ff @(posedge clk) begin
    stage1_q <= rst_in_n;
    stage2_q <= stage1_q;
  end

  // Scan patterns must control the reset directly, so the flip-flops are
  // bypassed in test mode.
  assign rst_out_n = test_mode ? rst_in_n : stage2_q;

endmodule
