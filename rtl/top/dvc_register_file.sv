// ===========================================================================
// dvc_register_file.sv: control, status and interrupt registers
// ===========================================================================

module dvc_register_file (
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             clear_n,
  input  logic             clk,
  input  logic             write_enable,
  input  logic [9:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  input  logic [9:0]       read_address,
  output logic [31:0]      read_data,
  output logic [3:0]       cfg_enable,
  output logic [7:0]       cfg_threshold,
  output logic [2:0]       cfg_smooth,
  output logic [3:0]       cfg_loss_limit,
  output logic [1:0]       combine_shift,
  output logic [7:0]       align_timeout,
  input  logic [3:0]       timed_out,
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic [7:0]       bist_fail,
  input  logic             bist_done_event,
  input  logic [3:0]       stat_lock,
  input  logic [3:0][3:0]  stat_offset,
  input  logic [3:0][6:0]  stat_symbol,
  input  logic [3:0][15:0] stat_dropped,
  input  logic [3:0][15:0] skipped,
  input  logic [15:0]      symbols_out,
  input  logic [3:0]       drop_event,
  output logic             irq
);

  localparam logic [31:0] ID_VALUE = 32'h4456_4305;

  localparam logic [9:0] ADDRESS_ID             = 10'h000;
  localparam logic [9:0] ADDRESS_ENABLE         = 10'h001;
  localparam logic [9:0] ADDRESS_LOCK_THRESHOLD = 10'h002;
  localparam logic [9:0] ADDRESS_SMOOTH_SHIFT   = 10'h003;
  localparam logic [9:0] ADDRESS_LOSS_LIMIT     = 10'h004;
  localparam logic [9:0] ADDRESS_COMBINE_SHIFT  = 10'h005;
  localparam logic [9:0] ADDRESS_IRQ_ENABLE     = 10'h006;
  localparam logic [9:0] ADDRESS_IRQ_STATUS     = 10'h007;
  localparam logic [9:0] ADDRESS_BIST_CTRL      = 10'h008;
  localparam logic [9:0] ADDRESS_BIST_STATUS    = 10'h009;
  localparam logic [9:0] ADDRESS_SYMBOLS_OUT    = 10'h00A;
  localparam logic [9:0] ADDRESS_ALIGN_TIMEOUT  = 10'h00B;

  // -------------------------------------------------------------------------
  // Core status, clk domain
  // -------------------------------------------------------------------------

  // The branch status crosses the die, so it is registered here before the
  // read multiplexer. The rest of the core status is registered too, because
  // rst_n clears these copies two clk edges after the core. A read at the
  // aclk edge that can still follow the core reset then returns the values
  // from before it, not bits that are being cleared.
  logic [3:0]       lock_q;
  logic [3:0][3:0]  offset_q;
  logic [3:0][6:0]  symbol_q;
  logic [3:0][15:0] dropped_q;
  logic [3:0]       timed_out_q;
  logic [3:0][15:0] skipped_q;
  logic [15:0]      symbols_out_q;
  logic             bist_busy_q;
  logic             bist_done_q;
  logic [7:0]       bist_fail_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_q        <= '0;
      offset_q      <= '0;
      symbol_q      <= '0;
      dropped_q     <= '0;
      timed_out_q   <= '0;
      skipped_q     <= '0;
      symbols_out_q <= '0;
      bist_busy_q   <= 1'b0;
      bist_done_q   <= 1'b0;
      bist_fail_q   <= '0;
    end else begin
      lock_q        <= stat_lock;
      offset_q      <= stat_offset;
      symbol_q      <= stat_symbol;
      dropped_q     <= stat_dropped;
      timed_out_q   <= timed_out;
      skipped_q     <= skipped;
      symbols_out_q <= symbols_out;
      bist_busy_q   <= bist_busy;
      bist_done_q   <= bist_done;
      bist_fail_q   <= bist_fail;
    end
  end

  // -------------------------------------------------------------------------
  // Interrupt events, clk domain
  // -------------------------------------------------------------------------

  // An event can last one clk cycle, shorter than aclk. It is held in a
  // pending bit until the aclk side has taken it. The pending bits are
  // cleared with the registers, so events during an AXI reset are lost.
  logic [8:0] event_now;
  logic [8:0] pending_q;
  logic [8:0] taken_q;

  assign event_now = {bist_done_event, drop_event, stat_lock ^ lock_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (!clear_n) begin
      pending_q <= '0;
    end else begin
      pending_q <= event_now | (pending_q & ~taken_q);
    end
  end

  // -------------------------------------------------------------------------
  // Registers, aclk domain
  // -------------------------------------------------------------------------

  logic [8:0] irq_enable_q;
  logic [8:0] irq_status_q;
  logic [8:0] status_clear;

  always_comb begin
    status_clear = '0;
    if (write_enable && write_address == ADDRESS_IRQ_STATUS) begin
      status_clear[7:0] = write_strobe[0] ? write_data[7:0] : 8'd0;
      status_clear[8]   = write_strobe[1] && write_data[8];
    end
  end

  // rst_n is the core reset as the AXI side takes it, which clears the
  // registers while aclk is stopped. The AXI reset arrives synchronized as
  // clear_n, so that an AXI reset alone changes the control outputs only at
  // an aclk edge and never inside the setup window of the core.
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 4'hF;
      cfg_threshold  <= 8'h40;
      cfg_smooth     <= 3'd3;
      cfg_loss_limit <= 4'd2;
      combine_shift  <= 2'd2;
      align_timeout  <= 8'd7;
      irq_enable_q   <= '0;
      irq_status_q   <= '0;
      taken_q        <= '0;
      bist_start     <= 1'b0;
      irq            <= 1'b0;
    end else if (!clear_n) begin
      cfg_enable     <= 4'hF;
      cfg_threshold  <= 8'h40;
      cfg_smooth     <= 3'd3;
      cfg_loss_limit <= 4'd2;
      combine_shift  <= 2'd2;
      align_timeout  <= 8'd7;
      irq_enable_q   <= '0;
      irq_status_q   <= '0;
      taken_q        <= '0;
      bist_start     <= 1'b0;
      irq            <= 1'b0;
    end else begin
      if (write_enable && write_strobe[0]) begin
        case (write_address)
          ADDRESS_ENABLE:         cfg_enable        <= write_data[3:0];
          ADDRESS_LOCK_THRESHOLD: cfg_threshold     <= write_data[7:0];
          ADDRESS_SMOOTH_SHIFT:   cfg_smooth        <= write_data[2:0];
          ADDRESS_LOSS_LIMIT:     cfg_loss_limit    <= write_data[3:0];
          ADDRESS_COMBINE_SHIFT:  combine_shift     <= write_data[1:0];
          ADDRESS_ALIGN_TIMEOUT:  align_timeout     <= write_data[7:0];
          ADDRESS_IRQ_ENABLE:     irq_enable_q[7:0] <= write_data[7:0];
          default:                ;
        endcase
      end
      if (write_enable && write_strobe[1] && write_address == ADDRESS_IRQ_ENABLE) begin
        irq_enable_q[8] <= write_data[8];
      end
      bist_start   <= write_enable && write_strobe[0] && write_address == ADDRESS_BIST_CTRL && write_data[0];
      taken_q      <= pending_q;
      irq_status_q <= (irq_status_q & ~status_clear) | pending_q;
      irq          <= |(irq_status_q & irq_enable_q);
    end
  end

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------

  // The core samples the control outputs at rising edges of clk. A change in
  // the low phase of clk, such as an asynchronous clear, would reach its
  // flip-flops inside their setup window. The check starts at the second
  // rising edge, because the first has no low phase before it to compare.
  control_steady_while_clk_low : assert property (
    @(edge clk) disable iff (!rst_n)
    !clk && $past(clk) |-> $stable({cfg_enable, cfg_threshold, cfg_smooth, cfg_loss_limit,
                                    combine_shift, align_timeout}));

  // -------------------------------------------------------------------------
  // Read multiplexer
  // -------------------------------------------------------------------------

  always_comb begin
    read_data = '0;
    case (read_address)
      ADDRESS_ID:             read_data = ID_VALUE;
      ADDRESS_ENABLE:         read_data = 32'(cfg_enable);
      ADDRESS_LOCK_THRESHOLD: read_data = 32'(cfg_threshold);
      ADDRESS_SMOOTH_SHIFT:   read_data = 32'(cfg_smooth);
      ADDRESS_LOSS_LIMIT:     read_data = 32'(cfg_loss_limit);
      ADDRESS_COMBINE_SHIFT:  read_data = 32'(combine_shift);
      ADDRESS_IRQ_ENABLE:     read_data = 32'(irq_enable_q);
      ADDRESS_IRQ_STATUS:     read_data = 32'(irq_status_q);
      ADDRESS_BIST_STATUS:    read_data = {16'd0, bist_fail_q, 6'd0, bist_done_q, bist_busy_q};
      ADDRESS_SYMBOLS_OUT:    read_data = {16'd0, symbols_out_q};
      ADDRESS_ALIGN_TIMEOUT:  read_data = 32'(align_timeout);
      default: begin
        for (int b = 0; b < 4; b++) begin
          if (read_address == 10'h010 + 10'(4 * b)) begin
            read_data = {17'd0, symbol_q[b], offset_q[b], 2'd0, timed_out_q[b], lock_q[b]};
          end
          if (read_address == 10'h011 + 10'(4 * b)) begin
            read_data = {16'd0, dropped_q[b]};
          end
          if (read_address == 10'h012 + 10'(4 * b)) begin
            read_data = {16'd0, skipped_q[b]};
          end
        end
      end
    endcase
  end

endmodule
