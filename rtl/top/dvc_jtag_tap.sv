// ===========================================================================
// dvc_jtag_tap.sv: IEEE 1149.1 TAP with memory BIST registers
// ===========================================================================

module dvc_jtag_tap #(
  parameter logic [31:0] IDCODE = 32'h1D5C_0001
) (
  input  logic       tck,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  input  logic       trst_n,
  input  logic       core_rst_n,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [7:0] bist_fail,
  input  logic       status_request,
  output logic       status_acknowledge,
  output logic       start_request,
  input  logic       start_acknowledge,
  output logic       request_reset_n
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL   = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b0011;

  // -------------------------------------------------------------------------
  // TAP controller
  // -------------------------------------------------------------------------

  tap_state_t state_q;
  tap_state_t state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // -------------------------------------------------------------------------
  // BIST status into tck
  // -------------------------------------------------------------------------

  // The clk side holds the status from its request until the acknowledge
  // returns, so all ten bits are stable whenever the synchronized request is
  // high. Capture-DR reads this copy, never the crossing itself.
  logic       status_request_sync;
  logic [9:0] status_q;

  dvc_sync u_status_request_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_q <= '0;
    end else if (status_request_sync) begin
      status_q <= {bist_fail, bist_done, bist_busy};
    end
  end

  assign status_acknowledge = status_request_sync;

  // -------------------------------------------------------------------------
  // Instruction and data registers
  // -------------------------------------------------------------------------

  logic [3:0]  ir_shift_q;
  logic [3:0]  instruction_q;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_shifted;

  always_comb begin
    dr_shifted = dr_shift_q;
    case (instruction_q)
      INSTRUCTION_IDCODE:       dr_shifted = {tdi, dr_shift_q[31:1]};
      INSTRUCTION_MBIST_STATUS: dr_shifted[9:0] = {tdi, dr_shift_q[9:1]};
      default:                  dr_shifted[0] = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= '0;
      dr_shift_q <= '0;
    end else begin
      case (state_q)
        CAPTURE_IR: ir_shift_q <= 4'b0001;
        SHIFT_IR:   ir_shift_q <= {tdi, ir_shift_q[3:1]};
        SHIFT_DR:   dr_shift_q <= dr_shifted;
        CAPTURE_DR: begin
          case (instruction_q)
            INSTRUCTION_IDCODE:       dr_shift_q <= IDCODE;
            INSTRUCTION_MBIST_STATUS: dr_shift_q <= {22'd0, status_q};
            default:                  dr_shift_q <= '0;
          endcase
        end
        default: ;
      endcase
    end
  end

  // Instruction update, on the falling edge of tck
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= INSTRUCTION_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // -------------------------------------------------------------------------
  // BIST start request
  // -------------------------------------------------------------------------

  // The request is a level held until the clk side acknowledges it, so a run
  // starts with tck stopped, and a reset cannot flip it into a false start as
  // it would a toggle. trst_n alone must not clear it, or a TAP reset just
  // after Update-DR would lose the run. Both flops are therefore cleared only
  // when trst_n and the core reset are asserted together, as at power-up, and
  // either release finds them and their inputs at 0. The same reset clears
  // the BIST controller's side of the handshake.
  logic start_acknowledge_sync;
  logic mbist_start_q;

  assign request_reset_n = trst_n | core_rst_n;

  dvc_sync u_start_acknowledge_sync (
    .clk   (tck),
    .rst_n (request_reset_n),
    .d     (start_acknowledge),
    .q     (start_acknowledge_sync)
  );

  // A request while the last acknowledge is still high is dropped, as a start
  // during a run would be.
  always_ff @(negedge tck or negedge request_reset_n) begin
    if (!request_reset_n) begin
      mbist_start_q <= 1'b0;
    end else if (start_acknowledge_sync) begin
      mbist_start_q <= 1'b0;
    end else if (state_q == UPDATE_DR && instruction_q == INSTRUCTION_MBIST_CTRL && dr_shift_q[0]) begin
      mbist_start_q <= 1'b1;
    end
  end

  assign start_request = mbist_start_q;

  // -------------------------------------------------------------------------
  // Test data output
  // -------------------------------------------------------------------------

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo <= ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo <= dr_shift_q[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
