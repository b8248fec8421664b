// ===========================================================================
// dvc_mbist_control.sv: March C- controller for all eight SRAMs
// ===========================================================================

module dvc_mbist_control (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request_reset_n,
  input  logic            test_mode,
  input  logic            axi_start,
  input  logic            jtag_start_request,
  output logic            jtag_start_acknowledge,
  output logic            bist_en,
  output logic            bist_men,
  output logic            bist_wen,
  output logic            bist_ren,
  output logic [8:0]      bist_addr,
  output logic            bist_wdata,
  output logic            bist_check,
  output logic            bist_expect,
  output logic            bist_clear,
  input  logic [3:0][1:0] bist_fail,
  output logic            busy,
  output logic            done,
  output logic [7:0]      fail,
  output logic            done_event,
  output logic [9:0]      jtag_status,
  output logic            jtag_status_request,
  input  logic            jtag_status_acknowledge
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  // -------------------------------------------------------------------------
  // JTAG start request
  // -------------------------------------------------------------------------

  // The TAP cannot see the acknowledge while tck is stopped, so its request
  // can outlast a core reset. The synchronizer and the taken flag are reset
  // with the request itself, only by trst_n and the core reset together, so
  // a request taken before a core reset is not taken again after it, and
  // one made during the reset is taken after the release.
  logic request_reset_sync_n;
  logic jtag_request_sync;
  logic take_enable_q;
  logic jtag_taken_q;
  logic jtag_take;
  logic start;

  dvc_reset_sync u_request_reset_sync (
    .clk         (clk),
    .rst_async_n (request_reset_n),
    .test_mode   (test_mode),
    .rst_sync_n  (request_reset_sync_n)
  );

  dvc_sync u_jtag_start_sync (
    .clk   (clk),
    .rst_n (request_reset_sync_n),
    .d     (jtag_start_request),
    .q     (jtag_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_enable_q <= 1'b0;
    end else begin
      take_enable_q <= 1'b1;
    end
  end

  // A request is taken whether or not a run is busy, and is then dropped as
  // a start during a run would be.
  assign jtag_take = jtag_request_sync && !jtag_taken_q && take_enable_q;

  // take_enable_q falls with the core reset at any time, so jtag_taken_q can
  // go metastable when a request is taken in that cycle. It settles within
  // the reset, and either value is valid, because the run is reset too.
  always_ff @(posedge clk or negedge request_reset_sync_n) begin
    if (!request_reset_sync_n) begin
      jtag_taken_q <= 1'b0;
    end else if (!jtag_request_sync) begin
      jtag_taken_q <= 1'b0;
    end else if (jtag_take) begin
      jtag_taken_q <= 1'b1;
    end
  end

  assign start = axi_start || jtag_take;

  assign jtag_start_acknowledge = jtag_taken_q;

  // -------------------------------------------------------------------------
  // March sequence
  // -------------------------------------------------------------------------

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  state_t     state_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [8:0] count_q;
  logic [2:0] drain_q;
  logic       two_operations;
  logic       descending;
  logic       read_now;
  logic       value_now;
  logic       last_operation;

  assign two_operations = element_q != 3'd0 && element_q != LAST_ELEMENT;
  assign descending     = element_q == 3'd3 || element_q == 3'd4;
  assign read_now       = element_q == LAST_ELEMENT || (two_operations && !second_q);
  assign last_operation = !two_operations || second_q;

  always_comb begin
    if (read_now) begin
      value_now = element_q == 3'd2 || element_q == 3'd4;
    end else begin
      value_now = element_q == 3'd1 || element_q == 3'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q     <= IDLE;
      element_q   <= '0;
      second_q    <= 1'b0;
      count_q     <= '0;
      drain_q     <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      fail        <= '0;
      done_event  <= 1'b0;
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_wdata  <= 1'b0;
      bist_check  <= 1'b0;
      bist_expect <= 1'b0;
      bist_clear  <= 1'b0;
    end else begin
      done_event <= 1'b0;
      bist_clear <= 1'b0;
      bist_men   <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_check <= 1'b0;
      case (state_q)
        IDLE: begin
          if (start) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            fail       <= '0;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
            element_q  <= '0;
            second_q   <= 1'b0;
            count_q    <= '0;
            state_q    <= CLEAR;
          end
        end

        CLEAR: begin
          state_q <= RUN;
        end

        RUN: begin
          bist_men    <= 1'b1;
          bist_wen    <= !read_now;
          bist_ren    <= read_now;
          bist_check  <= read_now;
          bist_addr   <= descending ? ~count_q : count_q;
          bist_wdata  <= value_now;
          bist_expect <= value_now;
          second_q    <= two_operations && !second_q;
          if (last_operation) begin
            count_q <= count_q + 9'd1;
            if (count_q == 9'd511) begin
              element_q <= element_q + 3'd1;
              if (element_q == LAST_ELEMENT) begin
                drain_q <= '0;
                state_q <= DRAIN;
              end
            end
          end
        end

        DRAIN: begin
          drain_q <= drain_q + 3'd1;
          if (drain_q == DRAIN_CYCLES) begin
            for (int b = 0; b < 4; b++) begin
              fail[2 * b]     <= bist_fail[b][0];
              fail[2 * b + 1] <= bist_fail[b][1];
            end
            busy       <= 1'b0;
            done       <= 1'b1;
            done_event <= 1'b1;
            bist_en    <= 1'b0;
            state_q    <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Status for the TAP
  // -------------------------------------------------------------------------

  // The ten bits that tck captures change only when a handshake starts, and
  // a new one starts as soon as the last has closed, so the newest status
  // waits at most one handshake. jtag_status is neither cleared nor loaded in
  // a core reset, because a change while the TAP loads it could tear the
  // value. The first handshake after release carries the cleared status.
  logic status_acknowledge_sync;
  logic status_enable_q;

  dvc_sync u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (jtag_status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_enable_q     <= 1'b0;
      jtag_status_request <= 1'b0;
    end else begin
      status_enable_q <= 1'b1;
      if (status_enable_q && jtag_status_request == status_acknowledge_sync) begin
        jtag_status_request <= !jtag_status_request;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (status_enable_q && !jtag_status_request && !status_acknowledge_sync) begin
      jtag_status <= {fail, done, busy};
    end
  end

endmodule
