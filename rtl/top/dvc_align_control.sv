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

  // Tags are kept as {frame, index}, with frame numbers that wrap at 32.
  // The frame order is exact only between tags a few frames apart, so it is
  // used when the later of two kept tags is written, and the result is kept
  // with the pair (see Tag order below).
  localparam int FRAME_BITS = 5;
  localparam int TAG_BITS   = FRAME_BITS + 7;

  typedef logic [FRAME_BITS-1:0] frame_t;
  typedef logic [TAG_BITS-1:0]   tag_t;

  function automatic frame_t frame_of(input tag_t tag);
    return tag[TAG_BITS-1:7];
  endfunction

  // First is older than second when second's frame is 1 to 15 frames
  // later, or the same with a higher index
  function automatic logic is_older(input tag_t first, input tag_t second);
    frame_t distance;
    distance = frame_of(second) - frame_of(first);
    if (distance == '0) begin
      return first[6:0] < second[6:0];
    end
    return !distance[FRAME_BITS-1];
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
  // Frame number of each branch
  // -------------------------------------------------------------------------

  // The corrected number of the frame that a branch is in now, rebuilt from
  // its reports and from the null symbols seen on stat_symbol. A report that
  // arrives after the next null symbol has started belongs to the frame
  // before. A report whose parity disagrees with the count follows two null
  // symbols in a row, which stat_symbol shows as one, so it is a frame on.
  logic [3:0][FRAME_BITS-1:0] frame_q;
  logic [3:0][FRAME_BITS-1:0] frame_less_q;
  logic [3:0][FRAME_BITS-1:0] frame_more_q;
  logic [3:0]      passed_null_q;
  logic [3:0]      report_two_q;
  logic [3:0]      correction_q;
  logic [3:0]      null_q;
  logic [3:0]      index_low_q;
  logic [3:0][FRAME_BITS-1:0] own_frame;
  logic [3:0][FRAME_BITS-1:0] report_frame;
  logic [3:0]      passed_null;

  // The comparisons of the report's index with stat_symbol and with 2 are
  // registered beside both, and the frame number is kept beside its neighbours, so
  // that the report's tag needs no adder ahead of the tag order.
  logic [3:0] frame_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_null_q <= '0;
      report_two_q  <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        passed_null_q[b] <= stat_symbol[b] < sym_index[b];
        report_two_q[b]  <= sym_index[b] == 7'd2;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      passed_null[b] = passed_null_q[b];
      frame_step[b]  = frame_q[b][0] ^ passed_null[b] ^ report_parity_q[b] ^ correction_q[b];
      if (passed_null[b]) begin
        own_frame[b] = frame_step[b] ? frame_q[b] : frame_less_q[b];
      end else begin
        own_frame[b] = frame_step[b] ? frame_more_q[b] : frame_q[b];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Frame of a joining branch
  // -------------------------------------------------------------------------

  // A branch that joins takes the frame that the lowest-numbered member of
  // its own frame was in when the branch started symbol 2, recorded while
  // the branch shows its phase reference symbol. At the report a leading
  // member may have started the next frame and a lagging one may not yet
  // have reported this frame. A member counts only at index 2 or below and
  // with a null symbol started since the branch started its last data
  // symbol, so one whose tuner stopped in an earlier frame is passed by.
  logic [3:0]      in_set_q;
  logic [3:0][3:0] seen_q;
  logic [3:0][FRAME_BITS-1:0] sample_q;
  logic [3:0]      sample_valid_q;
  logic [3:0]      joining;
  logic [3:0]      reference_set;
  logic [1:0]      reference;
  logic [3:0][3:0] sample_set;
  logic [3:0][1:0] sample_reference;
  logic [FRAME_BITS-1:0] member_frame;
  logic [FRAME_BITS-1:0] last_frame;
  logic [3:0][TAG_BITS-1:0] last_tag_q;

  always_comb begin
    reference_set = |in_set_q ? in_set_q : joining;
    reference     = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (reference_set[b]) begin
        reference = 2'(b);
      end
    end
    member_frame = own_frame[reference];
    last_frame   = frame_of(last_tag_q[reference]);

    for (int b = 0; b < 4; b++) begin
      sample_reference[b] = 2'd0;
      for (int m = 3; m >= 0; m--) begin
        sample_set[b][m] = m != b && in_set_q[m] && symbol_q[m] <= 7'd2 && seen_q[b][m];
        if (sample_set[b][m]) begin
          sample_reference[b] = 2'(m);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_q         <= '0;
      index_low_q    <= '0;
      sample_q       <= '0;
      sample_valid_q <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        index_low_q[b] <= symbol_q[b][0];
        for (int m = 0; m < 4; m++) begin
          if (m != b && symbol_q[m] == 7'd0 && !null_q[m]) begin
            seen_q[b][m] <= 1'b1;
          end else if (m != b && symbol_q[b] >= 7'd2 && symbol_q[b][0] != index_low_q[b]) begin
            seen_q[b][m] <= 1'b0;
          end
        end
        if (symbol_q[b] == 7'd1) begin
          sample_q[b]       <= frame_q[sample_reference[b]];
          sample_valid_q[b] <= |sample_set[b];
        end
      end
    end
  end

  // With the set empty when the branch started symbol 2, a member joined
  // since, less than a symbol ahead, and its last report gives the frame.
  // Branches that join an empty set together take the record of the
  // lowest-numbered of them, or its own frame if it recorded no member.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      report_frame[b] = own_frame[b];
      if (joining[b] && |in_set_q) begin
        report_frame[b] = sample_valid_q[b] ? sample_q[b] : last_frame;
      end else if (joining[b]) begin
        report_frame[b] = sample_valid_q[reference] ? sample_q[reference] : member_frame;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_q      <= '0;
      frame_less_q <= {4{FRAME_BITS'(-1)}};
      frame_more_q <= {4{FRAME_BITS'(1)}};
      correction_q <= '0;
      null_q       <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        null_q[b] <= symbol_q[b] == 7'd0;
        if (report_valid_q[b]) begin
          frame_q[b]      <= report_frame[b] + FRAME_BITS'(passed_null[b]);
          frame_less_q[b] <= report_frame[b] - FRAME_BITS'(!passed_null[b]);
          frame_more_q[b] <= report_frame[b] + FRAME_BITS'(passed_null[b]) + 1'b1;
          correction_q[b] <= report_frame[b][0] ^ report_parity_q[b];
        end else if (symbol_q[b] == 7'd0 && !null_q[b]) begin
          frame_q[b]      <= frame_q[b] + 1'b1;
          frame_less_q[b] <= frame_q[b];
          frame_more_q[b] <= frame_more_q[b] + 1'b1;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Slot state
  // -------------------------------------------------------------------------

  state_t               state_q;
  logic [3:0]           in_set_next;
  logic [3:0][TAG_BITS-1:0] report_tag;
  logic [3:0]           expire_q;
  logic [3:0]           timed_out_q;
  logic [3:0][1:0]      full_q;
  logic [3:0][1:0][TAG_BITS-1:0] slot_tag_q;
  logic [3:0][1:0]      hold_q;
  logic [3:0][1:0]      older_q;
  logic [3:0][1:0]      release_request;
  logic [3:0]           release_now;
  logic [3:0]           release_slot_now;
  logic [3:0]           release_counted;
  logic [TAG_BITS-1:0]  combined_tag_q;
  logic                 combined_valid_q;
  logic [3:0][1:0]      stale;

  // A branch joins the set only with its report of symbol 2, the first
  // symbol of a frame that it has followed from the null symbol on.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      joining[b]         = !in_set_q[b] && report_valid_q[b] && report_two_q[b];
      in_set_next[b]     = lock_q[b] && cfg_enable[b] && !expire_q[b] && (in_set_q[b] || joining[b]);
      report_tag[b]      = {report_frame[b], report_index_q[b]};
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
  // Tag order
  // -------------------------------------------------------------------------

  // Entries: the eight slot tags (2b + s), the last report of each branch,
  // L and W, the copy of T taken at each decision for the time-out. The
  // order of a slot tag against every other entry is kept from the cycle in
  // which the later of the two was written. A report of branch b is placed
  // against an entry by the frame order while b has started fewer than two
  // null symbols since that entry was written. Streams start less than a
  // symbol apart, so a copy of the same symbol or a later one always comes
  // before b's second null symbol, and from then on the entry is older.
  localparam int SLOTS    = 8;
  localparam int LAST     = 8;
  localparam int COMBINED = 12;
  localparam int WAIT     = 13;
  localparam int ENTRIES  = 14;

  logic [2:0]                         t_entry_q;
  logic [TAG_BITS-1:0]                wait_tag_q;
  logic [ENTRIES-1:0][3:0][1:0]       age_q;
  logic [SLOTS-1:0][ENTRIES-1:0]      pair_older_q;
  logic [SLOTS-1:0][ENTRIES-1:0]      pair_same_q;
  logic [SLOTS-1:0][ENTRIES-1:0]      pair_older_next;
  logic [SLOTS-1:0][ENTRIES-1:0]      pair_same_next;
  logic [ENTRIES-1:0][ENTRIES-1:0]    older_than;
  logic [ENTRIES-1:0][ENTRIES-1:0]    same_symbol;
  logic [3:0]                         null_start;
  logic [ENTRIES-1:0]                 reported;
  logic [ENTRIES-1:0]                 copied;
  logic [ENTRIES-1:0][1:0]            writer;
  logic [ENTRIES-1:0][TAG_BITS-1:0]   next_tag;
  logic [ENTRIES-1:0][3:0][1:0]       next_age;
  logic                               recent;

  // Full order from the kept pairs
  always_comb begin
    older_than  = '0;
    same_symbol = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      same_symbol[i][i] = 1'b1;
    end
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        older_than[i][j]  = pair_older_q[i][j];
        older_than[j][i]  = !pair_older_q[i][j] && !pair_same_q[i][j];
        same_symbol[i][j] = pair_same_q[i][j];
        same_symbol[j][i] = pair_same_q[i][j];
      end
    end
  end

  // Writes of this cycle. L and W are copied from T's slot.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      null_start[b] = symbol_q[b] == 7'd0 && !null_q[b];
    end
    for (int e = 0; e < ENTRIES; e++) begin
      reported[e] = 1'b0;
      copied[e]   = 1'b0;
      writer[e]   = 2'd0;
      next_tag[e] = '0;
      next_age[e] = age_q[e];
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        reported[2 * b + s] = report_valid_q[b] && !report_drop_q[b] && report_slot_q[b] == s[0];
        writer[2 * b + s]   = 2'(b);
        next_tag[2 * b + s] = reported[2 * b + s] ? report_tag[b] : slot_tag_q[b][s];
      end
      reported[LAST + b] = report_valid_q[b];
      writer[LAST + b]   = 2'(b);
      next_tag[LAST + b] = report_valid_q[b] ? report_tag[b] : last_tag_q[b];
    end
    copied[COMBINED]   = state_q == FINISH;
    copied[WAIT]       = state_q == DECIDE;
    next_tag[COMBINED] = copied[COMBINED] ? slot_tag_q[t_entry_q[2:1]][t_entry_q[0]] : combined_tag_q;
    next_tag[WAIT]     = copied[WAIT] ? slot_tag_q[t_entry_q[2:1]][t_entry_q[0]] : wait_tag_q;
    for (int e = COMBINED; e <= WAIT; e++) begin
      if (copied[e]) begin
        next_age[e] = age_q[t_entry_q];
      end
    end
  end

  // Comparisons of each report with every kept tag and with the other
  // reports, shared by all pairs, so that a pair only selects its result
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [3:0][ENTRIES-1:0]          report_first;
  logic [3:0][ENTRIES-1:0]          entry_first;
  logic [3:0][ENTRIES-1:0]          report_equal;
  logic [3:0][3:0]                  cross_first;
  logic [3:0][3:0]                  cross_equal;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        entry_tag[2 * b + s] = slot_tag_q[b][s];
      end
      entry_tag[LAST + b] = last_tag_q[b];
    end
    entry_tag[COMBINED] = combined_tag_q;
    entry_tag[WAIT]     = wait_tag_q;

    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        report_first[b][e] = is_older(report_tag[b], entry_tag[e]);
        entry_first[b][e]  = is_older(entry_tag[e], report_tag[b]);
        report_equal[b][e] = report_tag[b] == entry_tag[e];
      end
      for (int a = 0; a < 4; a++) begin
        cross_first[b][a] = is_older(report_tag[b], report_tag[a]);
        cross_equal[b][a] = report_tag[b] == report_tag[a];
      end
    end
  end

  // Order of each pair after this cycle's writes. A kept tag copied from T
  // in this cycle is compared as T's slot.
  always_comb begin
    pair_older_next = pair_older_q;
    pair_same_next  = pair_same_q;
    recent          = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (reported[i] && reported[j]) begin
          pair_older_next[i][j] = writer[i] != writer[j] && cross_first[writer[i]][writer[j]];
          pair_same_next[i][j]  = writer[i] == writer[j] || cross_equal[writer[i]][writer[j]];
        end else if (reported[i]) begin
          recent                = next_age[j][writer[i]] != 2'd2;
          pair_older_next[i][j] = recent && (copied[j] ? report_first[writer[i]][t_entry_q]
                                                       : report_first[writer[i]][j]);
          pair_same_next[i][j]  = recent && (copied[j] ? report_equal[writer[i]][t_entry_q]
                                                       : report_equal[writer[i]][j]);
        end else if (reported[j]) begin
          recent                = next_age[i][writer[j]] != 2'd2;
          pair_older_next[i][j] = !recent || entry_first[writer[j]][i];
          pair_same_next[i][j]  = recent && report_equal[writer[j]][i];
        end else if (copied[j]) begin
          pair_older_next[i][j] = older_than[i][t_entry_q];
          pair_same_next[i][j]  = same_symbol[i][t_entry_q];
        end
      end
    end
  end

  // Null symbols started since each write, saturating at 2. A null symbol
  // in the cycle of the write is not counted, which only keeps the frame
  // order a cycle longer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q          <= '0;
      pair_older_q   <= '0;
      pair_same_q    <= '0;
      combined_tag_q <= '0;
      wait_tag_q     <= '0;
    end else begin
      pair_older_q   <= pair_older_next;
      pair_same_q    <= pair_same_next;
      combined_tag_q <= next_tag[COMBINED];
      wait_tag_q     <= next_tag[WAIT];
      for (int e = 0; e < ENTRIES; e++) begin
        for (int b = 0; b < 4; b++) begin
          if (reported[e]) begin
            age_q[e][b] <= 2'd0;
          end else if (null_start[b] && next_age[e][b] != 2'd2) begin
            age_q[e][b] <= next_age[e][b] + 2'd1;
          end else begin
            age_q[e][b] <= next_age[e][b];
          end
        end
      end
    end
  end

  // Slots not newer than the last combined tag are released unread, so that
  // a branch joining the set late never gets a symbol combined twice.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 2; s++) begin
        stale[b][s] = full_q[b][s]
                      && combined_valid_q
                      && (older_than[2 * b + s][COMBINED] || same_symbol[2 * b + s][COMBINED]);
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

  // -------------------------------------------------------------------------
  // Oldest tag and combine decision
  // -------------------------------------------------------------------------

  logic [2:0]  scan_index_q;
  logic        t_found_q;
  logic [TAG_BITS-1:0] t_tag_q;
  logic [6:0]  t_index_q;
  logic [3:0]  ready_q;
  logic [3:0]  mask_q;
  logic        dirty_q;
  logic        state_change;
  logic        candidate;
  logic [TAG_BITS-1:0] candidate_tag;
  logic [7:0]  word_q;
  logic [3:0]  credit_q;
  logic        issue;
  logic        candidate_first;
  logic        wait_active_q;
  logic [15:0] wait_count_q;
  logic        timeout_due;

  assign state_change       = |report_valid_q || in_set_next != in_set_q;
  assign candidate          = in_set_q[scan_index_q[2:1]]
                              && full_q[scan_index_q[2:1]][scan_index_q[0]]
                              && !stale[scan_index_q[2:1]][scan_index_q[0]];
  assign candidate_tag      = slot_tag_q[scan_index_q[2:1]][scan_index_q[0]];
  assign candidate_first    = older_than[scan_index_q][t_entry_q];
  assign issue              = state_q == READ && !rd_req && credit_q != 4'd0;
  assign timeout_due        = t_found_q
                              && !dirty_q
                              && !state_change
                              && wait_active_q
                              && same_symbol[t_entry_q][WAIT]
                              && wait_count_q[15:8] >= align_timeout;
  assign timed_out          = timed_out_q;

  // Time-out, counted from the first decision that finds T held and a
  // member of the set not ready, while T stays the symbol of W
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_active_q   <= 1'b0;
      wait_count_q    <= '0;
    end else if (state_q == DECIDE) begin
      wait_active_q <= t_found_q && !(&ready_q);
      if (!wait_active_q || !same_symbol[t_entry_q][WAIT]) begin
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
      t_entry_q    <= '0;
      t_index_q    <= '0;
      ready_q      <= '0;
      hold_q       <= '0;
      older_q      <= '0;
      mask_q       <= '0;
      expire_q     <= '0;
      dirty_q      <= 1'b0;
      word_q       <= '0;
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
            t_found_q  <= 1'b1;
            t_tag_q    <= candidate_tag;
            t_entry_q  <= scan_index_q;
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
                          || same_symbol[LAST + b][t_entry_q]
                          || older_than[t_entry_q][LAST + b];
            for (int s = 0; s < 2; s++) begin
              hold_q[b][s]  <= full_q[b][s] && same_symbol[2 * b + s][t_entry_q];
              older_q[b][s] <= in_set_q[b] && full_q[b][s] && older_than[2 * b + s][t_entry_q];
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
