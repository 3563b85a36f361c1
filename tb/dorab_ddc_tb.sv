// -----------------------------------------------------------------------------
// dorab_ddc_tb.sv    Self-checking top-level testbench of dorab_ddc
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module dorab_ddc_tb;

  import ddc_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  localparam realtime PCLK_HALF_NS = 5.0;
  localparam realtime TCLK_HALF_NS = 5.0;

  logic    mclk = 1'b0;
  logic    pclk = 1'b0;
  logic    tclk = 1'b0;
  logic    mrst_n = 1'b0;
  logic    prst_n = 1'b0;
  real     period_ns = 0.909;
  int      mclk_high_ps = 454;
  int      mclk_low_ps = 455;
  realtime mrst_min_ns = 20.0;
  realtime prst_min_ns = 20.0;
  string   test_name = "workload";

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    period_ps    = $rtoi(period_ns * 1000.0 + 0.5);
    mclk_high_ps = period_ps / 2;
    mclk_low_ps  = period_ps - mclk_high_ps;
    // Channel reset minimum: 16 mclk cycles and 2 pclk periods
    mrst_min_ns  = (16.0 * period_ns > 4.0 * PCLK_HALF_NS) ? 16.0 * period_ns : 4.0 * PCLK_HALF_NS;
    prst_min_ns  = 4.0 * PCLK_HALF_NS;
    forever begin
      #(mclk_low_ps * 1ps);
      mclk = 1'b1;
      #(mclk_high_ps * 1ps);
      mclk = 1'b0;
    end
  end

  // pclk starts out of phase so that the crossings see varying alignment
  initial begin
    #(1.37ns);
    forever begin
      #(PCLK_HALF_NS * 1ns);
      pclk = ~pclk;
    end
  end

  initial begin
    forever begin
      #(TCLK_HALF_NS * 1ns);
      tclk = ~tclk;
    end
  end

  always @(posedge mclk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Design and models
  // ===========================================================================
  logic         sc0_cmd_valid;
  logic         sc0_cmd_ready;
  logic         sc0_cmd_write;
  logic [30:0]  sc0_cmd_addr;
  logic [6:0]   sc0_cmd_tag;
  logic         sc0_wd_valid;
  logic         sc0_wd_ready;
  logic [319:0] sc0_wd_data;
  logic         sc0_rd_valid;
  logic         sc0_rd_ready;
  logic [6:0]   sc0_rd_tag;
  logic [319:0] sc0_rd_data;
  logic         sc1_cmd_valid;
  logic         sc1_cmd_ready;
  logic         sc1_cmd_write;
  logic [30:0]  sc1_cmd_addr;
  logic [6:0]   sc1_cmd_tag;
  logic         sc1_wd_valid;
  logic         sc1_wd_ready;
  logic [319:0] sc1_wd_data;
  logic         sc1_rd_valid;
  logic         sc1_rd_ready;
  logic [6:0]   sc1_rd_tag;
  logic [319:0] sc1_rd_data;
  logic         ms_req_valid;
  logic         ms_req_ready;
  logic         ms_req_write;
  logic [31:0]  ms_req_addr;
  logic [7:0]   ms_req_tag;
  logic         ms_wd_valid;
  logic         ms_wd_ready;
  logic [511:0] ms_wd_data;
  logic         ms_rd_valid;
  logic [7:0]   ms_rd_tag;
  logic         ms_rd_status;
  logic [511:0] ms_rd_data;
  logic         ms_wc_valid;
  logic [7:0]   ms_wc_tag;
  logic         ms_wc_status;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [23:0]  scan_out;

  dorab_ddc dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .tclk          (tclk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .sc0_cmd_valid (sc0_cmd_valid),
    .sc0_cmd_ready (sc0_cmd_ready),
    .sc0_cmd_write (sc0_cmd_write),
    .sc0_cmd_addr  (sc0_cmd_addr),
    .sc0_cmd_tag   (sc0_cmd_tag),
    .sc0_wd_valid  (sc0_wd_valid),
    .sc0_wd_ready  (sc0_wd_ready),
    .sc0_wd_data   (sc0_wd_data),
    .sc0_rd_valid  (sc0_rd_valid),
    .sc0_rd_ready  (sc0_rd_ready),
    .sc0_rd_tag    (sc0_rd_tag),
    .sc0_rd_data   (sc0_rd_data),
    .sc1_cmd_valid (sc1_cmd_valid),
    .sc1_cmd_ready (sc1_cmd_ready),
    .sc1_cmd_write (sc1_cmd_write),
    .sc1_cmd_addr  (sc1_cmd_addr),
    .sc1_cmd_tag   (sc1_cmd_tag),
    .sc1_wd_valid  (sc1_wd_valid),
    .sc1_wd_ready  (sc1_wd_ready),
    .sc1_wd_data   (sc1_wd_data),
    .sc1_rd_valid  (sc1_rd_valid),
    .sc1_rd_ready  (sc1_rd_ready),
    .sc1_rd_tag    (sc1_rd_tag),
    .sc1_rd_data   (sc1_rd_data),
    .ms_req_valid  (ms_req_valid),
    .ms_req_ready  (ms_req_ready),
    .ms_req_write  (ms_req_write),
    .ms_req_addr   (ms_req_addr),
    .ms_req_tag    (ms_req_tag),
    .ms_wd_valid   (ms_wd_valid),
    .ms_wd_ready   (ms_wd_ready),
    .ms_wd_data    (ms_wd_data),
    .ms_rd_valid   (ms_rd_valid),
    .ms_rd_tag     (ms_rd_tag),
    .ms_rd_status  (ms_rd_status),
    .ms_rd_data    (ms_rd_data),
    .ms_wc_valid   (ms_wc_valid),
    .ms_wc_tag     (ms_wc_tag),
    .ms_wc_status  (ms_wc_status),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  sc_ctrl_model #(.SUBCHANNEL(0)) u_sc0 (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .cmd_valid (sc0_cmd_valid),
    .cmd_ready (sc0_cmd_ready),
    .cmd_write (sc0_cmd_write),
    .cmd_addr  (sc0_cmd_addr),
    .cmd_tag   (sc0_cmd_tag),
    .wd_valid  (sc0_wd_valid),
    .wd_ready  (sc0_wd_ready),
    .wd_data   (sc0_wd_data),
    .rd_valid  (sc0_rd_valid),
    .rd_ready  (sc0_rd_ready),
    .rd_tag    (sc0_rd_tag),
    .rd_data   (sc0_rd_data)
  );

  sc_ctrl_model #(.SUBCHANNEL(1)) u_sc1 (
    .mclk      (mclk),
    .mrst_n    (mrst_n),
    .cmd_valid (sc1_cmd_valid),
    .cmd_ready (sc1_cmd_ready),
    .cmd_write (sc1_cmd_write),
    .cmd_addr  (sc1_cmd_addr),
    .cmd_tag   (sc1_cmd_tag),
    .wd_valid  (sc1_wd_valid),
    .wd_ready  (sc1_wd_ready),
    .wd_data   (sc1_wd_data),
    .rd_valid  (sc1_rd_valid),
    .rd_ready  (sc1_rd_ready),
    .rd_tag    (sc1_rd_tag),
    .rd_data   (sc1_rd_data)
  );

  mesh_stop_model u_mesh (
    .mclk         (mclk),
    .mrst_n       (mrst_n),
    .ms_req_valid (ms_req_valid),
    .ms_req_ready (ms_req_ready),
    .ms_req_write (ms_req_write),
    .ms_req_addr  (ms_req_addr),
    .ms_req_tag   (ms_req_tag),
    .ms_wd_valid  (ms_wd_valid),
    .ms_wd_ready  (ms_wd_ready),
    .ms_wd_data   (ms_wd_data),
    .ms_rd_valid  (ms_rd_valid),
    .ms_rd_tag    (ms_rd_tag),
    .ms_rd_status (ms_rd_status),
    .ms_rd_data   (ms_rd_data),
    .ms_wc_valid  (ms_wc_valid),
    .ms_wc_tag    (ms_wc_tag),
    .ms_wc_status (ms_wc_status)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .prst_n  (prst_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // ===========================================================================
  // Pipeline clock-gate checks
  // ===========================================================================
  // tb/run.sh binds pipeline_gate_check into the codec modules (gate_binds.sv)
  // and asks for it with +gate_checks. A run so asked fails unless every unit
  // was checked.
  task automatic gate_check_summary();
    if (!$test$plusargs("gate_checks")) begin
      note("clock-gate checks not in this build");
      return;
    end
    $display("GATES  %0d codec units, %0d edge checks, %0d loads of a last stage",
             gate_units, gate_checks, gate_loads);
    if (gate_units != GATE_UNITS)
      fail($sformatf("clock-gate checks bound into %0d codec units, expected %0d", gate_units, GATE_UNITS));
    if (gate_checks == 0 || gate_loads == 0)
      fail($sformatf("clock-gate checks made %0d checks over %0d loads", gate_checks, gate_loads));
  endtask

  // tb/run.sh also binds the discard and write-data checks (datapath_binds.sv)
  // and asks for them with +discard_checks and +write_data_checks.
  task automatic datapath_check_summary();
    if (!$test$plusargs("discard_checks")) begin
      note("discard checks not in this build");
    end else begin
      $display("DISCARD %0d slots reserved, %0d write-backs checked, %0d halves of discarded pairs written, %0d after the walk cleared their slot (%0d on the link, %0d in a line slot, %0d in the spare, %0d in the hold)",
               slots_reserved, writebacks_checked, discarded_halves, late_halves, late_at[AT_LINK], late_at[AT_SLOT],
               late_at[AT_SPARE], late_at[AT_HOLD]);
      if (discard_units != 1)
        fail($sformatf("discard check bound %0d times, expected once", discard_units));
    end
    if (!$test$plusargs("write_data_checks")) begin
      note("write-data checks not in this build");
    end else begin
      $display("WDATA  %0d port cycles checked, %0d direct writes beside a lockstep write-back's beats (%0d of a migration), %0d cycles of a direct write short of credits",
               write_data_cycles, direct_beside_writeback, direct_beside_migration, direct_short_cycles);
      if (write_data_units != 2 || write_data_cycles == 0)
        fail($sformatf("write-data checks bound into %0d ports with %0d cycles checked, expected 2 ports",
                       write_data_units, write_data_cycles));
    end
  endtask

  // ===========================================================================
  // Register access
  // ===========================================================================
  localparam int OKAY    = 0;
  localparam int SLVERR  = 1;
  localparam int ABORTED = 2;
  localparam int HUNG    = 3;

  function automatic string reg_name(input logic [11:0] address);
    /*verilator no_inline_task*/
    case (address)
      REG_ID:           return "ID";
      REG_CTRL:         return "CTRL";
      REG_MODE:         return "MODE";
      REG_FAIL_DEV:     return "FAIL_DEV";
      REG_CURSOR:       return "CURSOR";
      REG_PAIR_COUNT:   return "PAIR_COUNT";
      REG_ISSUE:        return "ISSUE";
      REG_STATUS:       return "STATUS";
      REG_IRQ_STATUS:   return "IRQ_STATUS";
      REG_IRQ_ENABLE:   return "IRQ_ENABLE";
      REG_ERR_PAIR:     return "ERR_PAIR";
      REG_ERR_TAG:      return "ERR_TAG";
      REG_CORR_COUNT:   return "CORR_COUNT";
      REG_UNCORR_COUNT: return "UNCORR_COUNT";
      REG_POISON_COUNT: return "POISON_COUNT";
      default:          return $sformatf("offset %03h", address);
    endcase
  endfunction

  function automatic string result_name(input int result);
    /*verilator no_inline_task*/
    case (result)
      OKAY:    return "OKAY";
      SLVERR:  return "PSLVERR";
      ABORTED: return "an abort";
      default: return "no response";
    endcase
  endfunction

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output int result);
    u_apb.access(write, address, wdata, rdata, result);
    if (result == HUNG)
      fail($sformatf("APB %s of %s hung", write ? "write" : "read", reg_name(address)));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    int          result;
    reg_access(1'b1, address, data, rdata, result);
    if (result == ABORTED)
      fail($sformatf("write of %s aborted", reg_name(address)));
    else if (result != HUNG && (result == SLVERR) != expect_error)
      fail($sformatf("write of %08h to %s ended with %s, expected %s", data, reg_name(address),
                     result_name(result), result_name(expect_error ? SLVERR : OKAY)));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int result;
    reg_access(1'b0, address, 32'd0, data, result);
    if (result == SLVERR || result == ABORTED)
      fail($sformatf("read of %s ended with %s", reg_name(address), result_name(result)));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", reg_name(address), data, value, mask));
  endtask

  task automatic reg_poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                          input int limit_us, input string what);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(address, data);
      if ((data & mask) == value)
        return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("%s: %s stayed %08h for %0d us", what, reg_name(address), data, limit_us));
        return;
      end
    end
  endtask

  // ===========================================================================
  // Firmware steps
  // ===========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge mclk);
  endtask

  task automatic enable_requests();
    enable_requested = 1'b1;
    west_quiet       = 1'b0;
    reg_write(REG_CTRL, 32'h1);
  endtask

  task automatic set_fail_dev(input int position);
    reg_write(REG_FAIL_DEV, 32'h8000_0000 | position);
    fail_valid    = 1'b1;
    fail_position = position;
  endtask

  task automatic start_migration(input longint unsigned count, input longint unsigned first_pair);
    reg_write(REG_PAIR_COUNT, 32'(count));
    pair_count = count;
    reg_write(REG_CURSOR, 32'(first_pair));
    next_migration_pair = first_pair;
    reg_write(REG_MODE, MODE_MIGRATE);
    mode_programmed  = MODE_MIGRATE;
    enable_requested = 1'b1;
    reg_write(REG_CTRL, 32'h3);
  endtask

  task automatic stop_migration();
    reg_write(REG_CTRL, 32'h1);
    reg_poll(REG_STATUS, 32'h3, 32'h2, 200, "stop and drain");
  endtask

  // Finish on MIG_DONE through apb_irq; stream requests to the pair at ISSUE if asked
  task automatic wait_migration_done(input int limit_us, input bit follow_issue = 1'b0);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_MIG_DONE);
    forever begin
      if (follow_issue) begin
        reg_read(REG_ISSUE, data);
        if (longint'(data) < pair_count)
          hot_pair = longint'(data);
      end else begin
        repeat (20) @(posedge pclk);
      end
      if (apb_irq)
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("migration not finished after %0d us (next write-back expected for pair %0d)", limit_us,
                       next_migration_pair));
        return;
      end
    end
    hot_pct = 0;
    mode_programmed = MODE_LOCKSTEP;
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_MIG_DONE, 32'h1 << IRQ_MIG_DONE);
    reg_expect(REG_MODE, MODE_LOCKSTEP);
    reg_expect(REG_CTRL, 32'h1, 32'h3);
    reg_expect(REG_CURSOR, 32'(pair_count));
    reg_expect(REG_ISSUE, 32'(pair_count));
    reg_expect(REG_STATUS, 32'h2, 32'h3);
    if (next_migration_pair != pair_count)
      fail($sformatf("migration finished after write-backs up to pair %0d of %0d", next_migration_pair, pair_count));
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_MIG_DONE);
    repeat (6) @(posedge pclk);
    if (apb_irq)
      fail("apb_irq still high after MIG_DONE was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic wait_cursor(input longint unsigned pair, input int limit_us);
    reg_poll(REG_CURSOR, 32'hFFFF_FFFF, 32'(pair), limit_us, "migration progress");
  endtask

  // Wait until CURSOR has passed a pair
  task automatic wait_cursor_past(input longint unsigned pair, input int limit_us);
    logic [31:0] data;
    realtime     start;
    start = $realtime;
    forever begin
      reg_read(REG_CURSOR, data);
      if (longint'(data) >= pair)
        return;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("CURSOR stayed at %0d, below %0d, for %0d us", data, pair, limit_us));
        return;
      end
    end
  endtask

  // Traffic stops and every request completes
  task automatic drain(input int limit = 40000);
    traffic_on = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < limit; i++) begin
      @(posedge mclk);
      if (request_queue.size() == 0 && outstanding == 0 && !u_mesh.presenting)
        return;
    end
    fail($sformatf("traffic did not drain: %0d requests queued, %0d outstanding", request_queue.size(), outstanding));
  endtask

  task automatic read_line(input longint unsigned address);
    push_request(1'b0, address, '0);
    drain();
  endtask

  task automatic write_line(input longint unsigned address, input line_t data);
    push_request(1'b1, address, data);
    drain();
  endtask

  task automatic expect_line_bad(input longint unsigned address, input bit bad);
    push_directed_read(address, bad, line_expect(address));
    drain();
  endtask

  task automatic stalls(input bit on);
    cmd_ready_pct   = on ? '{70, 80} : '{100, 100};
    wd_ready_pct    = on ? '{75, 65} : '{100, 100};
    rd_gap_pct      = on ? '{15, 20} : '{0, 0};
    latency_jitter  = on ? '{24, 16} : '{0, 0};
    read_latency    = '{62, 62};
    traffic_gap_pct = on ? 15 : 0;
    wd_gap_pct      = on ? 20 : 0;
  endtask

  task automatic traffic(input longint unsigned base, input longint unsigned lines, input int write_pct);
    traffic_base       = base;
    traffic_lines      = lines;
    traffic_write_pct  = write_pct;
    traffic_sequential = 0;
    traffic_on         = 1'b1;
  endtask

  // A two-symbol error in one codeword that single-error decoding detects
  function automatic burst_t double_error(input int first_device, input int second_device);
    burst_t     mask;
    cw10_t      cw;
    old_result_t result;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 1000; attempt++) begin
      mask = '0;
      cw   = '0;
      cw[8*first_device +: 8]  = 8'($urandom_range(255, 1));
      cw[8*second_device +: 8] = 8'($urandom_range(255, 1));
      mask   = burst_put(mask, $urandom_range(7), cw);
      result = old_decode(mask, 1'b0, 0);
      if (result.bad)
        return mask;
    end
    return mask;
  endfunction

  function automatic burst_t single_error(input int device);
    /*verilator no_inline_task*/
    burst_t mask;
    cw10_t  cw;
    mask = '0;
    cw   = '0;
    cw[8*device +: 8] = 8'($urandom_range(255, 1));
    return burst_put(mask, $urandom_range(7), cw);
  endfunction

  // Error on the two check devices that gives the syndromes S0 and S1
  function automatic cw10_t syndrome_error(input logic [7:0] s0, input logic [7:0] s1);
    cw10_t      cw;
    logic [7:0] check9;
    cw     = '0;
    check9 = gf_div(s1 ^ gf_mul(s0, alpha(8)), alpha(8) ^ alpha(9));
    cw[79:72] = check9;
    cw[71:64] = s0 ^ check9;
    return cw;
  endfunction

  // ===========================================================================
  // Channel and APB resets
  // ===========================================================================
  realtime mrst_fall = 0.0;
  realtime mrst_rise = 0.0;

  // A reset pin never moves within 40 ps of a rising clock edge, where the
  // zero-delay simulation would race instead of resolving like a synchronizer
  realtime last_mclk_rise = 0.0;
  realtime last_pclk_rise = 0.0;

  always @(posedge mclk)
    last_mclk_rise = $realtime;

  always @(posedge pclk)
    last_pclk_rise = $realtime;

  task automatic away_from_edges();
    realtime mclk_ns;
    realtime margin;
    mclk_ns = (mclk_high_ps + mclk_low_ps) / 1000.0;
    margin  = 0.04;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 8; attempt++) begin
      if ($realtime - last_mclk_rise > margin && last_mclk_rise + mclk_ns - $realtime > margin &&
          $realtime - last_pclk_rise > margin && last_pclk_rise + 2.0 * PCLK_HALF_NS - $realtime > margin)
        return;
      #(60ps);
    end
  endtask

  // Assert a reset between clock edges; the bench state of the channel goes with it
  task automatic pulse_resets(input bit channel, input bit apb, input realtime length_ns);
    away_from_edges();
    if (channel) begin
      channel_reset();
      west_quiet = 1'b1;
      mrst_fall  = $realtime;
      mrst_n     = 1'b0;
    end
    if (apb)
      prst_n = 1'b0;
    #(length_ns * 1ns);
    away_from_edges();
    if (channel) begin
      mrst_n    = 1'b1;
      mrst_rise = $realtime;
    end
    if (apb)
      prst_n = 1'b1;
  endtask

  // Both resets at their own minimum lengths, prst_n falling offset_ns after
  // mrst_n, or before it when the offset is negative
  task automatic pulse_overlap(input realtime offset_ns);
    fork
      begin
        if (offset_ns < 0.0)
          #(-offset_ns * 1ns);
        pulse_resets(1'b1, 1'b0, mrst_min_ns);
      end
      begin
        if (offset_ns > 0.0)
          #(offset_ns * 1ns);
        pulse_resets(1'b0, 1'b1, prst_min_ns);
      end
    join
  endtask

  // First register access after a channel reset, from the first pclk cycle
  // after the release. It may end with PSLVERR while the APB side still sees
  // the reset, but one called 5 pclk cycles or more after the later release
  // of the two resets has its setup phase later still and must end OKAY.
  task automatic first_access_after_channel_reset(input bit reset_values = 1'b1);
    logic [31:0] data;
    int          result;
    realtime     release_ns;
    realtime     called;
    /*verilator unroll_disable*/
    for (int attempt = 0; attempt < 12; attempt++) begin
      release_ns = (u_apb.prst_rise > mrst_rise) ? u_apb.prst_rise : mrst_rise;
      called     = $realtime;
      reg_access(1'b0, REG_CTRL, 32'd0, data, result);
      if (result == OKAY) begin
        if (data != 32'd0)
          fail($sformatf("CTRL reads %08h in the first access after a channel reset", data));
        break;
      end
      if (called - release_ns >= 10.0 * PCLK_HALF_NS) begin
        fail($sformatf("register read begun %0.1f ns after the resets ended with %s", called - release_ns,
                       result_name(result)));
        break;
      end
      if (attempt == 11)
        fail("register access still refused 12 accesses after the channel reset ended");
    end
    if (!reset_values)
      return;
    reg_expect(REG_MODE, MODE_NORMAL);
    reg_expect(REG_CURSOR, 32'd0);
    reg_expect(REG_ISSUE, 32'd0);
    reg_expect(REG_FAIL_DEV, 32'd0);
    reg_expect(REG_IRQ_STATUS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_STATUS, 32'h2);
  endtask

  // Writes that firmware may not make while the migration runs
  task automatic refused_writes();
    logic [31:0] previous [0:3];
    logic [11:0] guarded [0:3];
    guarded = '{REG_MODE, REG_FAIL_DEV, REG_CURSOR, REG_PAIR_COUNT};
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      reg_read(guarded[i], previous[i]);
    reg_write(REG_MODE, MODE_NORMAL, 1'b1);
    reg_write(REG_FAIL_DEV, 32'h8000_0001, 1'b1);
    reg_write(REG_CURSOR, 32'd5, 1'b1);
    reg_write(REG_PAIR_COUNT, 32'd3, 1'b1);
    reg_expect(REG_MODE, previous[0]);
    reg_expect(REG_FAIL_DEV, previous[1]);
    reg_expect(REG_PAIR_COUNT, previous[3]);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================
  // ---------------------------------------------------------------------------
  // Reference codec self-check
  // ---------------------------------------------------------------------------
  task automatic check_reference_codec();
    line_t       line0;
    line_t       line1;
    burst_t      burst0;
    burst_t      burst1;
    old_result_t old_result;
    ls_result_t  ls_result;

    line0  = random_line();
    line1  = random_line();
    burst0 = old_encode(line0);
    if (!old_valid(burst0) || burst_line(burst0) != line0)
      fail("bench RS(10,8) encoder gives an invalid burst");
    old_result = old_decode(burst0 ^ single_error($urandom_range(9)), 1'b0, 0);
    if (old_result.bad || old_result.line != line0)
      fail("bench RS(10,8) decoder misses a single error");
    old_result = old_decode(burst0 ^ single_error(3) ^ single_error(3), 1'b1, 3);
    if (old_result.bad || old_result.line != line0)
      fail("bench RS(10,8) decoder misses an erasure");
    ls_encode(line0, line1, 2'b00, burst0, burst1);
    if (ls_state(burst0, burst1) != 0)
      fail("bench RS(20,16) encoder gives an invalid pair");
    ls_result = ls_decode(burst0 ^ single_error(4), burst1 ^ single_error(6), 4);
    if (ls_result.bad != 2'b00 || ls_result.line0 != line0 || ls_result.line1 != line1)
      fail("bench RS(20,16) decoder misses an erasure plus one error");
    /*verilator unroll_disable*/
    for (int poison = 1; poison < 4; poison++) begin
      ls_encode(line0, line1, 2'(poison), burst0, burst1);
      if (ls_state(burst0, burst1) != poison)
        fail($sformatf("bench poison pattern %0d not recognised", poison));
      ls_result = ls_decode(burst0, burst1 ^ single_error(2), 12);
      if (ls_result.bad != 2'(poison))
        fail($sformatf("bench decoder reads poison %0d as %0d", poison, ls_result.bad));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Directed write sequences
  // ---------------------------------------------------------------------------
  // Back-to-back writes to both halves of one pair and to a third pair, then reads
  task automatic r4_writes(input longint unsigned first_pair, input longint unsigned third_pair);
    push_request(1'b1, 2 * first_pair, random_line());
    push_request(1'b1, 2 * first_pair + 1, random_line());
    push_request(1'b1, 2 * third_pair, random_line());
    push_request(1'b0, 2 * first_pair, '0);
    push_request(1'b0, 2 * first_pair + 1, '0);
    push_request(1'b0, 2 * third_pair, '0);
  endtask

  // Random chain of requests to the lines of one pair and a neighbour
  task automatic pair_chain(input longint unsigned pair, input longint unsigned other_pair, input int length);
    longint unsigned address;
    /*verilator unroll_disable*/
    for (int i = 0; i < length; i++) begin
      case ($urandom_range(4))
        0, 1:    address = 2 * pair;
        2, 3:    address = 2 * pair + 1;
        default: address = 2 * other_pair + $urandom_range(1);
      endcase
      if ($urandom_range(1))
        push_request(1'b1, address, random_line());
      else
        push_request(1'b0, address, '0);
    end
  endtask

  // Wait for a handshake that will complete at the next edge
  task automatic wait_handshake(input int kind);
    /*verilator unroll_disable*/
    for (int i = 0; i < 20000; i++) begin
      @(posedge mclk);
      #(0.1ns);
      case (kind)
        0:       if (ms_req_valid && ms_req_ready) return;
        1:       if (sc0_cmd_valid && sc0_cmd_ready) return;
        2:       if (sc1_rd_valid && sc1_rd_ready) return;
        3:       if (ms_rd_valid) return;
        4:       if (ms_wd_valid && ms_wd_ready) return;
        default: if (sc0_wd_valid && sc0_wd_ready) return;
      endcase
    end
    fail($sformatf("handshake of kind %0d never seen before the reset", kind));
  endtask

  // ===========================================================================
  // workload: sustained traffic, throughput and latency figures
  // ===========================================================================
  task automatic measure_rate(input int warmup, input int window, output real lines_per_cycle);
    int unsigned     start_reads;
    longint unsigned start_cycle;
    start_reads = reads_done;
    while (reads_done < start_reads + warmup)
      @(posedge mclk);
    start_reads = reads_done;
    start_cycle = last_read_cycle;
    while (reads_done < start_reads + window)
      @(posedge mclk);
    lines_per_cycle = real'(reads_done - start_reads) / real'(last_read_cycle - start_cycle);
  endtask

  task automatic run_workload();
    int  old_latency;
    int  lockstep_latency;
    real old_rate;
    real lockstep_rate;

    enable_requests();
    stalls(1'b0);

    // Old-format latency without contention, both ports
    old_latency = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      read_line(64'd101 + i);
      if (read_latency_old > old_latency)
        old_latency = read_latency_old;
    end

    // Old-format reads on both ports at the full rate
    traffic_base       = 0;
    traffic_lines      = 1024;
    traffic_sequential = 1;
    traffic_next       = 0;
    traffic_on         = 1'b1;
    measure_rate(300, 2000, old_rate);
    drain();

    // Mixed traffic, then migration under traffic with a failed device
    traffic(0, 1024, 30);
    wait_cycles(1500);
    set_fail_dev(13);
    garbage_device[1] = 3;
    start_migration(512, 0);
    wait_migration_done(400);
    drain();

    // Lockstep latency without contention
    lockstep_latency = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      read_line(64'd301 + 2 * i + (i % 2));
      if (read_latency_lockstep > lockstep_latency)
        lockstep_latency = read_latency_lockstep;
    end

    // Lockstep reads back to back
    traffic_base       = 0;
    traffic_lines      = 1024;
    traffic_sequential = 1;
    traffic_next       = 0;
    traffic_on         = 1'b1;
    measure_rate(100, 600, lockstep_rate);
    drain();

    // Lockstep mixed traffic with read-modify-writes
    traffic(0, 1024, 30);
    wait_cycles(1500);
    drain();

    $display("FIGURE old_read_lines_per_cycle %0.3f", old_rate);
    $display("FIGURE lockstep_cycles_per_codeword %0.3f", 1.0 / lockstep_rate);
    $display("FIGURE old_read_latency %0d", old_latency);
    $display("FIGURE lockstep_read_latency %0d", lockstep_latency);
    if (old_rate < 1.0)
      note($sformatf("old-format reads return %0.3f lines per cycle, the specification's goal is 1.0", old_rate));
    if (1.0 / lockstep_rate > 4.0)
      note($sformatf("lockstep reads take %0.3f cycles each, the specification's limit is 4", 1.0 / lockstep_rate));
    if (old_latency > 6)
      note($sformatf("old-format read latency %0d cycles, the specification's limit is 6", old_latency));
    if (lockstep_latency > 14)
      note($sformatf("lockstep read latency %0d cycles, the specification's limit is 14", lockstep_latency));
  endtask

  // ===========================================================================
  // traffic: old format with stalls, error injection, registers
  // ===========================================================================
  task automatic run_traffic();
    logic [31:0]     data;
    longint unsigned damaged [$];
    longint unsigned address;
    int              position;

    // Reset values and the unused map
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_MODE, MODE_NORMAL);
    reg_expect(REG_FAIL_DEV, 32'd0);
    reg_expect(REG_CURSOR, 32'd0);
    reg_expect(REG_ISSUE, 32'd0);
    reg_expect(REG_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'd0);
    reg_expect(REG_IRQ_ENABLE, 32'd0);
    reg_expect(REG_CORR_COUNT, 32'd0);
    reg_expect(REG_UNCORR_COUNT, 32'd0);
    reg_expect(REG_POISON_COUNT, 32'd0);
    reg_expect(REG_ERR_TAG, 32'd0);
    reg_expect(12'hFFC, 32'd0);
    reg_write(REG_ERR_TAG, 32'hFFFF_FFFF);
    reg_write(12'h400, 32'hFFFF_FFFF);
    reg_expect(REG_ERR_TAG, 32'd0);
    reg_expect(12'h400, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'h1F);
    reg_expect(REG_IRQ_ENABLE, 32'h1F, 32'h1F);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // A request waits for CTRL.ENABLE
    push_request(1'b0, 64'd12, '0);
    wait_cycles(300);
    if (outstanding != 0)
      fail("request accepted while CTRL.ENABLE is 0");

    // Refused configuration
    reg_write(REG_MODE, 32'd3, 1'b1);
    reg_write(REG_MODE, MODE_MIGRATE, 1'b1);
    reg_write(REG_MODE, MODE_LOCKSTEP, 1'b1);
    reg_write(REG_FAIL_DEV, 32'h8000_0014, 1'b1);
    reg_write(REG_FAIL_DEV, 32'h8000_001F, 1'b1);
    reg_write(REG_CTRL, 32'h2, 1'b1);
    reg_expect(REG_CTRL, 32'd0);
    reg_expect(REG_MODE, MODE_NORMAL);
    reg_expect(REG_FAIL_DEV, 32'd0);
    reg_write(REG_PAIR_COUNT, 32'hA5C3_0F96);
    reg_expect(REG_PAIR_COUNT, 32'hA5C3_0F96);
    enable_requests();
    drain();

    // Clean traffic with stalls everywhere
    stalls(1'b1);
    traffic(0, 512, 30);
    wait_cycles(2500);
    drain();
    reg_expect(REG_CORR_COUNT, 32'd0);
    reg_expect(REG_UNCORR_COUNT, 32'd0);
    reg_expect(REG_IRQ_STATUS, 32'd0);

    // Single-symbol errors on both subchannels. DEV names a device of
    // subchannel 1, but without VALID neither decoder may treat it as erased.
    position = 10 + $urandom_range(9);
    reg_write(REG_FAIL_DEV, 32'(position));
    reg_expect(REG_FAIL_DEV, 32'(position));
    transient_pct = '{25, 25};
    traffic(0, 512, 30);
    wait_cycles(2000);
    drain();
    transient_pct = '{0, 0};
    reg_read(REG_CORR_COUNT, data);
    if (data == 32'd0)
      fail("CORR_COUNT did not count corrected codewords");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CORR, 32'h1F);
    reg_expect(REG_UNCORR_COUNT, 32'd0);
    reg_write(REG_CORR_COUNT, 32'd0);
    reg_expect(REG_CORR_COUNT, 32'd0);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_CORR);
    reg_expect(REG_IRQ_STATUS, 32'd0);

    // Failed device before FAIL_DEV is known, uncorrectable and stuck lines on subchannel 1
    garbage_device[0] = 5;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      address = 2 * longint'($urandom_range(255)) + 1;
      fault_xor[address] = double_error($urandom_range(4), 5 + $urandom_range(4));
      damaged.push_back(address);
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      address = 2 * longint'($urandom_range(255)) + 1;
      if (!fault_xor.exists(address))
        fault_stuck[address] = 10'h200;
    end
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_UNCORR);
    traffic(0, 512, 30);
    wait_cycles(2500);
    drain();
    /*verilator unroll_disable*/
    foreach (damaged[i])
      expect_line_bad(damaged[i], 1'b1);
    reg_expect(REG_UNCORR_COUNT, reads_bad);
    reg_expect(REG_ERR_PAIR, 32'd0);
    reg_expect(REG_ERR_TAG, 32'(last_bad_tag));
    repeat (6) @(posedge pclk);
    if (!apb_irq)
      fail("apb_irq low with UNCORR pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h1F);
    repeat (6) @(posedge pclk);
    if (apb_irq)
      fail("apb_irq high after IRQ_STATUS was cleared");
    reg_expect(REG_IRQ_STATUS, 32'd0, 32'h1 << IRQ_UNCORR);
    reg_write(REG_UNCORR_COUNT, 32'd0);
    reg_expect(REG_UNCORR_COUNT, 32'd0);
    reg_write(REG_IRQ_ENABLE, 32'h0);

    // Clearing CTRL.ENABLE stops new requests; those accepted complete
    traffic(0, 512, 30);
    wait_cycles(400);
    reg_write(REG_CTRL, 32'h0);
    enable_requested = 1'b0;
    wait_cycles(300);
    traffic_on = 1'b0;
    wait_cycles(1500);
    if (outstanding != 0)
      fail($sformatf("%0d requests still outstanding with CTRL.ENABLE 0", outstanding));
    enable_requests();
    drain();
    garbage_device[0] = -1;
    fault_xor.delete();
    fault_stuck.delete();
  endtask

  // ===========================================================================
  // migrate: start, stop, resume and finish under traffic, poison
  // ===========================================================================
  task automatic run_migrate();
    logic [31:0]     data;
    longint unsigned pairs;
    longint unsigned cursor_now;
    longint unsigned damaged_pairs [5];

    pairs         = 512;
    damaged_pairs = '{20, 30, 31, 40, 41};
    enable_requests();
    stalls(1'b1);

    // Device 4 of subchannel 0 fails and single-error decoding covers it
    garbage_device[0] = 4;
    transient_pct     = '{0, 10};
    traffic(0, 2 * pairs, 25);
    wait_cycles(800);
    drain();
    set_fail_dev(4);

    // Damage that the migration finds, on pairs that random traffic leaves alone
    /*verilator unroll_disable*/
    foreach (damaged_pairs[i])
      traffic_excluded[damaged_pairs[i]] = 1'b1;
    fault_xor[40]   = single_error(7);
    fault_xor[60]   = single_error(2);
    fault_xor[62]   = single_error(9);
    fault_xor[63]   = double_error(1, 6);
    fault_stuck[80] = 10'h100;
    fault_stuck[83] = 10'h200;
    traffic(0, 2 * pairs, 25);
    hot_pct = 20;
    start_migration(pairs, 0);

    // Guarded registers while it runs
    wait_cursor_past(60, 200);
    refused_writes();

    // Writes to both halves of a pair and a third pair around the cursor
    reg_read(REG_CURSOR, data);
    cursor_now      = longint'(data);
    if (cursor_now + 160 > pairs)
      fail($sformatf("CURSOR at %0d of %0d pairs before the stop, too close to the end for this run", cursor_now, pairs));
    traffic_gap_pct = 0;
    r4_writes(cursor_now - 2, cursor_now + 1);
    r4_writes(cursor_now + 2, cursor_now + 30);
    r4_writes(cursor_now + 70, cursor_now - 5);
    wait_cycles(400);
    traffic_gap_pct = 15;

    // Stop and drain, traffic in both formats, resume
    stop_migration();
    reg_read(REG_CURSOR, data);
    reg_expect(REG_ISSUE, data);
    if (next_migration_pair != longint'(data))
      fail($sformatf("CURSOR %0d after the drain, write-backs reached pair %0d", data, next_migration_pair));
    reg_write(REG_PAIR_COUNT, 32'(pairs));
    wait_cycles(800);
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(400, 1'b1);
    drain();
    reg_expect(REG_POISON_COUNT, poisoned_halves);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_POISON, 32'h1 << IRQ_POISON);
    reg_expect(REG_ERR_PAIR, 32'd40);

    // Second review case 2: failed device and a stuck check device
    expect_line_bad(80, 1'b1);
    expect_line_bad(40, 1'b1);
    expect_line_bad(83, 1'b0);

    // First review case: the damage is gone, the poison stays until rewritten
    fault_xor.delete(60);
    fault_xor.delete(62);
    fault_xor.delete(63);
    expect_line_bad(60, 1'b1);
    expect_line_bad(61, 1'b0);
    write_line(61, random_line());
    reg_expect(REG_ERR_PAIR, 32'd30);
    expect_line_bad(61, 1'b0);
    expect_line_bad(60, 1'b1);
    write_line(60, random_line());
    expect_line_bad(60, 1'b0);
    expect_line_bad(61, 1'b0);
    expect_line_bad(62, 1'b1);
    expect_line_bad(63, 1'b1);
    write_line(62, random_line());
    reg_expect(REG_ERR_PAIR, 32'd31);
    expect_line_bad(62, 1'b0);
    expect_line_bad(63, 1'b1);
    reg_expect(REG_POISON_COUNT, poisoned_halves);

    // Lockstep traffic with read-modify-writes
    traffic_excluded.delete();
    traffic(0, 2 * pairs, 35);
    wait_cycles(2500);
    drain();
    reg_expect(REG_POISON_COUNT, poisoned_halves);
    reg_write(REG_POISON_COUNT, 32'h1234_5678);
    reg_expect(REG_POISON_COUNT, 32'd0);
    fault_xor.delete();
    fault_stuck.delete();
  endtask

  // ===========================================================================
  // lockstep: skewed halves, writes across formats, lockstep errors
  // ===========================================================================
  task automatic run_lockstep();
    logic [31:0]     data;
    longint unsigned pairs;
    longint unsigned cursor_now;
    longint unsigned lockstep_line;
    longint unsigned old_line;
    longint unsigned address;

    pairs = 1024;
    enable_requests();
    stalls(1'b1);
    set_fail_dev(17);
    garbage_device[1] = 7;
    traffic(0, 2 * pairs, 30);
    start_migration(pairs, 0);
    wait_cursor_past(200, 200);
    stop_migration();
    drain();
    reg_read(REG_CURSOR, data);
    cursor_now = longint'(data);

    // Old-format reads on subchannel 1 behind a lockstep half whose partner is late
    stalls(1'b0);
    read_latency = '{140, 62};
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      lockstep_line = 2 * longint'($urandom_range(int'(cursor_now) - 1)) + (i % 2);
      push_request(1'b0, lockstep_line, '0);
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++)
        push_request(1'b0, 2 * (cursor_now + 4 + 4 * i + j) + 1, '0);
      drain();
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) begin
        old_line = 2 * (cursor_now + 4 + 4 * i + j) + 1;
        if (read_done_cycle[old_line] >= read_done_cycle[lockstep_line])
          fail($sformatf("old-format read of line %0d waited for the lockstep read of line %0d (cycle %0d, %0d)",
                         old_line, lockstep_line, read_done_cycle[old_line], read_done_cycle[lockstep_line]));
      end
    end
    read_latency = '{62, 62};

    // Both halves of a pair and a third pair, lockstep and old format
    stalls(1'b1);
    traffic_gap_pct = 0;
    if (cursor_now < 2 || cursor_now + 64 > pairs)
      fail($sformatf("migration stopped at pair %0d, outside the range this run needs", cursor_now));
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      r4_writes($urandom_range(int'(cursor_now) - 1), $urandom_range(int'(cursor_now) - 1));
      r4_writes($urandom_range(int'(cursor_now) - 1), cursor_now + $urandom_range(int'(pairs - cursor_now) - 1));
      r4_writes(cursor_now + $urandom_range(int'(pairs - cursor_now) - 1), $urandom_range(int'(cursor_now) - 1));
      drain();
    end
    traffic_gap_pct = 15;

    // Erasure plus one error corrects, erasure plus two does not
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      address = 2 * longint'($urandom_range(int'(cursor_now) - 1));
      fault_xor[address] = single_error($urandom_range(9));
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      address = 2 * longint'($urandom_range(int'(cursor_now) - 1));
      fault_xor[address] = double_error($urandom_range(4), 5 + $urandom_range(4));
      expect_line_bad(address, 1'b1);
      expect_line_bad(address + 1, 1'b1);
    end
    traffic(0, 2 * cursor_now, 30);
    wait_cycles(2000);
    drain();
    fault_xor.delete();

    // Finish
    traffic(0, 2 * pairs, 30);
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(400);
    traffic(0, 2 * pairs, 40);
    wait_cycles(1500);
    drain();
  endtask

  // ===========================================================================
  // tag: wrong tags from a controller
  // ===========================================================================
  // Resume the migration with a wrong tag armed on both links, each after
  // passing over skip migration bursts. CURSOR and ISSUE must end at the
  // lowest failed pair, with every pair below it written back. Traffic is
  // drained first, so that the links return the migration bursts on time.
  // Requests to the next three pairs arrive once the engine reads them, so
  // they are LOCKED when the discard releases them to the old format.
  task automatic resume_with_tag_errors(input longint unsigned first_pair, input int skip [0:1],
                                        input int sc1_latency, input string what);
    drain();
    stalls(1'b0);
    read_latency     = '{62, sc1_latency};
    tag_error_skip   = skip;
    tag_error_arm    = '{2, 2};
    tag_error_lowest = 64'hFFFF_FFFF_FFFF_FFFF;
    migration_read_cycle.delete();
    fork
      reg_write(REG_CTRL, 32'h3);
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 2000 && !migration_read_cycle.exists(first_pair + 3); i++)
          @(posedge mclk);
        /*verilator unroll_disable*/
        for (int k = 1; k <= 3; k++) begin
          push_request(1'b1, 2 * (first_pair + k), random_line());
          push_request(1'b0, 2 * (first_pair + k) + 1, '0);
        end
      end
    join
    reg_poll(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR, 32'h1 << IRQ_PROTO_ERR, 200, {"PROTO_ERR after a ", what});
    reg_expect(REG_CTRL, 32'h1, 32'h3);
    reg_poll(REG_STATUS, 32'h3, 32'h2, 200, {"drain after a ", what});
    if (tag_error_arm[0] != 0 || tag_error_arm[1] != 0)
      fail($sformatf("%s: a wrong tag was armed but never sent (%0d, %0d)", what, tag_error_arm[0], tag_error_arm[1]));
    reg_expect(REG_CURSOR, 32'(tag_error_lowest));
    reg_expect(REG_ISSUE, 32'(tag_error_lowest));
    if (next_migration_pair != tag_error_lowest)
      fail($sformatf("%s: write-backs reached pair %0d, the lowest failed read was of pair %0d", what,
                     next_migration_pair, tag_error_lowest));
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR);
  endtask

  // Halves of discarded pairs that come back after the discard walk, while
  // read-modify-writes below CURSOR keep the banks busy. Both links return
  // at the 62-cycle round trip, so that halves of both ports meet at the
  // banks and wait in the ports' line slots, spares and holds. Every sc1 half
  // of a discarded pair is then written, and the re-run's write-backs must
  // carry those lines, not a half left in a slot from before the discard.
  task automatic late_halves_of_discarded_pairs(input longint unsigned first_pair, input longint unsigned pairs);
    longint unsigned lowest;
    longint unsigned pair;
    int              late;
    int unsigned     late_before;
    int unsigned     at_before [0:3];
    drain();
    stalls(1'b0);
    late_before      = late_halves;
    at_before        = late_at;
    read_latency     = '{62, 62};
    tag_error_skip   = '{4, 0};
    tag_error_arm    = '{2, 0};
    tag_error_lowest = 64'hFFFF_FFFF_FFFF_FFFF;
    fork
      reg_write(REG_CTRL, 32'h3);
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 3000 && tag_error_arm[0] != 0; i++) begin
          @(posedge mclk);
          if (request_queue.size() < 2 && first_pair > 2) begin
            pair = $urandom_range(int'(first_pair) - 1);
            push_request(1'b1, 2 * pair + $urandom_range(1), random_line());
          end
        end
        /*verilator unroll_disable*/
        for (int i = 0; i < 200; i++) begin
          @(posedge mclk);
          if (request_queue.size() < 2 && first_pair > 2) begin
            pair = $urandom_range(int'(first_pair) - 1);
            push_request(1'b1, 2 * pair + 1, random_line());
          end
        end
      end
    join
    reg_poll(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR, 32'h1 << IRQ_PROTO_ERR, 200, "PROTO_ERR with late sc1 halves");
    reg_poll(REG_STATUS, 32'h3, 32'h2, 200, "drain with late sc1 halves");
    drain();
    lowest = tag_error_lowest;
    reg_expect(REG_CURSOR, 32'(lowest));
    late = 0;
    /*verilator unroll_disable*/
    for (longint unsigned k = 0; k < 16; k++)
      if (last_beat_cycle.exists(2 * (lowest + k) + 1) && last_beat_cycle[2 * (lowest + k) + 1] > tag_error_cycle + 3)
        late++;
    note($sformatf("sc0 tag error on pair %0d, %0d sc1 halves of discarded pairs returned over 3 cycles after the wrong tag",
                   lowest, late));

    // The discard check sees where each half was when the walk cleared its slot
    if ($test$plusargs("discard_checks")) begin
      note($sformatf("%0d halves of discarded pairs reached the bank after the walk cleared their slot, from the link %0d, a line slot %0d, the spare %0d, the hold %0d",
                     late_halves - late_before, late_at[AT_LINK] - at_before[AT_LINK],
                     late_at[AT_SLOT] - at_before[AT_SLOT], late_at[AT_SPARE] - at_before[AT_SPARE],
                     late_at[AT_HOLD] - at_before[AT_HOLD]));
      if (late_halves == late_before)
        fail("no half of a discarded pair reached the bank after the discard walk cleared its slot");
      if (late_in_port() == at_before[AT_SLOT] + at_before[AT_SPARE] + at_before[AT_HOLD])
        fail("no half of a discarded pair was in a line slot, the spare or the hold when the walk cleared its slot");
    end

    // New sc1 halves of the discarded pairs, then the re-run
    /*verilator unroll_disable*/
    for (longint unsigned k = 0; k < 12 && lowest + k < pairs; k++)
      push_request(1'b1, 2 * (lowest + k) + 1, random_line());
    drain();
    read_latency = '{62, 62};
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR);
    reg_write(REG_CTRL, 32'h3);
    wait_cursor_past(lowest + 12 < pairs ? lowest + 12 : pairs, 200);
    stop_migration();
    /*verilator unroll_disable*/
    for (longint unsigned k = 0; k < 12 && lowest + k < pairs; k++) begin
      read_line(2 * (lowest + k));
      read_line(2 * (lowest + k) + 1);
    end
  endtask

  task automatic run_tag();
    logic [31:0]     data;
    int unsigned     tolerated_before;
    longint unsigned pairs;
    longint unsigned resume_pair;

    pairs = 192;
    enable_requests();
    stalls(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_PROTO_ERR);

    // Old-format read
    tolerated_before = tolerated;
    tolerance_until = cycle + 3000;
    tag_error_arm[0] = 1;
    read_line(20);
    tolerance_until = 0;
    if (tolerated != tolerated_before + 1)
      fail($sformatf("wrong tag on an old-format read: %0d reads failed, expected 1", tolerated - tolerated_before));
    repeat (6) @(posedge pclk);
    if (!apb_irq)
      fail("apb_irq low after a tag mismatch with PROTO_ERR enabled");
    reg_expect(REG_IRQ_STATUS, (32'h1 << IRQ_PROTO_ERR) | (32'h1 << IRQ_UNCORR), 32'h1F);
    reg_expect(REG_UNCORR_COUNT, 32'd1);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR);
    reg_expect(REG_STATUS, 32'h0, 32'h4);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    stalls(1'b1);
    traffic(0, 2 * pairs, 30);
    wait_cycles(1000);
    drain();

    // Second review case 5: a migration read with a wrong tag
    set_fail_dev(2);
    garbage_device[0] = 2;
    traffic(0, 2 * pairs, 30);
    start_migration(pairs, 0);
    wait_cursor_past(40, 200);
    tag_error_arm[1] = 2;
    reg_poll(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR, 32'h1 << IRQ_PROTO_ERR, 200, "PROTO_ERR after a migration tag error");
    reg_expect(REG_CTRL, 32'h1, 32'h3);
    reg_poll(REG_STATUS, 32'h3, 32'h2, 200, "drain after a migration tag error");
    reg_read(REG_CURSOR, data);
    reg_expect(REG_ISSUE, data);
    if (next_migration_pair != longint'(data))
      fail($sformatf("CURSOR %0d after the discard, write-backs reached pair %0d", data, next_migration_pair));
    if (longint'(data) != tag_error_pair)
      fail($sformatf("CURSOR %0d after the discard, the failed read was of pair %0d", data, tag_error_pair));
    wait_cycles(1500);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR);

    // A second failure, on sc0 and one pair above the resume point. The
    // late sc1 returns keep CURSOR at the resume point when it arrives, and
    // sc1 then fails a read of pair +3, which that failure has discarded.
    resume_pair = longint'(data);
    resume_with_tag_errors(resume_pair, '{1, 3}, 110, "second migration tag error");
    if (tag_error_lowest != resume_pair + 1)
      note($sformatf("second tag error on pair %0d, resume point %0d", tag_error_lowest, resume_pair));

    // Both links fail the resume pair together
    resume_pair = tag_error_lowest;
    resume_with_tag_errors(resume_pair, '{0, 0}, 62, "migration tag error on both links");
    if (tag_error_lowest != resume_pair)
      note($sformatf("tag errors on both links hit pair %0d, resume point %0d", tag_error_lowest, resume_pair));
    late_halves_of_discarded_pairs(tag_error_lowest, pairs);
    stalls(1'b1);
    traffic(0, 2 * pairs, 30);
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(400);
    drain();

    // Lockstep read with a wrong tag on one half
    stalls(1'b0);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    tolerated_before = tolerated;
    tolerance_until = cycle + 3000;
    tag_error_arm[1] = 3;
    read_line(31);
    if (tolerated != tolerated_before + 1)
      fail($sformatf("wrong tag on a lockstep read: %0d reads failed, expected 1", tolerated - tolerated_before));

    // Read-modify-write whose lockstep read fails: nothing is written
    tolerated_before = tolerated;
    tolerance_until = cycle + 3000;
    tag_error_arm[0] = 3;
    write_line(44, random_line());
    tolerance_until = 0;
    if (tolerated != tolerated_before + 1)
      fail($sformatf("wrong tag on a read-modify-write: %0d writes failed, expected 1", tolerated - tolerated_before));
    expect_line_bad(44, 1'b0);
    expect_line_bad(45, 1'b0);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR, 32'h1 << IRQ_PROTO_ERR);
    reg_write(REG_IRQ_STATUS, 32'h1F);

    stalls(1'b1);
    traffic(0, 2 * pairs, 30);
    wait_cycles(1500);
    drain();
  endtask

  // ===========================================================================
  // channel_reset: mrst_n alone and with prst_n, in mid-traffic and migration
  // ===========================================================================
  task automatic run_channel_reset();
    realtime length_ns;
    /*verilator unroll_disable*/
    for (int iteration = 0; iteration < 8; iteration++) begin
      enable_requests();
      stalls(iteration % 2 == 1);
      traffic(0, 384, 30);
      if (iteration % 3 != 2) begin
        set_fail_dev(3 + iteration);
        garbage_device[(3 + iteration) / 10] = (3 + iteration) % 10;
        start_migration(192, 0);
      end

      // Random start state, then a reset while a handshake is under way
      wait_cycles(200 + $urandom_range(1500));
      wait_handshake(iteration % 6);
      length_ns = (iteration < 3) ? mrst_min_ns : mrst_min_ns + $urandom_range(40);
      if (iteration == 6)
        pulse_overlap(-1.0 - $urandom_range(24));
      else if (iteration == 7)
        pulse_overlap(1.0 + $urandom_range(24));
      else
        pulse_resets(1'b1, iteration == 4, length_ns);

      // The traffic generator presents requests from the first cycle after the reset
      first_access_after_channel_reset();
      if (outstanding != 0)
        fail("request accepted after the channel reset before CTRL.ENABLE was set");
      enable_requests();
      wait_cycles(600);

      // Guarded writes while a new migration runs
      if (iteration == 1) begin
        set_fail_dev(15);
        garbage_device[1] = 5;
        start_migration(192, 0);
        wait_cycles(100);
        refused_writes();
        wait_migration_done(200);
      end
      drain();
    end

    read_crossing_sweep();
  endtask

  // mrst_n at its minimum length, falling at 1.13 ns steps across a read of ID
  // from its setup edge until after its acknowledge would have returned. Where
  // the reset clears the acknowledge after the APB side has sampled it, the
  // bridge still captures the cleared read data and shows it in the wait
  // states before the abort. Each read follows a read of ID, so that the
  // cleared data differs from the held result, and the sweep fails unless it
  // has seen that case.
  task automatic read_crossing_sweep();
    logic [31:0] rdata;
    int          result;
    int          cleared_before;
    realtime     offset_ns;
    cleared_before = u_apb.cleared_in_wait;
    /*verilator unroll_disable*/
    for (int step = 0; step < 32; step++) begin
      reg_expect(REG_ID, ID_VALUE);
      offset_ns = 9.0 + 1.13 * step;
      fork
        reg_access(1'b0, REG_ID, 32'd0, rdata, result);
        begin
          @(posedge apb_psel);
          #(offset_ns * 1ns);
          pulse_resets(1'b1, 1'b0, mrst_min_ns);
        end
      join
      if (result == OKAY && rdata != ID_VALUE)
        fail($sformatf("ID read across a channel reset at +%0.2f ns returned %08h with OKAY", offset_ns, rdata));
      first_access_after_channel_reset(1'b0);
    end
    $display("APB    read crossing sweep: %0d of 32 reads showed cleared held data in a wait state",
             u_apb.cleared_in_wait - cleared_before);
    if (u_apb.cleared_in_wait == cleared_before)
      fail("read crossing sweep never saw cleared held data captured before the abort");
  endtask

  // ===========================================================================
  // apb_reset: resets at their minimum length across a register transfer
  // ===========================================================================
  task automatic apb_reset_case(input int kind, input bit write, input realtime offset_ns, input bit brief = 1'b0);
    logic [31:0] rdata;
    logic [31:0] value;
    int          result;
    bit          channel;
    bit          apb;

    channel = (kind != 1);
    apb     = (kind != 0);

    // A brief case follows a channel reset, so IRQ_ENABLE already reads 0
    if (!brief)
      reg_write(REG_IRQ_ENABLE, 32'h05);
    @(posedge pclk);
    fork
      begin
        reg_access(write, write ? REG_IRQ_ENABLE : REG_ID, 32'h1A, rdata, result);
      end
      begin
        #(offset_ns * 1ns);
        pulse_resets(channel, apb, apb && !channel ? prst_min_ns : mrst_min_ns);
      end
    join
    repeat (4) @(posedge pclk);

    // What the transfer itself returned
    if (!write && result == OKAY && rdata != ID_VALUE)
      fail($sformatf("ID read across a reset at +%0.1f ns returned %08h with OKAY", offset_ns, rdata));
    if (!channel && result == SLVERR)
      fail($sformatf("%s across prst_n alone at +%0.1f ns ended with PSLVERR", write ? "write" : "read", offset_ns));

    // A write ending with PSLVERR never takes effect. One ending OKAY may have been
    // performed before the reset, which then clears it, but never after it, because
    // its request was raised before the reset ended.
    if (channel) begin
      first_access_after_channel_reset(!brief);
      reg_read(REG_IRQ_ENABLE, value);
      if (value != 32'h0)
        fail($sformatf("write ending %s across the channel reset (+%0.1f ns) left IRQ_ENABLE %08h",
                       result_name(result), offset_ns, value));
      if (!brief)
        enable_requests();
    end else begin
      reg_read(REG_IRQ_ENABLE, value);
      if (value != 32'h05 && !(write && value == 32'h1A))
        fail($sformatf("IRQ_ENABLE %08h after prst_n at +%0.1f ns, expected the old or the new value whole",
                       value, offset_ns));
      if (write && result == OKAY && value != 32'h1A)
        fail($sformatf("write ending OKAY before prst_n at +%0.1f ns was lost", offset_ns));
      reg_expect(REG_CTRL, 32'h1, 32'h3);
    end
  endtask

  // apb_irq through prst_n alone, while an enabled event is pending: low from
  // the third pclk edge after the fall for as long as the APB side is in
  // reset, which lasts until the fourth edge that samples the pin high, and
  // high again within 8 pclk cycles of the rise
  task automatic check_irq_through_prst();
    int edges;
    int high_edges;
    @(negedge prst_n);
    edges      = 0;
    high_edges = 0;
    while (high_edges < 3) begin
      @(posedge pclk);
      edges++;
      high_edges = prst_n ? high_edges + 1 : 0;
      #(0.1ns);
      if (edges >= 3 && apb_irq)
        fail($sformatf("apb_irq high at pclk edge %0d after prst_n fell, with the APB side in reset", edges));
    end
    while (high_edges < 8 && !apb_irq) begin
      @(posedge pclk);
      high_edges++;
      #(0.1ns);
    end
    if (!apb_irq)
      fail("apb_irq still low 8 pclk cycles after prst_n rose, with CORR pending and enabled");
  endtask

  // prst_n alone at its minimum length, from random points of a migration
  // under traffic, with a register read or write in flight
  task automatic prst_in_migration();
    logic [31:0]     data;
    logic [31:0]     value;
    int              result;
    bit              write;
    longint unsigned cursor_before;

    set_fail_dev(12);
    garbage_device[1] = 2;
    reg_write(REG_IRQ_ENABLE, 32'h15);
    stalls(1'b1);
    traffic(0, 8192, 30);
    start_migration(4096, 0);
    wait_cursor_past(4, 100);
    reg_read(REG_CURSOR, data);
    cursor_before = longint'(data);
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      wait_cycles(50 + $urandom_range(300));
      if (!apb_irq)
        fail("apb_irq low before prst_n, with CORR pending and enabled");
      write = i[0];
      fork
        reg_access(write, write ? REG_IRQ_ENABLE : REG_CURSOR, 32'h1A, data, result);
        begin
          #(1.0ns * $urandom_range(120));
          pulse_resets(1'b0, 1'b1, prst_min_ns);
        end
        check_irq_through_prst();
      join
      if (result == SLVERR)
        fail($sformatf("%s across prst_n alone in a migration ended with PSLVERR", write ? "write" : "read"));

      // The first access after the release completes, and the mclk side carried on
      reg_read(REG_IRQ_ENABLE, value);
      if (value != 32'h15 && !(write && value == 32'h1A))
        fail($sformatf("IRQ_ENABLE %08h after prst_n in a migration, expected the old or the new value whole", value));
      if (write && result == OKAY && value != 32'h1A)
        fail("write ending OKAY before prst_n in a migration was lost");
      reg_expect(REG_CTRL, 32'h3);
      reg_expect(REG_MODE, MODE_MIGRATE);
      reg_write(REG_IRQ_ENABLE, 32'h15);
    end
    reg_read(REG_CURSOR, data);
    if (longint'(data) < cursor_before + 8)
      fail($sformatf("CURSOR at %0d after eight prst_n pulses, started from %0d", data, cursor_before));

    // A channel reset takes apb_irq down within 4 pclk cycles
    fork
      pulse_resets(1'b1, 1'b0, mrst_min_ns);
      begin
        @(negedge mrst_n);
        repeat (4) @(posedge pclk);
        #(0.1ns);
        if (apb_irq)
          fail("apb_irq still high 4 pclk cycles after mrst_n fell");
      end
    join
    first_access_after_channel_reset();
    enable_requests();
    drain();
  endtask

  task automatic run_apb_reset();
    logic [31:0] rdata;
    int          result;

    enable_requests();
    stalls(1'b0);
    traffic(0, 256, 30);
    traffic_gap_pct = 60;

    // prst_n alone in mid-traffic: configuration and traffic carry on
    reg_write(REG_IRQ_ENABLE, 32'h05);
    reg_write(REG_PAIR_COUNT, 32'h0001_2345);
    wait_cycles(300);
    @(posedge pclk);
    #(3.3ns);
    pulse_resets(1'b0, 1'b1, prst_min_ns);
    reg_expect(REG_IRQ_ENABLE, 32'h05);
    reg_expect(REG_PAIR_COUNT, 32'h0001_2345);
    reg_expect(REG_CTRL, 32'h1);
    wait_cycles(300);

    // Every reset kind at every point of a write and of a read
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind++)
      for (int write = 1; write >= 0; write--)
        for (int step = 0; step < 22; step++)
          apb_reset_case(kind, write[0], 0.3 + 4.7 * step);

    // Accesses started while the APB side sees a long channel reset end with
    // PSLVERR in time, and the refused write leaves nothing behind
    fork
      pulse_resets(1'b1, 1'b0, 600.0);
      begin
        #(80ns);
        reg_access(1'b0, REG_ID, 32'd0, rdata, result);
        if (result != SLVERR)
          fail($sformatf("read during the channel reset ended with %s", result_name(result)));
        reg_access(1'b1, REG_IRQ_ENABLE, 32'h1F, rdata, result);
        if (result != SLVERR)
          fail($sformatf("write during the channel reset ended with %s", result_name(result)));
      end
    join
    first_access_after_channel_reset();
    enable_requests();
    traffic(0, 256, 30);

    // A transfer held in its access phase through prst_n is never completed
    u_apb.hold_in_reset = 1'b1;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    u_apb.psel    = 1'b1;
    u_apb.paddr   = REG_ID;
    u_apb.pwrite  = 1'b0;
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    u_apb.penable = 1'b1;
    pulse_resets(1'b0, 1'b1, prst_min_ns + 10.0);
    u_apb.hold_in_reset = 1'b0;
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h1, 32'h3);
    drain();

    // mrst_n alone and both resets in each mclk cycle of the crossing, from
    // before the request rises until after the acknowledge has fallen. The
    // reset values were checked above, and without traffic the cases run
    // quickly.
    /*verilator unroll_disable*/
    for (int kind = 0; kind < 3; kind += 2)
      for (int write = 1; write >= 0; write--)
        for (int step = 0; step < 46; step++)
          apb_reset_case(kind, write[0], 8.0 + 0.93 * step, 1'b1);
    enable_requests();

    prst_in_migration();
  endtask

  // ===========================================================================
  // codec: vectors through the whole block
  // ===========================================================================
  logic [511:0] vectors [0:2047];

  function automatic int load_vectors(input string name);
    /*verilator unroll_disable*/
    for (int i = 0; i < 2048; i++)
      vectors[i] = '0;
    $readmemh({"tests/cases/codec/", name}, vectors);
    if (vectors[0] == '0)
      fail($sformatf("no records read from tests/cases/codec/%s", name));
    return int'(vectors[0][15:0]);
  endfunction

  task automatic use_fail_dev(input logic [31:0] value);
    if (value[31] == fail_valid && (!fail_valid || int'(value[4:0]) == fail_position))
      return;
    drain();
    reg_write(REG_FAIL_DEV, value);
    fail_valid    = value[31];
    fail_position = int'(value[4:0]);
  endtask

  task automatic run_codec();
    int              count;
    int              base;
    int              subchannel;
    int              expected_corrected;
    int              expected_bad;
    burst_t          burst0;
    burst_t          burst1;
    burst_t          stored0;
    burst_t          stored1;
    line_t           line0;
    line_t           line1;
    logic [7:0]      result;
    logic [1:0]      poison;
    old_result_t     old_result;
    ls_result_t      ls_result;
    longint unsigned pair;
    int              skipped;
    int              pattern;

    enable_requests();
    stalls(1'b0);

    // Old-format decode records
    count              = load_vectors("old_decode.hex");
    expected_corrected = 0;
    expected_bad       = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      base       = 1 + 7 * i;
      subchannel = int'(vectors[base + 1][3:0]);
      burst0     = {vectors[base + 4][319:0], vectors[base + 3][319:0]};
      line0      = vectors[base + 5];
      result     = vectors[base + 6][7:0];
      old_result = old_decode(burst0, vectors[base + 2][31] && vectors[base + 2][4:0] / 10 == subchannel,
                              int'(vectors[base + 2][4:0]) % 10);
      if (old_result.bad != result[0] || (!result[0] && old_result.line != line0) ||
          old_result.corrected != int'(result[7:4]))
        fail($sformatf("bench decoder disagrees with old_decode record %0d", i));
      use_fail_dev(32'(vectors[base + 2]));
      pair = 1000 + i;
      read_override[2 * pair + subchannel] = burst0;
      push_directed_read(2 * pair + subchannel, result[0], line0);
      expected_corrected += int'(result[7:4]);
      expected_bad       += int'(result[0]);
      if (i % 8 == 7)
        drain();
    end
    drain();
    reg_expect(REG_CORR_COUNT, 32'(expected_corrected));
    reg_expect(REG_UNCORR_COUNT, 32'(expected_bad));
    use_fail_dev(32'd0);

    // One bit of S0 or of S1 alone, in each codeword of both links
    /*verilator unroll_disable*/
    for (int i = 0; i < 256; i++) begin
      subchannel = i % 2;
      pattern    = (i / 16) % 8;
      line0      = random_line();
      if (i < 128)
        burst1 = burst_put('0, (i / 2) % 8, syndrome_error(8'h01 << pattern, 8'h00));
      else
        burst1 = burst_put('0, (i / 2) % 8, syndrome_error(8'h00, 8'h01 << pattern));
      burst0 = old_encode(line0) ^ burst1;
      old_result = old_decode(burst0, 1'b0, 0);
      if (!old_result.bad)
        fail($sformatf("bench decoder corrects syndrome case %0d", i));
      pair = 2000 + i;
      read_override[2 * pair + subchannel] = burst0;
      push_directed_read(2 * pair + subchannel, 1'b1, line0);
      expected_bad++;
      if (i % 32 == 31)
        drain();
    end
    reg_expect(REG_CORR_COUNT, 32'(expected_corrected));
    reg_expect(REG_UNCORR_COUNT, 32'(expected_bad));

    // Old-format encode records
    count = load_vectors("old_encode.hex");
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      base   = 1 + 4 * i;
      line0  = vectors[base + 1];
      burst0 = {vectors[base + 3][319:0], vectors[base + 2][319:0]};
      if (old_encode(line0) != burst0)
        fail($sformatf("bench encoder disagrees with old_encode record %0d", i));
      expect_write[2 * (3000 + i) + (i % 2)] = burst0;
      push_request(1'b1, 2 * (3000 + i) + (i % 2), line0);
      push_request(1'b0, 2 * (3000 + i) + (i % 2), '0);
    end
    drain();

    // Lockstep decode records, in MODE LOCKSTEP
    count = load_vectors("lockstep_decode.hex");
    use_fail_dev(32'(vectors[2]));
    reg_write(REG_MODE, MODE_LOCKSTEP);
    mode_programmed = MODE_LOCKSTEP;
    init_lockstep   = 1'b1;
    reg_write(REG_CORR_COUNT, 32'd0);
    reg_write(REG_UNCORR_COUNT, 32'd0);
    expected_corrected = 0;
    expected_bad       = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      base   = 1 + 9 * i;
      burst0 = {vectors[base + 3][319:0], vectors[base + 2][319:0]};
      burst1 = {vectors[base + 5][319:0], vectors[base + 4][319:0]};
      line0  = vectors[base + 6];
      line1  = vectors[base + 7];
      result = vectors[base + 8][7:0];
      ls_result = ls_decode(burst0, burst1, int'(vectors[base + 1][4:0]));
      if (ls_result.bad != result[1:0] || (!result[0] && ls_result.line0 != line0) ||
          (!result[1] && ls_result.line1 != line1) || ls_result.corrected != int'(result[7:4]))
        fail($sformatf("bench decoder disagrees with lockstep_decode record %0d", i));
      use_fail_dev(32'(vectors[base + 1]));
      pair = 5000 + i;
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        read_override[2 * pair]     = burst0;
        read_override[2 * pair + 1] = burst1;
        push_directed_read(2 * pair + h, result[h], h ? line1 : line0);
        drain();
        expected_corrected += int'(result[7:4]);
        expected_bad       += int'(result[h]);
      end
    end
    reg_expect(REG_CORR_COUNT, 32'(expected_corrected));
    reg_expect(REG_UNCORR_COUNT, 32'(expected_bad));

    // Lockstep encode records through read-modify-writes
    count   = load_vectors("lockstep_encode.hex");
    skipped = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      base   = 1 + 8 * i;
      poison = vectors[base + 1][1:0];
      line0  = vectors[base + 2];
      line1  = vectors[base + 3];
      burst0 = {vectors[base + 5][319:0], vectors[base + 4][319:0]};
      burst1 = {vectors[base + 7][319:0], vectors[base + 6][319:0]};
      ls_encode(line0, line1, poison, stored0, stored1);
      if (stored0 != burst0 || stored1 != burst1)
        fail($sformatf("bench encoder disagrees with lockstep_encode record %0d", i));
      if (poison == 2'b11) begin
        skipped++;
        continue;
      end
      pair = 7000 + i;

      // The stored pair holds the partner line and the record's poison of the partner
      if (poison == 2'b10) begin
        ls_encode(random_line(), line1, 2'b10, stored0, stored1);
        line_data[2 * pair + 1] = line1;
      end else begin
        ls_encode(line0, random_line(), poison, stored0, stored1);
        line_data[2 * pair] = line0;
      end
      memory[2 * pair]     = stored0;
      memory[2 * pair + 1] = stored1;
      if (poison == 2'b00) begin
        expect_write[2 * pair]     = burst0;
        expect_write[2 * pair + 1] = burst1;
      end
      if (poison == 2'b10)
        write_line(2 * pair, line0);
      else
        write_line(2 * pair + 1, line1);
    end
    if (skipped > 0)
      note($sformatf("%0d lockstep_encode records poison both halves, which only a migration writes", skipped));
  endtask

  // ===========================================================================
  // ordering: request chains on one pair in every format
  // ===========================================================================
  // Each model-checker case starts from a fresh channel
  task automatic fresh_channel();
    wait_cycles(20);
    pulse_resets(1'b1, 1'b0, mrst_min_ns);
    first_access_after_channel_reset();
    enable_requests();
    stalls(1'b0);
    read_latency = '{60, 60};
  endtask

  task automatic setup_migration(input longint unsigned count, input int position);
    set_fail_dev(position);
    reg_write(REG_PAIR_COUNT, 32'(count));
    pair_count = count;
    reg_write(REG_CURSOR, 32'd0);
    next_migration_pair = 0;
    reg_write(REG_MODE, MODE_MIGRATE);
    mode_programmed = MODE_MIGRATE;
  endtask

  function automatic longint unsigned first_at_or_after(input longint unsigned times [$], input longint unsigned start);
    /*verilator no_inline_task*/
    /*verilator unroll_disable*/
    foreach (times[i])
      if (times[i] >= start)
        return times[i];
    return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // Requests to the pair that CURSOR leaves, swept across the write-back's acceptance
  task automatic case_cursor_advance();
    longint unsigned command_cycle;
    longint unsigned done_cycle;
    longint unsigned first_read;
    int              delay;
    delay = 0;
    /*verilator unroll_disable*/
    for (int offset = -3; offset <= 2; offset++) begin
      fresh_channel();
      setup_migration(4, 6);

      // The read goes in as soon as the engine reads pair 0, so after its reservation
      fork
        reg_write(REG_CTRL, 32'h3);
        begin
          while (!migration_read_cycle.exists(0))
            @(posedge mclk);
          push_request(1'b0, 64'd0, '0);
        end
      join
      while (!writeback_command_cycle.exists(0))
        @(posedge mclk);
      command_cycle = writeback_command_cycle[0];
      if (offset == -3) begin
        while (!writeback_done_cycle.exists(0))
          @(posedge mclk);
        delay = int'(writeback_done_cycle[0] - command_cycle);
      end else begin
        while (cycle < command_cycle + longint'(delay + offset))
          @(posedge mclk);
        push_request(1'b1, 64'd0, random_line());
        push_request(1'b0, 64'd0, '0);
      end
      drain();
      wait_migration_done(100);
      done_cycle = writeback_done_cycle[0];
      first_read = first_at_or_after(tracker_read_cycles[0], done_cycle);
      if (first_read > done_cycle + 12)
        fail($sformatf("cursor case %0d: requests to pair 0 issued %0d cycles after its write-back was taken",
                       offset, first_read - done_cycle));
    end
  endtask

  // A stream to the pair at ISSUE does not starve the engine
  task automatic case_locked_request_waits();
    line_t   line;
    realtime stream_end;
    realtime done_time;
    bit      streaming;
    fresh_channel();
    setup_migration(2, 11);
    reg_write(REG_IRQ_ENABLE, 32'h1 << IRQ_MIG_DONE);
    done_time  = 0.0;
    stream_end = 0.0;
    streaming  = 1'b1;
    fork
      begin
        /*verilator unroll_disable*/
        for (int k = 0; k < 2100; k++) begin
          @(posedge mclk);
          if (request_queue.size() < 2) begin
            line      = random_line();
            line[7:0] = 8'(k);
            push_request(1'b1, 64'd0, line);
            push_request(1'b0, 64'd1, '0);
          end
        end
        stream_end = $realtime;
        streaming  = 1'b0;
      end
      begin
        wait_cycles(50);
        reg_write(REG_CTRL, 32'h3);
        while (!apb_irq && streaming)
          @(posedge pclk);
        if (apb_irq)
          done_time = $realtime;
      end
    join
    if (done_time == 0.0 || done_time > stream_end)
      fail("MIG_DONE did not set while requests streamed to the pair at ISSUE");
    drain();
    wait_migration_done(50);
    read_line(64'd0);
  endtask

  // The migration reads of a pair wait for an old-format write that has not issued
  task automatic case_mig_read_after_old_write();
    longint unsigned write_cycle;
    fresh_channel();
    setup_migration(2, 2);
    wd_hold = 1'b1;
    push_request(1'b1, 64'd2, random_line());
    while (outstanding == 0)
      @(posedge mclk);
    reg_write(REG_CTRL, 32'h3);
    wait_cycles(40);
    wd_hold = 1'b0;
    drain();
    wait_migration_done(50);
    read_line(64'd2);
    write_cycle = tracker_write_cycles.exists(2) ? tracker_write_cycles[2][0] : 64'hFFFF_FFFF_FFFF_FFFF;
    if (!migration_read_cycle.exists(1) || migration_read_cycle[1] <= write_cycle)
      fail("migration read of pair 1 issued before the old-format write of line 2");
  endtask

  // A read-modify-write whose read fails, with its line held back on ms_wd
  task automatic case_rmw_fail_line_on_wd();
    longint unsigned accepted;
    int unsigned     tolerated_before;
    fresh_channel();
    setup_migration(1, 14);
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(50);
    tag_error_arm[1] = 1;
    wd_hold = 1'b1;
    push_request(1'b1, 64'd0, random_line());
    while (outstanding == 0)
      @(posedge mclk);
    accepted = cycle;
    wait_cycles(20);
    if (tracker_read_cycles.exists(0) && first_at_or_after(tracker_read_cycles[0], accepted) != 64'hFFFF_FFFF_FFFF_FFFF)
      fail("read-modify-write issued its reads before its line was taken from ms_wd");
    push_request(1'b1, 64'd0, random_line());
    tolerated_before = tolerated;
    tolerance_until  = cycle + 3000;
    wd_hold          = 1'b0;
    drain();
    tolerance_until = 0;
    if (tolerated != tolerated_before + 1)
      fail($sformatf("failed read-modify-write: %0d writes failed, expected 1", tolerated - tolerated_before));
    if (first_at_or_after(tracker_read_cycles[0], accepted) < wd_accept_cycles[0])
      fail("read-modify-write issued its reads before its line was taken from ms_wd");
    read_line(64'd0);
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR, 32'h1 << IRQ_PROTO_ERR);
  endtask

  // A lockstep write whose line comes late, next in write order behind an
  // old-format write that issues directly. Its reads must wait for the line.
  // A read-modify-write and two reads chained to it hold trackers 0 to 2, so
  // that the two writes take trackers 3 and 4.
  task automatic case_rmw_line_behind_direct();
    fresh_channel();
    setup_migration(2000, 7);
    reg_write(REG_CTRL, 32'h3);
    wait_cursor_past(8, 50);
    stop_migration();
    read_latency = '{300, 300};
    wd_allowance = 2;
    push_request(1'b1, 64'd2, random_line());
    push_request(1'b0, 64'd2, '0);
    push_request(1'b0, 64'd3, '0);
    push_request(1'b1, 64'd2000, random_line());
    push_request(1'b1, 64'd4, random_line());
    wait_cycles(800);
    if (tracker_read_cycles.exists(2))
      fail("read-modify-write of line 4 issued its reads before its line was taken from ms_wd");
    wd_allowance = -1;
    drain();
    read_line(64'd4);
    read_line(64'd5);
  endtask

  // A lockstep write-back and a direct write on the same port. The direct
  // write's line is released on ms_wd at a swept offset from the write-back's
  // start S, taken as 6 cycles before its write command. A lost or misplaced
  // beat on scN_wd shows in the controller model's burst checks.
  task automatic direct_write_beside_writeback(input int subchannel, input longint unsigned rmw_pair,
                                               input longint unsigned direct_pair, input int release_at,
                                               output longint unsigned start_offset);
    longint unsigned first;
    longint unsigned command;
    longint unsigned direct;
    first        = cycle;
    wd_allowance = 1;
    push_request(1'b1, 2 * rmw_pair + subchannel, random_line());
    push_request(1'b1, 2 * direct_pair + subchannel, random_line());
    wait_cycles(release_at);
    wd_allowance = -1;
    drain();
    command      = tracker_write_cycles.exists(2 * rmw_pair + subchannel) ?
                   first_at_or_after(tracker_write_cycles[2 * rmw_pair + subchannel], first) : 64'hFFFF_FFFF_FFFF_FFFF;
    start_offset = command - 6 - first;
    if (command == 64'hFFFF_FFFF_FFFF_FFFF) begin
      fail($sformatf("no write-back command of pair %0d on sc%0d", rmw_pair, subchannel));
    end else begin
      direct = first_at_or_after(tracker_write_cycles[2 * direct_pair + subchannel], first);
      note($sformatf("sc%0d direct line taken at S + (%0d), direct command at S + (%0d), write-back command at S + 6",
                     subchannel, longint'(wd_accept_cycles[wd_accept_cycles.size() - 1]) - longint'(command - 6),
                     longint'(direct) - longint'(command - 6)));
    end
    read_line(2 * rmw_pair + subchannel);
    read_line(2 * direct_pair + subchannel);
  endtask

  task automatic case_writeback_beat_collision();
    longint unsigned start_offset;
    longint unsigned offset;
    fresh_channel();
    setup_migration(4000, 7);
    reg_write(REG_CTRL, 32'h3);
    wait_cursor_past(40, 50);
    stop_migration();
    /*verilator unroll_disable*/
    for (int subchannel = 0; subchannel < 2; subchannel++) begin
      direct_write_beside_writeback(subchannel, 2, 3000, 400, start_offset);
      note($sformatf("sc%0d write-back starts %0d cycles after the requests", subchannel, start_offset));
      /*verilator unroll_disable*/
      for (int shift = -3; shift <= 13; shift++) begin
        offset = start_offset + longint'(shift);
        direct_write_beside_writeback(subchannel, 2 + shift + 3, 3000 + shift + 3, int'(offset), start_offset);
      end
    end
  endtask

  // One pair P migrated beside two direct writes on one port, with
  // scN_wd_ready low from the start. The line of direct write A is released
  // once the controller has taken the migration read of P, so that A's write
  // does not hold that read back, and A's beats then wait in the write-data
  // queue. The write-back takes the last two credits at its start S. The
  // line of direct write B and the release of scN_wd_ready are placed at
  // given cycles after the migration read. The controller's burst checks
  // catch a lost or misplaced beat. MODE ends LOCKSTEP, so the direct lines
  // are not read back. Their pairs end in F0 and F2 (hexadecimal), because an
  // old-format write whose pair matches MR in its low eight bits holds the
  // migration read back until the write issues.
  task automatic migration_writeback_trial(input int subchannel, input longint unsigned pair, input int line_at,
                                           input int ready_at, output longint unsigned start,
                                           output longint unsigned read_cycle);
    longint unsigned first_line;
    longint unsigned line_taken;
    longint unsigned direct;
    first_line = 2 * (64'h1_0000 * (pair + 1) + 64'hF0) + subchannel;
    start      = 64'hFFFF_FFFF_FFFF_FFFF;
    read_cycle = 64'hFFFF_FFFF_FFFF_FFFF;
    wd_ready_pct[subchannel] = 0;
    reg_write(REG_PAIR_COUNT, 32'(pair + 1));
    pair_count = pair + 1;
    reg_write(REG_MODE, MODE_MIGRATE);
    mode_programmed = MODE_MIGRATE;
    wd_allowance = 0;
    push_request(1'b1, first_line, random_line());
    push_request(1'b1, first_line + 4, random_line());
    fork
      reg_write(REG_CTRL, 32'h3);
      begin
        /*verilator unroll_disable*/
        for (int i = 0; i < 2000 && !migration_read_cycle.exists(pair); i++)
          @(posedge mclk);
        if (migration_read_cycle.exists(pair)) begin
          read_cycle   = migration_read_cycle[pair];
          wd_allowance = 1;
          fork
            begin
              while (cycle < read_cycle + longint'(line_at))
                @(posedge mclk);
              wd_allowance = 1;
            end
            begin
              while (cycle < read_cycle + longint'(ready_at))
                @(posedge mclk);
              wd_ready_pct[subchannel] = 100;
            end
          join
        end else begin
          fail($sformatf("no migration read of pair %0d", pair));
        end
      end
    join
    wd_ready_pct[subchannel] = 100;
    wd_allowance = -1;
    drain();
    /*verilator unroll_disable*/
    for (int i = 0; i < 200 && !writeback_done_cycle.exists(pair); i++)
      @(posedge mclk);
    wait_cycles(12);
    mode_programmed = MODE_LOCKSTEP;
    if (writeback_command_cycle.exists(pair) && read_cycle != 64'hFFFF_FFFF_FFFF_FFFF) begin
      start      = writeback_command_cycle[pair] - 6;
      direct     = tracker_write_cycles.exists(first_line + 4) ? tracker_write_cycles[first_line + 4][0] : 0;
      line_taken = wd_accept_cycles[wd_accept_cycles.size() - 1];
      note($sformatf("sc%0d pair %0d: scN_wd_ready back at S + (%0d), direct line taken at S + (%0d), direct command at S + (%0d)",
                     subchannel, pair, longint'(read_cycle + longint'(ready_at)) - longint'(start),
                     longint'(line_taken) - longint'(start), longint'(direct) - longint'(start)));
    end else begin
      fail($sformatf("no migration write-back command of pair %0d on sc%0d", pair, subchannel));
    end
  endtask

  // A migration write-back beside direct writes, short of write-data credits.
  // The first trial of each port measures S from the migration read. Then
  // B's line is swept across the write-back's beat slots with scN_wd_ready
  // back at S, and the release of scN_wd_ready is swept with B's line there
  // from S + 1, so that B waits for the credits of A's beats.
  task automatic case_migration_writeback_credits();
    longint unsigned pair;
    longint unsigned start;
    longint unsigned read_cycle;
    int              start_after;
    int unsigned     beside_before;
    int unsigned     migration_before;
    longint unsigned short_before;
    fresh_channel();
    setup_migration(8, 12);
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(50);
    beside_before    = direct_beside_writeback;
    migration_before = direct_beside_migration;
    short_before     = direct_short_cycles;
    pair = 8;
    /*verilator unroll_disable*/
    for (int subchannel = 0; subchannel < 2; subchannel++) begin
      migration_writeback_trial(subchannel, pair, 100, 90, start, read_cycle);
      pair++;
      start_after = int'(start - read_cycle);
      note($sformatf("sc%0d write-back starts %0d cycles after the migration read", subchannel, start_after));
      /*verilator unroll_disable*/
      for (int shift = -2; shift <= 5; shift++) begin
        migration_writeback_trial(subchannel, pair, start_after + shift, start_after, start, read_cycle);
        pair++;
      end
      /*verilator unroll_disable*/
      for (int shift = 0; shift <= 7; shift++) begin
        migration_writeback_trial(subchannel, pair, start_after + 1, start_after + shift, start, read_cycle);
        pair++;
      end
    end
    if ($test$plusargs("write_data_checks")) begin
      note($sformatf("%0d direct writes beside a lockstep write-back's beats, %0d of them a migration's, %0d cycles of a direct write short of credits",
                     direct_beside_writeback - beside_before, direct_beside_migration - migration_before,
                     direct_short_cycles - short_before));
      if (direct_beside_migration == migration_before)
        fail("no direct write had its beats next to a migration write-back's beats");
      if (direct_short_cycles == short_before)
        fail("no direct write waited for write-data credits");
    end
  endtask

  // Migration and request chains at the top of the pair range, where every
  // pointer and pair compare carries its high bits
  task automatic case_high_pairs();
    longint unsigned first;
    longint unsigned count;
    longint unsigned pair;
    first = 64'h7FFF_FFD0;
    count = 64'h7FFF_FFF0;
    fresh_channel();
    set_fail_dev(16);
    garbage_device[1] = 6;
    stalls(1'b1);
    traffic(2 * first, 2 * (count - first), 30);
    hot_pair = first;
    hot_pct  = 20;
    start_migration(count, first);
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      pair = first + 5 * i;
      pair_chain(pair, pair + 1, 6);
    end
    wait_migration_done(100, 1'b1);
    traffic(2 * first, 2 * (count - first), 40);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++)
      r4_writes(first + 7 * i, count - 1 - i);
    wait_cycles(800);
    drain();
  endtask

  task automatic run_ordering();
    logic [31:0]     data;
    longint unsigned pair;

    enable_requests();
    stalls(1'b1);
    traffic_gap_pct = 0;

    // Old format
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++) begin
      pair = $urandom_range(15);
      pair_chain(pair, (pair + 1 + $urandom_range(14)) % 16, 8);
      if (i % 4 == 0)
        r4_writes(pair, (pair + 7) % 16);
      if (request_queue.size() > 24)
        drain();
    end
    drain();

    // Migration: chains on the pair being reserved, the locked window and the cursor
    set_fail_dev(9);
    garbage_device[0] = 9;
    start_migration(96, 0);
    /*verilator unroll_disable*/
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_ISSUE, data);
      pair = longint'(data);
      if (pair >= 96)
        break;
      pair_chain(pair, pair + 1 < 96 ? pair + 1 : 0, 6);
      pair_chain(pair > 0 ? pair - 1 : 0, pair + 2 < 96 ? pair + 2 : 1, 4);
      if (i % 3 == 0)
        r4_writes(pair, pair > 4 ? pair - 4 : pair + 4);
    end
    wait_migration_done(400);
    drain();

    // Lockstep: read-modify-write chains
    /*verilator unroll_disable*/
    for (int i = 0; i < 30; i++) begin
      pair = $urandom_range(95);
      pair_chain(pair, (pair + 1 + $urandom_range(90)) % 96, 8);
      if (i % 4 == 0)
        r4_writes(pair, (pair + 13) % 96);
      if (request_queue.size() > 24)
        drain();
    end
    drain();

    // Counterexamples of the ordering models
    case_cursor_advance();
    case_locked_request_waits();
    case_mig_read_after_old_write();
    case_rmw_fail_line_on_wd();
    case_rmw_line_behind_direct();
    case_writeback_beat_collision();
    case_migration_writeback_credits();
    case_high_pairs();
  endtask

  // ===========================================================================
  // timing_review: read latency behind migration halves, direct write rate
  // ===========================================================================
  // Old-format reads of one subchannel stream during a migration, while
  // read-modify-writes, locked writes and repeated writes park their lines in
  // the bank of that half. Only that subchannel's lines return on ms_rd, so
  // no two lines ever wait for it together and the latency of every read
  // counts.
  task automatic latency_phase(input int subchannel, input longint unsigned high_pair, input int length);
    longint unsigned pair;
    longint unsigned below;
    int              choice;

    latency_watch_from  = 2 * high_pair;
    latency_watch_max   = 0;
    latency_watch_reads = 0;
    latency_watch_over  = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < length; i++) begin
      @(posedge mclk);
      if (request_queue.size() < 3) begin
        choice = $urandom_range(99);
        below  = next_migration_pair > 16 ? 16 : next_migration_pair;
        if (choice < 50) begin
          push_request(1'b0, 2 * (high_pair + $urandom_range(2047)) + subchannel, '0);
        end else if (choice < 75 && below > 0) begin
          pair = next_migration_pair - 1 - $urandom_range(int'(below) - 1);
          push_request(1'b1, 2 * pair + subchannel, random_line());
        end else if (choice < 85) begin
          push_request(1'b1, 2 * (next_migration_pair + $urandom_range(6)) + subchannel, random_line());
        end else begin
          pair = high_pair + 2048 + $urandom_range(1023);
          push_request(1'b1, 2 * pair + subchannel, random_line());
          push_request(1'b1, 2 * pair + subchannel, random_line());
        end
      end
    end
    drain();
    latency_watch_from = 64'hFFFF_FFFF_FFFF_FFFF;

    note($sformatf("sc%0d: %0d old-format reads during the migration, %0d over 6 cycles, the worst %0d", subchannel,
                   latency_watch_reads, latency_watch_over, latency_watch_max));
    if (latency_watch_reads < 200)
      fail($sformatf("only %0d old-format reads of sc%0d returned during the migration", latency_watch_reads,
                     subchannel));
    if (latency_watch_max > 6)
      fail($sformatf("old-format read of line %0d returned %0d cycles after its last beat (cycle %0d), the limit is 6",
                     latency_watch_line, latency_watch_max, latency_watch_cycle));
  endtask

  // Returns held on one link, then sent back to back. Migration reads, an
  // old-format read of the held half and the lockstep halves of two
  // read-modify-writes to the other half queue up behind the hold. The
  // interface allows this, for example across a refresh. The hold start is
  // swept against the read-modify-writes' returns, and the other link is held
  // in half the trials so that partner halves land in the burst.
  task automatic held_returns_phase(input int subchannel, input longint unsigned high_pair, input int trials);
    longint unsigned pair;
    int              lead;
    int              hold;
    int              read_at;
    int              other_shift;
    bit              both;

    latency_watch_from  = 2 * high_pair;
    latency_watch_max   = 0;
    latency_watch_reads = 0;
    latency_watch_over  = 0;
    /*verilator unroll_disable*/
    for (int trial = 0; trial < trials; trial++) begin
      lead        = $urandom_range(read_latency[0] + 12);
      hold        = 40 + $urandom_range(24);
      read_at     = 16 + $urandom_range(hold - 16);
      both        = $urandom_range(1);
      other_shift = $urandom_range(8);

      // Two read-modify-writes to the other half of pairs below CURSOR
      /*verilator unroll_disable*/
      for (int k = 0; k < 2; k++) begin
        pair = next_migration_pair > 1 ? next_migration_pair - 1 - $urandom_range(next_migration_pair > 24 ? 23 :
                                                                                   int'(next_migration_pair) - 2) : 0;
        push_request(1'b1, 2 * pair + (1 - subchannel), random_line());
      end
      wait_cycles(lead);

      // Hold, queue the old-format read, release
      rd_hold[subchannel] = 1'b1;
      if (both)
        rd_hold[1 - subchannel] = 1'b1;
      wait_cycles(read_at);
      push_request(1'b0, 2 * (high_pair + $urandom_range(2047)) + subchannel, '0);
      wait_cycles(hold - read_at);
      if (both) begin
        rd_hold[1 - subchannel] = 1'b0;
        wait_cycles(other_shift);
      end
      rd_hold[subchannel] = 1'b0;
      wait_cycles(60);
    end
    drain();
    rd_hold = '{0, 0};
    latency_watch_from = 64'hFFFF_FFFF_FFFF_FFFF;

    note($sformatf("sc%0d returns held: %0d old-format reads, %0d over 6 cycles, the worst %0d", subchannel,
                   latency_watch_reads, latency_watch_over, latency_watch_max));
    if (latency_watch_reads < trials)
      fail($sformatf("only %0d of %0d old-format reads of sc%0d returned with the returns held", latency_watch_reads,
                     trials, subchannel));
    if (latency_watch_max > 6)
      fail($sformatf("held returns: old-format read of line %0d returned %0d cycles after its last beat (cycle %0d), the limit is 6",
                     latency_watch_line, latency_watch_max, latency_watch_cycle));
  endtask

  task automatic review_read_latency();
    int worst;
    enable_requests();
    stalls(1'b0);
    set_fail_dev(6);
    garbage_device[0] = 6;
    start_migration(32768, 0);
    worst = 0;
    /*verilator unroll_disable*/
    for (int subchannel = 1; subchannel >= 0; subchannel--) begin
      latency_phase(subchannel, 4096, 5000);
      if (latency_watch_max > worst)
        worst = latency_watch_max;
    end
    /*verilator unroll_disable*/
    for (int subchannel = 0; subchannel < 2; subchannel++) begin
      held_returns_phase(subchannel, 16384, 100);
      if (latency_watch_max > worst)
        worst = latency_watch_max;
    end
    stop_migration();
    $display("FIGURE old_read_latency %0d", worst);
  endtask

  // Direct writes to distinct pairs, all on sc0, rated at the link
  task automatic review_write_rate();
    longint unsigned first_line;
    longint unsigned start_cycle;
    longint unsigned end_cycle;
    int              count;
    real             rate;

    first_line = 2 * 64'd20000;
    count      = 400;
    enable_requests();
    stalls(1'b0);
    wd_gap_pct = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < count; i++) begin
      while (request_queue.size() >= 4)
        @(posedge mclk);
      push_request(1'b1, first_line + 2 * i, random_line());
    end
    drain();

    // From the 100th command to the 300th, clear of the start and the end
    start_cycle = tracker_write_cycles.exists(first_line + 200) ? tracker_write_cycles[first_line + 200][0] : 0;
    end_cycle   = tracker_write_cycles.exists(first_line + 600) ? tracker_write_cycles[first_line + 600][0] : 0;
    if (end_cycle <= start_cycle) begin
      fail("direct writes not seen on sc0");
      return;
    end
    rate = 200.0 / real'(end_cycle - start_cycle);
    $display("FIGURE old_write_lines_per_cycle %0.3f", rate);
    if (rate < 0.5)
      fail($sformatf("direct writes to one subchannel leave %0.3f lines a cycle, one line every two cycles is required",
                     rate));
  endtask

  task automatic run_timing_review();
    review_write_rate();
    review_read_latency();
  endtask

  // ===========================================================================
  // stray_burst: read beats that arrive while the read's command still waits
  // ===========================================================================
  typedef struct packed {
    logic        valid;
    logic        ready;
    logic        write;
    logic [30:0] pair;
    logic [6:0]  tag;
  } link_command_t;

  function automatic link_command_t link_command(input int subchannel);
    link_command_t command;
    if (subchannel == 0)
      command = '{sc0_cmd_valid, sc0_cmd_ready, sc0_cmd_write, sc0_cmd_addr, sc0_cmd_tag};
    else
      command = '{sc1_cmd_valid, sc1_cmd_ready, sc1_cmd_write, sc1_cmd_addr, sc1_cmd_tag};
    return command;
  endfunction

  function automatic bit read_beat_taken(input int subchannel);
    return subchannel == 0 ? sc0_rd_valid && sc0_rd_ready : sc1_rd_valid && sc1_rd_ready;
  endfunction

  task automatic expect_count(input logic [11:0] address, input longint unsigned expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (longint'(data) != expected)
      fail($sformatf("%s: %s reads %0d, expected %0d", what, reg_name(address), data, expected));
  endtask

  task automatic expect_irq(input int event_bit, input bit expected, input string what);
    logic [31:0] data;
    reg_read(REG_IRQ_STATUS, data);
    if (expected && !data[event_bit])
      fail($sformatf("%s: IRQ_STATUS reads %08h, bit %0d not set", what, data, event_bit));
    if (!expected && data[event_bit])
      fail($sformatf("%s: IRQ_STATUS reads %08h, bit %0d set", what, data, event_bit));
  endtask

  // The read command of a pair presented on a link with scN_cmd_ready held
  // low gets a stray burst with its own tag, a valid RS(10,8) burst of another
  // line. Both beats must be taken while the command still waits, and nothing
  // may be answered from them.
  task automatic stray_on_waiting_read(input int subchannel, input longint unsigned pair, input string what);
    link_command_t command;
    logic [31:0]   data;
    int unsigned   reads_before;
    int            beats;
    bit            seen;

    seen = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3000 && !seen; i++) begin
      @(posedge mclk);
      #(0.1ns);
      command = link_command(subchannel);
      seen    = command.valid && !command.write && longint'(command.pair) == pair;
    end
    if (!seen) begin
      fail($sformatf("%s: no read command of pair 0x%0h on sc%0d", what, pair, subchannel));
      return;
    end

    // Stray burst
    reads_before = reads_done;
    stray_burst[subchannel] = old_encode(random_line());
    stray_tag[subchannel]   = int'(command.tag);
    beats = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 40 && beats < 2; i++) begin
      @(posedge mclk);
      #(0.1ns);
      if (read_beat_taken(subchannel)) begin
        beats++;
        command = link_command(subchannel);
        if (!command.valid || command.ready || longint'(command.pair) != pair)
          fail($sformatf("%s: read command of pair 0x%0h no longer waits at stray beat %0d", what, pair, beats - 1));
      end
    end
    if (beats < 2)
      fail($sformatf("%s: sc%0d took %0d of the two stray beats", what, subchannel, beats));
    note($sformatf("%s: stray burst with tag 0x%0h on sc%0d while the read of pair 0x%0h waits on sc%0d_cmd", what,
                   command.tag, subchannel, pair, subchannel));

    wait_cycles(40);
    if (reads_done != reads_before)
      fail($sformatf("%s: %0d mesh reads answered while the read of pair 0x%0h still waited on sc%0d_cmd", what,
                     reads_done - reads_before, pair, subchannel));

    // Failure with no read to answer
    expect_irq(IRQ_PROTO_ERR, 1'b1, {what, ", stray burst taken"});
    reg_read(REG_CTRL, data);
    if (data[1:0] != 2'b01)
      fail($sformatf("%s: CTRL reads %08h after the stray burst, expected ENABLE 1 and MIG_RUN 0", what, data));
    command = link_command(subchannel);
    if (!command.valid || longint'(command.pair) != pair)
      fail($sformatf("%s: read command of pair 0x%0h left sc%0d_cmd with scN_cmd_ready low", what, pair, subchannel));
  endtask

  // Mesh read of line 0x2468 + s, then four more reads on the same link
  task automatic stray_before_mesh_read(input int subchannel);
    longint unsigned address;
    string           what;

    address = 64'h2468 + subchannel;
    what    = $sformatf("sc%0d mesh read of line 0x%0h", subchannel, address);
    cmd_ready_pct[subchannel] = 0;
    push_directed_read(address, 1'b0, line_expect(address));
    stray_on_waiting_read(subchannel, address >> 1, what);
    /*verilator unroll_disable*/
    for (int k = 1; k <= 4; k++)
      push_directed_read(address + 2 * k, 1'b0, line_expect(address + 2 * k));
    cmd_ready_pct[subchannel] = 100;
    drain();
    expect_count(REG_UNCORR_COUNT, 0, what);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR);
  endtask

  // Migration read of a pair held on scN_cmd. No pair is discarded, because
  // no read failed, and the reserved pairs are written back from their own
  // bursts once the link takes the commands.
  task automatic stray_before_migration_read(input int subchannel, input longint unsigned pair);
    logic [31:0] data;
    string       what;

    what = $sformatf("sc%0d migration read of pair 0x%0h", subchannel, pair);
    stray_on_waiting_read(subchannel, pair, what);
    cmd_ready_pct[subchannel] = 100;
    reg_poll(REG_STATUS, 32'h3, 32'h2, 50, {what, ", drain after the stray burst"});
    reg_read(REG_CURSOR, data);
    reg_expect(REG_ISSUE, data);
    if (longint'(data) <= pair)
      fail($sformatf("%s: CURSOR 0x%0h after the drain, the reserved pair was not written back", what, data));
    if (next_migration_pair != longint'(data))
      fail($sformatf("%s: CURSOR 0x%0h after the drain, write-backs reached pair 0x%0h", what, data,
                     next_migration_pair));
    expect_count(REG_POISON_COUNT, 0, what);
    expect_line_bad(2 * pair, 1'b0);
    expect_line_bad(2 * pair + 1, 1'b0);
    reg_write(REG_IRQ_STATUS, 32'h1 << IRQ_PROTO_ERR);
  endtask

  task automatic run_stray_burst();
    link_command_t   command;
    longint unsigned first_pair;
    longint unsigned pairs;
    bit              seen;

    enable_requests();
    stalls(1'b0);

    // MODE NORMAL
    stray_before_mesh_read(0);
    stray_before_mesh_read(1);

    // Migration from pair 0x5016 with sc0_cmd_ready low. The range is twice
    // the 64 pairs that the engine can hold reserved, so that pairs are left
    // for sc1 to read once the drain has written back every reserved pair.
    first_pair = 64'h5016;
    pairs      = 128;
    set_fail_dev(3);
    cmd_ready_pct[0] = 0;
    start_migration(first_pair + pairs, first_pair);
    stray_before_migration_read(0, first_pair);

    // Resume with sc1_cmd_ready low, on the first pair it reads
    cmd_ready_pct[1] = 0;
    reg_write(REG_CTRL, 32'h3);
    seen = 1'b0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 3000 && !seen; i++) begin
      @(posedge mclk);
      #(0.1ns);
      command = link_command(1);
      seen    = command.valid && !command.write;
    end
    if (!seen)
      fail("no migration read on sc1 after the resume");
    stray_before_migration_read(1, longint'(command.pair));

    // Finish, then read the migrated pairs in lockstep
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(50);
    /*verilator unroll_disable*/
    for (longint unsigned pair = first_pair; pair < first_pair + pairs; pair++)
      push_request(1'b0, 2 * pair + (pair % 2), '0);
    drain();
    expect_count(REG_UNCORR_COUNT, 0, "stray_burst");
  endtask

  // ===========================================================================
  // fail_dev_change: FAIL_DEV written while lockstep codewords are decoded
  // ===========================================================================
  // A symbol error on one device in every codeword of a burst
  function automatic burst_t device_error(input int device);
    burst_t mask;
    cw10_t  cw;
    mask = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      cw = '0;
      cw[8*device +: 8] = 8'($urandom_range(255, 1));
      mask = burst_put(mask, k, cw);
    end
    return mask;
  endfunction

  // Every pair read carries one error on sc0 device 2 in each codeword, which
  // the erasure at position 3 and the erasure at position 1 both correct.
  // Each step writes FAIL_DEV to the other of the two and starts eight reads
  // one mclk cycle later than the step before, against the same pclk edges,
  // so that the change lands from after the last pair of the stream to before
  // the first. The write's setup phase is sampled at the seventh pclk edge
  // after the reference edge.
  task automatic run_fail_dev_change();
    longint unsigned first_pair;
    longint unsigned pair;
    longint unsigned setup_cycle;
    longint unsigned last_beat;
    int              position;
    int              reads;
    int              offset;
    int              lowest;
    int              highest;
    int              missing;
    bit              offsets_seen [int];

    first_pair = 64'h4000_0100;
    enable_requests();
    stalls(1'b0);
    read_latency = '{30, 30};
    set_fail_dev(3);
    reg_write(REG_MODE, MODE_LOCKSTEP);
    mode_programmed = MODE_LOCKSTEP;
    init_lockstep   = 1'b1;
    reg_write(REG_IRQ_STATUS, 32'h1F);

    reads   = 0;
    lowest  = 1000;
    highest = -1000;
    /*verilator unroll_disable*/
    for (int step = 0; step < 48; step++) begin
      position = (step % 2 == 0) ? 1 : 3;
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++)
        fault_xor[2 * (first_pair + 8 * step + i)] = device_error(2);
      @(posedge pclk);
      #(1ns);
      fork
        begin
          repeat (5) @(posedge pclk);
          #(1ns);
          set_fail_dev(position);
        end
        begin
          @(posedge apb_psel);
          @(posedge pclk);
          setup_cycle = cycle;
        end
        begin
          repeat (step) @(posedge mclk);
          /*verilator unroll_disable*/
          for (int i = 0; i < 8; i++)
            push_request(1'b0, 2 * (first_pair + 8 * step + i), '0);
        end
      join
      drain();
      reads += 8;

      // Setup edge against the later last beat of each pair
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        pair      = first_pair + 8 * step + i;
        last_beat = last_beat_cycle[2 * pair] > last_beat_cycle[2 * pair + 1] ? last_beat_cycle[2 * pair] :
                    last_beat_cycle[2 * pair + 1];
        offset    = int'(longint'(setup_cycle) - longint'(last_beat));
        offsets_seen[offset] = 1'b1;
        if (offset < lowest)
          lowest = offset;
        if (offset > highest)
          highest = offset;
      end
    end

    // A pair's codewords are in the lanes from 1 to 8 cycles after its last
    // beat, and the write reaches the lanes some cycles after its setup edge.
    // Setup edges from 12 cycles before to 8 after a last beat cover every
    // stage of both lanes for any such delay up to 12 cycles.
    missing = 0;
    /*verilator unroll_disable*/
    for (int value = -12; value <= 8; value++)
      if (!offsets_seen.exists(value))
        missing++;
    note($sformatf("FAIL_DEV written 48 times across %0d lockstep reads, setup edge from %0d to %0d cycles after a pair's last beat",
                   reads, lowest, highest));
    if (missing > 0)
      fail($sformatf("FAIL_DEV sweep missed %0d of the setup offsets -12 to 8 from a pair's last beat", missing));

    expect_count(REG_CORR_COUNT, 8 * reads, "fail_dev_change");
    expect_count(REG_UNCORR_COUNT, 0, "fail_dev_change");
    reg_expect(REG_IRQ_STATUS, 32'h1 << IRQ_CORR, 32'h1F);
    fault_xor.delete();
  endtask

  // ===========================================================================
  // corr_count: corrections of decodes whose result is not used
  // ===========================================================================
  // Old-format reads with one symbol error in link beat 0 and a wrong tag on
  // beat 1. Each fails, so its correction is not counted.
  task automatic corr_count_failed_reads();
    longint unsigned address;
    cw10_t           cw;

    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++) begin
      address = 64'h600 + 2 * i + (i % 2);
      cw      = '0;
      cw[8 * $urandom_range(9) +: 8] = 8'($urandom_range(255, 1));
      fault_xor[address] = burst_put('0, i % 4, cw);
    end
    beat1_tag_error = '{1, 1};
    /*verilator unroll_disable*/
    for (int i = 0; i < 24; i++)
      push_directed_read(64'h600 + 2 * i + (i % 2), 1'b1, '0);
    drain();
    beat1_tag_error = '{0, 0};
    fault_xor.delete();

    expect_irq(IRQ_PROTO_ERR, 1'b1, "wrong tag on beat 1");
    expect_irq(IRQ_UNCORR, 1'b1, "wrong tag on beat 1");
    expect_irq(IRQ_CORR, 1'b0, "wrong tag on beat 1");
    expect_count(REG_CORR_COUNT, 0, "24 old-format reads with a wrong tag on beat 1");
    expect_count(REG_UNCORR_COUNT, 24, "24 old-format reads with a wrong tag on beat 1");
    reg_expect(REG_ERR_TAG, 32'(last_bad_tag));
  endtask

  // Migration of pairs 100h to 14Fh with sc0 device 3 failed, and the fourth
  // migration read on sc1 (pair 103h) returned with a wrong tag. Only pairs
  // 100h to 102h are written back before the drain, whatever the round trip
  // of either link, and each sc0 half counts eight corrected codewords.
  task automatic corr_count_discarded_pairs(input int sc0_latency, input int sc1_latency);
    longint unsigned first_pair;
    longint unsigned pairs;
    string           what;

    first_pair = 64'h100;
    pairs      = 64'h50;
    what       = $sformatf("round trips %0d and %0d cycles", sc0_latency, sc1_latency);
    read_latency      = '{sc0_latency, sc1_latency};
    set_fail_dev(3);
    garbage_device[0] = 3;
    tag_error_skip    = '{0, 3};
    tag_error_arm     = '{0, 2};
    start_migration(first_pair + pairs, first_pair);
    reg_poll(REG_STATUS, 32'h3, 32'h2, 50, {"drain after a migration tag error, ", what});
    if (tag_error_arm[1] != 0)
      fail({"migration tag error armed on sc1 but never sent, ", what});
    if (tag_error_pair != first_pair + 3)
      fail($sformatf("%s: wrong tag sent on the migration read of pair 0x%0h, expected 0x%0h", what,
                     tag_error_pair, first_pair + 3));
    reg_expect(REG_CURSOR, 32'(first_pair + 3));
    if (last_beat_cycle.exists(2 * tag_error_pair))
      note($sformatf("%s: sc0 half of pair 0x%0h taken in cycle %0d, the wrong tag in cycle %0d", what,
                     tag_error_pair, last_beat_cycle[2 * tag_error_pair], tag_error_cycle));
    expect_count(REG_CORR_COUNT, 8 * 3, {"migration drained after a wrong tag, ", what});
    expect_irq(IRQ_CORR, 1'b1, {"migration drained after a wrong tag, ", what});
    expect_irq(IRQ_PROTO_ERR, 1'b1, {"migration drained after a wrong tag, ", what});

    // Resume and finish: every pair is written back once
    reg_write(REG_IRQ_STATUS, 32'h1F);
    reg_write(REG_CTRL, 32'h3);
    wait_migration_done(100);
    expect_count(REG_CORR_COUNT, 8 * pairs, {"migration finished after a wrong tag, ", what});
    expect_count(REG_UNCORR_COUNT, 0, {"migration finished after a wrong tag, ", what});
  endtask

  // Each skewed case starts from a fresh channel
  task automatic run_corr_count();
    int round_trips [0:2][0:1];

    round_trips = '{'{120, 120}, '{30, 200}, '{200, 30}};
    enable_requests();
    stalls(1'b0);
    corr_count_failed_reads();
    reg_write(REG_CORR_COUNT, 32'd0);
    reg_write(REG_UNCORR_COUNT, 32'd0);
    reg_write(REG_IRQ_STATUS, 32'h1F);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        completion_checks();
        fresh_channel();
      end
      corr_count_discarded_pairs(round_trips[i][0], round_trips[i][1]);
    end
  endtask

  // ===========================================================================
  // Sequencing, watchdog and verdict
  // ===========================================================================
  initial begin
    int unsigned seed_value;
    string       parts [$];
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("request_timeout=%d", u_mesh.request_timeout));
    void'($urandom(seed));
    gf_init();
    check_reference_codec();

    // Power-on: both resets, both clocks running
    mrst_n = 1'b0;
    prst_n = 1'b0;
    #(2.0 * mrst_min_ns * 1ns);
    mrst_n = 1'b1;
    prst_n = 1'b1;
    repeat (6) @(posedge pclk);
    reset_checks = 1'b1;
    $display("RUN    test=%s seed=%0d mclk %0.3f ns", test_name, seed, period_ns);

    // A run can hold several parts, each after a channel reset
    case (test_name)
      "lockstep": parts = '{"lockstep", "fail_dev_change"};
      "tag":      parts = '{"tag", "stray_burst", "corr_count"};
      default:    parts = '{test_name};
    endcase
    /*verilator unroll_disable*/
    foreach (parts[i]) begin
      if (i > 0) begin
        completion_checks();
        fresh_channel();
      end
      case (parts[i])
        "workload":        run_workload();
        "traffic":         run_traffic();
        "migrate":         run_migrate();
        "lockstep":        run_lockstep();
        "tag":             run_tag();
        "channel_reset":   run_channel_reset();
        "apb_reset":       run_apb_reset();
        "codec":           run_codec();
        "ordering":        run_ordering();
        "timing_review":   run_timing_review();
        "stray_burst":     run_stray_burst();
        "fail_dev_change": run_fail_dev_change();
        "corr_count":      run_corr_count();
        default:           fail($sformatf("unknown test %s", parts[i]));
      endcase
    end

    finish_run();
  end

  // Watchdog
  initial begin
    realtime limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 1500.0;
    #(limit_us * 1us);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // Made before a channel reset that starts another part, which clears the
  // bench's records of writes in flight
  task automatic completion_checks();
    drain();
    wait_cycles(200);
    if (outstanding != 0)
      fail($sformatf("%0d mesh requests never completed", outstanding));
    /*verilator unroll_disable*/
    foreach (pending_writes[address])
      fail($sformatf("%0d accepted writes of line %0d never reached memory", pending_writes[address].size(), address));
    /*verilator unroll_disable*/
    foreach (lockstep_half[address])
      fail($sformatf("lockstep half of line %0d written without its partner", address));
    /*verilator unroll_disable*/
    foreach (expect_write[address])
      fail($sformatf("expected write of line %0d never arrived", address));
  endtask

  task automatic finish_run();
    completion_checks();
    $display("SUMMARY reads %0d (%0d uncorrectable, %0d tolerated after a tag error), writes %0d, old-format writes %0d,",
             reads_done, reads_bad, tolerated, writes_done, old_writes);
    $display("SUMMARY migrated pairs %0d, read-modify-writes %0d, poisoned halves %0d, APB accesses %0d, cycles %0d",
             migrated_pairs, rmw_pairs, poisoned_halves, u_apb.accesses, cycle);
    gate_check_summary();
    datapath_check_summary();
    $display("APB    %0d reads showed cleared held data in a wait state, %0d reads ending without data not judged",
             u_apb.cleared_in_wait, u_apb.reads_unjudged);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
