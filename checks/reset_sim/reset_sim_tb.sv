// ===========================================================================
// reset_sim_tb.sv: control outputs of dvc_top known after reset
// ===========================================================================

`timescale 1ns / 1ps

module reset_sim_tb;

  localparam time CLK_HALF   = 4.3475ns;
  localparam time TCK_HALF   = 25ns;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  RUN_CYCLES = 64;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n;
  logic        s_axi_aresetn;
  logic        trst_n;

  wire  [3:0]  car_ready;
  wire         soft_valid;
  wire  [47:0] soft_data;
  wire         soft_start;
  wire  [6:0]  soft_symbol;
  wire         axi_clk_out;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  wire         irq;
  wire         tdo;
  wire  [15:0] scan_out;

  dvc_top dut (
    .car0_valid    (1'b0),
    .car0_ready    (car_ready[0]),
    .car0_i        (10'd0),
    .car0_q        (10'd0),
    .car0_index    (11'd0),
    .car0_start    (1'b0),
    .car0_null     (1'b0),
    .car1_valid    (1'b0),
    .car1_ready    (car_ready[1]),
    .car1_i        (10'd0),
    .car1_q        (10'd0),
    .car1_index    (11'd0),
    .car1_start    (1'b0),
    .car1_null     (1'b0),
    .car2_valid    (1'b0),
    .car2_ready    (car_ready[2]),
    .car2_i        (10'd0),
    .car2_q        (10'd0),
    .car2_index    (11'd0),
    .car2_start    (1'b0),
    .car2_null     (1'b0),
    .car3_valid    (1'b0),
    .car3_ready    (car_ready[3]),
    .car3_i        (10'd0),
    .car3_q        (10'd0),
    .car3_index    (11'd0),
    .car3_start    (1'b0),
    .car3_null     (1'b0),
    .soft_valid    (soft_valid),
    .soft_ready    (1'b1),
    .soft_data     (soft_data),
    .soft_start    (soft_start),
    .soft_symbol   (soft_symbol),
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axi_aresetn (s_axi_aresetn),
    .axi_clk_out   (axi_clk_out),
    .s_axi_awaddr  (12'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (12'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .irq           (irq),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_clk4     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #CLK_HALF clk = ~clk;
  always #TCK_HALF tck = ~tck;

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------

  localparam int CONTROLS = 13;

  wire [CONTROLS-1:0] controls = {
    car_ready, soft_valid, s_axi_awready, s_axi_wready, s_axi_arready,
    s_axi_bvalid, s_axi_rvalid, irq, tdo, axi_clk_out
  };

  string names [CONTROLS] = '{
    "car3_ready", "car2_ready", "car1_ready", "car0_ready", "soft_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_arready", "s_axi_bvalid",
    "s_axi_rvalid", "irq", "tdo", "axi_clk_out"
  };

  int unknown [CONTROLS];
  int samples;
  bit checking;

  // Sampled on both clock phases, so that axi_clk_out is seen high and low.
  always @(clk) begin
    if (checking) begin
      samples++;
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[CONTROLS - 1 - bit_index])) begin
          if (unknown[bit_index] == 0)
            $display("RESULT unknown %s first at %0t", names[bit_index], $time);
          unknown[bit_index]++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // All three resets are asserted together from the start. They fall from
  // unknown 1 ns into the run, because the AXI reset synchronizer is clocked
  // by aclk, which has no edge in reset, and needs the falling edge for its
  // clear in the RTL view. Checking begins a few cycles into reset, once the
  // synchronous clear of the AXI clock divider has had time to act.
  initial begin
    #1ns;
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    trst_n = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #1ns;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    trst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    checking = 1'b0;

    for (int bit_index = 0; bit_index < CONTROLS; bit_index++)
      $display("RESULT %s %0d of %0d samples unknown", names[bit_index], unknown[bit_index], samples);
    $display("RESULT done");
    $finish;
  end

endmodule
