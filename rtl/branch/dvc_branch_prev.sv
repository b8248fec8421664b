// ===========================================================================
// dvc_branch_prev.sv: previous-symbol buffer control
// ===========================================================================

module dvc_branch_prev (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        carrier_begin,
  input  logic        carrier_close,
  input  logic        carrier_data,
  input  logic        carrier_last,
  input  logic        carrier_disabled,
  input  logic [8:0]  carrier_word,
  input  logic [1:0]  carrier_lane,
  input  logic [9:0]  carrier_i,
  input  logic [9:0]  carrier_q,

  input  logic        bist_active,
  input  logic        bist_read,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout,
  output logic [63:0] read_word,

  output logic [9:0]  previous_i,
  output logic [9:0]  previous_q,

  input  logic        clear_write,
  input  logic        clear_done,
  input  logic [8:0]  clear_word
);

  // -------------------------------------------------------------------------
  // Symbol tags
  // -------------------------------------------------------------------------

  logic [3:0] tag_q;
  logic [3:0] expected_tag_q;
  logic       expected_valid_q;
  logic       history_q;
  logic [3:0] carrier_expected_tag;
  logic       carrier_expected_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_tag_q   <= 4'd0;
      expected_valid_q <= 1'b0;
      history_q        <= 1'b0;
    end else if (carrier_disabled) begin
      expected_valid_q <= 1'b0;
      history_q        <= 1'b0;
    end else if (carrier_begin) begin
      expected_tag_q   <= tag_q;
      expected_valid_q <= history_q;
      history_q        <= 1'b1;
    end
  end

  // The tag keeps counting across a core reset, so words written before it
  // carry older tags and read as zero after it. It restarts at zero only
  // once the clear has passed every word.
  always_ff @(posedge clk) begin
    if (clear_done) begin
      tag_q <= 4'd0;
    end else if (carrier_begin && !carrier_disabled) begin
      tag_q <= tag_q + 4'd1;
    end
  end

  assign carrier_expected_tag   = carrier_begin ? tag_q : expected_tag_q;
  assign carrier_expected_valid = carrier_begin ? history_q : expected_valid_q;

  // -------------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------------

  logic        word_open_q;
  logic        flush_q;
  logic [8:0]  word_q;
  logic [59:0] lanes_q;
  logic        word_open;
  logic        new_word;
  logic [59:0] lanes_base;
  logic [59:0] lanes_next;
  logic        push;

  assign word_open  = word_open_q & ~carrier_close;
  assign new_word   = carrier_data & (~word_open | (carrier_word != word_q));
  assign lanes_base = new_word ? 60'd0 : lanes_q;
  assign push       = flush_q | (word_open_q & (carrier_close | new_word));

  always_comb begin
    lanes_next = lanes_base;
    case (carrier_lane)
      2'd0:    lanes_next[19:0]  = {carrier_q, carrier_i};
      2'd1:    lanes_next[39:20] = {carrier_q, carrier_i};
      default: lanes_next[59:40] = {carrier_q, carrier_i};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_open_q <= 1'b0;
      flush_q     <= 1'b0;
    end else begin
      flush_q <= carrier_last;
      if (carrier_data) begin
        word_open_q <= ~carrier_last;
      end else if (carrier_close) begin
        word_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (carrier_data) begin
      word_q  <= carrier_word;
      lanes_q <= lanes_next;
    end
  end

  // -------------------------------------------------------------------------
  // Write queue and port
  // -------------------------------------------------------------------------

  logic        read;
  logic        write;
  logic        clear;
  logic        head_valid;
  logic [72:0] head_entry;
  logic        queued;
  logic [1:0]  queued_index;
  logic [1:0]  forward_index_q;
  logic [72:0] forward_entry;

  // Reads go first because the demodulator cannot wait. Writes queue behind
  // them and take the idle cycles, and the clear takes what is left.
  assign read  = new_word & carrier_expected_valid & ~bist_active;
  assign write = head_valid & ~read & ~bist_active;
  assign clear = clear_write & ~head_valid & ~read & ~bist_active;

  dvc_branch_write_queue #(
    .WIDTH     (73),
    .KEY_LSB   (64),
    .KEY_WIDTH (9)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push),
    .push_entry   ({word_q, tag_q, lanes_q}),
    .pop          (write),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .lookup_key   (carrier_word),
    .lookup_hit   (queued),
    .lookup_index (queued_index),
    .entry_index  (forward_index_q),
    .entry        (forward_entry)
  );

  assign sram_men  = read | write | clear;
  assign sram_wen  = write | clear;
  assign sram_ren  = read;
  assign sram_addr = read ? carrier_word : (head_valid ? head_entry[72:64] : clear_word);
  assign sram_din  = head_valid ? head_entry[63:0] : 64'd0;

  // -------------------------------------------------------------------------
  // Read data register at the SRAM pins
  // -------------------------------------------------------------------------

  logic        read_q;
  logic        forward_q;
  logic        dout_clk;
  logic        held_forward_q;
  logic [63:0] forward_word_q;
  logic [63:0] held_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q    <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      read_q    <= read;
      forward_q <= read & queued;
    end
  end

  always_ff @(posedge clk) begin
    forward_index_q <= queued_index;
  end

  dvc_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_q | bist_read),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  // The word is held until the next read, which serves every carrier of it.
  // A word whose write was still queued at the read is taken from the queue,
  // tag included, beside the SRAM's word and selected after the register,
  // off the read data path.
  always_ff @(posedge dout_clk) begin
    read_word      <= sram_dout;
    held_forward_q <= forward_q;
    forward_word_q <= forward_entry[63:0];
  end

  assign held_word = held_forward_q ? forward_word_q : read_word;

  // -------------------------------------------------------------------------
  // Lane select
  // -------------------------------------------------------------------------

  logic       select5_q;
  logic       select6_q;
  logic [1:0] lane5_q;
  logic [1:0] lane6_q;
  logic [3:0] tag5_q;
  logic [3:0] tag6_q;
  logic       match;
  logic [19:0] lane_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select5_q <= 1'b0;
      select6_q <= 1'b0;
    end else begin
      select5_q <= carrier_data & carrier_expected_valid;
      select6_q <= select5_q;
    end
  end

  always_ff @(posedge clk) begin
    lane5_q <= carrier_lane;
    lane6_q <= lane5_q;
    tag5_q  <= carrier_expected_tag;
    tag6_q  <= tag5_q;
  end

  assign match = select6_q & (held_word[63:60] == tag6_q);

  always_comb begin
    case (lane6_q)
      2'd0:    lane_value = held_word[19:0];
      2'd1:    lane_value = held_word[39:20];
      default: lane_value = held_word[59:40];
    endcase
  end

  assign previous_i = match ? lane_value[9:0] : 10'd0;
  assign previous_q = match ? lane_value[19:10] : 10'd0;

endmodule
