// ===========================================================================
// dvc_align_control.sv: symbol alignment, read schedule and slot release
// ===========================================================================

module dvc_align_control #(
  parameter int CREDITS = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       sym_valid,
  input  logic [3:0]       sym_drop,
  input  logic [3:0][6:0]  sym_index,
  input  logic [3:0]       sym_parity,
  input  logic [3:0]       stat_lock,
  input  logic [3:0][6:0]  stat_symbol,
  input  logic [3:0]       cfg_enable,
  input  logic [7:0]       align_timeout,
  input  logic             fifo_pop,
  output logic             rd_req,
  output logic [8:0]       rd_addr,
  output logic [3:0]       read_mask,
  output logic             read_start,
  output logic [6:0]       read_symbol,
  output logic [3:0]       rd_release,
  output logic [3:0]       rd_release_slot,
  output logic [3:0][15:0] skipped,
  output logic [15:0]      symbols_out,
  output logic [3:0]       drop_event,
  output logic [3:0]       timed_out
);

  typedef enum logic [2:0] {
    SELECT,
    CHECK,
    DECIDE,
    SKIP,
    READ,
    FINISH
  } state_t;

  // -------------------------------------------------------------------------
  // Tag arithmetic
  // -------------------------------------------------------------------------

  // Tags are kept as {parity, index}.
  function automatic logic [7:0] frame_sequence(input logic [7:0] tag);
    if (tag[7]) begin
      return {1'b0, tag[6:0]} + 8'd73;
    end
    return {1'b0, tag[6:0]} - 8'd2;
  endfunction

  // Order without a last combined tag: first is older than second when
  // (q(second) - q(first)) mod 150 is 1 to 74, q = 75 * parity + index - 2
  function automatic logic is_older(input logic [7:0] first, input logic [7:0] second);
    logic signed [8:0] difference;
    difference = $signed({1'b0, frame_sequence(second)}) - $signed({1'b0, frame_sequence(first)});
    return (difference >= 9'sd1 && difference <= 9'sd74) || difference <= -9'sd76;
  endfunction

  // Order after the last combined tag L: the rest of L's frame, then the
  // next frame, each by index. A tag ranked at or below L is not newer.
  function automatic logic [7:0] rank(input logic [7:0] last, input logic [7:0] tag);
    return {tag[7] != last[7], tag[6:0]};
  endfunction

  function automatic logic is_newer(input logic [7:0] last, input logic [7:0] tag);
    return rank(last, tag) > rank(last, last);
  endfunction

  function automatic logic is_before(input logic known, input logic [7:0] last,
                                     input logic [7:0] first, input logic [7:0] second);
    if (known) begin
      return rank(last, first) < rank(last, second);
    end
    return is_older(first, second);
  endfunction

  // -------------------------------------------------------------------------
  // Branch reports
  // -------------------------------------------------------------------------

  logic [3:0]      report_valid_q;
  logic [3:0]      report_drop_q;
  logic [3:0]      report_slot_q;
  logic [3:0][6:0] report_index_q;
  logic [3:0]      report_parity_q;
  logic [3:0]      lock_q;
  logic [3:0][6:0] symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_valid_q  <= '0;
      report_drop_q   <= '0;
      report_slot_q   <= '0;
      report_index_q  <= '0;
      report_parity_q <= '0;
      lock_q          <= '0;
      symbol_q        <= '0;
    end else begin
      report_valid_q  <= sym_valid;
      report_drop_q   <= sym_drop;
      report_index_q  <= sym_index;
      report_parity_q <= sym_parity;
      lock_q          <= stat_lock;
      symbol_q        <= stat_symbol;
      for (int b = 0; b < 4; b++) begin
        report_slot_q[b] <= sym_index[b][0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame parity of each branch
  // -------------------------------------------------------------------------

  // The parity of the frame that a branch is in now, rebuilt from its reports
  // and from the null symbols seen on stat_symbol. A report that arrives
  // after the next null symbol has started belongs to the frame before.
  logic [3:0] frame_parity_q;
  logic [3:0] null_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_parity_q <= '0;
      null_q         <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        null_q[b] <= symbol_q[b] == 7'd0;
        if (report_valid_q[b]) begin
          frame_parity_q[b] <= report_parity_q[b] ^ (symbol_q[b] < report_index_q[b]);
        end else if (symbol_q[b] == 7'd0 && !null_q[b]) begin
          frame_parity_q[b] <= !frame_parity_q[b];
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Parity correction
  // -------------------------------------------------------------------------

  // A branch that joins takes the parity of the frame that the
  // lowest-numbered member was in when the branch started symbol 2, recorded
  // while the branch shows its phase reference symbol. At the report a
  // leading member may have started the next frame and a lagging one may
  // not yet have reported this frame. Only a member at index 2 or below
  // counts, so one whose tuner stopped in the frame before is passed by.
  logic [3:0] in_set_q;
  logic [3:0] correction_q;
  logic [3:0] correction;
  logic [3:0] joining;
  logic [3:0] report_parity;
  logic [3:0] sample_q;
  logic [3:0] sample_valid_q;
  logic [3:0] reference_set;
  logic [1:0] reference;
  logic [3:0] sample_set;
  logic [1:0] sample_reference;
  logic       reference_parity;
  logic       member_parity;
  logic       last_parity;
  logic [3:0][7:0] last_tag_q;

  always_comb begin
    reference_set = |in_set_q ? in_set_q : joining;
    reference     = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (reference_set[b]) begin
        reference = 2'(b);
      end
    end
    member_parity    = report_parity_q[reference] ^ correction_q[reference];
    last_parity      = last_tag_q[reference][7];

    sample_reference = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      sample_set[b] = in_set_q[b] && symbol_q[b] <= 7'd2;
      if (sample_set[b]) begin
        sample_reference = 2'(b);
      end
    end
    reference_parity = frame_parity_q[sample_reference] ^ correction_q[sample_reference];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_q       <= '0;
      sample_valid_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (symbol_q[b] == 7'd1) begin
          sample_q[b]       <= reference_parity;
          sample_valid_q[b] <= |sample_set;
        end
      end
    end
  end

  // With the set empty when the branch started symbol 2, a member joined
  // since, less than a symbol ahead, and its last report gives the frame.
  // Branches that join an empty set together take the record of the
  // lowest-numbered of them, or its own parity if it recorded no member.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      correction[b] = correction_q[b];
      if (joining[b] && |in_set_q) begin
        correction[b] = (sample_valid_q[b] ? sample_q[b] : last_parity) ^ report_parity_q[b];
      end else if (joining[b]) begin
        correction[b] = (sample_valid_q[reference] ? sample_q[reference] : member_parity) ^ report_parity_q[b];
      end
      report_parity[b] = report_parity_q[b] ^ correction[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_q <= '0;
    end else begin
      correction_q <= correction;
    end
  end

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------

  state_t               state_q;
  logic [3:0]           in_set_next;
  logic [3:0][7:0]      report_tag;
  logic [3:0]           expire_q;
  logic [3:0]           timed_out_q;
  logic [3:0][1:0]      full_q;
  logic [3:0][1:0][7:0] slot_tag_q;
  logic [3:0][1:0]      hold_q;
  logic [3:0][1:0]      older_q;
  logic [3:0][1:0]      release_request;
  logic [3:0]           release_now;
  logic [3:0]           release_slot_now;
  logic [3:0]           release_counted;
  logic [7:0]           combined_tag_q;
  logic                 combined_valid_q;
  logic [3:0][1:0]      stale;

  // A branch joins the set only with its report of symbol 2, the first
  // symbol of a frame that it has followed from the null symbol on.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      joining[b]         = !in_set_q[b] && report_valid_q[b] && report_index_q[b] == 7'd2;
      in_set_next[b]     = lock_q[b] && cfg_enable[b] && !expire_q[b] && (in_set_q[b] || joining[b]);
      report_tag[b]      = {report_parity[b], report_index_q[b]};
    end
  end

  // Slots not newer than the last combined tag are released unread, so that
  // a branch joining the set late never gets a symbol combined twice.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        stale[b][s] = full_q[b][s]
                      && combined_valid_q
                      && !is_newer(combined_tag_q, slot_tag_q[b][s]);
      end
    end
  end

  // Release arbitration
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (state_q)
        SELECT, CHECK, DECIDE: release_request[b] = (full_q[b] & {2{!in_set_q[b]}}) | stale[b];
        SKIP:                  release_request[b] = older_q[b];
        FINISH:                release_request[b] = full_q[b] & hold_q[b];
        default:               release_request[b] = 2'b00;
      endcase
      release_now[b]      = |release_request[b];
      release_slot_now[b] = !release_request[b][0];
      release_counted[b]  = release_now[b] && state_q != FINISH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_set_q        <= '0;
      timed_out_q     <= '0;
      full_q          <= '0;
      slot_tag_q      <= '0;
      last_tag_q      <= '0;
    end else begin
      in_set_q <= in_set_next;
      for (int b = 0; b < 4; b++) begin
        if (expire_q[b]) begin
          timed_out_q[b] <= 1'b1;
        end else if (!lock_q[b] || (in_set_next[b] && !in_set_q[b])) begin
          timed_out_q[b] <= 1'b0;
        end
        if (report_valid_q[b]) begin
          last_tag_q[b] <= report_tag[b];
        end
        for (int s = 0; s < 2; s++) begin
          if (release_now[b] && release_slot_now[b] == s[0]) begin
            full_q[b][s] <= 1'b0;
          end
          if (report_valid_q[b] && !report_drop_q[b] && report_slot_q[b] == s[0]) begin
            full_q[b][s]     <= 1'b1;
            slot_tag_q[b][s] <= report_tag[b];
          end
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Oldest tag and combine decision
  // -------------------------------------------------------------------------

  logic [2:0]  scan_index_q;
  logic        t_found_q;
  logic [7:0]  t_tag_q;
  logic [6:0]  t_index_q;
  logic [3:0]  ready_q;
  logic [3:0]  mask_q;
  logic        dirty_q;
  logic        state_change;
  logic        candidate;
  logic [7:0]  candidate_tag;
  logic [7:0]  word_q;
  logic [3:0]  credit_q;
  logic        issue;
  logic        candidate_first;
  logic        wait_active_q;
  logic [7:0]  wait_tag_q;
  logic [15:0] wait_count_q;
  logic        timeout_due;

  assign state_change       = |report_valid_q || in_set_next != in_set_q;
  assign candidate          = in_set_q[scan_index_q[2:1]]
                              && full_q[scan_index_q[2:1]][scan_index_q[0]]
                              && !stale[scan_index_q[2:1]][scan_index_q[0]];
  assign candidate_tag      = slot_tag_q[scan_index_q[2:1]][scan_index_q[0]];
  assign candidate_first    = is_before(combined_valid_q, combined_tag_q, candidate_tag, t_tag_q);
  assign issue              = state_q == READ && !rd_req && credit_q != 4'd0;
  assign timeout_due        = t_found_q
                              && !dirty_q
                              && !state_change
                              && wait_active_q
                              && wait_tag_q == t_tag_q
                              && wait_count_q[15:8] >= align_timeout;
  assign timed_out          = timed_out_q;

  // Time-out, counted from the first decision that finds T held and a
  // member of the set not ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active_q   <= 1'b0;
      wait_tag_q      <= '0;
      wait_count_q    <= '0;
    end else if (state_q == DECIDE) begin
      wait_active_q <= t_found_q && !(&ready_q);
      if (!wait_active_q || wait_tag_q != t_tag_q) begin
        wait_tag_q      <= t_tag_q;
        wait_count_q    <= '0;
      end else if (wait_count_q != 16'hFFFF) begin
        wait_count_q <= wait_count_q + 16'd1;
      end
    end else if (wait_active_q && wait_count_q != 16'hFFFF) begin
      wait_count_q <= wait_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= SELECT;
      scan_index_q <= '0;
      t_found_q    <= 1'b0;
      t_tag_q      <= '0;
      t_index_q    <= '0;
      ready_q      <= '0;
      hold_q       <= '0;
      older_q      <= '0;
      mask_q       <= '0;
      expire_q     <= '0;
      dirty_q      <= 1'b0;
      word_q       <= '0;
      combined_tag_q   <= '0;
      combined_valid_q <= 1'b0;
    end else begin
      expire_q <= '0;

      // With the set empty there is no sequence to continue
      if (in_set_q == '0 && (state_q == SELECT || state_q == CHECK || state_q == DECIDE)) begin
        combined_valid_q <= 1'b0;
      end

      case (state_q)
        SELECT: begin
          if (candidate && (!t_found_q || candidate_first)) begin
            t_found_q <= 1'b1;
            t_tag_q   <= candidate_tag;
          end
          scan_index_q <= scan_index_q + 3'd1;
          dirty_q      <= dirty_q || state_change;
          if (scan_index_q == 3'd7) begin
            state_q <= CHECK;
          end
        end

        CHECK: begin
          for (int b = 0; b < 4; b++) begin
            ready_q[b] <= !in_set_q[b]
                          || last_tag_q[b] == t_tag_q
                          || is_before(combined_valid_q, combined_tag_q, t_tag_q, last_tag_q[b]);
            for (int s = 0; s < 2; s++) begin
              hold_q[b][s]  <= full_q[b][s] && slot_tag_q[b][s] == t_tag_q;
              older_q[b][s] <= in_set_q[b]
                               && full_q[b][s]
                               && is_before(combined_valid_q, combined_tag_q, slot_tag_q[b][s], t_tag_q);
            end
          end
          t_index_q <= t_tag_q[6:0];
          dirty_q   <= dirty_q || state_change;
          state_q   <= DECIDE;
        end

        DECIDE: begin
          for (int b = 0; b < 4; b++) begin
            mask_q[b]   <= in_set_q[b] && |hold_q[b];
            expire_q[b] <= timeout_due && in_set_q[b] && !ready_q[b];
          end
          scan_index_q <= '0;
          t_found_q    <= 1'b0;
          dirty_q      <= 1'b0;
          if (t_found_q && &ready_q && !dirty_q && !state_change) begin
            state_q <= SKIP;
          end else begin
            state_q <= SELECT;
          end
        end

        SKIP: begin
          for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < 2; s++) begin
              if (release_now[b] && release_slot_now[b] == s[0]) begin
                older_q[b][s] <= 1'b0;
              end
            end
          end
          word_q <= '0;
          if (older_q == '0) begin
            state_q <= READ;
          end
        end

        READ: begin
          if (issue) begin
            word_q <= word_q + 8'd1;
            if (word_q == 8'd255) begin
              state_q <= FINISH;
            end
          end
        end

        FINISH: begin
          combined_tag_q   <= t_tag_q;
          combined_valid_q <= 1'b1;
          state_q          <= SELECT;
        end

        default: begin
          state_q <= SELECT;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Read requests and FIFO credit
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req      <= 1'b0;
      rd_addr     <= '0;
      read_mask   <= '0;
      read_start  <= 1'b0;
      read_symbol <= '0;
      credit_q    <= 4'(CREDITS);
    end else begin
      rd_req <= issue;
      if (issue) begin
        rd_addr     <= {t_index_q[0], word_q};
        read_mask   <= mask_q;
        read_start  <= word_q == 8'd0;
        read_symbol <= t_index_q;
      end
      if (issue && !fifo_pop) begin
        credit_q <= credit_q - 4'd1;
      end else if (!issue && fifo_pop) begin
        credit_q <= credit_q + 4'd1;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Releases and counters
  // -------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_release      <= '0;
      rd_release_slot <= '0;
      skipped         <= '0;
      symbols_out     <= '0;
      drop_event      <= '0;
    end else begin
      rd_release      <= release_now;
      rd_release_slot <= release_slot_now;
      for (int b = 0; b < 4; b++) begin
        if (release_counted[b] && skipped[b] != 16'hFFFF) begin
          skipped[b] <= skipped[b] + 16'd1;
        end
        drop_event[b] <= (report_valid_q[b] && report_drop_q[b]) || release_counted[b];
      end
      if (state_q == FINISH) begin
        symbols_out <= symbols_out + 16'd1;
      end
    end
  end

endmodule
