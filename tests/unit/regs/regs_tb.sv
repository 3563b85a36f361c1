// -----------------------------------------------------------------------------
// regs_tb.sv    Unit testbench of apb_bridge and ddc_regs
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module regs_tb;

  import ddc_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam real MCLK_HALF      = 0.4545;
  localparam real PCLK_HALF      = 5.0;
  localparam real MRST_MIN_NS    = 20.0;    // 16 mclk cycles and 2 pclk periods
  localparam real PRST_MIN_NS    = 20.0;    // 2 pclk periods
  localparam int  ACCESS_LIMIT   = 200;     // pclk cycles before an access counts as hung
  localparam int  SWEEP_CYCLES   = 14;
  localparam int  READY_LIMIT    = 16;      // pclk cycles from setup to the end of an access
  localparam int  SETTLE_CYCLES  = 5;       // pclk cycles after mrst_n before an access must succeed

  localparam logic [11:0] A_ID           = 12'h000;
  localparam logic [11:0] A_CTRL         = 12'h004;
  localparam logic [11:0] A_MODE         = 12'h008;
  localparam logic [11:0] A_FAIL_DEV     = 12'h00C;
  localparam logic [11:0] A_CURSOR       = 12'h010;
  localparam logic [11:0] A_PAIR_COUNT   = 12'h014;
  localparam logic [11:0] A_ISSUE        = 12'h018;
  localparam logic [11:0] A_STATUS       = 12'h01C;
  localparam logic [11:0] A_IRQ_STATUS   = 12'h020;
  localparam logic [11:0] A_IRQ_ENABLE   = 12'h024;
  localparam logic [11:0] A_ERR_PAIR     = 12'h028;
  localparam logic [11:0] A_ERR_TAG      = 12'h038;
  localparam logic [11:0] A_CORR_COUNT   = 12'h02C;
  localparam logic [11:0] A_UNCORR_COUNT = 12'h030;
  localparam logic [11:0] A_POISON_COUNT = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h0DDC_0001;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the units under test
  // ---------------------------------------------------------------------------
  logic        mclk = 1'b0;
  logic        pclk = 1'b0;
  logic        mrst_pin_n = 1'b0;
  logic        prst_pin_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic        m_rst_async_n;
  logic        m_rst_n;
  logic        p_rst_async_n;
  logic        p_rst_n;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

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

  logic [30:0] st_cursor = 31'h1234_567;
  logic [30:0] st_issue = 31'h1234_5AB;
  logic        st_mig_busy = 1'b0;
  logic        ev_mig_done = 1'b0;
  logic        ev_proto_err = 1'b0;
  logic [1:0]  ev_poison = 2'd0;
  logic [30:0] ev_poison_pair = '0;
  logic        ev_uncorr = 1'b0;
  logic [7:0]  ev_uncorr_tag = '0;
  logic [4:0]  ev_corr = 5'd0;

  always #(MCLK_HALF) mclk = ~mclk;
  always #(PCLK_HALF) pclk = ~pclk;

  rst_sync u_mrst_sync (
    .clk         (mclk),
    .rst_pin_n   (mrst_pin_n),
    .test_mode   (test_mode),
    .rst_async_n (m_rst_async_n),
    .rst_n       (m_rst_n)
  );

  rst_sync u_prst_sync (
    .clk         (pclk),
    .rst_pin_n   (prst_pin_n),
    .test_mode   (test_mode),
    .rst_async_n (p_rst_async_n),
    .rst_n       (p_rst_n)
  );

  apb_bridge u_bridge (
    .clk_p         (pclk),
    .p_rst_async_n (p_rst_async_n),
    .p_rst_n       (p_rst_n),
    .clk_m         (mclk),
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
    .clk              (mclk),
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

  // ---------------------------------------------------------------------------
  // Checking
  // ---------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, what);
    end
  endtask

  // APB outputs stay low while the APB reset pin is asserted
  always @(negedge prst_pin_n) begin
    #0.05;
    check(!apb_pready && !apb_pslverr, "apb_pready or apb_pslverr high in prst_n");
  end

  // CURSOR write strobes
  int          cursor_strobes = 0;
  logic [30:0] cursor_seen = '0;

  always @(posedge mclk) begin
    if (cfg_cursor_wr) begin
      cursor_strobes++;
      cursor_seen = cfg_cursor_value;
    end
  end

  // PAIR_COUNT may only ever hold one of the two values of a transfer sweep
  bit          watch_pair = 1'b0;
  logic [31:0] pair_old = '0;
  logic [31:0] pair_new = '0;

  always @(posedge mclk) begin
    if (watch_pair && m_rst_n) begin
      check(cfg_pair_count == pair_old || cfg_pair_count == pair_new,
            $sformatf("PAIR_COUNT torn: %h (old %h, new %h)", cfg_pair_count, pair_old, pair_new));
    end
  end

  // ---------------------------------------------------------------------------
  // Reset pulses
  // ---------------------------------------------------------------------------
  // A pulse is pending from its trigger until its pin rises again.
  real  mrst_delay = 0.0;
  real  prst_delay = 0.0;
  bit   mrst_pending = 1'b0;
  bit   prst_pending = 1'b0;
  event mrst_fire;
  event prst_fire;

  always begin
    @(mrst_fire);
    #(mrst_delay);
    mrst_pin_n = 1'b0;
    #(MRST_MIN_NS);
    mrst_pin_n = 1'b1;
    mrst_pending = 1'b0;
  end

  always begin
    @(prst_fire);
    #(prst_delay);
    prst_pin_n = 1'b0;
    #(PRST_MIN_NS);
    prst_pin_n = 1'b1;
    prst_pending = 1'b0;
  end

  task automatic fire_mrst(input real delay);
    mrst_delay   = delay;
    mrst_pending = 1'b1;
    -> mrst_fire;
  endtask

  task automatic fire_prst(input real delay);
    prst_delay   = delay;
    prst_pending = 1'b1;
    -> prst_fire;
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // Signals change on the falling edge of pclk. A transfer abandoned because
  // prst_n asserted returns abandoned = 1.
  logic [31:0] last_rdata;
  bit          last_err;
  bit          last_hung;
  bit          last_abandoned;

  int worst_cycles = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int wait_cycles;
    int ready_cycles;
    last_rdata     = '0;
    last_err       = 1'b0;
    last_hung      = 1'b0;
    last_abandoned = 1'b0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    ready_cycles = p_rst_n ? 1 : 0;
    if (!prst_pin_n) begin
      last_abandoned = 1'b1;
    end else begin
      apb_penable = 1'b1;
      wait_cycles = 0;
      while (!apb_pready && prst_pin_n && wait_cycles < ACCESS_LIMIT) begin
        @(negedge pclk);
        wait_cycles++;
        if (p_rst_n) ready_cycles++;
      end
      if (apb_pready) begin
        // Edges from the later of setup and the end of the pclk reset
        ready_cycles++;
        if (ready_cycles > worst_cycles) worst_cycles = ready_cycles;
        check(ready_cycles <= READY_LIMIT, $sformatf("access to %h took %0d pclk cycles", addr, ready_cycles));
      end
      if (!prst_pin_n) begin
        last_abandoned = 1'b1;
      end else if (!apb_pready) begin
        last_hung = 1'b1;
      end else begin
        last_rdata = apb_prdata;
        last_err   = apb_pslverr;
        @(negedge pclk);
      end
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit expect_err);
    apb_access(1'b1, addr, wdata);
    check(!last_hung, $sformatf("write %h hung", addr));
    check(last_err == expect_err, $sformatf("write %h = %h: PSLVERR %0d, expected %0d", addr, wdata, last_err, expect_err));
  endtask

  task automatic apb_read_expect(input logic [11:0] addr, input logic [31:0] expected);
    apb_access(1'b0, addr, '0);
    check(!last_hung, $sformatf("read %h hung", addr));
    check(!last_err, $sformatf("read %h: PSLVERR", addr));
    check(last_rdata == expected, $sformatf("read %h = %h, expected %h", addr, last_rdata, expected));
  endtask

  // A read whose setup phase begins SETTLE_CYCLES after mrst_n rises
  task automatic apb_read_settled(input logic [11:0] addr);
    wait (!mrst_pending);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    @(negedge pclk);
    apb_access(1'b0, addr, '0);
    check(!last_hung, $sformatf("read %h hung after reset", addr));
    check(!last_err, $sformatf("read %h ended with PSLVERR %0d cycles after mrst_n", addr, SETTLE_CYCLES));
  endtask

  task automatic pclk_idle(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Event pulses, one mclk cycle
  // ---------------------------------------------------------------------------
  task automatic pulse_events(input bit mig_done, input bit proto_err, input logic [1:0] poison,
                              input logic [30:0] poison_pair, input bit uncorr,
                              input logic [7:0] uncorr_tag, input logic [4:0] corr);
    @(negedge mclk);
    ev_mig_done    = mig_done;
    ev_proto_err   = proto_err;
    ev_poison      = poison;
    ev_poison_pair = poison_pair;
    ev_uncorr      = uncorr;
    ev_uncorr_tag  = uncorr_tag;
    ev_corr        = corr;
    @(negedge mclk);
    ev_mig_done    = 1'b0;
    ev_proto_err   = 1'b0;
    ev_poison      = 2'd0;
    ev_uncorr      = 1'b0;
    ev_corr        = 5'd0;
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------
  task automatic test_basic();
    apb_read_expect(A_ID, ID_VALUE);
    apb_read_expect(A_ID | 12'h003, ID_VALUE);
    apb_read_expect(12'h038, 32'd0);
    apb_read_expect(12'hFFC, 32'd0);
    apb_write(12'h100, 32'hFFFF_FFFF, 1'b0);
    apb_write(A_ID, 32'h1234_5678, 1'b0);
    apb_read_expect(A_ID, ID_VALUE);

    apb_read_expect(A_CTRL, 32'd0);
    apb_read_expect(A_MODE, 32'd0);
    apb_read_expect(A_CURSOR, {1'b0, st_cursor});
    apb_read_expect(A_ISSUE, {1'b0, st_issue});
    apb_read_expect(A_STATUS, 32'h2);

    apb_write(A_CTRL, 32'hFFFF_FFFD, 1'b0);
    apb_read_expect(A_CTRL, 32'h1);
    check(cfg_enable && !cfg_mig_run, "CTRL.ENABLE not at cfg_enable");

    apb_write(A_PAIR_COUNT, 32'hDEAD_BEEF, 1'b0);
    apb_read_expect(A_PAIR_COUNT, 32'hDEAD_BEEF);
    check(cfg_pair_count == 32'hDEAD_BEEF, "cfg_pair_count");

    apb_write(A_IRQ_ENABLE, 32'hFFFF_FFF5, 1'b0);
    apb_read_expect(A_IRQ_ENABLE, 32'h15);
    apb_write(A_IRQ_ENABLE, 32'h0, 1'b0);

    apb_write(A_FAIL_DEV, 32'h8000_0013, 1'b0);
    apb_read_expect(A_FAIL_DEV, 32'h8000_0013);
    check(cfg_fail_valid && cfg_fail_dev == 5'd19, "cfg_fail_dev");

    cursor_strobes = 0;
    apb_write(A_CURSOR, 32'hFFFF_FFFF, 1'b0);
    check(cursor_strobes == 1 && cursor_seen == 31'h7FFF_FFFF, "CURSOR write strobe");
    apb_write(A_CURSOR, 32'h0000_0042, 1'b0);
    check(cursor_strobes == 2 && cursor_seen == 31'h42, "second CURSOR write strobe");
    apb_read_expect(A_CURSOR, {1'b0, st_cursor});
  endtask

  task automatic test_guarded();
    // Value checks
    apb_write(A_FAIL_DEV, 32'h0000_0003, 1'b0);
    apb_write(A_MODE, 32'h1, 1'b1);
    apb_write(A_MODE, 32'h2, 1'b1);
    apb_write(A_MODE, 32'h3, 1'b1);
    apb_read_expect(A_MODE, 32'h0);
    apb_write(A_FAIL_DEV, 32'h8000_0014, 1'b1);
    apb_write(A_FAIL_DEV, 32'h8000_001F, 1'b1);
    apb_read_expect(A_FAIL_DEV, 32'h0000_0003);
    apb_write(A_FAIL_DEV, 32'h0000_0014, 1'b0);
    apb_write(A_FAIL_DEV, 32'h8000_0005, 1'b0);
    apb_write(A_CTRL, 32'h3, 1'b1);
    apb_read_expect(A_CTRL, 32'h1);
    apb_write(A_MODE, 32'h3, 1'b1);
    apb_write(A_MODE, 32'h2, 1'b0);
    apb_read_expect(A_MODE, 32'h2);
    apb_write(A_FAIL_DEV, 32'h0000_0005, 1'b1);
    apb_write(A_FAIL_DEV, 32'h8000_000C, 1'b0);
    apb_write(A_FAIL_DEV, 32'h8000_0005, 1'b0);
    apb_read_expect(A_FAIL_DEV, 32'h8000_0005);
    apb_write(A_CTRL, 32'h2, 1'b1);
    apb_write(A_MODE, 32'h1, 1'b0);
    check(cfg_mode == MODE_MIGRATE, "cfg_mode MIGRATE");

    // Migration running: every guarded write refused
    apb_write(A_CTRL, 32'h3, 1'b0);
    apb_read_expect(A_CTRL, 32'h3);
    apb_read_expect(A_STATUS, 32'h0);
    apb_write(A_MODE, 32'h0, 1'b1);
    apb_write(A_FAIL_DEV, 32'h8000_0006, 1'b1);
    cursor_strobes = 0;
    apb_write(A_CURSOR, 32'h10, 1'b1);
    apb_write(A_PAIR_COUNT, 32'h100, 1'b1);
    check(cursor_strobes == 0, "refused CURSOR write strobed");
    apb_read_expect(A_MODE, 32'h1);
    apb_read_expect(A_FAIL_DEV, 32'h8000_0005);
    apb_read_expect(A_PAIR_COUNT, 32'hDEAD_BEEF);

    // Stopped but not drained
    apb_write(A_CTRL, 32'h1, 1'b0);
    st_mig_busy = 1'b1;
    apb_read_expect(A_STATUS, 32'h1);
    apb_write(A_PAIR_COUNT, 32'h100, 1'b1);
    apb_write(A_MODE, 32'h0, 1'b1);
    st_mig_busy = 1'b0;
    apb_read_expect(A_STATUS, 32'h2);
    apb_write(A_PAIR_COUNT, 32'h100, 1'b0);
    apb_read_expect(A_PAIR_COUNT, 32'h100);

    // Migration done
    apb_write(A_CTRL, 32'h3, 1'b0);
    pulse_events(1'b1, 1'b0, 2'd0, '0, 1'b0, '0, 5'd0);
    apb_read_expect(A_MODE, 32'h2);
    apb_read_expect(A_CTRL, 32'h1);
    apb_read_expect(A_IRQ_STATUS, 32'h1);
    check(cfg_mode == MODE_LOCKSTEP && !cfg_mig_run, "migration done at cfg outputs");
  endtask

  task automatic test_irq_and_counters();
    apb_write(A_IRQ_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(A_IRQ_STATUS, 32'h0);
    apb_write(A_MODE, 32'h1, 1'b0);
    apb_write(A_CTRL, 32'h3, 1'b0);

    // Protocol error stops the migration
    pulse_events(1'b0, 1'b1, 2'd0, '0, 1'b0, '0, 5'd0);
    apb_read_expect(A_CTRL, 32'h1);
    apb_read_expect(A_STATUS, 32'h6);
    apb_read_expect(A_IRQ_STATUS, 32'h2);
    check(!apb_irq, "apb_irq with every source disabled");
    apb_write(A_IRQ_ENABLE, 32'h2, 1'b0);
    pclk_idle(4);
    check(apb_irq, "apb_irq not raised for PROTO_ERR");
    apb_write(A_IRQ_STATUS, 32'h1, 1'b0);
    pclk_idle(4);
    check(apb_irq, "W1C of another bit cleared PROTO_ERR");
    apb_write(A_IRQ_STATUS, 32'h2, 1'b0);
    pclk_idle(4);
    check(!apb_irq, "apb_irq still high after W1C");
    apb_read_expect(A_STATUS, 32'h2);

    // Counters and error pair
    apb_write(A_IRQ_ENABLE, 32'h1C, 1'b0);
    pulse_events(1'b0, 1'b0, 2'd0, '0, 1'b0, '0, 5'd8);
    pulse_events(1'b0, 1'b0, 2'd0, '0, 1'b0, '0, 5'd31);
    pulse_events(1'b0, 1'b0, 2'd0, '0, 1'b1, 8'hF0, 5'd0);
    pulse_events(1'b0, 1'b0, 2'd2, 31'h0123_4567, 1'b0, '0, 5'd0);
    pulse_events(1'b0, 1'b0, 2'd1, 31'h0765_4321, 1'b1, 8'h11, 5'd1);
    apb_read_expect(A_CORR_COUNT, 32'd40);
    apb_read_expect(A_UNCORR_COUNT, 32'd2);
    apb_read_expect(A_POISON_COUNT, 32'd3);
    apb_read_expect(A_ERR_PAIR, 32'h0765_4321);
    apb_read_expect(A_ERR_TAG, 32'h0000_0011);
    pulse_events(1'b0, 1'b0, 2'd0, '0, 1'b1, 8'h22, 5'd0);
    apb_read_expect(A_ERR_PAIR, 32'h0765_4321);
    apb_read_expect(A_ERR_TAG, 32'h0000_0022);
    apb_read_expect(A_IRQ_STATUS, 32'h1C);
    pclk_idle(4);
    check(apb_irq, "apb_irq not raised for counters");
    apb_write(A_CORR_COUNT, 32'h0, 1'b0);
    apb_write(A_UNCORR_COUNT, 32'hFFFF_FFFF, 1'b0);
    apb_read_expect(A_CORR_COUNT, 32'd0);
    apb_read_expect(A_UNCORR_COUNT, 32'd0);
    apb_read_expect(A_POISON_COUNT, 32'd3);
    apb_write(A_POISON_COUNT, 32'h0, 1'b0);
    apb_read_expect(A_POISON_COUNT, 32'd0);
    apb_write(A_IRQ_STATUS, 32'h1C, 1'b0);
    pclk_idle(4);
    check(!apb_irq, "apb_irq after clearing counters' bits");
    apb_write(A_IRQ_ENABLE, 32'h0, 1'b0);
    apb_write(A_CTRL, 32'h1, 1'b0);
  endtask

  // mrst_n at its minimum length, asserted in each pclk cycle of a transfer
  task automatic test_mrst_sweep(input bit write);
    int          ok_count;
    int          err_count;
    bit          transfer_err;
    logic [31:0] value;
    ok_count  = 0;
    err_count = 0;
    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
      for (int phase = 0; phase < 3; phase++) begin
        value = 32'h5A00_0000 | (cycle << 8) | phase;
        fire_mrst(cycle * 10.0 + phase * 3.1 + 0.7);
        if (write) begin
          apb_access(1'b1, A_PAIR_COUNT, value);
        end else begin
          apb_access(1'b0, A_ID, '0);
        end
        transfer_err = last_err;
        check(!last_hung, $sformatf("access hung, mrst_n in cycle %0d", cycle));
        if (transfer_err) err_count++; else ok_count++;
        if (!write && !transfer_err) begin
          check(last_rdata == ID_VALUE, $sformatf("read %h with OKAY, mrst_n in cycle %0d", last_rdata, cycle));
        end
        wait (!mrst_pending);
        apb_read_settled(A_PAIR_COUNT);
        if (write && transfer_err) begin
          check(last_rdata == 32'd0,
                $sformatf("write of %h ended in PSLVERR but took effect, mrst_n in cycle %0d", value, cycle));
        end else begin
          check(last_rdata == 32'd0 || last_rdata == value,
                $sformatf("PAIR_COUNT %h after write of %h, mrst_n in cycle %0d", last_rdata, value, cycle));
        end
        pclk_idle(cycle % 3);
      end
    end
    $display("mrst_n sweep, %s: %0d OKAY, %0d PSLVERR", write ? "writes" : "reads", ok_count, err_count);
    check(err_count > 0, "mrst_n sweep never ended a transfer with PSLVERR");
  endtask

  // prst_n alone at its minimum length, asserted in each pclk cycle of a transfer
  task automatic test_prst_sweep();
    int          done_count;
    int          abandoned_count;
    logic [31:0] value;
    done_count      = 0;
    abandoned_count = 0;
    apb_write(A_CTRL, 32'h1, 1'b0);
    apb_write(A_IRQ_ENABLE, 32'h15, 1'b0);
    apb_write(A_FAIL_DEV, 32'h8000_0009, 1'b0);
    apb_write(A_PAIR_COUNT, 32'h0F0F_0F0F, 1'b0);
    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle++) begin
      for (int phase = 0; phase < 3; phase++) begin
        apb_read_expect(A_PAIR_COUNT, cfg_pair_count);
        pair_old   = cfg_pair_count;
        value      = ~pair_old;
        pair_new   = value;
        watch_pair = 1'b1;
        fire_prst(cycle * 10.0 + phase * 3.1 + 0.7);
        apb_access(1'b1, A_PAIR_COUNT, value);
        check(!last_hung, $sformatf("write hung, prst_n in cycle %0d", cycle));
        if (last_abandoned) abandoned_count++; else done_count++;
        if (!last_abandoned) begin
          check(!last_err, $sformatf("write ended in PSLVERR, prst_n in cycle %0d", cycle));
        end
        wait (!prst_pending);

        // Access in the first cycle after prst_n ends
        apb_access(1'b0, A_PAIR_COUNT, '0);
        check(!last_hung && !last_err, $sformatf("first read after prst_n failed, cycle %0d", cycle));
        check(last_rdata == pair_old || last_rdata == pair_new,
              $sformatf("PAIR_COUNT %h, neither %h nor %h", last_rdata, pair_old, pair_new));
        check(last_rdata == cfg_pair_count, "PAIR_COUNT read differs from cfg_pair_count");
        watch_pair = 1'b0;
        check(cfg_enable && cfg_fail_valid && cfg_fail_dev == 5'd9, "configuration changed by prst_n");
        apb_read_expect(A_FAIL_DEV, 32'h8000_0009);
        apb_read_expect(A_IRQ_ENABLE, 32'h15);
      end
    end
    $display("prst_n sweep: %0d completed, %0d abandoned", done_count, abandoned_count);
    check(abandoned_count > 0, "prst_n sweep never met a transfer in flight");
    apb_write(A_IRQ_ENABLE, 32'h0, 1'b0);
  endtask

  // Both resets together, then an access in the first cycle after they end
  task automatic test_both_resets();
    for (int cycle = 0; cycle < SWEEP_CYCLES; cycle += 3) begin
      apb_write(A_PAIR_COUNT, 32'h3300_0000 | cycle, 1'b0);
      fire_mrst(cycle * 10.0 + 1.3);
      fire_prst(cycle * 10.0 + 1.3);
      apb_access(1'b1, A_CTRL, 32'h1);
      check(!last_hung, $sformatf("write hung, both resets in cycle %0d", cycle));
      wait (!prst_pending && !mrst_pending);
      apb_access(1'b0, A_ID, '0);
      check(!last_hung, "first access after both resets hung");
      check(last_err || last_rdata == ID_VALUE, "first access after both resets: wrong ID with OKAY");
      apb_read_settled(A_PAIR_COUNT);
      check(last_rdata == 32'd0, "PAIR_COUNT kept through mrst_n");
      check(!cfg_enable && cfg_mode == MODE_NORMAL, "configuration kept through mrst_n");
    end
  endtask

  // mrst_n alone while idle, then an access in the first cycle after it ends
  task automatic test_mrst_idle();
    apb_write(A_CTRL, 32'h1, 1'b0);
    fire_mrst(0.3);
    wait (!mrst_pending);
    apb_access(1'b0, A_ID, '0);
    check(!last_hung, "first access after mrst_n hung");
    check(last_err || last_rdata == ID_VALUE, "first access after mrst_n: wrong ID with OKAY");
    apb_read_settled(A_CTRL);
    check(last_rdata == 32'd0 && !cfg_enable, "CTRL kept through mrst_n");
  endtask

  initial begin
    $display("regs_tb start");
    #(MRST_MIN_NS + 3.3);
    mrst_pin_n = 1'b1;
    prst_pin_n = 1'b1;
    pclk_idle(1);

    // Access in the first cycle after both resets end
    apb_access(1'b0, A_ID, '0);
    check(!last_hung, "first access after reset hung");
    check(last_err || last_rdata == ID_VALUE, "first access after reset: wrong ID with OKAY");
    apb_read_settled(A_ID);
    check(last_rdata == ID_VALUE, "ID after reset");

    test_basic();
    test_guarded();
    test_irq_and_counters();
    test_mrst_idle();
    test_mrst_sweep(1'b0);
    test_mrst_sweep(1'b1);
    test_prst_sweep();
    test_both_resets();

    $display("longest access: %0d pclk cycles", worst_cycles);
    if (errors == 0) begin
      $display("BENCH PASS (%0d checks)", checks);
    end else begin
      $display("BENCH FAIL (%0d of %0d checks failed)", errors, checks);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
