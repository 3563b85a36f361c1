// -----------------------------------------------------------------------------
// ctrl_smoke_tb.sv    Smoke bench of the top with simple link models
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module ctrl_smoke_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  localparam int MCLK_PS     = 909;
  localparam int PCLK_PS     = 10000;
  localparam int READ_CYCLES = 60;

  logic mclk   = 1'b0;
  logic pclk   = 1'b0;
  logic tclk   = 1'b0;
  logic mrst_n = 1'b0;
  logic prst_n = 1'b0;

  always #(MCLK_PS / 2) mclk = !mclk;
  always #(PCLK_PS / 2) pclk = !pclk;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         sc_cmd_valid [2];
  logic         sc_cmd_ready [2];
  logic         sc_cmd_write [2];
  logic [30:0]  sc_cmd_addr  [2];
  logic [6:0]   sc_cmd_tag   [2];
  logic         sc_wd_valid  [2];
  logic         sc_wd_ready  [2];
  logic [319:0] sc_wd_data   [2];
  logic         sc_rd_valid  [2];
  logic         sc_rd_ready  [2];
  logic [6:0]   sc_rd_tag    [2];
  logic [319:0] sc_rd_data   [2];

  logic         ms_req_valid = 1'b0;
  logic         ms_req_ready;
  logic         ms_req_write = 1'b0;
  logic [31:0]  ms_req_addr  = '0;
  logic [7:0]   ms_req_tag   = '0;
  logic         ms_wd_valid  = 1'b0;
  logic         ms_wd_ready;
  logic [511:0] ms_wd_data   = '0;
  logic         ms_rd_valid;
  logic [7:0]   ms_rd_tag;
  logic         ms_rd_status;
  logic [511:0] ms_rd_data;
  logic         ms_wc_valid;
  logic [7:0]   ms_wc_tag;
  logic         ms_wc_status;

  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [23:0]  scan_out;

  dorab_ddc #(
    .LANES (2)
  ) dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .tclk          (tclk),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'h0),
    .scan_out      (scan_out),
    .sc0_cmd_valid (sc_cmd_valid[0]),
    .sc0_cmd_ready (sc_cmd_ready[0]),
    .sc0_cmd_write (sc_cmd_write[0]),
    .sc0_cmd_addr  (sc_cmd_addr[0]),
    .sc0_cmd_tag   (sc_cmd_tag[0]),
    .sc0_wd_valid  (sc_wd_valid[0]),
    .sc0_wd_ready  (sc_wd_ready[0]),
    .sc0_wd_data   (sc_wd_data[0]),
    .sc0_rd_valid  (sc_rd_valid[0]),
    .sc0_rd_ready  (sc_rd_ready[0]),
    .sc0_rd_tag    (sc_rd_tag[0]),
    .sc0_rd_data   (sc_rd_data[0]),
    .sc1_cmd_valid (sc_cmd_valid[1]),
    .sc1_cmd_ready (sc_cmd_ready[1]),
    .sc1_cmd_write (sc_cmd_write[1]),
    .sc1_cmd_addr  (sc_cmd_addr[1]),
    .sc1_cmd_tag   (sc_cmd_tag[1]),
    .sc1_wd_valid  (sc_wd_valid[1]),
    .sc1_wd_ready  (sc_wd_ready[1]),
    .sc1_wd_data   (sc_wd_data[1]),
    .sc1_rd_valid  (sc_rd_valid[1]),
    .sc1_rd_ready  (sc_rd_ready[1]),
    .sc1_rd_tag    (sc_rd_tag[1]),
    .sc1_rd_data   (sc_rd_data[1]),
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

  // ===========================================================================
  // Checking
  // ===========================================================================
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge mclk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // ===========================================================================
  // Subchannel controller models
  // ===========================================================================
  // Commands execute in order. A write waits for its two beats, a read takes
  // the memory as it stands and returns READ_CYCLES later, beats in order.
  typedef struct packed {
    bit          write;
    logic [30:0] addr;
    logic [6:0]  tag;
  } command_t;

  typedef struct packed {
    longint       due;
    logic [6:0]   tag;
    logic [639:0] burst;
  } read_t;

  logic [639:0] memory [2][logic [30:0]];
  command_t     commands [2][$];
  logic [319:0] beats [2][$];
  read_t        returns [2][$];
  int           rd_beat [2];
  bit           stall_links = 1'b0;
  int           corrupt_mig [2];
  int           corrupt_any [2];
  bit           corrupt_now [2];
  longint       last_beat_cycle [2];
  int           reads_seen [2];

  for (genvar s = 0; s < 2; s++) begin : g_ctrl
    initial begin
      sc_cmd_ready[s] = 1'b0;
      sc_wd_ready[s]  = 1'b0;
      sc_rd_valid[s]  = 1'b0;
      sc_rd_tag[s]    = '0;
      sc_rd_data[s]   = '0;
      rd_beat[s]      = 0;
      corrupt_mig[s]  = 0;
      corrupt_any[s]  = 0;
      corrupt_now[s]  = 1'b0;
      reads_seen[s]   = 0;
    end

    always @(posedge mclk) begin
      command_t command;
      read_t    burst;

      // Transfers at this edge
      if (sc_cmd_valid[s] && sc_cmd_ready[s]) begin
        reads_seen[s] = reads_seen[s] + (sc_cmd_write[s] ? 0 : 1);
        command.write = sc_cmd_write[s];
        command.addr  = sc_cmd_addr[s];
        command.tag   = sc_cmd_tag[s];
        commands[s].push_back(command);
      end
      if (sc_wd_valid[s] && sc_wd_ready[s]) begin
        beats[s].push_back(sc_wd_data[s]);
      end
      if (sc_rd_valid[s] && sc_rd_ready[s]) begin
        last_beat_cycle[s] = cycle;
        rd_beat[s] = rd_beat[s] + 1;
        if (rd_beat[s] == 2) begin
          rd_beat[s] = 0;
          corrupt_now[s] = 1'b0;
          void'(returns[s].pop_front());
        end
      end

      // Execute commands in order
      while (commands[s].size() > 0) begin
        command = commands[s][0];
        if (command.write) begin
          if (beats[s].size() < 2) begin
            break;
          end
          memory[s][command.addr] = {beats[s][1], beats[s][0]};
          void'(beats[s].pop_front());
          void'(beats[s].pop_front());
        end else begin
          burst.due   = cycle + READ_CYCLES;
          burst.tag   = command.tag;
          burst.burst = memory[s].exists(command.addr) ? memory[s][command.addr] : '0;
          returns[s].push_back(burst);
        end
        void'(commands[s].pop_front());
      end

      // Drive the next edge
      sc_cmd_ready[s] <= !stall_links || ($urandom_range(3) == 0);
      sc_wd_ready[s]  <= !stall_links || ($urandom_range(3) == 0);
      // A wrong tag on chosen migration bursts
      if (returns[s].size() > 0 && rd_beat[s] == 0 && returns[s][0].tag[6] && corrupt_mig[s] > 0
          && !corrupt_now[s]) begin
        corrupt_now[s] = 1'b1;
        corrupt_mig[s] = corrupt_mig[s] - 1;
      end
      if (returns[s].size() > 0 && rd_beat[s] == 0 && corrupt_any[s] > 0 && !corrupt_now[s]) begin
        corrupt_now[s] = 1'b1;
        corrupt_any[s] = corrupt_any[s] - 1;
      end
      if (returns[s].size() > 0 && returns[s][0].due <= cycle) begin
        sc_rd_valid[s] <= 1'b1;
        sc_rd_tag[s]   <= returns[s][0].tag ^ (corrupt_now[s] ? 7'h01 : 7'h00);
        sc_rd_data[s]  <= rd_beat[s] == 0 ? returns[s][0].burst[319:0] : returns[s][0].burst[639:320];
      end else begin
        sc_rd_valid[s] <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Mesh stop model
  // ===========================================================================
  logic [511:0] shadow [logic [31:0]];
  logic [511:0] expected [256];
  bit           read_open [256];
  bit           write_open [256];
  bit           expect_bad [256];
  logic [511:0] lines [$];
  int           open_count = 0;
  longint       read_latency = 0;

  always @(posedge mclk) begin
    if (ms_wd_valid && ms_wd_ready) begin
      void'(lines.pop_front());
    end
  end

  always @(negedge mclk) begin
    ms_wd_valid <= lines.size() > 0;
    ms_wd_data  <= lines.size() > 0 ? lines[0] : '0;
  end

  always @(posedge mclk) begin
    if (ms_rd_valid) begin
      check(read_open[ms_rd_tag], $sformatf("ms_rd with tag %0d not open", ms_rd_tag));
      check(ms_rd_status == expect_bad[ms_rd_tag], $sformatf("ms_rd tag %0d status %0d", ms_rd_tag, ms_rd_status));
      check(ms_rd_status || ms_rd_data == expected[ms_rd_tag], $sformatf("ms_rd tag %0d data", ms_rd_tag));
      read_open[ms_rd_tag] = 1'b0;
      open_count = open_count - 1;
      read_latency = cycle - ((last_beat_cycle[0] > last_beat_cycle[1]) ? last_beat_cycle[0] : last_beat_cycle[1]);
    end
    if (ms_wc_valid) begin
      check(write_open[ms_wc_tag], $sformatf("ms_wc with tag %0d not open", ms_wc_tag));
      check(ms_wc_status == expect_bad[ms_wc_tag], $sformatf("ms_wc tag %0d status %0d", ms_wc_tag, ms_wc_status));
      write_open[ms_wc_tag] = 1'b0;
      open_count = open_count - 1;
    end
  end

  typedef struct packed {
    bit          write;
    logic [31:0] addr;
    logic [7:0]  tag;
  } request_t;

  request_t requests [$];
  longint   first_response;
  longint   last_response;
  int       responses;

  always @(posedge mclk) begin
    if (ms_req_valid && ms_req_ready) begin
      void'(requests.pop_front());
    end
  end

  always @(negedge mclk) begin
    ms_req_valid <= requests.size() > 0;
    if (requests.size() > 0) begin
      ms_req_write <= requests[0].write;
      ms_req_addr  <= requests[0].addr;
      ms_req_tag   <= requests[0].tag;
    end
  end

  always @(posedge mclk) begin
    if (ms_rd_valid || ms_wc_valid) begin
      if (responses == 0) begin
        first_response = cycle;
      end
      last_response = cycle;
      responses++;
    end
  end

  // Requests go out one a cycle in the order given
  task automatic request(input bit write, input logic [31:0] addr, input logic [7:0] tag,
                         input logic [511:0] line);
    request_t entry;
    entry.write = write;
    entry.addr  = addr;
    entry.tag   = tag;
    if (write) begin
      shadow[addr] = line;
      write_open[tag] = 1'b1;
      lines.push_back(line);
    end else begin
      expected[tag] = shadow.exists(addr) ? shadow[addr] : '0;
      read_open[tag] = 1'b1;
    end
    open_count = open_count + 1;
    requests.push_back(entry);
  endtask

  task automatic drain(input int limit);
    int waited = 0;
    while (open_count > 0 && waited < limit) begin
      @(posedge mclk);
      waited++;
    end
    check(open_count == 0, $sformatf("%0d responses missing", open_count));
  endtask

  // ===========================================================================
  // APB master
  // ===========================================================================
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    while (!apb_pready) @(posedge pclk);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit          error;
    apb_access(1'b1, addr, wdata, rdata, error);
    check(!error, $sformatf("APB write 0x%03h refused", addr));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit error;
    apb_access(1'b0, addr, '0, rdata, error);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================
  function automatic logic [511:0] pattern(input int seed);
    logic [511:0] line;
    for (int w = 0; w < 16; w++) begin
      line[32*w +: 32] = 32'h9E37_79B9 * (seed * 16 + w + 1);
    end
    return line;
  endfunction

  initial begin
    logic [31:0]  value;
    logic [511:0] saved;
    int           tag;

    repeat (4) @(posedge pclk);
    prst_n = 1'b1;
    repeat (20) @(posedge mclk);
    mrst_n = 1'b1;
    repeat (10) @(posedge mclk);

    apb_write(12'h004, 32'h1);

    // Old-format writes to both halves of eight pairs, then reads
    tag = 0;
    for (int a = 0; a < 16; a++) begin
      request(1'b1, 32'(a), 8'(tag), pattern(a));
      tag++;
    end
    drain(2000);
    for (int a = 0; a < 16; a++) begin
      request(1'b0, 32'(a), 8'(tag), '0);
      tag++;
    end
    drain(2000);
    $display("old-format read latency %0d", read_latency);

    // Old-format read stream, both links always ready
    responses = 0;
    for (int n = 0; n < 128; n++) begin
      request(1'b0, 32'(n % 16), 8'(n + 64), '0);
    end
    drain(4000);
    $display("old-format stream: 128 lines in %0d cycles", last_response - first_response + 1);

    // Old-format write stream to distinct pairs on alternating links, outside
    // the pairs migrated later
    responses = 0;
    for (int n = 0; n < 64; n++) begin
      request(1'b1, 32'(64 + 2 * n + n % 2), 8'(n + 64), pattern(500 + n));
    end
    drain(4000);
    $display("old-format write stream: 64 completions in %0d cycles", last_response - first_response + 1);
    check(read_latency <= 6, "old-format read latency over 6");

    // Random requests to four pairs with stalling links, so that requests
    // chain behind older ones of their pair
    stall_links = 1'b1;
    for (int n = 0; n < 200; n++) begin
      int line_address;
      line_address = 8 + $urandom_range(7);
      if ($urandom_range(1) == 0) begin
        request(1'b1, 32'(line_address), 8'(n), pattern(2000 + n));
      end else begin
        request(1'b0, 32'(line_address), 8'(n), '0);
      end
      if (n % 50 == 49) begin
        drain(4000);
      end
    end
    drain(4000);
    stall_links = 1'b0;

    // Requests to one line in a row take effect in arrival order
    request(1'b1, 32'd9, 8'd200, pattern(50));
    request(1'b0, 32'd9, 8'd201, '0);
    request(1'b1, 32'd9, 8'd202, pattern(51));
    request(1'b1, 32'd8, 8'd203, pattern(52));
    request(1'b0, 32'd9, 8'd204, '0);
    request(1'b0, 32'd8, 8'd205, '0);
    drain(2000);

    // One corrupted device symbol is corrected
    memory[1][31'd2][3:0] = memory[1][31'd2][3:0] ^ 4'h5;
    request(1'b0, 32'd5, 8'd206, '0);
    drain(2000);
    apb_read(12'h02C, value);
    check(value == 32'd1, $sformatf("CORR_COUNT %0d, expected 1", value));

    // Migration of sixteen pairs with device 3 of subchannel 0 failed, with
    // traffic, and one migration burst with a wrong tag on the way
    for (int a = 16; a < 32; a++) begin
      request(1'b1, 32'(a), 8'(a), pattern(a));
    end
    drain(2000);
    apb_write(12'h00C, 32'h8000_0003);
    apb_write(12'h014, 32'd16);
    apb_write(12'h010, 32'd0);
    apb_write(12'h008, 32'd1);
    corrupt_mig[0] = 3;
    apb_write(12'h004, 32'h3);
    for (int n = 0; n < 96; n++) begin
      int line_address;
      line_address = $urandom_range(31);
      if ($urandom_range(1) == 0) begin
        request(1'b1, 32'(line_address), 8'(n), pattern(1000 + n));
      end else begin
        request(1'b0, 32'(line_address), 8'(n), '0);
      end
    end
    value = '0;
    for (int poll = 0; poll < 200 && value[1] == 1'b0; poll++) begin
      apb_read(12'h020, value);
    end
    check(value[1] == 1'b1, "tag mismatch not reported");
    value = '0;
    for (int poll = 0; poll < 200 && value[1] == 1'b0; poll++) begin
      apb_read(12'h01C, value);
    end
    check(value[1] == 1'b1, "not stopped and drained after the mismatch");
    apb_write(12'h020, 32'h2);
    apb_write(12'h004, 32'h3);
    drain(8000);
    value = '0;
    for (int poll = 0; poll < 400 && value[0] == 1'b0; poll++) begin
      apb_read(12'h020, value);
    end
    check(value[0] == 1'b1, "migration did not complete");
    apb_read(12'h008, value);
    check(value == 32'd2, $sformatf("MODE %0d after migration", value));

    // Every line reads back in lockstep
    for (int a = 0; a < 32; a++) begin
      request(1'b0, 32'(a), 8'(a), '0);
    end
    drain(4000);

    // Lockstep read stream, both links always ready
    reads_seen[0] = 0;
    reads_seen[1] = 0;
    responses = 0;
    for (int n = 0; n < 64; n++) begin
      request(1'b0, 32'(n % 32), 8'(n), '0);
    end
    drain(4000);
    check(reads_seen[0] == 64 && reads_seen[1] == 64, "lockstep reads not on both links");
    $display("lockstep stream: 64 lines in %0d cycles", last_response - first_response + 1);
    request(1'b0, 32'd3, 8'd100, '0);
    drain(200);
    $display("lockstep read latency %0d", read_latency);
    check(read_latency <= 14, "lockstep read latency over 14");

    // Read-modify-writes to both halves of a pair and a third pair, with
    // stalling links
    stall_links = 1'b1;
    request(1'b1, 32'd6, 8'd201, pattern(100));
    request(1'b1, 32'd7, 8'd202, pattern(101));
    request(1'b1, 32'd20, 8'd203, pattern(102));
    request(1'b0, 32'd6, 8'd204, '0);
    request(1'b0, 32'd7, 8'd205, '0);
    request(1'b0, 32'd20, 8'd206, '0);
    for (int n = 0; n < 32; n++) begin
      request(1'b0, 32'(n), 8'(n), '0);
    end
    drain(8000);
    stall_links = 1'b0;

    apb_read(12'h030, value);
    check(value == 32'd0, $sformatf("UNCORR_COUNT %0d", value));

    // A wrong tag fails a lockstep read once, and a read-modify-write whose
    // read fails writes nothing
    corrupt_any[1] = 1;
    expect_bad[150] = 1'b1;
    request(1'b0, 32'd10, 8'd150, '0);
    drain(2000);
    corrupt_any[0] = 1;
    expect_bad[151] = 1'b1;
    saved = shadow[32'd11];
    request(1'b1, 32'd11, 8'd151, pattern(300));
    shadow[32'd11] = saved;
    drain(2000);
    expect_bad[150] = 1'b0;
    expect_bad[151] = 1'b0;
    request(1'b0, 32'd10, 8'd152, '0);
    request(1'b0, 32'd11, 8'd153, '0);
    drain(2000);
    apb_read(12'h020, value);
    check(value[1] && value[3], $sformatf("IRQ_STATUS 0x%02h after wrong tags", value));
    apb_read(12'h030, value);
    check(value == 32'd1, $sformatf("UNCORR_COUNT %0d after a failed read", value));
    apb_read(12'h034, value);
    check(value == 32'd0, $sformatf("POISON_COUNT %0d", value));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("SMOKE FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
