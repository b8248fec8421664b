// ===========================================================================
// dvc_branch.sv: one receiver branch of the diversity combiner
// ===========================================================================

module dvc_branch #(
  parameter int NUM_HYPOTHESES = 5
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        car_valid,
  output logic        car_ready,
  input  logic [9:0]  car_i,
  input  logic [9:0]  car_q,
  input  logic [10:0] car_index,
  input  logic        car_start,
  input  logic        car_null,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [59:0] rd_data,
  input  logic        rd_release,
  input  logic        rd_release_slot,

  output logic        sym_valid,
  output logic        sym_drop,
  output logic [6:0]  sym_index,
  output logic        sym_parity,

  input  logic        cfg_enable,
  input  logic [7:0]  cfg_threshold,
  input  logic [2:0]  cfg_smooth,
  input  logic [3:0]  cfg_loss_limit,
  output logic        stat_lock,
  output logic [3:0]  stat_offset,
  output logic [6:0]  stat_symbol,
  output logic [15:0] stat_dropped,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Sideband carried with each carrier from stage 4 to the soft-bit buffer
  localparam int SIDE_WIDTH   = 28;
  localparam int SIDE_BEGIN   = 27;
  localparam int SIDE_CLOSE   = 26;
  localparam int SIDE_ABANDON = 25;
  localparam int SIDE_DATA    = 24;
  localparam int SIDE_LAST    = 23;
  localparam int SIDE_SYMBOL  = 16;
  localparam int SIDE_PARITY  = 15;
  localparam int SIDE_SUBBAND = 11;
  localparam int SIDE_WORD    = 2;
  localparam int SIDE_LANE    = 0;

  localparam logic [6:0] DATA_FIRST = 7'd2;

  // The store decision waits for the hypothesis scan of the phase reference
  // symbol, which ends NUM_HYPOTHESES + 8 cycles after its last carrier left
  // the input register. The two derotation stages count toward the wait.
  localparam int DECISION_DELAY = (NUM_HYPOTHESES > 5) ? NUM_HYPOTHESES - 4 : 1;

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // -------------------------------------------------------------------------
  // Input stage
  // -------------------------------------------------------------------------

  logic signed [3:0] offset;
  logic              enable;
  logic              null_begin;
  logic              sync_member;
  logic              sync_begin;
  logic              sync_close;
  logic [10:0]       sync_index;
  logic [9:0]        sync_i;
  logic [9:0]        sync_q;
  logic              carrier_begin;
  logic              carrier_close;
  logic              carrier_abandon;
  logic              carrier_data;
  logic              carrier_last;
  logic              carrier_disabled;
  logic [6:0]        carrier_symbol;
  logic              carrier_parity;
  logic [8:0]        carrier_word;
  logic [1:0]        carrier_lane;
  logic [3:0]        carrier_subband;
  logic signed [3:0] carrier_offset;
  logic [9:0]        carrier_i;
  logic [9:0]        carrier_q;

  dvc_branch_input u_input (
    .clk              (clk),
    .rst_n            (rst_n),
    .car_valid        (car_valid),
    .car_ready        (car_ready),
    .car_i            (car_i),
    .car_q            (car_q),
    .car_index        (car_index),
    .car_start        (car_start),
    .car_null         (car_null),
    .cfg_enable       (cfg_enable),
    .offset           (offset),
    .enable           (enable),
    .null_begin       (null_begin),
    .stat_symbol      (stat_symbol),
    .sync_member      (sync_member),
    .sync_begin       (sync_begin),
    .sync_close       (sync_close),
    .sync_index       (sync_index),
    .sync_i           (sync_i),
    .sync_q           (sync_q),
    .carrier_begin    (carrier_begin),
    .carrier_close    (carrier_close),
    .carrier_abandon  (carrier_abandon),
    .carrier_data     (carrier_data),
    .carrier_last     (carrier_last),
    .carrier_disabled (carrier_disabled),
    .carrier_symbol   (carrier_symbol),
    .carrier_parity   (carrier_parity),
    .carrier_word     (carrier_word),
    .carrier_lane     (carrier_lane),
    .carrier_subband  (carrier_subband),
    .carrier_offset   (carrier_offset),
    .carrier_i        (carrier_i),
    .carrier_q        (carrier_q)
  );

  // -------------------------------------------------------------------------
  // Synchronizer and lock
  // -------------------------------------------------------------------------

  logic              result_valid;
  logic              result_detected;
  logic signed [3:0] result_offset;
  logic              lock;
  logic              data_begin;

  dvc_branch_sync #(
    .NUM_HYPOTHESES (NUM_HYPOTHESES)
  ) u_sync (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_threshold   (cfg_threshold),
    .sync_member     (sync_member),
    .sync_begin      (sync_begin),
    .sync_close      (sync_close),
    .sync_index      (sync_index),
    .sync_i          (sync_i),
    .sync_q          (sync_q),
    .result_valid    (result_valid),
    .result_detected (result_detected),
    .result_offset   (result_offset)
  );

  dvc_branch_lock u_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_loss_limit  (cfg_loss_limit),
    .enable          (enable),
    .null_begin      (null_begin),
    .data_begin      (data_begin),
    .result_valid    (result_valid),
    .result_detected (result_detected),
    .result_offset   (result_offset),
    .offset          (offset),
    .lock            (lock)
  );

  assign stat_lock   = lock;
  assign stat_offset = offset;

  // -------------------------------------------------------------------------
  // BIST port
  // -------------------------------------------------------------------------

  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [8:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;
  logic        bist_read;
  logic [63:0] prev_word;
  logic [63:0] soft_word;

  dvc_branch_bist u_bist (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (bist_fail),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .read_done      (bist_read),
    .prev_word      (prev_word),
    .soft_word      (soft_word)
  );

  // -------------------------------------------------------------------------
  // SRAM clear
  // -------------------------------------------------------------------------

  // The reset level is brought into clk without a reset, and the word
  // counter has none, so both run while rst_n is low. Each cycle of the
  // reset writes zero to one word of both SRAMs.
  logic       in_reset;
  logic [8:0] clear_word;
  logic       clear_write;
  logic       clear_done;

  dvc_sync u_reset_level (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~rst_n),
    .q     (in_reset)
  );

  always_ff @(posedge clk) begin
    clear_word <= in_reset ? clear_word + 9'd1 : 9'd0;
  end

  assign clear_write = in_reset & ~sram_bist_en;
  assign clear_done  = in_reset & (clear_word == 9'd511);

  // -------------------------------------------------------------------------
  // Previous-symbol buffer
  // -------------------------------------------------------------------------

  logic        prev_men;
  logic        prev_wen;
  logic        prev_ren;
  logic [8:0]  prev_addr;
  logic [63:0] prev_din;
  logic [63:0] prev_dout;
  logic [9:0]  previous_i;
  logic [9:0]  previous_q;

  dvc_branch_prev u_prev_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .carrier_begin    (carrier_begin),
    .carrier_close    (carrier_close),
    .carrier_data     (carrier_data),
    .carrier_last     (carrier_last),
    .carrier_disabled (carrier_disabled),
    .carrier_word     (carrier_word),
    .carrier_lane     (carrier_lane),
    .carrier_i        (carrier_i),
    .carrier_q        (carrier_q),
    .bist_active      (sram_bist_en),
    .bist_read        (bist_read),
    .sram_men         (prev_men),
    .sram_wen         (prev_wen),
    .sram_ren         (prev_ren),
    .sram_addr        (prev_addr),
    .sram_din         (prev_din),
    .sram_dout        (prev_dout),
    .read_word        (prev_word),
    .previous_i       (previous_i),
    .previous_q       (previous_q),
    .clear_write      (clear_write),
    .clear_done       (clear_done),
    .clear_word       (clear_word)
  );

  dvc_sram_512x64 u_prev (
    .clk       (clk),
    .men       (prev_men),
    .wen       (prev_wen),
    .ren       (prev_ren),
    .addr      (prev_addr),
    .din       (prev_din),
    .dout      (prev_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

  // -------------------------------------------------------------------------
  // Demodulator
  // -------------------------------------------------------------------------

  // The offset that renumbered a carrier travels with it to the derotation.
  logic [SIDE_WIDTH+3:0] side4;
  logic [SIDE_WIDTH+3:0] side9;
  logic [SIDE_WIDTH-1:0] side11;
  logic [SIDE_WIDTH-1:0] side13;
  logic signed [12:0]    demod_real;
  logic signed [12:0]    demod_imag;
  logic signed [12:0]    real_part;
  logic signed [12:0]    imag_part;

  assign side4 = {carrier_offset,
                  carrier_begin, carrier_close, carrier_abandon, carrier_data, carrier_last,
                  carrier_symbol, carrier_parity, carrier_subband, carrier_word, carrier_lane};

  dvc_branch_demod #(
    .SIDE_WIDTH (SIDE_WIDTH + 4)
  ) u_demod (
    .clk        (clk),
    .rst_n      (rst_n),
    .side_in    (side4),
    .carrier_i  (carrier_i),
    .carrier_q  (carrier_q),
    .previous_i (previous_i),
    .previous_q (previous_q),
    .side_out   (side9),
    .real_part  (demod_real),
    .imag_part  (demod_imag)
  );

  dvc_branch_derotate #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_derotate (
    .clk        (clk),
    .rst_n      (rst_n),
    .side_in    (side9[SIDE_WIDTH-1:0]),
    .offset     (side9[SIDE_WIDTH +: 4]),
    .real_part  (demod_real),
    .imag_part  (demod_imag),
    .side_out   (side11),
    .real_out   (real_part),
    .imag_out   (imag_part)
  );

  // -------------------------------------------------------------------------
  // Noise estimate and gains
  // -------------------------------------------------------------------------

  logic        update_valid;
  logic [3:0]  update_subband;
  logic [3:0]  read_subband;
  logic [25:0] read_error;
  logic [20:0] read_magnitude;
  logic [15:0] gain;

  dvc_branch_noise u_noise (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_smooth      (cfg_smooth),
    .carrier_close   (side11[SIDE_CLOSE]),
    .carrier_abandon (side11[SIDE_ABANDON]),
    .carrier_data    (side11[SIDE_DATA]),
    .carrier_last    (side11[SIDE_LAST]),
    .carrier_subband (side11[SIDE_SUBBAND +: 4]),
    .real_part       (real_part),
    .imag_part       (imag_part),
    .update_valid    (update_valid),
    .update_subband  (update_subband),
    .read_subband    (read_subband),
    .read_error      (read_error),
    .read_magnitude  (read_magnitude)
  );

  dvc_branch_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .update_valid   (update_valid),
    .update_subband (update_subband),
    .read_subband   (read_subband),
    .read_error     (read_error),
    .read_magnitude (read_magnitude),
    .gain_subband   (side11[SIDE_SUBBAND +: 4]),
    .gain           (gain)
  );

  // -------------------------------------------------------------------------
  // Soft-bit scaling
  // -------------------------------------------------------------------------

  logic [4:0] real_soft;
  logic [4:0] imag_soft;

  dvc_branch_scale #(
    .SIDE_WIDTH (SIDE_WIDTH)
  ) u_scale (
    .clk         (clk),
    .rst_n       (rst_n),
    .side_in     (side11),
    .real_part   (real_part),
    .imag_part   (imag_part),
    .gain        (gain),
    .side_out    (side13),
    .real_soft   (real_soft),
    .imag_soft   (imag_soft)
  );

  // -------------------------------------------------------------------------
  // Decision delay
  // -------------------------------------------------------------------------

  logic [SIDE_WIDTH+9:0] delay_in;
  logic [SIDE_WIDTH+9:0] delay_before_last;
  logic [SIDE_WIDTH+9:0] delay_out;
  logic [SIDE_WIDTH-1:0] side_decision;
  logic [SIDE_WIDTH-1:0] side_store;
  logic [4:0]            real_store;
  logic [4:0]            imag_store;

  assign delay_in = {side13, imag_soft, real_soft};

  dvc_branch_delay #(
    .WIDTH (SIDE_WIDTH + 10),
    .DEPTH (DECISION_DELAY)
  ) u_delay (
    .clk              (clk),
    .rst_n            (rst_n),
    .data_in          (delay_in),
    .data_before_last (delay_before_last),
    .data_out         (delay_out)
  );

  assign side_decision = delay_before_last[SIDE_WIDTH+9:10];
  assign side_store    = delay_out[SIDE_WIDTH+9:10];
  assign imag_store    = delay_out[9:5];
  assign real_store    = delay_out[4:0];

  // Lock is set one cycle before the soft-bit buffer takes its store decision.
  assign data_begin = side_decision[SIDE_BEGIN] & (side_decision[SIDE_SYMBOL +: 7] == DATA_FIRST);

  // -------------------------------------------------------------------------
  // Soft-bit buffer
  // -------------------------------------------------------------------------

  logic        soft_men;
  logic        soft_wen;
  logic        soft_ren;
  logic [8:0]  soft_addr;
  logic [63:0] soft_din;
  logic [63:0] soft_dout;

  dvc_branch_soft u_soft_control (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .carrier_begin   (side_store[SIDE_BEGIN]),
    .carrier_close   (side_store[SIDE_CLOSE]),
    .carrier_abandon (side_store[SIDE_ABANDON]),
    .carrier_data    (side_store[SIDE_DATA]),
    .carrier_last    (side_store[SIDE_LAST]),
    .carrier_symbol  (side_store[SIDE_SYMBOL +: 7]),
    .carrier_parity  (side_store[SIDE_PARITY]),
    .carrier_word    (side_store[SIDE_WORD +: 9]),
    .carrier_lane    (side_store[SIDE_LANE +: 2]),
    .real_soft       (real_store),
    .imag_soft       (imag_store),
    .lock            (lock),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_data         (rd_data),
    .rd_release      (rd_release),
    .rd_release_slot (rd_release_slot),
    .sym_valid       (sym_valid),
    .sym_drop        (sym_drop),
    .sym_index       (sym_index),
    .sym_parity      (sym_parity),
    .stat_dropped    (stat_dropped),
    .bist_active     (sram_bist_en),
    .bist_read       (bist_read),
    .sram_men        (soft_men),
    .sram_wen        (soft_wen),
    .sram_ren        (soft_ren),
    .sram_addr       (soft_addr),
    .sram_din        (soft_din),
    .sram_dout       (soft_dout),
    .read_word       (soft_word),
    .clear_write     (clear_write),
    .clear_done      (clear_done),
    .clear_word      (clear_word)
  );

  dvc_sram_512x64 u_soft (
    .clk       (clk),
    .men       (soft_men),
    .wen       (soft_wen),
    .ren       (soft_ren),
    .addr      (soft_addr),
    .din       (soft_din),
    .dout      (soft_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

endmodule
