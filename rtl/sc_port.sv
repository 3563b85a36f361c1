// -----------------------------------------------------------------------------
// sc_port.sv    Subchannel port: commands, write data, read data
// -----------------------------------------------------------------------------

module sc_port
  import ddc_pkg::*;
  import ctrl_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_en,
  input  logic         test_en,

  // West link
  output logic         sc_cmd_valid,
  input  logic         sc_cmd_ready,
  output logic         sc_cmd_write,
  output logic [30:0]  sc_cmd_addr,
  output logic [6:0]   sc_cmd_tag,
  output logic         sc_wd_valid,
  input  logic         sc_wd_ready,
  output logic [319:0] sc_wd_data,
  input  logic         sc_rd_valid,
  output logic         sc_rd_ready,
  input  logic [6:0]   sc_rd_tag,
  input  logic [319:0] sc_rd_data,

  // Erasure of the old-format decoders
  input  logic         erase_en,
  input  logic [3:0]   erase_pos,

  // Commands from the scheduler
  input  logic         cmd_push,
  input  logic         cmd_write,
  input  logic [30:0]  cmd_pair,
  input  logic [6:0]   cmd_slot,
  input  logic [1:0]   cmd_kind,
  input  logic         cmd_half,
  input  logic [7:0]   cmd_mtag,
  output logic         cmd_pop,
  output logic         tag_pop,

  // Write data
  input  logic         wd_push,
  input  logic [1:0]   wd_source,
  input  logic [255:0] wd_mesh_row,
  input  logic [255:0] wd_bank_row,
  input  logic [319:0] wd_ls_beat,
  output logic         wd_pop,
  output logic         wr_done,
  output logic [6:0]   wr_done_slot,

  // Old-format lines to the response mux
  output logic         line_valid,
  output logic [7:0]   line_mtag,
  output logic         line_bad,
  output logic [511:0] line_data,
  input  logic         line_take,

  // Migration halves to the pair buffer
  output logic         mig_valid,
  output logic         mig_row_sel,
  output mig_event_t   mig_info,
  output logic [255:0] mig_row,
  input  logic         mig_take,
  output logic         mig_queued,
  output logic         mig_queued_fail,

  // Lockstep halves to the codec
  output logic         ls_valid,
  input  logic         ls_ready,
  output logic [319:0] ls_beat,
  output logic         ls_last,
  output logic         ls_bad,
  output ls_meta_t     ls_meta,

  // Events
  output logic         mig_fail,
  output logic [5:0]   mig_fail_slot,
  output logic [3:0]   ev_corr,
  output logic         ev_proto_err
);

  // ===========================================================================
  // Command register
  // ===========================================================================
  // The scheduler's grant is registered here before it fans out to the
  // command and write queues. Credits are taken at the grant, so the queues
  // still never overflow, and a command leaves one cycle later.
  logic        issue_valid_q;
  logic        issue_write_q;
  logic [30:0] issue_pair_q;
  logic [6:0]  issue_slot_q;
  logic [1:0]  issue_kind_q;
  logic        issue_half_q;
  logic [7:0]  issue_mtag_q;
  logic        issue_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= cmd_push;
    end
  end

  clk_gate u_issue_cg (
    .clk     (clk),
    .en      (cmd_push || !rst_n),
    .test_en (test_en),
    .gclk    (issue_gclk)
  );

  always_ff @(posedge issue_gclk) begin
    issue_write_q <= cmd_write;
    issue_pair_q  <= cmd_pair;
    issue_slot_q  <= cmd_slot;
    issue_kind_q  <= cmd_kind;
    issue_half_q  <= cmd_half;
    issue_mtag_q  <= cmd_mtag;
  end

  // ===========================================================================
  // Command channel
  // ===========================================================================
  // A read carries its expected-tag fields above the link fields
  logic        cmd_head_valid;
  logic [49:0] cmd_head;
  logic        cmd_accept;

  registered_fifo #(
    .WIDTH (50),
    .DEPTH (CMD_DEPTH)
  ) u_cmd_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .push       (issue_valid_q),
    .push_data  ({issue_kind_q, issue_half_q, issue_mtag_q, issue_write_q, issue_pair_q, issue_slot_q}),
    .pop        (cmd_accept),
    .head_valid (cmd_head_valid),
    .head_data  (cmd_head),
    .next_valid (),
    .next_data  (),
    .count      ()
  );

  assign sc_cmd_valid = cmd_head_valid && link_en;
  assign sc_cmd_write = cmd_head[38];
  assign sc_cmd_addr  = cmd_head[37:7];
  assign sc_cmd_tag   = cmd_head[6:0];
  assign cmd_accept   = sc_cmd_valid && sc_cmd_ready;
  assign cmd_pop      = cmd_accept;

  // ===========================================================================
  // Expected-tag FIFO
  // ===========================================================================
  // A read enters the FIFO at the edge after its command's transfer, to keep
  // scN_cmd_ready off the FIFO's controls. Its beat 0 transfers at that edge
  // at the earliest and is checked one cycle later from the port register,
  // when the entry is already queued.
  logic       tag_push_q;
  tag_entry_t tag_in_q;
  tag_entry_t tag_head;
  logic       tag_head_valid;
  logic       tag_in_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_push_q <= 1'b0;
    end else begin
      tag_push_q <= cmd_accept && !sc_cmd_write;
    end
  end

  // Follows a read at the head of the command queue until it transfers
  clk_gate u_tag_in_cg (
    .clk     (clk),
    .en      ((cmd_head_valid && !cmd_head[38]) || !rst_n),
    .test_en (test_en),
    .gclk    (tag_in_gclk)
  );

  always_ff @(posedge tag_in_gclk) begin
    tag_in_q.kind <= cmd_head[49:48];
    tag_in_q.half <= cmd_head[47];
    tag_in_q.mtag <= cmd_head[46:39];
    tag_in_q.slot <= cmd_head[6:0];
  end

  registered_fifo #(
    .WIDTH ($bits(tag_entry_t)),
    .DEPTH (TAG_DEPTH)
  ) u_tag_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .push       (tag_push_q),
    .push_data  (tag_in_q),
    .pop        (tag_pop),
    .head_valid (tag_head_valid),
    .head_data  (tag_head),
    .next_valid (),
    .next_data  (),
    .count      ()
  );

  // ===========================================================================
  // Read channel skid buffer
  // ===========================================================================
  // The port register (main) feeds the decoders and the codec directly. The
  // skid entry takes the beat that arrives while main is held, so that
  // sc_rd_ready can come straight from a flop.
  logic         main_valid_q;
  logic [6:0]   main_tag_q;
  logic [319:0] main_data_q;
  logic         skid_valid_q;
  logic [6:0]   skid_tag_q;
  logic [319:0] skid_data_q;
  logic         rd_accept;
  logic         main_pop;
  logic         main_free;
  logic         main_load;
  logic         skid_load;
  logic         main_gclk;
  logic         skid_gclk;

  assign sc_rd_ready = !skid_valid_q && link_en;
  assign rd_accept   = sc_rd_valid && sc_rd_ready;
  assign main_free   = !main_valid_q || main_pop;
  assign main_load   = main_free && (skid_valid_q || rd_accept);
  assign skid_load   = rd_accept && !(main_free && !skid_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= (main_valid_q && !main_pop) || main_load;
      skid_valid_q <= skid_load || (skid_valid_q && !main_free);
    end
  end

  clk_gate u_main_cg (
    .clk     (clk),
    .en      (main_load || !rst_n),
    .test_en (test_en),
    .gclk    (main_gclk)
  );

  always_ff @(posedge main_gclk) begin
    main_tag_q  <= skid_valid_q ? skid_tag_q  : sc_rd_tag;
    main_data_q <= skid_valid_q ? skid_data_q : sc_rd_data;
  end

  clk_gate u_skid_cg (
    .clk     (clk),
    .en      (skid_load || !rst_n),
    .test_en (test_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_tag_q  <= sc_rd_tag;
    skid_data_q <= sc_rd_data;
  end

  // ===========================================================================
  // Tag check and dispatch
  // ===========================================================================
  logic       beat_q;
  logic       head_failed_q;
  logic       tag_match;
  logic       mismatch;
  logic       beat_bad;
  logic       head_lockstep;
  logic       drop;
  logic       line_room;
  logic       decode_launch;
  logic       ls_fire;
  logic       beat_done;
  logic       line_free;
  logic [1:0] line_count_q;
  logic       head_migration;
  logic       mig_room;
  logic [1:0] mig_count_q;

  assign tag_match     = (main_tag_q == tag_head.slot);
  assign mismatch      = main_valid_q && tag_head_valid && !tag_match;
  assign beat_bad      = mismatch || (beat_q && head_failed_q);
  assign head_lockstep = tag_head.kind[1];
  assign drop          = main_valid_q && !tag_head_valid;

  // Beat 0 needs a free line slot, counting the one that the response mux
  // takes now. A slot freed by a migration take counts from the next cycle,
  // because that take comes from the bank arbitration at the end of the strip.
  assign line_room     = beat_q || (line_count_q != 2'd2) || (line_valid && line_take);

  // Beat 0 of a migration burst also waits for room in the hold or the spare,
  // counting the halves still in the slots, and holds scN_rd_ready low while
  // it waits. A half that took a line slot behind a full hold and spare would
  // keep that slot from the old-format reads that the link has delivered.
  assign head_migration = (tag_head.kind == RD_MIG);
  assign mig_room       = beat_q || !head_migration || !mig_count_q[1];

  assign decode_launch = main_valid_q && tag_head_valid && !head_lockstep && line_room && mig_room;
  assign ls_valid      = main_valid_q && tag_head_valid && head_lockstep;
  assign ls_fire       = ls_valid && ls_ready;
  assign beat_done     = decode_launch || ls_fire;
  assign main_pop      = drop || beat_done;
  assign tag_pop       = beat_done && beat_q;

  // Protocol errors are registered, because the register file sits at the far
  // end of the strip.
  logic proto_err_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proto_err_q <= 1'b0;
    end else begin
      proto_err_q <= (beat_done && mismatch) || drop;
    end
  end

  assign ev_proto_err = proto_err_q;

  // A failed migration burst starts the discard at once
  assign mig_fail      = tag_pop && (tag_head.kind == RD_MIG) && (mismatch || head_failed_q);
  assign mig_fail_slot = tag_head.slot[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_q        <= 1'b0;
      head_failed_q <= 1'b0;
    end else if (beat_done) begin
      beat_q        <= !beat_q;
      head_failed_q <= !beat_q && mismatch;
    end
  end

  // ===========================================================================
  // Lockstep halves
  // ===========================================================================
  assign ls_beat      = main_data_q;
  assign ls_last      = beat_q;
  assign ls_bad       = beat_bad;
  assign ls_meta.rmw  = (tag_head.kind == RD_RMW);
  assign ls_meta.half = tag_head.half;
  assign ls_meta.mtag = tag_head.mtag;
  assign ls_meta.slot = tag_head.slot;

  // ===========================================================================
  // Old-format decode
  // ===========================================================================
  wire  [3:0]   dec_valid;
  wire  [255:0] dec_row;
  wire  [3:0]   dec_corrected;
  wire  [3:0]   dec_uncorrectable;

  for (genvar k = 0; k < 4; k++) begin : g_dec
    logic [79:0] codeword;
    logic        valid;
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;

    assign codeword = beat_to_cw(main_data_q, k);

    rs10_dec u_dec (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_en           (test_en),
      .in_valid          (decode_launch),
      .in_cw             (codeword),
      .erase_en          (erase_en),
      .erase_pos         (erase_pos),
      .out_valid         (valid),
      .out_data          (data),
      .out_corrected     (corrected),
      .out_uncorrectable (uncorrectable)
    );

    assign dec_valid[k]         = valid;
    assign dec_row[64*k +: 64]  = data;
    assign dec_corrected[k]     = corrected;
    assign dec_uncorrectable[k] = uncorrectable;
  end

  // Beat index and tag result ride beside the two decoder stages
  logic [1:0] stage_valid_q;
  logic [1:0] stage_beat_q;
  logic [1:0] stage_fail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 2'b00;
      stage_beat_q  <= 2'b00;
      stage_fail_q  <= 2'b00;
    end else begin
      stage_valid_q <= {stage_valid_q[0], decode_launch};
      stage_beat_q  <= {stage_beat_q[0], beat_q};
      stage_fail_q  <= {stage_fail_q[0], beat_bad};
    end
  end

  logic       land;
  logic       land_beat;
  logic       land_fail;
  logic [2:0] land_corr;

  assign land      = stage_valid_q[1];
  assign land_beat = stage_beat_q[1];
  assign land_fail = stage_fail_q[1];
  assign land_corr = 3'(dec_corrected[0]) + 3'(dec_corrected[1]) + 3'(dec_corrected[2]) + 3'(dec_corrected[3]);

  // ===========================================================================
  // Line slots
  // ===========================================================================
  // Two slots of one line each. A slot is taken when beat 0 is launched and
  // filled row by row as the beats land two cycles later, in the order the
  // slots were taken. Slots free independently, so an old-format line goes
  // to the response mux while a migration half ahead of it waits for the
  // hold. Each kind leaves oldest first.
  logic [1:0]   busy_q;
  logic [1:0]   done_q;
  logic [1:0]   bad_q;
  logic [1:0]   fail_q;
  logic [1:0][3:0] corr_q;
  logic         older_q;
  logic         line_valid_q;
  logic         line_slot_q;
  logic         half_valid_q;
  logic         half_slot_q;
  wire  [1:0]        slot_mig_q;
  wire  [1:0][7:0]   slot_mtag_q;
  wire  [1:0][6:0]   slot_tag_q;
  wire  [1:0][255:0] row0_q;
  wire  [1:0][255:0] row1_q;

  logic         alloc;
  logic         alloc_slot;
  logic [1:0]   filling;
  logic         fill_slot;
  logic         mig_free;
  logic [1:0]   busy_next;
  logic [1:0]   done_next;
  logic         older_next;
  logic [1:0]   line_ready_next;
  logic [1:0]   half_ready_next;

  assign alloc      = decode_launch && !beat_q;
  assign filling    = busy_q & ~done_q;
  assign fill_slot  = (&filling) ? older_q : filling[1];

  // A full port takes beat 0 only when the response mux frees a slot now
  assign alloc_slot = !busy_q[0] ? 1'b0 : (!busy_q[1] ? 1'b1 : line_slot_q);

  always_comb begin
    busy_next  = busy_q;
    done_next  = done_q;
    older_next = older_q;
    if (line_free) begin
      busy_next[line_slot_q] = 1'b0;
      done_next[line_slot_q] = 1'b0;
    end
    if (mig_free) begin
      busy_next[half_slot_q] = 1'b0;
      done_next[half_slot_q] = 1'b0;
    end
    if (land && land_beat) begin
      done_next[fill_slot] = 1'b1;
    end
    if (alloc) begin
      busy_next[alloc_slot] = 1'b1;
      older_next            = busy_next[!alloc_slot] ? !alloc_slot : alloc_slot;
    end
  end

  // Heads of both kinds are registered from the next state, because each
  // selects a 512-bit line. Only one migration half can be complete in the
  // slots, because it always has room to move on in the next cycle.
  assign line_ready_next = done_next & ~slot_mig_q;
  assign half_ready_next = done_next & slot_mig_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q       <= 2'b00;
      done_q       <= 2'b00;
      older_q      <= 1'b0;
      line_valid_q <= 1'b0;
      line_slot_q  <= 1'b0;
      half_valid_q <= 1'b0;
      half_slot_q  <= 1'b0;
      line_count_q <= 2'd0;
      bad_q        <= 2'b00;
      fail_q       <= 2'b00;
      corr_q       <= '0;
    end else begin
      busy_q       <= busy_next;
      done_q       <= done_next;
      older_q      <= older_next;
      line_valid_q <= |line_ready_next;
      line_slot_q  <= (&line_ready_next) ? older_next : line_ready_next[1];
      half_valid_q <= |half_ready_next;
      half_slot_q  <= half_ready_next[1];
      line_count_q <= line_count_q + 2'(alloc) - 2'(line_free) - 2'(mig_free);
      if (land) begin
        bad_q[fill_slot]  <= (land_beat && bad_q[fill_slot]) || (!land_fail && |dec_uncorrectable);
        fail_q[fill_slot] <= (land_beat && fail_q[fill_slot]) || land_fail;
        corr_q[fill_slot] <= (land_beat ? corr_q[fill_slot] : 4'd0) + 4'(land_corr);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         meta_gclk;
    logic         row0_gclk;
    logic         row1_gclk;
    logic         mig_q;
    logic [7:0]   mtag_q;
    logic [6:0]   tag_q;
    logic [255:0] first_q;
    logic [255:0] second_q;

    clk_gate u_meta_cg (
      .clk     (clk),
      .en      ((alloc && alloc_slot == 1'(i)) || !rst_n),
      .test_en (test_en),
      .gclk    (meta_gclk)
    );

    always_ff @(posedge meta_gclk) begin
      mig_q  <= (tag_head.kind == RD_MIG);
      mtag_q <= tag_head.mtag;
      tag_q  <= tag_head.slot;
    end

    clk_gate u_row0_cg (
      .clk     (clk),
      .en      ((land && !land_beat && fill_slot == 1'(i)) || !rst_n),
      .test_en (test_en),
      .gclk    (row0_gclk)
    );

    always_ff @(posedge row0_gclk) begin
      first_q <= dec_row;
    end

    clk_gate u_row1_cg (
      .clk     (clk),
      .en      ((land && land_beat && fill_slot == 1'(i)) || !rst_n),
      .test_en (test_en),
      .gclk    (row1_gclk)
    );

    always_ff @(posedge row1_gclk) begin
      second_q <= dec_row;
    end

    assign slot_mig_q[i]  = mig_q;
    assign slot_mtag_q[i] = mtag_q;
    assign slot_tag_q[i]  = tag_q;
    assign row0_q[i]      = first_q;
    assign row1_q[i]      = second_q;
  end

  // Old-format line to the response mux
  assign line_valid = line_valid_q;
  assign line_mtag  = slot_mtag_q[line_slot_q];
  assign line_bad   = bad_q[line_slot_q] || fail_q[line_slot_q];
  assign line_data  = {row1_q[line_slot_q], row0_q[line_slot_q]};
  assign line_free  = line_valid && line_take;

  // Corrected codewords of a line returned without a tag failure. A
  // migration half carries its count to the sequencer, which counts it when
  // the write-back of its pair starts.
  logic [3:0] line_corr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_corr_q <= 4'd0;
    end else begin
      line_corr_q <= (line_free && !fail_q[line_slot_q]) ? corr_q[line_slot_q] : 4'd0;
    end
  end

  assign ev_corr = line_corr_q;

  // ===========================================================================
  // Migration hold
  // ===========================================================================
  // A complete migration half moves from its line slot into the hold when
  // the hold is empty or hands over its last row, or else into the spare, so
  // that the old-format reads behind it keep both slots while its bank is
  // busy. The spare goes into the hold ahead of the slots. The hold offers
  // row 0 from its low register and moves row 1 down when row 0 is taken, so
  // the bank takes every row straight from flops. A failed half is dropped by
  // a single take. The next half for the hold is shown to the pair buffer,
  // which follows the hold's next state.
  logic         hold_valid_q;
  logic         hold_row_q;
  logic [6:0]   hold_tag_q;
  logic         hold_bad_q;
  logic         hold_fail_q;
  logic [3:0]   hold_corr_q;
  logic [255:0] hold_low_q;
  logic [255:0] hold_high_q;
  logic         spare_valid_q;
  logic [6:0]   spare_tag_q;
  logic         spare_bad_q;
  logic         spare_fail_q;
  logic [3:0]   spare_corr_q;
  logic [255:0] spare_low_q;
  logic [255:0] spare_high_q;
  logic         hold_free;
  logic         hold_load;
  logic         hold_shift;
  logic         hold_done;
  logic         spare_load;
  logic         hold_gclk;
  logic         hold_low_gclk;
  logic         spare_gclk;

  assign hold_done  = hold_valid_q && mig_take && (hold_fail_q || hold_row_q);
  assign hold_shift = hold_valid_q && mig_take && !hold_fail_q && !hold_row_q;
  assign hold_free  = !hold_valid_q || hold_done;
  assign hold_load  = hold_free && (spare_valid_q || half_valid_q);
  assign spare_load = half_valid_q && (spare_valid_q ? hold_free : !hold_free);
  assign mig_free   = half_valid_q && (hold_free || !spare_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q  <= 1'b0;
      hold_row_q    <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      hold_valid_q  <= hold_load || (hold_valid_q && !hold_done);
      hold_row_q    <= !hold_load && (hold_row_q || hold_shift);
      spare_valid_q <= spare_load || (spare_valid_q && !hold_free);
    end
  end

  clk_gate u_spare_cg (
    .clk     (clk),
    .en      (spare_load || !rst_n),
    .test_en (test_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    spare_tag_q  <= slot_tag_q[half_slot_q];
    spare_bad_q  <= bad_q[half_slot_q];
    spare_fail_q <= fail_q[half_slot_q];
    spare_corr_q <= corr_q[half_slot_q];
    spare_low_q  <= row0_q[half_slot_q];
    spare_high_q <= row1_q[half_slot_q];
  end

  clk_gate u_hold_cg (
    .clk     (clk),
    .en      (hold_load || !rst_n),
    .test_en (test_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_tag_q  <= spare_valid_q ? spare_tag_q  : slot_tag_q[half_slot_q];
    hold_bad_q  <= spare_valid_q ? spare_bad_q  : bad_q[half_slot_q];
    hold_fail_q <= spare_valid_q ? spare_fail_q : fail_q[half_slot_q];
    hold_corr_q <= spare_valid_q ? spare_corr_q : corr_q[half_slot_q];
    hold_high_q <= spare_valid_q ? spare_high_q : row1_q[half_slot_q];
  end

  clk_gate u_hold_low_cg (
    .clk     (clk),
    .en      (hold_load || hold_shift || !rst_n),
    .test_en (test_en),
    .gclk    (hold_low_gclk)
  );

  // The low register loads a new half whenever the hold is empty or offers
  // its last row, so its 256-bit selects come from flops and not from the
  // take.
  always_ff @(posedge hold_low_gclk) begin
    if (hold_valid_q && !hold_row_q && !hold_fail_q) begin
      hold_low_q <= hold_high_q;
    end else if (spare_valid_q) begin
      hold_low_q <= spare_low_q;
    end else begin
      hold_low_q <= row0_q[half_slot_q];
    end
  end

  assign mig_valid     = hold_valid_q;
  assign mig_row_sel   = hold_row_q;
  assign mig_info.slot = hold_tag_q;
  assign mig_info.half = PORT;
  assign mig_info.bad  = hold_bad_q;
  assign mig_info.fail = hold_fail_q;
  assign mig_info.corr = hold_corr_q;
  assign mig_row       = hold_low_q;

  assign mig_queued      = spare_valid_q || half_valid_q;
  assign mig_queued_fail = spare_valid_q ? spare_fail_q : fail_q[half_slot_q];

  // Migration halves in the slots, the spare and the hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_count_q <= 2'd0;
    end else begin
      mig_count_q <= mig_count_q + 2'(alloc && head_migration) - 2'(hold_done);
    end
  end

  // ===========================================================================
  // Write-data channel
  // ===========================================================================
  // A pushed row or lockstep beat is registered before it is encoded, because
  // mesh rows and bank rows come from the far side of the block.
  logic         stage_push_q;
  logic         stage_encode_q;
  logic [319:0] stage_q;
  logic         stage_gclk;
  logic [63:0]  checks;
  logic [319:0] wd_beat;
  logic         wd_head_valid;
  logic         wd_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_push_q <= 1'b0;
    end else begin
      stage_push_q <= wd_push;
    end
  end

  clk_gate u_stage_cg (
    .clk     (clk),
    .en      (wd_push || !rst_n),
    .test_en (test_en),
    .gclk    (stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_encode_q <= (wd_source != WD_LS);
    unique case (wd_source)
      WD_LS:   stage_q <= wd_ls_beat;
      WD_BANK: stage_q <= {64'd0, wd_bank_row};
      default: stage_q <= {64'd0, wd_mesh_row};
    endcase
  end

  for (genvar k = 0; k < 4; k++) begin : g_enc
    rs10_enc u_enc (
      .data  (stage_q[64*k +: 64]),
      .check (checks[16*k +: 16])
    );
  end

  assign wd_beat = stage_encode_q ? row_to_beat(stage_q[255:0], checks) : stage_q;

  registered_fifo #(
    .WIDTH (320),
    .DEPTH (WD_DEPTH)
  ) u_wd_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .push       (stage_push_q),
    .push_data  (wd_beat),
    .pop        (wd_accept),
    .head_valid (wd_head_valid),
    .head_data  (sc_wd_data),
    .next_valid (),
    .next_data  (),
    .count      ()
  );

  assign sc_wd_valid = wd_head_valid && link_en;
  assign wd_accept   = sc_wd_valid && sc_wd_ready;
  assign wd_pop      = wd_accept;

  // ===========================================================================
  // Write completion
  // ===========================================================================
  // A write is done once its command and both of its beats are accepted. The
  // link may take either first, so both are counted against the oldest write.
  logic       wd_beat_q;
  logic [3:0] cmd_done_q;
  logic [3:0] data_done_q;
  logic       write_head_valid;
  logic       cmd_write_accept;
  logic       data_write_accept;

  assign cmd_write_accept  = cmd_accept && sc_cmd_write;
  assign data_write_accept = wd_accept && wd_beat_q;
  assign wr_done           = write_head_valid && (cmd_done_q != '0) && (data_done_q != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_beat_q   <= 1'b0;
      cmd_done_q  <= '0;
      data_done_q <= '0;
    end else begin
      if (wd_accept) begin
        wd_beat_q <= !wd_beat_q;
      end
      cmd_done_q  <= cmd_done_q + cmd_write_accept - wr_done;
      data_done_q <= data_done_q + data_write_accept - wr_done;
    end
  end

  registered_fifo #(
    .WIDTH (7),
    .DEPTH (8)
  ) u_write_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .push       (issue_valid_q && issue_write_q),
    .push_data  (issue_slot_q),
    .pop        (wr_done),
    .head_valid (write_head_valid),
    .head_data  (wr_done_slot),
    .next_valid (),
    .next_data  (),
    .count      ()
  );

  // ===========================================================================
  // Checks
  // ===========================================================================
  decoder_in_step: assert property (@(posedge clk) disable iff (!rst_n) dec_valid[0] == land);
  alloc_into_free: assert property (@(posedge clk) disable iff (!rst_n)
                                    !alloc || !busy_q[alloc_slot] || (line_free && line_slot_q == alloc_slot));
  land_into_busy:  assert property (@(posedge clk) disable iff (!rst_n) !land || (|filling));
  count_in_step:   assert property (@(posedge clk) disable iff (!rst_n)
                                    line_count_q == 2'(busy_q[0]) + 2'(busy_q[1]));
  heads_in_step:   assert property (@(posedge clk) disable iff (!rst_n)
                                    line_valid_q == |(done_q & ~slot_mig_q)
                                    && half_valid_q == |(done_q & slot_mig_q)
                                    && (!line_valid_q || (done_q[line_slot_q] && !slot_mig_q[line_slot_q]))
                                    && (!half_valid_q || (done_q[half_slot_q] && slot_mig_q[half_slot_q])));
  mig_count_step:  assert property (@(posedge clk) disable iff (!rst_n)
                                    3'(mig_count_q) == 3'(hold_valid_q) + 3'(spare_valid_q)
                                                       + 3'(busy_q[0] && slot_mig_q[0])
                                                       + 3'(busy_q[1] && slot_mig_q[1]));
  mig_count_max:   assert property (@(posedge clk) disable iff (!rst_n) mig_count_q <= 2'd2);
  half_moves_on:   assert property (@(posedge clk) disable iff (!rst_n) !half_valid_q || mig_free);
  one_half_done:   assert property (@(posedge clk) disable iff (!rst_n) !(&(done_q & slot_mig_q)));
  ls_ready_held:   assert property (@(posedge clk) disable iff (!rst_n) !(ls_fire && !ls_valid));

endmodule
