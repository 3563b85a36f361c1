// -----------------------------------------------------------------------------
// ls_codec_tb.sv    Lockstep encoder and codec unit bench
// -----------------------------------------------------------------------------

module ls_codec_tb #(
  parameter int LANES = 2
);

  import ddc_pkg::*;
  import codec_ref_pkg::*;

  localparam int GROUPS         = (8 + LANES - 1) / LANES;
  localparam int READ_LATENCY   = GROUPS + 5;
  localparam int ENCODE_LATENCY = 3;
  localparam int PAIRS          = 4096;

  // ---------------------------------------------------------------------------
  // Clock, reset, units
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic              enc_in_valid;
  logic              enc_in_ready;
  logic [1:0][255:0] enc_in_row;
  logic [1:0]        enc_in_poison;
  logic              enc_out_valid;
  logic [1:0][319:0] enc_out_beat;

  ls_encoder u_encoder (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .in_valid  (enc_in_valid),
    .in_ready  (enc_in_ready),
    .in_row    (enc_in_row),
    .in_poison (enc_in_poison),
    .out_valid (enc_out_valid),
    .out_beat  (enc_out_beat)
  );

  logic [4:0]        fail_dev;
  logic [1:0]        in_valid;
  logic [1:0]        in_ready;
  logic [1:0][319:0] in_beat;
  logic [1:0]        in_last;
  logic [1:0]        in_bad;
  ls_meta_t [1:0]    in_meta;
  logic              out_valid;
  ls_meta_t          out_meta;
  logic [1:0][511:0] out_line;
  logic [1:0]        out_bad;
  logic              out_fail;
  logic [3:0]        out_corr;

  ls_codec #(
    .LANES (LANES)
  ) u_codec (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .fail_dev  (fail_dev),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_beat   (in_beat),
    .in_last   (in_last),
    .in_bad    (in_bad),
    .in_meta   (in_meta),
    .out_valid (out_valid),
    .out_meta  (out_meta),
    .out_line  (out_line),
    .out_bad   (out_bad),
    .out_fail  (out_fail),
    .out_corr  (out_corr)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ls_codec_tb: cycle %0d: %s", cycle, what);
  endtask

  // ---------------------------------------------------------------------------
  // Encoder
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [1:0][511:0]      line;
    logic [1:0]             poison;
    logic [1:0][1:0][319:0] beat;
  } pair_t;

  pair_t encoded [PAIRS];
  int    encoded_count;

  // Row pairs go in with random gaps; beats come back in order
  task automatic encode_pairs(input int count, input logic [1:0][511:0] lines [], input logic [1:0] poisons []);
    int accepted [$];
    int received;
    int row;
    received = 0;
    row      = 0;
    fork
      begin
        while (row < 2 * count) begin
          enc_in_valid = $urandom_range(3) != 0;
          for (int h = 0; h < 2; h++)
            enc_in_row[h] = lines[row / 2][h][256 * (row % 2) +: 256];
          enc_in_poison = poisons[row / 2];
          if (enc_in_valid && enc_in_ready) begin
            accepted.push_back(cycle);
            row++;
          end
          @(negedge clk);
        end
        enc_in_valid = 1'b0;
      end
      begin
        while (received < 2 * count) begin
          @(negedge clk);
          if (enc_out_valid) begin
            if (accepted.size() == 0 || cycle != accepted.pop_front() + ENCODE_LATENCY)
              fail("encoder latency");
            for (int s = 0; s < 2; s++)
              encoded[received / 2].beat[s][received % 2] = enc_out_beat[s];
            received++;
          end
        end
      end
    join
    for (int p = 0; p < count; p++) begin
      encoded[p].line   = lines[p];
      encoded[p].poison = poisons[p];
    end
    encoded_count = count;
  endtask

  // Codeword k of a pair: subchannel 0 at positions 0 to 9, subchannel 1 at 10 to 19
  function automatic logic [159:0] pair_codeword(input logic [1:0][1:0][319:0] beat, input int k);
    /* verilator no_inline_task */
    return {beat_to_cw(beat[1][k / 4], k % 4), beat_to_cw(beat[0][k / 4], k % 4)};
  endfunction

  function automatic logic [1:0][1:0][319:0] pair_beats(input logic [7:0][159:0] cws);
    /* verilator no_inline_task */
    logic [1:0][1:0][319:0] beat;
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 2; b++) begin
        logic [319:0] four;
        for (int j = 0; j < 4; j++)
          four[80 * j +: 80] = cws[4 * b + j][80 * s +: 80];
        beat[s][b] = cws_to_beat(four);
      end
    return beat;
  endfunction

  task automatic check_encoded();
    logic [159:0] cw;
    logic [7:0]   s;
    for (int p = 0; p < encoded_count; p++) begin
      s = encoded[p].poison == 2'b01 ? 8'h01 : encoded[p].poison == 2'b10 ? 8'h02 :
          encoded[p].poison == 2'b11 ? 8'h04 : 8'h00;
      for (int k = 0; k < 8; k++) begin
        cw = pair_codeword(encoded[p].beat, k);
        if (syndrome(cw, 20, 0) != 0 || syndrome(cw, 20, 1) != 0 || syndrome(cw, 20, 2) != 0
            || syndrome(cw, 20, 3) != s)
          fail($sformatf("encoder: pair %0d codeword %0d syndromes wrong", p, k));
        if (cw[63:0] !== encoded[p].line[0][64 * k +: 64] || cw[143:80] !== encoded[p].line[1][64 * k +: 64])
          fail($sformatf("encoder: pair %0d codeword %0d data moved", p, k));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  typedef struct {
    int                     id;
    logic [1:0][1:0][319:0] beat;
    logic [1:0][1:0]        bad;
    ls_meta_t               meta;
    int                     gap [2][2];
  } send_t;

  typedef struct {
    int                id;
    logic [1:0][511:0] line;
    logic [1:0]        bad;
    logic [3:0]        corr;
    logic              fail;
    ls_meta_t          meta;
    logic [1:0]        compare;
  } expect_t;

  send_t   to_port [2][$];
  expect_t expected [$];
  int      last_beat [2][int];
  int      next_id = 0;
  int      latency_max = 0;
  int      latency_last = 0;
  int      out_cycles [$];
  logic    stall_seen [2];

  for (genvar s = 0; s < 2; s++) begin : g_driver
    initial begin
      send_t half;
      in_valid[s] = 1'b0;
      in_beat[s]  = '0;
      in_last[s]  = 1'b0;
      in_bad[s]   = 1'b0;
      in_meta[s]  = '0;
      forever begin
        @(negedge clk);
        if (to_port[s].size() != 0 && rst_n) begin
          half = to_port[s].pop_front();
          for (int b = 0; b < 2; b++) begin
            repeat (half.gap[s][b]) @(negedge clk);
            in_valid[s] = 1'b1;
            in_beat[s]  = half.beat[s][b];
            in_last[s]  = 1'(b);
            in_bad[s]   = half.bad[s][b];
            in_meta[s]  = s == 0 ? half.meta : ls_meta_t'($urandom);
            while (!in_ready[s]) begin
              stall_seen[s] = 1'b1;
              @(negedge clk);
            end
            if (b == 1)
              last_beat[s][half.id] = cycle;
            @(negedge clk);
            in_valid[s] = 1'b0;
            in_beat[s]  = {10{$urandom}};
          end
        end
      end
    end
  end

  // Queue one pair on both ports and its expected result
  task automatic send(input logic [1:0][1:0][319:0] beat, input expect_t result, input int gap [2][2],
                      input logic [1:0][1:0] bad);
    send_t half;
    half.id   = next_id;
    half.beat = beat;
    half.bad  = bad;
    half.meta = result.meta;
    half.gap  = gap;
    result.id = next_id;
    next_id++;
    expected.push_back(result);
    to_port[0].push_back(half);
    to_port[1].push_back(half);
  endtask

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      expect_t item;
      int      latency;
      if (expected.size() == 0) begin
        fail("out_valid with nothing in flight");
      end else begin
        item = expected.pop_front();
        latency = cycle - (last_beat[0][item.id] > last_beat[1][item.id] ? last_beat[0][item.id] : last_beat[1][item.id]);
        latency_last = latency;
        if (latency > latency_max)
          latency_max = latency;
        out_cycles.push_back(cycle);
        if (out_meta !== item.meta)
          fail($sformatf("pair %0d: meta %h, expected %h", item.id, out_meta, item.meta));
        if (out_fail !== item.fail)
          fail($sformatf("pair %0d: fail %b, expected %b", item.id, out_fail, item.fail));
        if (out_bad !== item.bad || out_corr !== item.corr)
          fail($sformatf("pair %0d: bad %b corr %0d, expected %b %0d", item.id, out_bad, out_corr, item.bad, item.corr));
        for (int h = 0; h < 2; h++)
          if (item.compare[h] && !item.bad[h] && out_line[h] !== item.line[h])
            fail($sformatf("pair %0d: line of half %0d differs", item.id, h));
      end
    end
  end

  task automatic drain();
    while (expected.size() != 0 || to_port[0].size() != 0 || to_port[1].size() != 0)
      @(negedge clk);
    repeat (2) @(negedge clk);
  endtask

  task automatic set_fail_dev(input int position);
    drain();
    fail_dev = 5'(position);
    repeat (2) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Random pairs
  // ---------------------------------------------------------------------------
  localparam int CLEAN        = 0;
  localparam int ERASURE      = 1;
  localparam int ERASURE_ONE  = 2;
  localparam int ERASURE_TWO  = 3;
  localparam int POISONED     = 4;
  localparam int POISON_ERROR = 5;
  localparam int GARBAGE      = 6;
  localparam int MIXED        = 7;

  // Errors for one codeword of a pair of the given class
  function automatic logic [159:0] damage(input logic [159:0] cw, input int kind, input int erasure);
    /* verilator no_inline_task */
    logic [159:0] word;
    int           first;
    int           second;
    word   = cw;
    first  = random_other(20, erasure);
    second = random_other(20, erasure, first);
    if (kind != CLEAN && kind != GARBAGE)
      word[8 * erasure +: 8] ^= 8'($urandom);
    case (kind)
      ERASURE_ONE, POISON_ERROR:
        word[8 * first +: 8] ^= random_nonzero();
      ERASURE_TWO: begin
        word[8 * first +: 8]  ^= random_nonzero();
        word[8 * second +: 8] ^= random_nonzero();
      end
      GARBAGE:
        for (int w = 0; w < 5; w++)
          word[32 * w +: 32] = $urandom;
      default: ;
    endcase
    return word;
  endfunction

  function automatic expect_t reference(input logic [1:0][1:0][319:0] beat, input int erasure);
    /* verilator no_inline_task */
    expect_t    result;
    ls_result_t codeword;
    result.bad     = '0;
    result.corr    = '0;
    result.compare = 2'b11;
    for (int k = 0; k < 8; k++) begin
      codeword = rs20_reference(pair_codeword(beat, k), erasure);
      result.line[0][64 * k +: 64] = codeword.data[63:0];
      result.line[1][64 * k +: 64] = codeword.data[127:64];
      result.bad  |= codeword.bad;
      result.corr += 4'(codeword.corrected);
    end
    return result;
  endfunction

  // Encoded pairs with index 3 mod 4 are poisoned
  function automatic int pick(input int kind);
    int p;
    p = 4 * $urandom_range(encoded_count / 4 - 1);
    return (kind == POISONED || kind == POISON_ERROR) ? p + 3 : p + $urandom_range(2);
  endfunction

  // Sends an encoded pair damaged as kind; gaps and tag failures as asked
  task automatic send_damaged(input int kind, input int erasure, input int spread, input logic tag_fail);
    logic [7:0][159:0]  cws;
    logic [1:0][1:0]    bad;
    int                 gap [2][2];
    int                 word_kind;
    int                 p;
    expect_t            result;
    p = pick(kind);
    for (int k = 0; k < 8; k++) begin
      word_kind = kind == MIXED ? $urandom_range(GARBAGE) : kind;
      cws[k] = damage(pair_codeword(encoded[p].beat, k), word_kind, erasure);
    end
    result = reference(pair_beats(cws), erasure);
    if (kind == CLEAN || kind == ERASURE || kind == ERASURE_ONE || kind == POISONED)
      for (int h = 0; h < 2; h++)
        if (!result.bad[h] && result.line[h] !== encoded[p].line[h])
          fail("reference decoder lost data");
    if ((kind == CLEAN || kind == ERASURE || kind == ERASURE_ONE) && result.bad != 2'b00)
      fail("reference decoder marked a correctable pair");
    if (kind == POISONED && result.bad != encoded[p].poison)
      fail("reference decoder missed the poison");
    bad = '0;
    if (tag_fail)
      bad[$urandom_range(1)][$urandom_range(1)] = 1'b1;
    result.fail = tag_fail;
    result.meta = ls_meta_t'($urandom);
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 2; b++)
        gap[s][b] = $urandom_range(spread);
    send(pair_beats(cws), result, gap, bad);
  endtask

  // ---------------------------------------------------------------------------
  // Model vectors
  // ---------------------------------------------------------------------------
  logic [511:0] words [0:32767];

  task automatic lockstep_encode_vectors(input string path);
    int                records;
    int                base;
    logic [1:0][511:0] lines [];
    logic [1:0]        poisons [];
    int                mismatches;
    for (int w = 0; w < 32768; w++)
      words[w] = '0;
    $readmemh(path, words);
    records = int'(words[0]);
    lines   = new[records];
    poisons = new[records];
    for (int r = 0; r < records; r++) begin
      base       = 1 + 8 * r;
      poisons[r] = words[base + 1][1:0];
      lines[r]   = {words[base + 3], words[base + 2]};
    end
    encode_pairs(records, lines, poisons);
    mismatches = 0;
    for (int r = 0; r < records; r++) begin
      base = 1 + 8 * r;
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 2; b++)
          if (encoded[r].beat[s][b] !== words[base + 4 + 2 * s + b][319:0])
            mismatches++;
    end
    if (records == 0)
      fail($sformatf("no records in %s", path));
    if (mismatches != 0)
      fail($sformatf("%s: %0d beats differ", path, mismatches));
    $display("ls_codec_tb: %s: %0d records, %0d beat mismatches", path, records, mismatches);
  endtask

  task automatic lockstep_decode_vectors(input string path);
    int                     records;
    int                     base;
    logic [1:0][1:0][319:0] beat;
    expect_t                result;
    int                     gap [2][2];
    int                     first_error;
    for (int w = 0; w < 32768; w++)
      words[w] = '0;
    $readmemh(path, words);
    records     = int'(words[0]);
    first_error = errors;
    for (int r = 0; r < records; r++) begin
      base = 1 + 9 * r;
      if (int'(words[base + 1][4:0]) != int'(fail_dev))
        set_fail_dev(int'(words[base + 1][4:0]));
      for (int s = 0; s < 2; s++)
        for (int b = 0; b < 2; b++) begin
          beat[s][b] = words[base + 2 + 2 * s + b][319:0];
          gap[s][b]  = $urandom_range(2);
        end
      result.line    = {words[base + 7], words[base + 6]};
      result.bad     = words[base + 8][1:0];
      result.corr    = words[base + 8][7:4];
      result.fail    = 1'b0;
      result.meta    = ls_meta_t'($urandom);
      result.compare = 2'b11;
      send(beat, result, gap, '0);
    end
    drain();
    if (records == 0)
      fail($sformatf("no records in %s", path));
    $display("ls_codec_tb: %s: %0d records, %0d mismatches", path, records, errors - first_error);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int                count;
  string             dir;
  logic [1:0][511:0] lines [];
  logic [1:0]        poisons [];
  int                latency_seen [$];
  int                interval;
  int                reset_ready;

  initial begin
    rst_n         = 1'b0;
    fail_dev      = 5'd0;
    enc_in_valid  = 1'b0;
    enc_in_row    = '0;
    enc_in_poison = '0;
    stall_seen    = '{1'b0, 1'b0};
    if (!$value$plusargs("count=%d", count))
      count = 600;
    repeat (4) @(negedge clk);
    reset_ready = {in_ready, enc_in_ready, out_valid, enc_out_valid};
    if (reset_ready != 0)
      fail("handshake high in reset");
    rst_n = 1'b1;
    @(negedge clk);

    // Encoder: random pairs, a quarter poisoned
    lines   = new[count];
    poisons = new[count];
    for (int p = 0; p < count; p++) begin
      lines[p]   = {random_line(), random_line()};
      poisons[p] = p % 4 == 3 ? 2'($urandom_range(1, 3)) : 2'b00;
    end
    encode_pairs(count, lines, poisons);
    check_encoded();

    // Latency, both halves together and the second half late
    set_fail_dev(7);
    for (int skew = 0; skew < 6; skew++) begin
      int gap [2][2];
      gap = '{'{0, 0}, '{0, skew}};
      send(encoded[4 * skew].beat, reference(encoded[4 * skew].beat, 7), gap, '0);
      drain();
      latency_seen.push_back(latency_last);
    end
    if (latency_seen[0] != READ_LATENCY)
      fail($sformatf("latency %0d with both halves together, expected %0d", latency_seen[0], READ_LATENCY));
    foreach (latency_seen[i])
      if (latency_seen[i] > READ_LATENCY)
        fail($sformatf("latency %0d with skew %0d, over %0d", latency_seen[i], i, READ_LATENCY));
    $display("ls_codec_tb: LANES %0d, read latency %0d cycles, by skew of port 1: %p", LANES,
             latency_seen[0], latency_seen);

    // Throughput, ports always full
    for (int p = 0; p < 24; p++)
      send_damaged(ERASURE_ONE, 7, 0, 1'b0);
    out_cycles.delete();
    drain();
    interval = (out_cycles[out_cycles.size() - 1] - out_cycles[8]) / (out_cycles.size() - 9);
    if (interval != GROUPS)
      fail($sformatf("one pair every %0d cycles, expected %0d", interval, GROUPS));
    $display("ls_codec_tb: one pair every %0d cycles with ports always full", interval);

    // Stall: port 0 runs ahead by two halves
    begin
      int gap [2][2];
      stall_seen = '{1'b0, 1'b0};
      gap = '{'{0, 0}, '{30, 0}};
      send(encoded[0].beat, reference(encoded[0].beat, 7), gap, '0);
      gap = '{'{0, 0}, '{0, 0}};
      send(encoded[4].beat, reference(encoded[4].beat, 7), gap, '0);
      repeat (12) @(negedge clk);
      if (!stall_seen[0])
        fail("port 0 took a second half before the first paired");
      drain();
    end

    // Random classes, erasure positions, skews and tag failures
    for (int n = 0; n < count; n++) begin
      if (n % 50 == 0)
        set_fail_dev($urandom_range(19));
      send_damaged(n < 8 ? n : $urandom_range(MIXED), int'(fail_dev), $urandom_range(1) ? 0 : 4,
                   $urandom_range(15) == 0);
    end
    drain();
    $display("ls_codec_tb: %0d random pairs, latest latency under load %0d, most %0d", count,
             latency_last, latency_max);

    for (int v = 0; v < 2; v++)
      if ($value$plusargs(v == 0 ? "cases=%s" : "random=%s", dir)) begin
        lockstep_encode_vectors({dir, "/lockstep_encode.hex"});
        lockstep_decode_vectors({dir, "/lockstep_decode.hex"});
      end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
