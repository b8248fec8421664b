// ===========================================================================
// dvc_register_file.sv: control, status and interrupt registers
// ===========================================================================

module dvc_register_file (
  input  logic             aclk,
  input  logic             rst_n,
  input  logic             clk,
  input  logic             core_rst_n,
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

  localparam logic [31:0] ID_VALUE = 32'h4456_4301;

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
  // Branch status, clk domain
  // -------------------------------------------------------------------------

  // The branch status crosses the die, so it is registered here before the
  // read multiplexer.
  logic [3:0]       lock_q;
  logic [3:0][3:0]  offset_q;
  logic [3:0][6:0]  symbol_q;
  logic [3:0][15:0] dropped_q;
  logic [3:0]       timed_out_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lock_q    <= '0;
      offset_q  <= '0;
      symbol_q  <= '0;
      dropped_q <= '0;
    end else begin
      lock_q    <= stat_lock;
      offset_q  <= stat_offset;
      symbol_q  <= stat_symbol;
      dropped_q <= stat_dropped;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      timed_out_q <= '0;
    end else begin
      timed_out_q <= timed_out;
    end
  end

  // -------------------------------------------------------------------------
  // Interrupt events, clk domain
  // -------------------------------------------------------------------------

  // An event can last one clk cycle, shorter than aclk. It is held in a
  // pending bit until the aclk side has taken it. The pending bits share the
  // AXI reset, so events that occur while the slave is in reset are lost.
  logic [8:0] event_now;
  logic [8:0] pending_q;
  logic [8:0] taken_q;

  assign event_now = {bist_done_event, drop_event, stat_lock ^ lock_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable     <= 4'hF;
      cfg_threshold  <= 8'h40;
      cfg_smooth     <= 3'd3;
      cfg_loss_limit <= 4'd2;
      combine_shift  <= 2'd2;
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
  // Alignment time-out, aclk domain
  // -------------------------------------------------------------------------

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      align_timeout <= 8'd8;
    end else if (write_enable && write_strobe[0] && write_address == ADDRESS_ALIGN_TIMEOUT) begin
      align_timeout <= write_data[7:0];
    end
  end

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
      ADDRESS_BIST_STATUS:    read_data = {16'd0, bist_fail, 6'd0, bist_done, bist_busy};
      ADDRESS_SYMBOLS_OUT:    read_data = {16'd0, symbols_out};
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
            read_data = {16'd0, skipped[b]};
          end
        end
      end
    endcase
  end

endmodule
