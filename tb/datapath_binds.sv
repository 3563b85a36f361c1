// -----------------------------------------------------------------------------
// datapath_binds.sv    Discard and write-data checks bound into dorab_ddc
// -----------------------------------------------------------------------------

// Compiled by tb/run.sh only. The sign-off's bench must not reach inside the
// design, so its build leaves this file out and each run gives a NOTE.

bind dorab_ddc discard_check u_discard_check (
  .clock         (mclk_root),
  .reset_n       (m_rst_n),
  .reserve       (u_seq.u_mig_engine.reserve),
  .issue         (u_seq.u_mig_engine.issue_q),
  .cut           (u_seq.u_mig_engine.cut_q),
  .cut_issue     (u_seq.u_mig_engine.cut_issue),
  .cut_value     (u_seq.u_mig_engine.cut_value_q),
  .walk_step     (u_seq.u_mig_engine.walk_step),
  .walk_pair     (u_seq.u_mig_engine.walk_pair),
  .cursor_write  (u_seq.u_mig_engine.cfg_cursor_wr),
  .wb_grant      (u_seq.u_mig_engine.wb_grant),
  .wb_pair       (u_seq.u_mig_engine.wb_q),
  .slot_in       (u_seq.u_mig_engine.in_q),
  .cmd_push      (cmd_push),
  .cmd_write     (cmd_write),
  .cmd_kind      (cmd_kind),
  .cmd_pair      (cmd_pair),
  .hold_valid    ({g_port[1].u_port.hold_valid_q, g_port[0].u_port.hold_valid_q}),
  .spare_valid   ({g_port[1].u_port.spare_valid_q, g_port[0].u_port.spare_valid_q}),
  .stored0       (g_port[0].u_port.mig_count_q),
  .stored1       (g_port[1].u_port.mig_count_q),
  .mig_done      (mig_done),
  .mig_done_info (mig_done_info)
);

bind dorab_ddc write_data_check #(.PORT(0)) u_write_data_check0 (
  .clock           (mclk_root),
  .reset_n         (m_rst_n),
  .planned         (u_seq.u_cmd_sched.beat_q[0]),
  .direct          (u_seq.u_cmd_sched.direct_now[0]),
  .direct_waiting  (u_seq.u_cmd_sched.direct_candidate[0]),
  .credits         (u_seq.u_cmd_sched.wd_credit_q[0]),
  .lockstep_start  (u_seq.u_cmd_sched.start_on[0] && u_seq.u_cmd_sched.start_lockstep),
  .migration_start (u_seq.u_cmd_sched.wb_grant),
  .stage_full      (g_port[0].u_port.stage_push_q),
  .queued          (g_port[0].u_port.u_wd_fifo.count)
);

bind dorab_ddc write_data_check #(.PORT(1)) u_write_data_check1 (
  .clock           (mclk_root),
  .reset_n         (m_rst_n),
  .planned         (u_seq.u_cmd_sched.beat_q[1]),
  .direct          (u_seq.u_cmd_sched.direct_now[1]),
  .direct_waiting  (u_seq.u_cmd_sched.direct_candidate[1]),
  .credits         (u_seq.u_cmd_sched.wd_credit_q[1]),
  .lockstep_start  (u_seq.u_cmd_sched.start_on[1] && u_seq.u_cmd_sched.start_lockstep),
  .migration_start (u_seq.u_cmd_sched.wb_grant),
  .stage_full      (g_port[1].u_port.stage_push_q),
  .queued          (g_port[1].u_port.u_wd_fifo.count)
);
