// -----------------------------------------------------------------------------
// dorab_ddc.sv    Double-device data correction engine, top level
// -----------------------------------------------------------------------------

module dorab_ddc #(
  parameter int LANES = 2
) (
  // Clocks, resets, test
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // Subchannel 0
  output logic         sc0_cmd_valid,
  input  logic         sc0_cmd_ready,
  output logic         sc0_cmd_write,
  output logic [30:0]  sc0_cmd_addr,
  output logic [6:0]   sc0_cmd_tag,
  output logic         sc0_wd_valid,
  input  logic         sc0_wd_ready,
  output logic [319:0] sc0_wd_data,
  input  logic         sc0_rd_valid,
  output logic         sc0_rd_ready,
  input  logic [6:0]   sc0_rd_tag,
  input  logic [319:0] sc0_rd_data,

  // Subchannel 1
  output logic         sc1_cmd_valid,
  input  logic         sc1_cmd_ready,
  output logic         sc1_cmd_write,
  output logic [30:0]  sc1_cmd_addr,
  output logic [6:0]   sc1_cmd_tag,
  output logic         sc1_wd_valid,
  input  logic         sc1_wd_ready,
  output logic [319:0] sc1_wd_data,
  input  logic         sc1_rd_valid,
  output logic         sc1_rd_ready,
  input  logic [6:0]   sc1_rd_tag,
  input  logic [319:0] sc1_rd_data,

  // Mesh stop
  input  logic         ms_req_valid,
  output logic         ms_req_ready,
  input  logic         ms_req_write,
  input  logic [31:0]  ms_req_addr,
  input  logic [7:0]   ms_req_tag,
  input  logic         ms_wd_valid,
  output logic         ms_wd_ready,
  input  logic [511:0] ms_wd_data,
  output logic         ms_rd_valid,
  output logic [7:0]   ms_rd_tag,
  output logic         ms_rd_status,
  output logic [511:0] ms_rd_data,
  output logic         ms_wc_valid,
  output logic [7:0]   ms_wc_tag,
  output logic         ms_wc_status,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  import ddc_pkg::*;
  import ctrl_pkg::*;

  // A third lane can deliver the next partner half while the pair buffer's
  // capture register is still full, so every other lane count is refused.
  if (LANES != 2) begin : g_lanes_refused
    $fatal(1, "dorab_ddc: LANES = %0d is not supported, only LANES = 2 is safe with the pair buffer's partner half capture", LANES);
  end

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  logic mclk_root;
  logic pclk_root;
  logic m_rst_async_n;
  logic m_rst_n;
  logic p_rst_async_n;
  logic p_rst_n;
  logic link_en;

  clk_mux u_mclk_mux (
    .clk0    (mclk),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (mclk_root)
  );

  clk_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (tclk),
    .sel     (test_mode),
    .clk_out (pclk_root)
  );

  rst_sync u_mrst_sync (
    .clk         (mclk_root),
    .rst_pin_n   (mrst_n),
    .test_mode   (test_mode),
    .rst_async_n (m_rst_async_n),
    .rst_n       (m_rst_n)
  );

  rst_sync u_prst_sync (
    .clk         (pclk_root),
    .rst_pin_n   (prst_n),
    .test_mode   (test_mode),
    .rst_async_n (p_rst_async_n),
    .rst_n       (p_rst_n)
  );

  // Port handshakes fall as soon as the channel reset asserts
  assign link_en  = m_rst_async_n && m_rst_n;
  assign scan_out = '0;

  // ===========================================================================
  // Registers
  // ===========================================================================
  logic        acc_valid;
  logic        acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_err;
  logic        irq_m;

  logic        cfg_enable;
  logic        cfg_mig_run;
  logic [1:0]  cfg_mode;
  logic        cfg_fail_valid;
  logic [4:0]  cfg_fail_dev;
  logic [31:0] cfg_pair_count;
  logic        cfg_cursor_wr;
  logic [30:0] cfg_cursor_value;

  logic [30:0] st_cursor;
  logic [30:0] st_issue;
  logic        st_mig_busy;
  logic        ev_mig_done;
  logic        ev_proto_err;
  logic [1:0]  ev_poison;
  logic [30:0] ev_poison_pair;
  logic        ev_uncorr;
  logic [7:0]  ev_uncorr_tag;
  logic [5:0]  ev_corr;

  apb_bridge u_apb_bridge (
    .clk_p         (pclk_root),
    .p_rst_async_n (p_rst_async_n),
    .p_rst_n       (p_rst_n),
    .clk_m         (mclk_root),
    .m_rst_n       (m_rst_n),
    .test_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .acc_valid     (acc_valid),
    .acc_write     (acc_write),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .acc_err       (acc_err),
    .irq_m         (irq_m)
  );

  ddc_regs u_regs (
    .clk              (mclk_root),
    .rst_n            (m_rst_n),
    .test_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .acc_err          (acc_err),
    .cfg_enable       (cfg_enable),
    .cfg_mig_run      (cfg_mig_run),
    .cfg_mode         (cfg_mode),
    .cfg_fail_valid   (cfg_fail_valid),
    .cfg_fail_dev     (cfg_fail_dev),
    .cfg_pair_count   (cfg_pair_count),
    .cfg_cursor_wr    (cfg_cursor_wr),
    .cfg_cursor_value (cfg_cursor_value),
    .st_cursor        (st_cursor),
    .st_issue         (st_issue),
    .st_mig_busy      (st_mig_busy),
    .ev_mig_done      (ev_mig_done),
    .ev_proto_err     (ev_proto_err),
    .ev_poison        (ev_poison),
    .ev_poison_pair   (ev_poison_pair),
    .ev_uncorr        (ev_uncorr),
    .ev_uncorr_tag    (ev_uncorr_tag),
    .ev_corr          (ev_corr),
    .irq              (irq_m)
  );

  // ===========================================================================
  // Mesh port
  // ===========================================================================
  logic         trk_free;
  logic         trk_room;
  logic         req_valid;
  logic         req_write;
  logic [30:0]  req_pair;
  logic         req_half;
  logic [7:0]   req_mtag;
  logic         line_wait;
  logic         line_direct;
  logic         line_direct_port;
  logic         line_park;
  logic [6:0]   line_park_slot;
  logic         line_park_half;
  logic [255:0] direct_row [2];
  logic         park_valid;
  logic         park_bank;
  logic [6:0]   park_slot;
  logic         park_row_sel;
  logic [255:0] park_row;
  logic         park_take;
  logic         park_done;

  mesh_port u_mesh_port (
    .clk              (mclk_root),
    .rst_n            (m_rst_n),
    .link_en          (link_en),
    .test_en          (scan_en),
    .cfg_enable       (cfg_enable),
    .ms_req_valid     (ms_req_valid),
    .ms_req_ready     (ms_req_ready),
    .ms_req_write     (ms_req_write),
    .ms_req_addr      (ms_req_addr),
    .ms_req_tag       (ms_req_tag),
    .ms_wd_valid      (ms_wd_valid),
    .ms_wd_ready      (ms_wd_ready),
    .ms_wd_data       (ms_wd_data),
    .trk_free         (trk_free),
    .trk_room         (trk_room),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_pair         (req_pair),
    .req_half         (req_half),
    .req_mtag         (req_mtag),
    .line_wait        (line_wait),
    .line_direct      (line_direct),
    .line_direct_port (line_direct_port),
    .line_park        (line_park),
    .line_park_slot   (line_park_slot),
    .line_park_half   (line_park_half),
    .direct_row       (direct_row),
    .park_valid       (park_valid),
    .park_bank        (park_bank),
    .park_slot        (park_slot),
    .park_row_sel     (park_row_sel),
    .park_row         (park_row),
    .park_take        (park_take),
    .park_done        (park_done)
  );

  // ===========================================================================
  // Subchannel ports
  // ===========================================================================
  logic         port_cmd_valid [2];
  logic         port_cmd_ready [2];
  logic         port_cmd_write [2];
  logic [30:0]  port_cmd_addr  [2];
  logic [6:0]   port_cmd_tag   [2];
  logic         port_wd_valid  [2];
  logic         port_wd_ready  [2];
  logic [319:0] port_wd_data   [2];
  logic         port_rd_valid  [2];
  logic         port_rd_ready  [2];
  logic [6:0]   port_rd_tag    [2];
  logic [319:0] port_rd_data   [2];

  logic         cmd_push  [2];
  logic         cmd_write [2];
  logic [30:0]  cmd_pair  [2];
  logic [6:0]   cmd_slot  [2];
  logic [1:0]   cmd_kind  [2];
  logic         cmd_half  [2];
  logic [7:0]   cmd_mtag  [2];
  logic [1:0]   cmd_pop;
  logic [1:0]   tag_pop;
  logic [1:0]   wd_push;
  logic [1:0]   wd_source [2];
  logic [1:0]   wd_pop;
  logic [1:0]   wr_done;
  logic [6:0]   wr_done_slot [2];
  logic [255:0] bank_row [2];
  logic [1:0][319:0] enc_beat;

  logic [1:0]   line_valid;
  logic [7:0]   line_mtag [2];
  logic [1:0]   line_bad;
  logic [511:0] line_data [2];
  logic [1:0]   line_take;

  logic [1:0]   mig_valid;
  logic [1:0]   mig_row_sel;
  mig_event_t   mig_info [2];
  logic [255:0] mig_row [2];
  logic [1:0]   mig_take;
  logic [1:0]   mig_queued;
  logic [1:0]   mig_queued_fail;

  logic [1:0]        ls_in_valid;
  logic [1:0]        ls_in_ready;
  logic [1:0][319:0] ls_in_beat;
  logic [1:0]        ls_in_last;
  logic [1:0]        ls_in_bad;
  ls_meta_t [1:0]    ls_in_meta;

  logic [3:0]   port_corr [2];
  logic [1:0]   port_proto_err;
  logic [1:0]   mig_fail;
  logic [5:0]   mig_fail_slot [2];

  assign sc0_cmd_valid     = port_cmd_valid[0];
  assign port_cmd_ready[0] = sc0_cmd_ready;
  assign sc0_cmd_write     = port_cmd_write[0];
  assign sc0_cmd_addr      = port_cmd_addr[0];
  assign sc0_cmd_tag       = port_cmd_tag[0];
  assign sc0_wd_valid      = port_wd_valid[0];
  assign port_wd_ready[0]  = sc0_wd_ready;
  assign sc0_wd_data       = port_wd_data[0];
  assign port_rd_valid[0]  = sc0_rd_valid;
  assign sc0_rd_ready      = port_rd_ready[0];
  assign port_rd_tag[0]    = sc0_rd_tag;
  assign port_rd_data[0]   = sc0_rd_data;

  assign sc1_cmd_valid     = port_cmd_valid[1];
  assign port_cmd_ready[1] = sc1_cmd_ready;
  assign sc1_cmd_write     = port_cmd_write[1];
  assign sc1_cmd_addr      = port_cmd_addr[1];
  assign sc1_cmd_tag       = port_cmd_tag[1];
  assign sc1_wd_valid      = port_wd_valid[1];
  assign port_wd_ready[1]  = sc1_wd_ready;
  assign sc1_wd_data       = port_wd_data[1];
  assign port_rd_valid[1]  = sc1_rd_valid;
  assign sc1_rd_ready      = port_rd_ready[1];
  assign port_rd_tag[1]    = sc1_rd_tag;
  assign port_rd_data[1]   = sc1_rd_data;

  for (genvar s = 0; s < 2; s++) begin : g_port
    logic       erase_en;
    logic [3:0] erase_pos;

    // Old-format erasure when the failed device is in this subchannel
    assign erase_en  = cfg_fail_valid && ((cfg_fail_dev >= 5'd10) == (s == 1));
    assign erase_pos = (s == 1) ? 4'(cfg_fail_dev - 5'd10) : cfg_fail_dev[3:0];

    sc_port #(
      .PORT (1'(s))
    ) u_port (
      .clk          (mclk_root),
      .rst_n        (m_rst_n),
      .link_en      (link_en),
      .test_en      (scan_en),
      .sc_cmd_valid (port_cmd_valid[s]),
      .sc_cmd_ready (port_cmd_ready[s]),
      .sc_cmd_write (port_cmd_write[s]),
      .sc_cmd_addr  (port_cmd_addr[s]),
      .sc_cmd_tag   (port_cmd_tag[s]),
      .sc_wd_valid  (port_wd_valid[s]),
      .sc_wd_ready  (port_wd_ready[s]),
      .sc_wd_data   (port_wd_data[s]),
      .sc_rd_valid  (port_rd_valid[s]),
      .sc_rd_ready  (port_rd_ready[s]),
      .sc_rd_tag    (port_rd_tag[s]),
      .sc_rd_data   (port_rd_data[s]),
      .erase_en     (erase_en),
      .erase_pos    (erase_pos),
      .cmd_push     (cmd_push[s]),
      .cmd_write    (cmd_write[s]),
      .cmd_pair     (cmd_pair[s]),
      .cmd_slot     (cmd_slot[s]),
      .cmd_kind     (cmd_kind[s]),
      .cmd_half     (cmd_half[s]),
      .cmd_mtag     (cmd_mtag[s]),
      .cmd_pop      (cmd_pop[s]),
      .tag_pop      (tag_pop[s]),
      .wd_push      (wd_push[s]),
      .wd_source    (wd_source[s]),
      .wd_mesh_row  (direct_row[s]),
      .wd_bank_row  (bank_row[s]),
      .wd_ls_beat   (enc_beat[s]),
      .wd_pop       (wd_pop[s]),
      .wr_done      (wr_done[s]),
      .wr_done_slot (wr_done_slot[s]),
      .line_valid   (line_valid[s]),
      .line_mtag    (line_mtag[s]),
      .line_bad     (line_bad[s]),
      .line_data    (line_data[s]),
      .line_take    (line_take[s]),
      .mig_valid    (mig_valid[s]),
      .mig_row_sel  (mig_row_sel[s]),
      .mig_info     (mig_info[s]),
      .mig_row      (mig_row[s]),
      .mig_take     (mig_take[s]),
      .mig_queued   (mig_queued[s]),
      .mig_queued_fail (mig_queued_fail[s]),
      .ls_valid     (ls_in_valid[s]),
      .ls_ready     (ls_in_ready[s]),
      .ls_beat      (ls_in_beat[s]),
      .ls_last      (ls_in_last[s]),
      .ls_bad       (ls_in_bad[s]),
      .ls_meta      (ls_in_meta[s]),
      .mig_fail     (mig_fail[s]),
      .mig_fail_slot (mig_fail_slot[s]),
      .ev_corr      (port_corr[s]),
      .ev_proto_err (port_proto_err[s])
    );
  end

  // ===========================================================================
  // Lockstep codec
  // ===========================================================================
  logic              ls_out_valid;
  ls_meta_t          ls_out_meta;
  logic [1:0][511:0] ls_out_line;
  logic [1:0]        ls_out_bad;
  logic              ls_out_fail;
  logic [3:0]        ls_out_corr;

  ls_codec #(
    .LANES (LANES)
  ) u_ls_codec (
    .clk       (mclk_root),
    .rst_n     (m_rst_n),
    .test_en   (scan_en),
    .fail_dev  (cfg_fail_dev),
    .in_valid  (ls_in_valid),
    .in_ready  (ls_in_ready),
    .in_beat   (ls_in_beat),
    .in_last   (ls_in_last),
    .in_bad    (ls_in_bad),
    .in_meta   (ls_in_meta),
    .out_valid (ls_out_valid),
    .out_meta  (ls_out_meta),
    .out_line  (ls_out_line),
    .out_bad   (ls_out_bad),
    .out_fail  (ls_out_fail),
    .out_corr  (ls_out_corr)
  );

  logic        ls_mesh_valid;
  logic        rmw_part_valid;
  logic        rmw_fail_valid;
  logic        own_half;

  assign own_half       = ls_out_meta.half;
  assign ls_mesh_valid  = ls_out_valid && !ls_out_meta.rmw;
  assign rmw_part_valid = ls_out_valid && ls_out_meta.rmw && !ls_out_fail;
  assign rmw_fail_valid = ls_out_valid && ls_out_meta.rmw && ls_out_fail;

  // ===========================================================================
  // Lockstep encoder
  // ===========================================================================
  logic              enc_in_valid;
  logic              enc_in_ready;
  logic [1:0][255:0] enc_in_row;
  logic [1:0]        enc_in_poison;
  logic              enc_out_valid;

  ls_encoder u_ls_encoder (
    .clk       (mclk_root),
    .rst_n     (m_rst_n),
    .test_en   (scan_en),
    .in_valid  (enc_in_valid),
    .in_ready  (enc_in_ready),
    .in_row    (enc_in_row),
    .in_poison (enc_in_poison),
    .out_valid (enc_out_valid),
    .out_beat  (enc_beat)
  );

  // ===========================================================================
  // Pair buffer
  // ===========================================================================
  logic        bwu_start;
  logic [1:0]  bwu_banks;
  logic [6:0]  bwu_slot;
  logic [1:0]  bwu_poison;
  logic [1:0]  bwu_ready;
  logic [1:0]  mig_done;
  mig_event_t  mig_done_info [2];
  logic        rmw_done;
  logic [6:0]  rmw_done_slot;
  logic        rmw_done_bad;

  pair_buf u_pair_buf (
    .clk           (mclk_root),
    .rst_n         (m_rst_n),
    .test_en       (scan_en),
    .bwu_start     (bwu_start),
    .bwu_banks     (bwu_banks),
    .bwu_slot      (bwu_slot),
    .bwu_poison    (bwu_poison),
    .bwu_ready     (bwu_ready),
    .enc_valid     (enc_in_valid),
    .enc_row       (enc_in_row),
    .enc_poison    (enc_in_poison),
    .enc_ready     (enc_in_ready),
    .bank_row      (bank_row),
    .mig_valid     (mig_valid),
    .mig_info      (mig_info),
    .mig_row_sel   (mig_row_sel),
    .mig_row       (mig_row),
    .mig_take      (mig_take),
    .mig_queued    (mig_queued),
    .mig_queued_fail (mig_queued_fail),
    .mig_done      (mig_done),
    .mig_done_info (mig_done_info),
    .park_valid    (park_valid),
    .park_bank     (park_bank),
    .park_slot     (park_slot),
    .park_row_sel  (park_row_sel),
    .park_row      (park_row),
    .park_take     (park_take),
    .rmw_valid     (rmw_part_valid),
    .rmw_bank      (!own_half),
    .rmw_slot      (ls_out_meta.slot),
    .rmw_bad       (ls_out_bad[!own_half]),
    .rmw_line      (ls_out_line[!own_half]),
    .rmw_done      (rmw_done),
    .rmw_done_slot (rmw_done_slot),
    .rmw_done_bad  (rmw_done_bad)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================
  logic [2:0]  wc_push;
  logic [7:0]  wc_mtag [3];
  logic [2:0]  wc_status;
  logic        seq_proto_err;
  logic [4:0]  seq_corr;
  logic [1:0]  seq_poison;
  logic [30:0] seq_poison_pair;

  seq u_seq (
    .clk              (mclk_root),
    .rst_n            (m_rst_n),
    .test_en          (scan_en),
    .cfg_mig_run      (cfg_mig_run),
    .cfg_mode         (cfg_mode),
    .cfg_pair_count   (cfg_pair_count),
    .cfg_cursor_wr    (cfg_cursor_wr),
    .cfg_cursor_value (cfg_cursor_value),
    .st_cursor        (st_cursor),
    .st_issue         (st_issue),
    .st_mig_busy      (st_mig_busy),
    .ev_mig_done      (ev_mig_done),
    .ev_poison        (seq_poison),
    .ev_poison_pair   (seq_poison_pair),
    .ev_proto_err     (seq_proto_err),
    .ev_corr          (seq_corr),
    .trk_free         (trk_free),
    .trk_room         (trk_room),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_pair         (req_pair),
    .req_half         (req_half),
    .req_mtag         (req_mtag),
    .line_wait        (line_wait),
    .line_direct      (line_direct),
    .line_direct_port (line_direct_port),
    .line_park        (line_park),
    .line_park_slot   (line_park_slot),
    .line_park_half   (line_park_half),
    .park_done        (park_done),
    .park_done_slot   (park_slot),
    .cmd_push         (cmd_push),
    .cmd_write        (cmd_write),
    .cmd_pair         (cmd_pair),
    .cmd_slot         (cmd_slot),
    .cmd_kind         (cmd_kind),
    .cmd_half         (cmd_half),
    .cmd_mtag         (cmd_mtag),
    .cmd_pop          (cmd_pop),
    .tag_pop          (tag_pop),
    .wd_push          (wd_push),
    .wd_source        (wd_source),
    .wd_pop           (wd_pop),
    .wr_done          (wr_done),
    .wr_done_slot     (wr_done_slot),
    .mig_fail         (mig_fail),
    .mig_fail_slot    (mig_fail_slot),
    .bwu_start        (bwu_start),
    .bwu_banks        (bwu_banks),
    .bwu_slot         (bwu_slot),
    .bwu_poison       (bwu_poison),
    .bwu_ready        (bwu_ready),
    .mig_done         (mig_done),
    .mig_done_info    (mig_done_info),
    .rmw_done         (rmw_done),
    .rmw_done_slot    (rmw_done_slot),
    .rmw_done_bad     (rmw_done_bad),
    .rmw_fail         (rmw_fail_valid),
    .rmw_fail_slot    (ls_out_meta.slot),
    .wc_push          (wc_push),
    .wc_mtag          (wc_mtag),
    .wc_status        (wc_status)
  );

  // ===========================================================================
  // Mesh return
  // ===========================================================================
  resp_mux u_resp_mux (
    .clk            (mclk_root),
    .rst_n          (m_rst_n),
    .link_en        (link_en),
    .test_en        (scan_en),
    .line_valid     (line_valid),
    .line_mtag      (line_mtag),
    .line_bad       (line_bad),
    .line_data      (line_data),
    .line_take      (line_take),
    .ls_valid       (ls_mesh_valid),
    .ls_mtag        (ls_out_meta.mtag),
    .ls_bad         (ls_out_bad[own_half] || ls_out_fail),
    .ls_line        (ls_out_line[own_half]),
    .wc_push        (wc_push),
    .wc_mtag        (wc_mtag),
    .wc_status      (wc_status),
    .ms_rd_valid    (ms_rd_valid),
    .ms_rd_tag      (ms_rd_tag),
    .ms_rd_status   (ms_rd_status),
    .ms_rd_data     (ms_rd_data),
    .ms_wc_valid    (ms_wc_valid),
    .ms_wc_tag      (ms_wc_tag),
    .ms_wc_status   (ms_wc_status),
    .ev_uncorr      (ev_uncorr),
    .ev_uncorr_tag  (ev_uncorr_tag)
  );

  // ===========================================================================
  // Events
  // ===========================================================================
  logic [3:0] ls_corr;

  assign ls_corr      = (ls_out_valid && !ls_out_fail) ? ls_out_corr : 4'd0;
  assign ev_proto_err = (|port_proto_err) || seq_proto_err;

  // Counter events are registered here, one cycle ahead of the counters,
  // because poison comes from the scheduler's grants late in the cycle.
  always_ff @(posedge mclk_root) begin
    if (!m_rst_n) begin
      ev_corr        <= '0;
      ev_poison      <= '0;
      ev_poison_pair <= '0;
    end else begin
      ev_corr   <= 6'(port_corr[0]) + 6'(port_corr[1]) + 6'(seq_corr) + 6'(ls_corr);
      ev_poison <= seq_poison;
      if (seq_poison != 2'd0) begin
        ev_poison_pair <= seq_poison_pair;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  encoder_in_step:   assert property (@(posedge mclk_root) disable iff (!m_rst_n)
                                      (wd_push[0] && wd_source[0] == WD_LS) == enc_out_valid);

endmodule
