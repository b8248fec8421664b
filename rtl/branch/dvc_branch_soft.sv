// ===========================================================================
// dvc_branch_soft.sv: soft-bit buffer, slots and symbol reports
// ===========================================================================

module dvc_branch_soft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        carrier_begin,
  input  logic        carrier_close,
  input  logic        carrier_abandon,
  input  logic        carrier_data,
  input  logic        carrier_last,
  input  logic [6:0]  carrier_symbol,
  input  logic        carrier_parity,
  input  logic [8:0]  carrier_word,
  input  logic [1:0]  carrier_lane,
  input  logic [4:0]  real_soft,
  input  logic [4:0]  imag_soft,
  input  logic        lock,

  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [59:0] rd_data,
  input  logic        rd_release,
  input  logic        rd_release_slot,

  output logic        sym_valid,
  output logic        sym_drop,
  output logic [6:0]  sym_index,
  output logic        sym_parity,
  output logic [15:0] stat_dropped,

  input  logic        bist_active,
  input  logic        bist_read,

  output logic        sram_men,
  output logic        sram_wen,
  output logic        sram_ren,
  output logic [8:0]  sram_addr,
  output logic [63:0] sram_din,
  input  logic [63:0] sram_dout,
  output logic [63:0] read_word,

  input  logic        clear_write,
  input  logic        clear_done,
  input  logic [8:0]  clear_word
);

  localparam logic [6:0] DATA_FIRST = 7'd2;
  localparam logic [6:0] DATA_LAST  = 7'd76;

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------

  logic       release_q;
  logic       release_slot_q;
  logic [1:0] full_q;
  logic [3:0] slot_tag_q [0:1];
  logic [3:0] store_tag_q;

  logic       stored_q;
  logic       dropped_q;
  logic       slot_q;
  logic [3:0] tag_q;
  logic [6:0] symbol_q;
  logic       parity_q;

  logic       wanted;
  logic       slot;
  logic       slot_free;
  logic       store;
  logic       drop;
  logic [3:0] next_tag;
  logic [1:0] full_released;
  logic [1:0] full_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q      <= 1'b0;
      release_slot_q <= 1'b0;
    end else begin
      release_q      <= rd_release;
      release_slot_q <= rd_release_slot;
    end
  end

  assign wanted    = carrier_begin & lock & (carrier_symbol >= DATA_FIRST) & (carrier_symbol <= DATA_LAST);
  assign slot      = carrier_symbol[0];
  assign store     = wanted & slot_free;
  assign drop      = wanted & ~slot_free;
  assign next_tag  = store_tag_q + 4'd1;

  // A release in this cycle frees the slot before the check.
  always_comb begin
    full_released = full_q;
    if (release_q) begin
      full_released[release_slot_q] = 1'b0;
    end
    if (carrier_close && carrier_abandon && stored_q) begin
      full_released[slot_q] = 1'b0;
    end
  end

  assign slot_free = ~full_released[slot];
  assign full_next = full_released | ({1'b0, store} << slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q        <= 2'b00;
      slot_tag_q[0] <= 4'd0;
      slot_tag_q[1] <= 4'd0;
      stored_q      <= 1'b0;
      dropped_q     <= 1'b0;
      slot_q        <= 1'b0;
      tag_q         <= 4'd0;
      symbol_q      <= 7'd0;
      parity_q      <= 1'b0;
      stat_dropped  <= 16'd0;
    end else begin
      full_q <= full_next;

      if (carrier_begin) begin
        stored_q  <= store;
        dropped_q <= drop;
        slot_q    <= slot;
        symbol_q  <= carrier_symbol;
        parity_q  <= carrier_parity;
      end else if (carrier_close) begin
        stored_q  <= 1'b0;
        dropped_q <= 1'b0;
      end

      if (store) begin
        slot_tag_q[slot] <= next_tag;
        tag_q            <= next_tag;
      end

      if (drop && (stat_dropped != 16'hFFFF)) begin
        stat_dropped <= stat_dropped + 16'd1;
      end
    end
  end

  // The store tag keeps counting across a core reset, so words stored before
  // it carry older tags and read as zero after it. It restarts at zero only
  // once the clear has passed every word.
  always_ff @(posedge clk) begin
    if (clear_done) begin
      store_tag_q <= 4'd0;
    end else if (store) begin
      store_tag_q <= next_tag;
    end
  end

  // -------------------------------------------------------------------------
  // Word assembly
  // -------------------------------------------------------------------------

  logic        word_open_q;
  logic        flush_q;
  logic [7:0]  word_q;
  logic [59:0] lanes_q;
  logic        word_open;
  logic        new_word;
  logic [2:0]  carrier;
  logic [59:0] lanes_next;
  logic        finish;
  logic        push_write;
  logic        push_report;

  assign word_open = word_open_q & ~carrier_close;
  assign new_word  = carrier_data & (~word_open | (carrier_word[8:1] != word_q));
  assign carrier   = carrier_word[0] ? 3'(carrier_lane + 2'd3) : {1'b0, carrier_lane};

  always_comb begin
    lanes_next = new_word ? 60'd0 : lanes_q;
    for (int j = 0; j < 6; j++) begin
      if (carrier == 3'(j)) begin
        lanes_next[10*j +: 10] = {imag_soft, real_soft};
      end
    end
  end

  // A symbol finishes after its last position or at a close without abandon.
  assign finish      = flush_q | (carrier_close & ~carrier_abandon);
  assign push_write  = stored_q & (flush_q | (word_open_q & ((carrier_close & ~carrier_abandon) | new_word)));
  assign push_report = (stored_q | dropped_q) & finish;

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
      word_q  <= carrier_word[8:1];
      lanes_q <= lanes_next;
    end
  end

  // -------------------------------------------------------------------------
  // Write queue and port
  // -------------------------------------------------------------------------

  logic        head_valid;
  logic [83:0] head_entry;
  logic        head_write;
  logic        head_report;
  logic        head_store;
  logic        write;
  logic        clear;
  logic        pop;
  logic        read;

  dvc_branch_write_queue #(
    .WIDTH     (84),
    .KEY_LSB   (64),
    .KEY_WIDTH (9)
  ) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (push_write | push_report),
    .push_entry   ({push_write, push_report, dropped_q, symbol_q, parity_q, slot_q, word_q, tag_q, lanes_q}),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_entry   (head_entry),
    .lookup_key   (9'd0),
    .lookup_hit   (),
    .lookup_index (),
    .entry_index  (2'd0),
    .entry        ()
  );

  assign head_write  = head_entry[83];
  assign head_report = head_entry[82];

  assign head_store   = head_valid & head_write;

  // The read port of the top has priority, so a write waits for a cycle
  // without rd_req, and the clear for a cycle without either. The top
  // reads a slot only after its report, which leaves the queue behind the
  // symbol's writes, so no read finds its word still queued.
  assign read        = rd_req & ~bist_active;
  assign write       = head_store & ~rd_req & ~bist_active;
  assign clear       = clear_write & ~head_store & ~rd_req & ~bist_active;
  assign pop         = head_valid & (~head_write | write);

  assign sram_men  = read | write | clear;
  assign sram_wen  = write | clear;
  assign sram_ren  = read;
  assign sram_addr = rd_req ? rd_addr : (head_store ? head_entry[72:64] : clear_word);
  assign sram_din  = head_store ? head_entry[63:0] : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid  <= 1'b0;
      sym_drop   <= 1'b0;
      sym_index  <= 7'd0;
      sym_parity <= 1'b0;
    end else begin
      sym_valid <= pop & head_report;
      if (pop && head_report) begin
        sym_drop   <= head_entry[81];
        sym_index  <= head_entry[80:74];
        sym_parity <= head_entry[73];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic       read_q;
  logic       read_valid_q;
  logic [3:0] expected_tag_q;
  logic       dout_clk;
  logic       match;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q       <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_q       <= read;
      read_valid_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      expected_tag_q <= slot_tag_q[rd_addr[8]];
    end
  end

  dvc_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_q | bist_read),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk) begin
    read_word <= sram_dout;
  end

  assign match   = read_valid_q & (read_word[63:60] == expected_tag_q);
  assign rd_data = read_word[59:0] & {60{match}};

endmodule
