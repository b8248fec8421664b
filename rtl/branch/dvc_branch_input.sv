// ===========================================================================
// dvc_branch_input.sv: carrier port, symbol framing and positions
// ===========================================================================

module dvc_branch_input (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               car_valid,
  output logic               car_ready,
  input  logic [9:0]         car_i,
  input  logic [9:0]         car_q,
  input  logic [10:0]        car_index,
  input  logic               car_start,
  input  logic               car_null,
  input  logic               cfg_enable,

  input  logic signed [3:0]  offset,
  output logic               enable,
  output logic               null_begin,
  output logic [6:0]         stat_symbol,

  // Stage 3 to the synchronizer
  output logic               sync_member,
  output logic               sync_begin,
  output logic               sync_close,
  output logic [10:0]        sync_index,
  output logic [9:0]         sync_i,
  output logic [9:0]         sync_q,

  // Stage 4 to the data path
  output logic               carrier_begin,
  output logic               carrier_close,
  output logic               carrier_abandon,
  output logic               carrier_data,
  output logic               carrier_last,
  output logic               carrier_disabled,
  output logic [6:0]         carrier_symbol,
  output logic               carrier_parity,
  output logic [8:0]         carrier_word,
  output logic [1:0]         carrier_lane,
  output logic [3:0]         carrier_subband,
  output logic signed [3:0]  carrier_offset,
  output logic [9:0]         carrier_i,
  output logic [9:0]         carrier_q
);

  localparam logic [6:0]  SYMBOL_LAST    = 7'd127;
  localparam logic [6:0]  PHASE_SYMBOL   = 7'd1;
  localparam logic [10:0] POSITION_LAST  = 11'd1535;

  // -------------------------------------------------------------------------
  // Stage 1: port register
  // -------------------------------------------------------------------------

  logic        ready_q;
  logic        transfer_q;
  logic        start_q;
  logic        null_q;
  logic        enable_q;
  logic [9:0]  port_i_q;
  logic [9:0]  port_q_q;
  logic [10:0] port_index_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q    <= 1'b0;
      transfer_q <= 1'b0;
      start_q    <= 1'b0;
      null_q     <= 1'b0;
      enable_q   <= 1'b0;
    end else begin
      ready_q    <= 1'b1;
      transfer_q <= car_valid & ready_q;
      start_q    <= car_start;
      null_q     <= car_null;
      enable_q   <= cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    port_i_q     <= car_i;
    port_q_q     <= car_q;
    port_index_q <= car_index;
  end

  assign car_ready = ready_q;
  assign enable    = enable_q;

  // -------------------------------------------------------------------------
  // Stage 2: symbol index and frame parity
  // -------------------------------------------------------------------------

  logic        symbol_start;
  logic [6:0]  symbol_q;
  logic        parity_q;
  logic        accept2_q;
  logic        start2_q;
  logic        enable2_q;
  logic [9:0]  i2_q;
  logic [9:0]  q2_q;
  logic [10:0] index2_q;

  assign symbol_start = transfer_q & start_q;
  assign null_begin   = symbol_start & null_q & enable_q;

  // A disabled branch still counts symbols, so its parity stays in step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_q <= SYMBOL_LAST;
      parity_q <= 1'b0;
    end else if (symbol_start) begin
      if (null_q) begin
        symbol_q <= 7'd0;
        parity_q <= ~parity_q;
      end else if (symbol_q != SYMBOL_LAST) begin
        symbol_q <= symbol_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept2_q <= 1'b0;
      start2_q  <= 1'b0;
      enable2_q <= 1'b0;
    end else begin
      accept2_q <= transfer_q & enable_q;
      start2_q  <= start_q;
      enable2_q <= enable_q;
    end
  end

  always_ff @(posedge clk) begin
    i2_q     <= port_i_q;
    q2_q     <= port_q_q;
    index2_q <= port_index_q;
  end

  assign stat_symbol = symbol_q;

  // -------------------------------------------------------------------------
  // Stage 3: offset correction, open and close
  // -------------------------------------------------------------------------

  logic signed [11:0] corrected;
  logic               in_range;
  logic [10:0]        position;
  logic               open_q;
  logic               seen_q;
  logic [10:0]        last_position_q;
  logic [6:0]         open_symbol_q;

  logic               begin_now;
  logic               member_now;
  logic               data_now;
  logic               close_now;
  logic               abandon_now;
  logic               last_now;

  assign corrected = {index2_q[10], index2_q} - {{8{offset[3]}}, offset};
  assign in_range  = (corrected >= -12'sd768) && (corrected <= 12'sd768) && (corrected != 12'sd0);
  assign position  = corrected[11] ? 11'(corrected + 12'sd768) : 11'(corrected + 12'sd767);

  assign begin_now   = accept2_q & start2_q;
  assign member_now  = accept2_q & (start2_q | open_q);
  assign close_now   = open_q & (begin_now | ~enable2_q);
  assign abandon_now = open_q & ~enable2_q;
  assign data_now    = member_now & in_range & (start2_q | ~seen_q | (position > last_position_q));
  assign last_now    = data_now & (position == POSITION_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q          <= 1'b0;
      seen_q          <= 1'b0;
      last_position_q <= 11'd0;
      open_symbol_q   <= 7'd0;
    end else begin
      if (begin_now) begin
        open_q        <= 1'b1;
        seen_q        <= 1'b0;
        open_symbol_q <= symbol_q;
      end else if (abandon_now) begin
        open_q <= 1'b0;
      end

      if (data_now) begin
        seen_q          <= 1'b1;
        last_position_q <= position;
      end

      if (last_now) begin
        open_q <= 1'b0;
      end
    end
  end

  logic        begin3_q;
  logic        close3_q;
  logic        abandon3_q;
  logic        data3_q;
  logic        last3_q;
  logic        disabled3_q;
  logic        member3_q;
  logic        phase_close3_q;
  logic [6:0]  symbol3_q;
  logic        parity3_q;
  logic [10:0] position3_q;
  logic [3:0]  offset3_q;
  logic [10:0] index3_q;
  logic [9:0]  i3_q;
  logic [9:0]  q3_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begin3_q       <= 1'b0;
      close3_q       <= 1'b0;
      abandon3_q     <= 1'b0;
      data3_q        <= 1'b0;
      last3_q        <= 1'b0;
      disabled3_q    <= 1'b1;
      member3_q      <= 1'b0;
      phase_close3_q <= 1'b0;
      symbol3_q      <= 7'd0;
      parity3_q      <= 1'b0;
    end else begin
      begin3_q       <= begin_now;
      close3_q       <= close_now;
      abandon3_q     <= abandon_now;
      data3_q        <= data_now;
      last3_q        <= last_now;
      disabled3_q    <= ~enable2_q;
      member3_q      <= member_now & (symbol_q == PHASE_SYMBOL);
      phase_close3_q <= (close_now & ~abandon_now & (open_symbol_q == PHASE_SYMBOL)) |
                        (last_now & (symbol_q == PHASE_SYMBOL));
      symbol3_q      <= symbol_q;
      parity3_q      <= parity_q;
    end
  end

  always_ff @(posedge clk) begin
    position3_q <= position;
    offset3_q   <= offset;
    index3_q    <= index2_q;
    i3_q        <= i2_q;
    q3_q        <= q2_q;
  end

  assign sync_member = member3_q;
  assign sync_begin  = member3_q & begin3_q;
  assign sync_close  = phase_close3_q;
  assign sync_index  = index3_q;
  assign sync_i      = i3_q;
  assign sync_q      = q3_q;

  // -------------------------------------------------------------------------
  // Stage 4: word, lane and subband
  // -------------------------------------------------------------------------

  // Multiplying by 683 / 2048 and by 43 / 128 gives exactly position / 3 and
  // (position / 32) / 3 over the range 0 to 1,535.
  logic [20:0] word_product;
  logic [12:0] subband_product;
  logic [8:0]  word;
  logic [10:0] word_start;

  assign word_product    = position3_q * 21'd683;
  assign subband_product = position3_q[10:5] * 13'd43;
  assign word            = word_product[19:11];
  assign word_start      = {1'b0, word, 1'b0} + {2'b00, word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_begin    <= 1'b0;
      carrier_close    <= 1'b0;
      carrier_abandon  <= 1'b0;
      carrier_data     <= 1'b0;
      carrier_last     <= 1'b0;
      carrier_disabled <= 1'b1;
      carrier_symbol   <= 7'd0;
      carrier_parity   <= 1'b0;
    end else begin
      carrier_begin    <= begin3_q;
      carrier_close    <= close3_q;
      carrier_abandon  <= abandon3_q;
      carrier_data     <= data3_q;
      carrier_last     <= last3_q;
      carrier_disabled <= disabled3_q;
      carrier_symbol   <= symbol3_q;
      carrier_parity   <= parity3_q;
    end
  end

  always_ff @(posedge clk) begin
    carrier_word    <= word;
    carrier_lane    <= 2'(position3_q - word_start);
    carrier_subband <= subband_product[10:7];
    carrier_offset  <= offset3_q;
    carrier_i       <= i3_q;
    carrier_q       <= q3_q;
  end

endmodule
