// ===========================================================================
// dvc_clock_reset.sv: clock muxes, AXI clock divider and reset synchronizers
// ===========================================================================

module dvc_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       s_axi_aresetn,
  input  logic       test_mode,
  input  logic [4:0] scan_clk,
  output logic [3:0] branch_clk,
  output logic       top_clk,
  output logic       aclk,
  output logic       core_reset_n,
  output logic       axi_reset_n,
  output logic       axi_core_reset_n,
  output logic       axi_sync_reset_n
);

  // -------------------------------------------------------------------------
  // Group clock muxes
  // -------------------------------------------------------------------------

  dvc_clock_mux u_clock_mux_branch0 (
    .clk_func (clk),
    .clk_test (scan_clk[0]),
    .select   (test_mode),
    .clk_out  (branch_clk[0])
  );

  dvc_clock_mux u_clock_mux_branch1 (
    .clk_func (clk),
    .clk_test (scan_clk[1]),
    .select   (test_mode),
    .clk_out  (branch_clk[1])
  );

  dvc_clock_mux u_clock_mux_branch2 (
    .clk_func (clk),
    .clk_test (scan_clk[2]),
    .select   (test_mode),
    .clk_out  (branch_clk[2])
  );

  dvc_clock_mux u_clock_mux_branch3 (
    .clk_func (clk),
    .clk_test (scan_clk[3]),
    .select   (test_mode),
    .clk_out  (branch_clk[3])
  );

  dvc_clock_mux u_clock_mux_top (
    .clk_func (clk),
    .clk_test (scan_clk[4]),
    .select   (test_mode),
    .clk_out  (top_clk)
  );

  // -------------------------------------------------------------------------
  // Core reset
  // -------------------------------------------------------------------------

  dvc_reset_sync u_core_reset_sync (
    .clk         (top_clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_reset_n)
  );

  // -------------------------------------------------------------------------
  // AXI clock divider
  // -------------------------------------------------------------------------

  logic divider_clear_n_q;
  logic divider_q;
  logic aclk_divided;

  // The divider and its clear have no asynchronous reset on purpose. An
  // asynchronous clear could cut a high phase of aclk short, so the core
  // reset is re-timed on the falling edge and clears the divider at a
  // rising edge only.
  always_ff @(negedge top_clk) begin
    divider_clear_n_q <= core_reset_n;
  end

  always_ff @(posedge top_clk) begin
    if (!divider_clear_n_q) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= !divider_q;
    end
  end

  dvc_clock_buffer u_aclk_buffer (
    .clk_in  (divider_q),
    .clk_out (aclk_divided)
  );

  // The test input comes from the top group's tree, so the AXI flip-flops
  // shift with scan_clk4.
  dvc_clock_mux u_clock_mux_aclk (
    .clk_func (aclk_divided),
    .clk_test (top_clk),
    .select   (test_mode),
    .clk_out  (aclk)
  );

  // -------------------------------------------------------------------------
  // Core reset for the AXI side
  // -------------------------------------------------------------------------

  // The AXI slave and the registers take the core reset two clk edges late.
  // It then falls only after the divider has stopped aclk, and rises after
  // the first aclk edge of the restart, so it never changes near an aclk
  // edge. At most one aclk edge follows rst_n, and an access completed
  // there still finds the registers intact.
  dvc_reset_retime u_axi_core_reset_retime (
    .clk       (top_clk),
    .rst_in_n  (core_reset_n),
    .test_mode (test_mode),
    .rst_out_n (axi_core_reset_n)
  );

  // -------------------------------------------------------------------------
  // AXI reset
  // -------------------------------------------------------------------------

  // Only the AXI reset clears the slave's handshake state, at once.
  dvc_reset_sync u_axi_reset_sync (
    .clk         (aclk),
    .rst_async_n (s_axi_aresetn),
    .test_mode   (test_mode),
    .rst_sync_n  (axi_reset_n)
  );

  // The registers take the AXI reset through two more flip-flops, which
  // synchronize its assertion too, as a synchronous clear. The control
  // values seen by the core then change only at aclk edges. The core reset
  // holds this copy inactive, because it clears the registers directly.
  dvc_sync #(
    .RESET_VALUE (1'b1)
  ) u_axi_sync_reset_sync (
    .clk   (aclk),
    .rst_n (axi_core_reset_n),
    .d     (axi_reset_n),
    .q     (axi_sync_reset_n)
  );

endmodule
