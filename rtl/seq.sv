// -----------------------------------------------------------------------------
// seq.sv    Sequencer: trackers, migration engine and scheduler
// -----------------------------------------------------------------------------

module seq
  import ctrl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  // Configuration and status
  input  logic         cfg_mig_run,
  input  logic [1:0]   cfg_mode,
  input  logic [31:0]  cfg_pair_count,
  input  logic         cfg_cursor_wr,
  input  logic [30:0]  cfg_cursor_value,
  output logic [30:0]  st_cursor,
  output logic [30:0]  st_issue,
  output logic         st_mig_busy,
  output logic         ev_mig_done,
  output logic [1:0]   ev_poison,
  output logic [30:0]  ev_poison_pair,
  output logic         ev_proto_err,
  output logic [4:0]   ev_corr,

  // Mesh port
  output logic         trk_free,
  output logic         trk_room,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [30:0]  req_pair,
  input  logic         req_half,
  input  logic [7:0]   req_mtag,
  input  logic         line_wait,
  output logic         line_direct,
  output logic         line_direct_port,
  output logic         line_park,
  output logic [6:0]   line_park_slot,
  output logic         line_park_half,
  input  logic         park_done,
  input  logic [6:0]   park_done_slot,

  // Ports
  output logic         cmd_push  [2],
  output logic         cmd_write [2],
  output logic [30:0]  cmd_pair  [2],
  output logic [6:0]   cmd_slot  [2],
  output logic [1:0]   cmd_kind  [2],
  output logic         cmd_half  [2],
  output logic [7:0]   cmd_mtag  [2],
  input  logic [1:0]   cmd_pop,
  input  logic [1:0]   tag_pop,
  output logic [1:0]   wd_push,
  output logic [1:0]   wd_source [2],
  input  logic [1:0]   wd_pop,
  input  logic [1:0]   wr_done,
  input  logic [6:0]   wr_done_slot [2],
  input  logic [1:0]   mig_fail,
  input  logic [5:0]   mig_fail_slot [2],

  // Pair buffer
  output logic         bwu_start,
  output logic [1:0]   bwu_banks,
  output logic [6:0]   bwu_slot,
  output logic [1:0]   bwu_poison,
  input  logic [1:0]   bwu_ready,
  input  logic [1:0]   mig_done,
  input  mig_event_t   mig_done_info [2],
  input  logic         rmw_done,
  input  logic [6:0]   rmw_done_slot,
  input  logic         rmw_done_bad,
  input  logic         rmw_fail,
  input  logic [6:0]   rmw_fail_slot,

  // Write completions
  output logic [2:0]   wc_push,
  output logic [7:0]   wc_mtag [3],
  output logic [2:0]   wc_status
);

  // ===========================================================================
  // Migration engine
  // ===========================================================================
  logic [30:0] cursor;
  logic [30:0] issue;
  logic        issue_reserve;
  logic        issue_cut;
  logic [30:0] cut_value;
  logic        release_valid;
  logic [5:0]  release_bits;
  logic        release_ls;
  logic [30:0] mr;
  logic        mr_busy;
  logic        read_valid;
  logic        read_grant;
  logic        wb_valid;
  logic [30:0] wb_pair;
  logic [1:0]  wb_poison;
  logic        wb_grant;

  mig_engine u_mig_engine (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .cfg_mode         (cfg_mode),
    .cfg_mig_run      (cfg_mig_run),
    .cfg_pair_count   (cfg_pair_count),
    .cfg_cursor_wr    (cfg_cursor_wr),
    .cfg_cursor_value (cfg_cursor_value),
    .st_cursor        (st_cursor),
    .st_issue         (st_issue),
    .st_mig_busy      (st_mig_busy),
    .ev_mig_done      (ev_mig_done),
    .cursor           (cursor),
    .issue            (issue),
    .issue_reserve    (issue_reserve),
    .issue_cut        (issue_cut),
    .cut_value        (cut_value),
    .release_valid    (release_valid),
    .release_bits     (release_bits),
    .release_ls       (release_ls),
    .mr               (mr),
    .mr_busy          (mr_busy),
    .read_valid       (read_valid),
    .read_grant       (read_grant),
    .wb_valid         (wb_valid),
    .wb_pair          (wb_pair),
    .wb_poison        (wb_poison),
    .wb_grant         (wb_grant),
    .mig_fail         (mig_fail),
    .mig_fail_slot    (mig_fail_slot),
    .mig_done         (mig_done),
    .mig_done_info    (mig_done_info),
    .wr_done          (wr_done),
    .wr_done_slot     (wr_done_slot),
    .discard          (ev_proto_err),
    .ev_corr          (ev_corr)
  );

  // ===========================================================================
  // Tracker table
  // ===========================================================================
  logic [1:0]  direct_candidate;
  logic [1:0]  read_ok;
  logic        pick_valid;
  logic [4:0]  pick_index;
  logic [1:0]  pick_kind;
  logic [30:0] pick_pair;
  logic        pick_half;
  logic [7:0]  pick_mtag;
  logic        pick_grant;
  logic        buffer_valid;
  logic [4:0]  buffer_index;
  logic        buffer_rmw;
  logic [30:0] buffer_pair;
  logic        buffer_half;
  logic        buffer_poison;
  logic        buffer_grant;
  logic        buffer_issued;
  logic [4:0]  buffer_issued_index;

  trk_table u_trk_table (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_en             (test_en),
    .cfg_mode            (cfg_mode),
    .cursor              (cursor),
    .issue               (issue),
    .issue_reserve       (issue_reserve),
    .issue_cut           (issue_cut),
    .cut_value           (cut_value),
    .release_valid       (release_valid),
    .release_bits        (release_bits),
    .release_ls          (release_ls),
    .mr                  (mr),
    .mr_busy             (mr_busy),
    .req_valid           (req_valid),
    .req_write           (req_write),
    .req_pair            (req_pair),
    .req_half            (req_half),
    .req_mtag            (req_mtag),
    .trk_free            (trk_free),
    .trk_room            (trk_room),
    .line_wait           (line_wait),
    .line_park           (line_park),
    .line_park_slot      (line_park_slot),
    .line_park_half      (line_park_half),
    .park_done           (park_done),
    .park_done_slot      (park_done_slot),
    .direct_candidate    (direct_candidate),
    .read_ok             (read_ok),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .pick_kind           (pick_kind),
    .pick_pair           (pick_pair),
    .pick_half           (pick_half),
    .pick_mtag           (pick_mtag),
    .pick_grant          (pick_grant),
    .buffer_valid        (buffer_valid),
    .buffer_index        (buffer_index),
    .buffer_rmw          (buffer_rmw),
    .buffer_pair         (buffer_pair),
    .buffer_half         (buffer_half),
    .buffer_poison       (buffer_poison),
    .buffer_grant        (buffer_grant),
    .buffer_issued       (buffer_issued),
    .buffer_issued_index (buffer_issued_index),
    .wr_done             (wr_done),
    .wr_done_slot        (wr_done_slot),
    .rmw_done            (rmw_done),
    .rmw_done_slot       (rmw_done_slot),
    .rmw_done_bad        (rmw_done_bad),
    .rmw_fail            (rmw_fail),
    .rmw_fail_slot       (rmw_fail_slot),
    .wc_push             (wc_push),
    .wc_mtag             (wc_mtag),
    .wc_status           (wc_status)
  );

  // ===========================================================================
  // Command scheduler
  // ===========================================================================
  cmd_sched u_cmd_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .cmd_pop             (cmd_pop),
    .tag_pop             (tag_pop),
    .wd_pop              (wd_pop),
    .read_ok             (read_ok),
    .pick_valid          (pick_valid),
    .pick_index          (pick_index),
    .pick_kind           (pick_kind),
    .pick_pair           (pick_pair),
    .pick_half           (pick_half),
    .pick_mtag           (pick_mtag),
    .pick_grant          (pick_grant),
    .read_valid          (read_valid),
    .mr                  (mr),
    .read_grant          (read_grant),
    .buffer_valid        (buffer_valid),
    .buffer_index        (buffer_index),
    .buffer_rmw          (buffer_rmw),
    .buffer_pair         (buffer_pair),
    .buffer_half         (buffer_half),
    .buffer_poison       (buffer_poison),
    .buffer_grant        (buffer_grant),
    .buffer_issued       (buffer_issued),
    .buffer_issued_index (buffer_issued_index),
    .wb_valid            (wb_valid),
    .wb_pair             (wb_pair),
    .wb_poison           (wb_poison),
    .wb_grant            (wb_grant),
    .direct_candidate    (direct_candidate),
    .bwu_ready           (bwu_ready),
    .bwu_start           (bwu_start),
    .bwu_banks           (bwu_banks),
    .bwu_slot            (bwu_slot),
    .bwu_poison          (bwu_poison),
    .cmd_push            (cmd_push),
    .cmd_write           (cmd_write),
    .cmd_pair            (cmd_pair),
    .cmd_slot            (cmd_slot),
    .cmd_kind            (cmd_kind),
    .cmd_half            (cmd_half),
    .cmd_mtag            (cmd_mtag),
    .wd_push             (wd_push),
    .wd_source           (wd_source),
    .line_direct         (line_direct),
    .line_direct_port    (line_direct_port),
    .ev_poison           (ev_poison),
    .ev_poison_pair      (ev_poison_pair)
  );

endmodule
