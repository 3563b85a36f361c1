// -----------------------------------------------------------------------------
// mig_engine.sv    Migration pointers, slots, discard and finish
// -----------------------------------------------------------------------------

module mig_engine
  import ctrl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Configuration and status
  input  logic [1:0]   cfg_mode,
  input  logic         cfg_mig_run,
  input  logic [31:0]  cfg_pair_count,
  input  logic         cfg_cursor_wr,
  input  logic [30:0]  cfg_cursor_value,
  output logic [30:0]  st_cursor,
  output logic [30:0]  st_issue,
  output logic         st_mig_busy,
  output logic         ev_mig_done,

  // Pointers for the tracker table
  output logic [30:0]  cursor,
  output logic [30:0]  issue,
  output logic         issue_reserve,
  output logic         issue_cut,
  output logic [30:0]  cut_value,
  output logic         release_valid,
  output logic [5:0]   release_bits,
  output logic         release_ls,
  output logic [30:0]  mr,
  input  logic         mr_busy,

  // Migration reads
  output logic         read_valid,
  input  logic         read_grant,

  // Write-backs
  output logic         wb_valid,
  output logic [30:0]  wb_pair,
  output logic [1:0]   wb_poison,
  input  logic         wb_grant,

  // Events
  input  logic [1:0]   mig_fail,
  input  logic [5:0]   mig_fail_slot [2],
  input  logic [1:0]   mig_done,
  input  mig_event_t   mig_done_info [2],
  input  logic [1:0]   wr_done,
  input  logic [6:0]   wr_done_slot [2],
  output logic         discard,
  output logic [4:0]   ev_corr
);

  // ===========================================================================
  // Pointers
  // ===========================================================================
  logic [30:0] cursor_q;
  logic [30:0] wb_q;
  logic [30:0] mr_q;
  logic [30:0] issue_q;
  logic [30:0] walk_q;
  logic        drain_q;
  logic        cut_q;
  logic [30:0] cut_value_q;
  logic        mr_clear_q;
  logic        mr_moved_q;
  logic        advance_q;
  logic [5:0]  advance_bits_q;
  logic        done_sent_q;
  logic [7:0]  outstanding_q;

  logic        migrate;
  logic        reserve;
  logic        advance;
  logic        walking;
  logic        walk_step;
  logic [30:0] walk_pair;
  logic [2:0]  walk_zeros_q;
  logic [2:0]  walk_zeros_down;
  logic        fail_now;
  logic [30:0] fail_pair;
  logic [30:0] window;
  logic [6:0]  span;

  // The window and count checks are registered and used one cycle later,
  // which limits reservations to one every other cycle. The window can only
  // grow in between, so the late check is safe.
  logic room_q;
  logic reserved_q;

  assign migrate   = (cfg_mode == 2'd1);
  // Every pointer but CURSOR stays within 64 pairs above it, so their
  // distances are exact in seven bits.
  assign window    = issue_q - cursor_q;
  assign span      = issue_q[6:0] - cursor_q[6:0];
  assign reserve   = migrate && cfg_mig_run && room_q && !reserved_q && !drain_q
                  && !cfg_cursor_wr && !cut_q;
  assign walking   = (walk_q[6:0] != issue_q[6:0]) && !cut_q;
  assign walk_step = walking && !advance_q;
  assign {walk_zeros_down, walk_pair} = step_down(walk_q, walk_zeros_q);

  // ===========================================================================
  // Discard trigger
  // ===========================================================================
  // A failed migration burst discards its pair and every later reserved pair.
  // The port's report is registered first, because it comes from the tag
  // check at the far side of the block. A failure of a pair that is already
  // discarded only sets the drain flag again, since ISSUE is at or below it.
  logic [1:0]  fail_q;
  wire  [1:0][5:0]  fail_offset;
  wire  [1:0][30:0] fail_pair_of;
  logic [24:0] cursor_high_plus;
  logic [24:0] cursor_high_plus_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_q <= 2'b00;
    end else begin
      fail_q <= mig_fail;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_fail
    logic        fail_gclk;
    logic [5:0]  slot_q;

    clk_gate u_fail_cg (
      .clk     (clk),
      .en      (mig_fail[s] || !rst_n),
      .test_en (test_en),
      .gclk    (fail_gclk)
    );

    always_ff @(posedge fail_gclk) begin
      slot_q <= mig_fail_slot[s];
    end

    assign fail_offset[s]  = slot_q - cursor_q[5:0];
    assign fail_pair_of[s] = {(slot_q < cursor_q[5:0]) ? cursor_high_plus : cursor_q[30:6], slot_q};
  end

  // A reserved pair stays within 64 pairs above CURSOR until it is written
  // back, so its slot and CURSOR give the whole pair number. The earlier of
  // two failing pairs has the smaller offset from CURSOR.
  assign cursor_high_plus = cursor_high_plus_q;
  assign fail_now         = |fail_q;
  assign fail_pair        = (&fail_q) ? ((fail_offset[0] < fail_offset[1]) ? fail_pair_of[0] : fail_pair_of[1])
                                      : (fail_q[0] ? fail_pair_of[0] : fail_pair_of[1]);
  assign discard   = fail_now;

  // ===========================================================================
  // Slots of reserved pairs
  // ===========================================================================
  logic [1:0] in_q    [64];
  logic [1:0] bad_q   [64];
  logic [1:0] acc_q   [64];
  logic [3:0] corr_q  [64][2];
  logic [5:0] cursor_slot;
  wire  [63:0]      half_set0;
  wire  [63:0]      half_set1;
  wire  [63:0]      acc_set0;
  wire  [63:0]      acc_set1;
  wire  [63:0]      slot_clear;

  assign cursor_slot = cursor_q[5:0];
  assign advance     = (cursor_q[6:0] != wb_q[6:0]) && (acc_q[cursor_slot] == 2'b11);

  // Halves written to the buffer are registered before their pair is
  // checked against the window, and count as outstanding until then.
  logic [1:0] half_valid;
  logic [1:0] acc_valid;
  wire  [1:0] bad_event;
  logic [1:0] done_q;
  logic [1:0] accept_q;
  logic [1:0] accept;
  wire  [1:0][5:0] done_slot;
  wire  [1:0][3:0] done_corr;

  // The window check uses the pointers of the arrival cycle. A half that a
  // discard in that cycle leaves outside the window lands in a slot that the
  // discard walk clears afterwards, and a clear wins over a set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q   <= 2'b00;
      accept_q <= 2'b00;
    end else begin
      done_q   <= mig_done;
      accept_q <= accept;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_event
    mig_event_t info;
    mig_event_t info_q;
    logic       info_gclk;
    logic [5:0] offset;

    assign info = mig_done_info[s];

    clk_gate u_info_cg (
      .clk     (clk),
      .en      (mig_done[s] || !rst_n),
      .test_en (test_en),
      .gclk    (info_gclk)
    );

    always_ff @(posedge info_gclk) begin
      info_q <= info;
    end

    assign offset        = info.slot[5:0] - cursor_q[5:0];
    assign accept[s]     = mig_done[s] && !info.fail && (7'(offset) < span);
    assign half_valid[s] = accept_q[s];
    assign acc_valid[s]  = wr_done[s] && wr_done_slot[s][6];
    assign bad_event[s]  = info_q.bad;
    assign done_slot[s]  = info_q.slot[5:0];
    assign done_corr[s]  = info_q.corr;
  end

  for (genvar k = 0; k < 64; k++) begin : g_slot_event
    assign half_set0[k] = half_valid[0] && done_slot[0] == 6'(k);
    assign half_set1[k] = half_valid[1] && done_slot[1] == 6'(k);
    assign acc_set0[k]  = acc_valid[0] && wr_done_slot[0][5:0] == 6'(k);
    assign acc_set1[k]  = acc_valid[1] && wr_done_slot[1][5:0] == 6'(k);
    assign slot_clear[k] = (advance && cursor_slot == 6'(k))
                        || (walk_step && walk_pair[5:0] == 6'(k));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 64; k++) begin
        in_q[k]  <= 2'b00;
        bad_q[k] <= 2'b00;
        acc_q[k] <= 2'b00;
      end
    end else begin
      for (int k = 0; k < 64; k++) begin
        if (slot_clear[k] || cfg_cursor_wr) begin
          in_q[k]  <= 2'b00;
          bad_q[k] <= 2'b00;
          acc_q[k] <= 2'b00;
        end else begin
          in_q[k]  <= in_q[k] | {half_set1[k], half_set0[k]};
          acc_q[k] <= acc_q[k] | {acc_set1[k], acc_set0[k]};
          if (half_set0[k]) begin
            bad_q[k][0] <= bad_event[0];
          end
          if (half_set1[k]) begin
            bad_q[k][1] <= bad_event[1];
          end
        end
      end
    end
  end

  // A half's corrected codewords wait in its slot until the write-back of its
  // pair starts, because a failure of a lower pair can still discard the pair
  // unwritten. Each half loads its count at the edge that sets its in flag,
  // and only a full slot is read, so the counts need no reset or clear.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 64; k++) begin
      if (half_set0[k]) begin
        corr_q[k][0] <= done_corr[0];
      end
      if (half_set1[k]) begin
        corr_q[k][1] <= done_corr[1];
      end
    end
  end

  // ===========================================================================
  // Reads and write-backs
  // ===========================================================================
  // MR differs from ISSUE when it differed one cycle ago or a pair was just
  // reserved. A move of MR, a cut or a CURSOR write in the previous cycle
  // blocks the read anyway, so the registered compare gives the same result.
  logic ahead_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_q <= 1'b0;
    end else begin
      ahead_q <= (mr_q[6:0] != issue_q[6:0]);
    end
  end

  assign read_valid = (ahead_q || reserved_q) && !drain_q && mr_clear_q && !mr_moved_q;
  // The write-back check is registered. It can only be stale in the three
  // cycles after a buffer write start, in which the scheduler starts nothing,
  // so a ready pair is seen one cycle later and a granted one never twice.
  logic wb_ready;
  logic wb_valid_q;

  assign wb_ready = (wb_q[6:0] != mr_q[6:0]) && (in_q[wb_q[5:0]] == 2'b11);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid_q <= 1'b0;
    end else begin
      wb_valid_q <= wb_ready && !wb_grant && !cfg_cursor_wr;
    end
  end

  assign wb_valid   = wb_valid_q;
  assign wb_pair    = wb_q;
  assign wb_poison  = bad_q[wb_q[5:0]];

  // Corrected codewords of the pair whose write-back starts
  logic [4:0] wb_corr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_corr_q <= 5'd0;
    end else begin
      wb_corr_q <= wb_grant ? 5'(corr_q[wb_q[5:0]][0]) + 5'(corr_q[wb_q[5:0]][1]) : 5'd0;
    end
  end

  assign ev_corr = wb_corr_q;

  // ===========================================================================
  // Pointer update
  // ===========================================================================
  logic [30:0] mr_next;
  logic [30:0] issue_next;
  logic [30:0] mr_plus;
  logic [30:0] issue_plus;
  logic [30:0] walk_plus;
  logic [30:0] wb_plus;
  logic [30:0] cursor_plus;

  // ISSUE and MR step once a cycle at most. Their carries between 8-bit
  // blocks come from registered all-ones flags of the three low blocks, so an
  // increment is no deeper than one block.
  function automatic logic [33:0] step_down(input logic [30:0] value, input logic [2:0] zeros);
    logic [3:0]  borrow;
    logic [30:0] difference;
    logic [2:0]  difference_zeros;
    borrow[0] = 1'b1;
    for (int b = 1; b < 4; b++) begin
      borrow[b] = borrow[b - 1] && zeros[b - 1];
    end
    for (int b = 0; b < 3; b++) begin
      difference[8*b +: 8] = value[8*b +: 8] - 8'(borrow[b]);
      difference_zeros[b]  = borrow[b] ? (value[8*b +: 8] == 8'd1) : zeros[b];
    end
    difference[30:24] = value[30:24] - 7'(borrow[3]);
    step_down         = {difference_zeros, difference};
  endfunction

  function automatic logic [2:0] low_ones(input logic [30:0] value);
    for (int b = 0; b < 3; b++) begin
      low_ones[b] = &value[8*b +: 8];
    end
  endfunction

  function automatic logic [33:0] step_up(input logic [30:0] value, input logic [2:0] ones);
    logic [3:0]  carry;
    logic [30:0] sum;
    logic [2:0]  sum_ones;
    carry[0] = 1'b1;
    for (int b = 1; b < 4; b++) begin
      carry[b] = carry[b - 1] && ones[b - 1];
    end
    for (int b = 0; b < 3; b++) begin
      sum[8*b +: 8] = value[8*b +: 8] + 8'(carry[b]);
      sum_ones[b]   = carry[b] ? (value[8*b +: 8] == 8'hFE) : ones[b];
    end
    sum[30:24] = value[30:24] + 7'(carry[3]);
    step_up    = {sum_ones, sum};
  endfunction

  // DW steps down by one, with registered all-zeros flags of its low blocks
  function automatic logic [2:0] low_zeros(input logic [30:0] value);
    for (int b = 0; b < 3; b++) begin
      low_zeros[b] = (value[8*b +: 8] == 8'd0);
    end
  endfunction

  logic [2:0] issue_ones_q;
  logic [2:0] mr_ones_q;
  logic [2:0] wb_ones_q;
  logic [2:0] cursor_ones_q;
  logic [2:0] wb_plus_ones;
  logic [2:0] cursor_plus_ones;
  logic [2:0] issue_ones_next;
  logic [2:0] mr_ones_next;
  logic [2:0] issue_plus_ones;
  logic [2:0] mr_plus_ones;
  logic [2:0] cut_ones;

  // Increments from registers, selected late by the grants
  assign {mr_plus_ones, mr_plus}       = step_up(mr_q, mr_ones_q);
  assign {issue_plus_ones, issue_plus} = step_up(issue_q, issue_ones_q);
  assign cut_ones    = low_ones(cut_value_q);
  assign {wb_plus_ones, wb_plus}         = step_up(wb_q, wb_ones_q);
  assign {cursor_plus_ones, cursor_plus} = step_up(cursor_q, cursor_ones_q);

  // DW equals ISSUE whenever a pair is reserved
  assign walk_plus   = issue_plus;

  logic cut_issue;
  logic cut_mr;

  logic [6:0] cut_span;
  logic [6:0] mr_span;

  assign cut_span  = cut_value_q[6:0] - cursor_q[6:0];
  assign mr_span   = mr_q[6:0] - cursor_q[6:0];
  assign cut_issue = cut_q && (cut_span < span);
  assign cut_mr    = cut_q && (cut_span < mr_span);

  always_comb begin
    issue_next      = issue_q;
    issue_ones_next = issue_ones_q;
    mr_next         = mr_q;
    mr_ones_next    = mr_ones_q;
    if (cut_q) begin
      if (cut_issue) begin
        issue_next      = cut_value_q;
        issue_ones_next = cut_ones;
      end
      if (cut_mr) begin
        mr_next      = cut_value_q;
        mr_ones_next = cut_ones;
      end
    end else begin
      if (reserve) begin
        issue_next      = issue_plus;
        issue_ones_next = issue_plus_ones;
      end
      if (read_grant) begin
        mr_next      = mr_plus;
        mr_ones_next = mr_plus_ones;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_q       <= '0;
      cursor_high_plus_q <= 25'd1;
      wb_q           <= '0;
      mr_q           <= '0;
      issue_q        <= '0;
      mr_ones_q      <= '0;
      issue_ones_q   <= '0;
      wb_ones_q      <= '0;
      cursor_ones_q  <= '0;
      walk_zeros_q   <= '1;
      walk_q         <= '0;
      drain_q        <= 1'b0;
      cut_q          <= 1'b0;
      cut_value_q    <= '0;
      mr_clear_q     <= 1'b0;
      mr_moved_q     <= 1'b0;
      advance_q      <= 1'b0;
      advance_bits_q <= '0;
      done_sent_q    <= 1'b0;
      outstanding_q  <= '0;
      room_q         <= 1'b0;
      reserved_q     <= 1'b0;
    end else if (cfg_cursor_wr) begin
      room_q      <= 1'b0;
      reserved_q  <= 1'b0;
      cursor_q    <= cfg_cursor_value;
      cursor_high_plus_q <= cfg_cursor_value[30:6] + 1'b1;
      wb_q        <= cfg_cursor_value;
      mr_q        <= cfg_cursor_value;
      issue_q     <= cfg_cursor_value;
      mr_ones_q    <= low_ones(cfg_cursor_value);
      issue_ones_q <= low_ones(cfg_cursor_value);
      wb_ones_q    <= low_ones(cfg_cursor_value);
      cursor_ones_q <= low_ones(cfg_cursor_value);
      walk_q      <= cfg_cursor_value;
      walk_zeros_q <= low_zeros(cfg_cursor_value);
      mr_moved_q  <= 1'b1;
      advance_q   <= 1'b0;
    end else begin
      room_q     <= ({1'b0, issue_q} < cfg_pair_count) && !span[6];
      reserved_q <= reserve;
      issue_q    <= issue_next;
      mr_q       <= mr_next;
      issue_ones_q <= issue_ones_next;
      mr_ones_q    <= mr_ones_next;
      mr_moved_q <= cut_mr || (read_grant && !cut_q);
      mr_clear_q <= !mr_busy;

      if (reserve) begin
        walk_q       <= walk_plus;
        walk_zeros_q <= low_zeros(walk_plus);
      end else if (walk_step) begin
        walk_q       <= walk_pair;
        walk_zeros_q <= walk_zeros_down;
      end

      if (wb_grant) begin
        wb_q      <= wb_plus;
        wb_ones_q <= wb_plus_ones;
      end

      advance_q      <= advance;
      advance_bits_q <= cursor_slot;
      if (advance) begin
        cursor_q      <= cursor_plus;
        cursor_ones_q <= cursor_plus_ones;
        if (cursor_slot == 6'd63) begin
          cursor_high_plus_q <= cursor_high_plus_q + 1'b1;
        end
      end

      // Migration reads in flight count until their half reaches the buffer
      outstanding_q <= outstanding_q + (read_grant ? 8'd2 : 8'd0)
                     - 8'(done_q[0]) - 8'(done_q[1]);

      cut_q <= fail_now;
      if (fail_now) begin
        cut_value_q <= fail_pair;
        drain_q     <= 1'b1;
      end else if (drain_q && !cut_q && !walking && outstanding_q == '0) begin
        drain_q <= 1'b0;
      end

      if (!migrate) begin
        done_sent_q <= 1'b0;
      end else if (ev_mig_done) begin
        done_sent_q <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Outputs
  // ===========================================================================
  assign cursor        = cursor_q;
  assign issue         = issue_q;
  assign issue_reserve = reserve;
  assign issue_cut     = cut_q;
  assign cut_value     = cut_value_q;
  assign release_valid = advance_q || walk_step;
  assign release_bits  = advance_q ? advance_bits_q : walk_pair[5:0];
  assign release_ls    = advance_q;
  assign mr            = mr_q;

  assign st_cursor   = cursor_q;
  assign st_issue    = issue_q;
  assign st_mig_busy = (span != 7'd0) || drain_q;
  assign ev_mig_done = migrate && cfg_mig_run && !done_sent_q && (span == 7'd0)
                    && !drain_q && ({1'b0, cursor_q} >= cfg_pair_count);

  // ===========================================================================
  // Checks
  // ===========================================================================
  wb_grant_ready:   assert property (@(posedge clk) disable iff (!rst_n) !wb_grant || wb_ready);
  window_bound:     assert property (@(posedge clk) disable iff (!rst_n) window <= 31'd64);
  walk_bound:       assert property (@(posedge clk) disable iff (!rst_n) walk_q - issue_q <= 31'd64);
  mr_bound:         assert property (@(posedge clk) disable iff (!rst_n) mr_q - cursor_q <= 31'd64);
  cut_bound:        assert property (@(posedge clk) disable iff (!rst_n) !cut_q || cut_value_q - cursor_q < 31'd64);
  ones_in_step:     assert property (@(posedge clk) disable iff (!rst_n)
                                     issue_ones_q == low_ones(issue_q) && mr_ones_q == low_ones(mr_q)
                                     && wb_ones_q == low_ones(wb_q) && cursor_ones_q == low_ones(cursor_q)
                                     && walk_zeros_q == low_zeros(walk_q));
  walk_at_issue:    assert property (@(posedge clk) disable iff (!rst_n) !reserve || walk_q == issue_q);
  wb_bound:         assert property (@(posedge clk) disable iff (!rst_n) mr_q - wb_q <= 31'd64);
  high_in_step:     assert property (@(posedge clk) disable iff (!rst_n) cursor_high_plus_q == cursor_q[30:6] + 25'd1);
  reads_accounted:  assert property (@(posedge clk) disable iff (!rst_n)
                                     !(outstanding_q == '0 && (|done_q)));

endmodule
