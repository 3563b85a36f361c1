// -----------------------------------------------------------------------------
// sc_port_tb.sv    Unit bench of one subchannel port
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module sc_port_tb;

  import ddc_pkg::*;
  import ctrl_pkg::*;

  logic clk   = 1'b0;
  logic rst_n = 1'b0;

  always #454 clk = !clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic         sc_cmd_valid;
  logic         sc_cmd_ready = 1'b1;
  logic         sc_cmd_write;
  logic [30:0]  sc_cmd_addr;
  logic [6:0]   sc_cmd_tag;
  logic         sc_wd_valid;
  logic         sc_wd_ready = 1'b1;
  logic [319:0] sc_wd_data;
  logic         sc_rd_valid = 1'b0;
  logic         sc_rd_ready;
  logic [6:0]   sc_rd_tag   = '0;
  logic [319:0] sc_rd_data  = '0;

  logic         erase_en  = 1'b0;
  logic [3:0]   erase_pos = '0;
  logic         cmd_push  = 1'b0;
  logic         cmd_write = 1'b0;
  logic [30:0]  cmd_pair  = '0;
  logic [6:0]   cmd_slot  = '0;
  logic [1:0]   cmd_kind  = RD_OLD;
  logic         cmd_half  = 1'b0;
  logic [7:0]   cmd_mtag  = '0;
  logic         cmd_pop;
  logic         tag_pop;
  logic         wd_push   = 1'b0;
  logic [1:0]   wd_source = WD_MESH;
  logic [255:0] wd_mesh_row = '0;
  logic         wd_pop;
  logic         wr_done;
  logic [6:0]   wr_done_slot;
  logic         line_valid;
  logic [7:0]   line_mtag;
  logic         line_bad;
  logic [511:0] line_data;
  logic         line_take = 1'b0;
  logic         mig_valid;
  logic         mig_row_sel;
  mig_event_t   mig_info;
  logic [255:0] mig_row;
  logic         ls_valid;
  ls_meta_t     ls_meta;
  logic [319:0] ls_beat;
  logic         ls_last;
  logic         ls_bad;
  logic [2:0]   ev_corr;
  logic         ev_proto_err;

  sc_port #(
    .PORT (1'b0)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .link_en      (rst_n),
    .test_en      (1'b0),
    .sc_cmd_valid (sc_cmd_valid),
    .sc_cmd_ready (sc_cmd_ready),
    .sc_cmd_write (sc_cmd_write),
    .sc_cmd_addr  (sc_cmd_addr),
    .sc_cmd_tag   (sc_cmd_tag),
    .sc_wd_valid  (sc_wd_valid),
    .sc_wd_ready  (sc_wd_ready),
    .sc_wd_data   (sc_wd_data),
    .sc_rd_valid  (sc_rd_valid),
    .sc_rd_ready  (sc_rd_ready),
    .sc_rd_tag    (sc_rd_tag),
    .sc_rd_data   (sc_rd_data),
    .erase_en     (erase_en),
    .erase_pos    (erase_pos),
    .cmd_push     (cmd_push),
    .cmd_write    (cmd_write),
    .cmd_pair     (cmd_pair),
    .cmd_slot     (cmd_slot),
    .cmd_kind     (cmd_kind),
    .cmd_half     (cmd_half),
    .cmd_mtag     (cmd_mtag),
    .cmd_pop      (cmd_pop),
    .tag_pop      (tag_pop),
    .wd_push      (wd_push),
    .wd_source    (wd_source),
    .wd_mesh_row  (wd_mesh_row),
    .wd_bank_row  ('0),
    .wd_ls_beat   ('0),
    .wd_pop       (wd_pop),
    .wr_done      (wr_done),
    .wr_done_slot (wr_done_slot),
    .line_valid   (line_valid),
    .line_mtag    (line_mtag),
    .line_bad     (line_bad),
    .line_data    (line_data),
    .line_take    (line_take),
    .mig_valid    (mig_valid),
    .mig_row_sel  (mig_row_sel),
    .mig_info     (mig_info),
    .mig_row      (mig_row),
    .mig_take     (1'b0),
    .ls_valid     (ls_valid),
    .ls_ready     (1'b1),
    .ls_beat      (ls_beat),
    .ls_last      (ls_last),
    .ls_bad       (ls_bad),
    .ls_meta      (ls_meta),
    .ev_corr      (ev_corr),
    .ev_proto_err (ev_proto_err)
  );

  // ===========================================================================
  // Checking
  // ===========================================================================
  int     passed = 0;
  int     failed = 0;
  longint cycle  = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Captured write beats and the lines they carry
  logic [319:0] written [$];
  int           done_count = 0;

  always @(posedge clk) begin
    if (sc_wd_valid && sc_wd_ready) begin
      written.push_back(sc_wd_data);
    end
    if (wr_done) begin
      done_count++;
    end
  end

  // Lines leave as soon as they are valid, with their mesh tag and edge
  logic [511:0] returned [int];
  longint       returned_at [int];
  bit           returned_bad [int];

  always @(negedge clk) begin
    line_take = line_valid && rst_n;
  end

  always @(posedge clk) begin
    if (line_valid && line_take) begin
      returned[line_mtag]     = line_data;
      returned_at[line_mtag]  = cycle;
      returned_bad[line_mtag] = line_bad;
    end
  end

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

  task automatic push_command(input bit write, input int slot, input int mtag);
    @(negedge clk);
    cmd_push  = 1'b1;
    cmd_write = write;
    cmd_pair  = 31'(slot + 100);
    cmd_slot  = 7'(slot);
    cmd_kind  = RD_OLD;
    cmd_mtag  = 8'(mtag);
    @(negedge clk);
    cmd_push  = 1'b0;
  endtask

  task automatic push_line(input logic [511:0] line);
    @(negedge clk);
    wd_push     = 1'b1;
    wd_source   = WD_MESH;
    wd_mesh_row = line[255:0];
    @(negedge clk);
    wd_mesh_row = line[511:256];
    @(negedge clk);
    wd_push     = 1'b0;
  endtask

  task automatic return_burst(input logic [639:0] burst, input logic [6:0] tag,
                              output longint last_edge);
    for (int h = 0; h < 2; h++) begin
      @(negedge clk);
      sc_rd_valid = 1'b1;
      sc_rd_tag   = tag;
      sc_rd_data  = burst[320*h +: 320];
      @(posedge clk);
      while (!sc_rd_ready) @(posedge clk);
      last_edge = cycle;
    end
    @(negedge clk);
    sc_rd_valid = 1'b0;
  endtask

  logic [639:0] vectors [2048];

  initial begin
    logic [639:0] burst [4];
    longint       last_edge;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Four writes, encoded by the port
    for (int n = 0; n < 4; n++) begin
      push_command(1'b1, n, 0);
      push_line(pattern(n));
    end
    repeat (20) @(posedge clk);
    check(written.size() == 8, $sformatf("%0d write beats, expected 8", written.size()));
    check(done_count == 4, $sformatf("%0d writes done, expected 4", done_count));
    for (int n = 0; n < 4; n++) begin
      burst[n] = {written[2*n + 1], written[2*n]};
    end

    // Reads of the same bursts come back decoded
    for (int n = 0; n < 4; n++) begin
      push_command(1'b0, n, 10 + n);
    end
    for (int n = 0; n < 4; n++) begin
      return_burst(burst[n], 7'(n), last_edge);
    end
    repeat (10) @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      check(returned.exists(10 + n), $sformatf("line %0d not returned", n));
      if (returned.exists(10 + n)) begin
        check(returned[10 + n] == pattern(n), $sformatf("line %0d data", n));
        check(!returned_bad[10 + n], $sformatf("line %0d bad", n));
      end
    end
    $display("old-format read: last beat edge %0d, line taken edge %0d", last_edge, returned_at[13]);
    check(returned_at[13] - last_edge == 4, "line not taken 4 edges after beat 1");

    // One device symbol flipped is corrected
    burst[1][4 +: 4] = burst[1][4 +: 4] ^ 4'h9;
    push_command(1'b0, 1, 20);
    return_burst(burst[1], 7'd1, last_edge);
    repeat (6) @(posedge clk);
    check(returned.exists(20) && returned[20] == pattern(1), "corrected line data");

    // A wrong tag fails the read once and the next read is unharmed
    push_command(1'b0, 2, 21);
    push_command(1'b0, 3, 22);
    return_burst(burst[2], 7'd5, last_edge);
    return_burst(burst[3], 7'd3, last_edge);
    repeat (6) @(posedge clk);
    check(returned.exists(21) && returned_bad[21], "wrong tag not failed");
    check(returned.exists(22) && !returned_bad[22] && returned[22] == pattern(3), "read after wrong tag");

    // Every old-format decode record of the project's vectors
    $readmemh("tests/cases/codec/old_decode.hex", vectors);
    for (int i = 0; i < int'(vectors[0][15:0]); i++) begin
      int          base;
      int          subchannel;
      logic [31:0] fail_dev;
      logic        bad;
      int          mtag;

      base       = 1 + 7 * i;
      subchannel = int'(vectors[base + 1][3:0]);
      fail_dev   = vectors[base + 2][31:0];
      bad        = vectors[base + 6][0];
      mtag       = 100 + (i % 100);
      erase_en   = fail_dev[31] && (int'(fail_dev[4:0]) / 10 == subchannel);
      erase_pos  = 4'(int'(fail_dev[4:0]) % 10);
      push_command(1'b0, 1, mtag);
      return_burst({vectors[base + 4][319:0], vectors[base + 3][319:0]}, 7'd1, last_edge);
      repeat (6) @(posedge clk);
      check(returned_bad[mtag] == bad, $sformatf("decode record %0d status", i));
      if (!bad) begin
        check(returned[mtag] == vectors[base + 5][511:0], $sformatf("decode record %0d line", i));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(100_000_000);
    $display("watchdog");
    $finish;
  end

endmodule
