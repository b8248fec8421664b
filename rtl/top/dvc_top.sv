// ===========================================================================
// dvc_top.sv: Jacana-DVC four-branch diversity combiner
// ===========================================================================

module dvc_top (
  input  logic        car0_valid,
  output logic        car0_ready,
  input  logic [9:0]  car0_i,
  input  logic [9:0]  car0_q,
  input  logic [10:0] car0_index,
  input  logic        car0_start,
  input  logic        car0_null,
  input  logic        car1_valid,
  output logic        car1_ready,
  input  logic [9:0]  car1_i,
  input  logic [9:0]  car1_q,
  input  logic [10:0] car1_index,
  input  logic        car1_start,
  input  logic        car1_null,
  input  logic        car2_valid,
  output logic        car2_ready,
  input  logic [9:0]  car2_i,
  input  logic [9:0]  car2_q,
  input  logic [10:0] car2_index,
  input  logic        car2_start,
  input  logic        car2_null,
  input  logic        car3_valid,
  output logic        car3_ready,
  input  logic [9:0]  car3_i,
  input  logic [9:0]  car3_q,
  input  logic [10:0] car3_index,
  input  logic        car3_start,
  input  logic        car3_null,
  output logic        soft_valid,
  input  logic        soft_ready,
  output logic [47:0] soft_data,
  output logic        soft_start,
  output logic [6:0]  soft_symbol,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_aresetn,
  output logic        axi_clk_out,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk0,
  input  logic        scan_clk1,
  input  logic        scan_clk2,
  input  logic        scan_clk3,
  input  logic        scan_clk4,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FIFO_DEPTH = 8;

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  logic [3:0] branch_clk;
  logic       top_clk;
  logic       aclk;
  logic       core_reset_n;
  logic       axi_reset_n;
  logic       axi_core_reset_n;
  logic       axi_sync_reset_n;

  dvc_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .s_axi_aresetn    (s_axi_aresetn),
    .test_mode        (test_mode),
    .scan_clk         ({scan_clk4, scan_clk3, scan_clk2, scan_clk1, scan_clk0}),
    .branch_clk       (branch_clk),
    .top_clk          (top_clk),
    .aclk             (aclk),
    .core_reset_n     (core_reset_n),
    .axi_reset_n      (axi_reset_n),
    .axi_core_reset_n (axi_core_reset_n),
    .axi_sync_reset_n (axi_sync_reset_n)
  );

  // The forwarded clock gets its own driver, so that the port net is not the
  // net that clocks the AXI slave's flip-flops.
  dvc_clock_buffer u_axi_clock_out_buffer (
    .clk_in  (aclk),
    .clk_out (axi_clk_out)
  );

  // -------------------------------------------------------------------------
  // Branches
  // -------------------------------------------------------------------------

  logic             rd_req;
  logic [3:0]       read_mask;
  logic [3:0]       branch_rd_req;
  logic [8:0]       rd_addr;
  logic [3:0][59:0] rd_data;
  logic [3:0]       rd_release;
  logic [3:0]       rd_release_slot;
  logic [3:0]       sym_valid;
  logic [3:0]       sym_drop;
  logic [3:0][6:0]  sym_index;
  logic [3:0]       sym_parity;
  logic [3:0]       cfg_enable;
  logic [7:0]       cfg_threshold;
  logic [2:0]       cfg_smooth;
  logic [3:0]       cfg_loss_limit;
  logic [3:0]       stat_lock;
  logic [3:0][3:0]  stat_offset;
  logic [3:0][6:0]  stat_symbol;
  logic [3:0][15:0] stat_dropped;
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic             bist_wdata;
  logic             bist_check;
  logic             bist_expect;
  logic             bist_clear;
  logic [3:0][1:0]  bist_fail;
  logic [3:0][3:0]  branch_scan_out;

  dvc_branch u_branch0 (
    .clk             (branch_clk[0]),
    .rst_n           (core_reset_n),
    .car_valid       (car0_valid),
    .car_ready       (car0_ready),
    .car_i           (car0_i),
    .car_q           (car0_q),
    .car_index       (car0_index),
    .car_start       (car0_start),
    .car_null        (car0_null),
    .rd_req          (branch_rd_req[0]),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[0]),
    .rd_release      (rd_release[0]),
    .rd_release_slot (rd_release_slot[0]),
    .sym_valid       (sym_valid[0]),
    .sym_drop        (sym_drop[0]),
    .sym_index       (sym_index[0]),
    .sym_parity      (sym_parity[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_threshold   (cfg_threshold),
    .cfg_smooth      (cfg_smooth),
    .cfg_loss_limit  (cfg_loss_limit),
    .stat_lock       (stat_lock[0]),
    .stat_offset     (stat_offset[0]),
    .stat_symbol     (stat_symbol[0]),
    .stat_dropped    (stat_dropped[0]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (branch_scan_out[0])
  );

  dvc_branch u_branch1 (
    .clk             (branch_clk[1]),
    .rst_n           (core_reset_n),
    .car_valid       (car1_valid),
    .car_ready       (car1_ready),
    .car_i           (car1_i),
    .car_q           (car1_q),
    .car_index       (car1_index),
    .car_start       (car1_start),
    .car_null        (car1_null),
    .rd_req          (branch_rd_req[1]),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[1]),
    .rd_release      (rd_release[1]),
    .rd_release_slot (rd_release_slot[1]),
    .sym_valid       (sym_valid[1]),
    .sym_drop        (sym_drop[1]),
    .sym_index       (sym_index[1]),
    .sym_parity      (sym_parity[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_threshold   (cfg_threshold),
    .cfg_smooth      (cfg_smooth),
    .cfg_loss_limit  (cfg_loss_limit),
    .stat_lock       (stat_lock[1]),
    .stat_offset     (stat_offset[1]),
    .stat_symbol     (stat_symbol[1]),
    .stat_dropped    (stat_dropped[1]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (branch_scan_out[1])
  );

  dvc_branch u_branch2 (
    .clk             (branch_clk[2]),
    .rst_n           (core_reset_n),
    .car_valid       (car2_valid),
    .car_ready       (car2_ready),
    .car_i           (car2_i),
    .car_q           (car2_q),
    .car_index       (car2_index),
    .car_start       (car2_start),
    .car_null        (car2_null),
    .rd_req          (branch_rd_req[2]),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[2]),
    .rd_release      (rd_release[2]),
    .rd_release_slot (rd_release_slot[2]),
    .sym_valid       (sym_valid[2]),
    .sym_drop        (sym_drop[2]),
    .sym_index       (sym_index[2]),
    .sym_parity      (sym_parity[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_threshold   (cfg_threshold),
    .cfg_smooth      (cfg_smooth),
    .cfg_loss_limit  (cfg_loss_limit),
    .stat_lock       (stat_lock[2]),
    .stat_offset     (stat_offset[2]),
    .stat_symbol     (stat_symbol[2]),
    .stat_dropped    (stat_dropped[2]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (branch_scan_out[2])
  );

  dvc_branch u_branch3 (
    .clk             (branch_clk[3]),
    .rst_n           (core_reset_n),
    .car_valid       (car3_valid),
    .car_ready       (car3_ready),
    .car_i           (car3_i),
    .car_q           (car3_q),
    .car_index       (car3_index),
    .car_start       (car3_start),
    .car_null        (car3_null),
    .rd_req          (branch_rd_req[3]),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data[3]),
    .rd_release      (rd_release[3]),
    .rd_release_slot (rd_release_slot[3]),
    .sym_valid       (sym_valid[3]),
    .sym_drop        (sym_drop[3]),
    .sym_index       (sym_index[3]),
    .sym_parity      (sym_parity[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_threshold   (cfg_threshold),
    .cfg_smooth      (cfg_smooth),
    .cfg_loss_limit  (cfg_loss_limit),
    .stat_lock       (stat_lock[3]),
    .stat_offset     (stat_offset[3]),
    .stat_symbol     (stat_symbol[3]),
    .stat_dropped    (stat_dropped[3]),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (4'b0000),
    .scan_out        (branch_scan_out[3])
  );

  // A branch's buffer port is taken only for the symbols that it holds, which
  // leaves the other cycles to its clear after reset.
  assign branch_rd_req = {4{rd_req}} & read_mask;

  // -------------------------------------------------------------------------
  // Alignment, combination and output
  // -------------------------------------------------------------------------

  logic             read_start;
  logic [6:0]       read_symbol;
  logic [3:0][15:0] skipped;
  logic [15:0]      symbols_out;
  logic [3:0]       drop_event;
  logic [7:0]       align_timeout;
  logic [3:0]       timed_out;
  logic [3:0]       status_lock;
  logic             fifo_pop;
  logic [1:0]       combine_shift;
  logic             beat_valid;
  logic [47:0]      beat_data;
  logic             beat_start;
  logic [6:0]       beat_symbol;

  // One credit more than the FIFO depth covers the FIFO's output register.
  dvc_align_control #(
    .CREDITS (FIFO_DEPTH + 1)
  ) u_align_control (
    .clk             (top_clk),
    .rst_n           (core_reset_n),
    .sym_valid       (sym_valid),
    .sym_drop        (sym_drop),
    .sym_index       (sym_index),
    .sym_parity      (sym_parity),
    .stat_lock       (stat_lock),
    .stat_symbol     (stat_symbol),
    .cfg_enable      (cfg_enable),
    .align_timeout   (align_timeout),
    .fifo_pop        (fifo_pop),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .read_mask       (read_mask),
    .read_start      (read_start),
    .read_symbol     (read_symbol),
    .rd_release      (rd_release),
    .rd_release_slot (rd_release_slot),
    .skipped         (skipped),
    .symbols_out     (symbols_out),
    .drop_event      (drop_event),
    .timed_out       (timed_out)
  );

  // A branch that the alignment controller has timed out reads as unlocked
  assign status_lock = stat_lock & ~timed_out;

  dvc_combiner u_combiner (
    .clk           (top_clk),
    .rst_n         (core_reset_n),
    .read_valid    (rd_req),
    .read_mask     (read_mask),
    .read_start    (read_start),
    .read_symbol   (read_symbol),
    .rd_data       (rd_data),
    .combine_shift (combine_shift),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_start    (beat_start),
    .beat_symbol   (beat_symbol)
  );

  // A read request registered at edge 0 leaves the combiner output register
  // at edge 5, within the limit of 8. A core reset in between flushes it.
  read_latency : assert property (
    @(posedge top_clk) disable iff (!core_reset_n)
    $past(rd_req, 5) && $past(core_reset_n, 4) && $past(core_reset_n, 3) &&
    $past(core_reset_n, 2) && $past(core_reset_n, 1) |-> beat_valid);

  dvc_output_fifo #(
    .DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk         (top_clk),
    .rst_n       (core_reset_n),
    .push        (beat_valid),
    .push_data   (beat_data),
    .push_start  (beat_start),
    .push_symbol (beat_symbol),
    .pop         (fifo_pop),
    .soft_valid  (soft_valid),
    .soft_ready  (soft_ready),
    .soft_data   (soft_data),
    .soft_start  (soft_start),
    .soft_symbol (soft_symbol)
  );

  // -------------------------------------------------------------------------
  // AXI4-Lite registers
  // -------------------------------------------------------------------------

  logic        write_enable;
  logic [9:0]  write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_address;
  logic [31:0] read_data;
  logic        axi_bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [7:0]  bist_status_fail;
  logic        bist_done_event;

  dvc_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_reset_n),
    .core_rst_n    (axi_core_reset_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  dvc_register_file u_register_file (
    .aclk            (aclk),
    .rst_n           (axi_core_reset_n),
    .clear_n         (axi_sync_reset_n),
    .clk             (top_clk),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_data      (write_data),
    .write_strobe    (write_strobe),
    .read_address    (read_address),
    .read_data       (read_data),
    .cfg_enable      (cfg_enable),
    .cfg_threshold   (cfg_threshold),
    .cfg_smooth      (cfg_smooth),
    .cfg_loss_limit  (cfg_loss_limit),
    .combine_shift   (combine_shift),
    .align_timeout   (align_timeout),
    .timed_out       (timed_out),
    .bist_start      (axi_bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_status_fail),
    .bist_done_event (bist_done_event),
    .stat_lock       (status_lock),
    .stat_offset     (stat_offset),
    .stat_symbol     (stat_symbol),
    .stat_dropped    (stat_dropped),
    .skipped         (skipped),
    .symbols_out     (symbols_out),
    .drop_event      (drop_event),
    .irq             (irq)
  );

  // -------------------------------------------------------------------------
  // Memory BIST and JTAG
  // -------------------------------------------------------------------------

  logic       jtag_start_request;
  logic       jtag_start_acknowledge;
  logic [9:0] jtag_status;
  logic       jtag_status_request;
  logic       jtag_status_acknowledge;
  logic       jtag_request_reset_n;

  dvc_mbist_control u_mbist_control (
    .clk                     (top_clk),
    .rst_n                   (core_reset_n),
    .request_reset_n         (jtag_request_reset_n),
    .test_mode               (test_mode),
    .axi_start               (axi_bist_start),
    .jtag_start_request      (jtag_start_request),
    .jtag_start_acknowledge  (jtag_start_acknowledge),
    .bist_en                 (bist_en),
    .bist_men                (bist_men),
    .bist_wen                (bist_wen),
    .bist_ren                (bist_ren),
    .bist_addr               (bist_addr),
    .bist_wdata              (bist_wdata),
    .bist_check              (bist_check),
    .bist_expect             (bist_expect),
    .bist_clear              (bist_clear),
    .bist_fail               (bist_fail),
    .busy                    (bist_busy),
    .done                    (bist_done),
    .fail                    (bist_status_fail),
    .done_event              (bist_done_event),
    .jtag_status             (jtag_status),
    .jtag_status_request     (jtag_status_request),
    .jtag_status_acknowledge (jtag_status_acknowledge)
  );

  dvc_jtag_tap u_jtag_tap (
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .trst_n             (trst_n),
    .core_rst_n         (core_reset_n),
    .bist_busy          (jtag_status[0]),
    .bist_done          (jtag_status[1]),
    .bist_fail          (jtag_status[9:2]),
    .status_request     (jtag_status_request),
    .status_acknowledge (jtag_status_acknowledge),
    .start_request      (jtag_start_request),
    .start_acknowledge  (jtag_start_acknowledge),
    .request_reset_n    (jtag_request_reset_n)
  );

  // -------------------------------------------------------------------------
  // Scan
  // -------------------------------------------------------------------------

  // The chains are stitched after synthesis. Until then the chain outputs
  // are tied low and the branch segments are left open.
  assign scan_out = '0;

endmodule
