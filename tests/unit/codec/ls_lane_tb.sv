// -----------------------------------------------------------------------------
// ls_lane_tb.sv    RS(20,16) encode lane and decode lane unit bench
// -----------------------------------------------------------------------------

module ls_lane_tb;

  import ddc_pkg::*;
  import codec_ref_pkg::*;

  localparam int LATENCY = 5;
  localparam int TAG_W   = 12;

  // ---------------------------------------------------------------------------
  // Clock, reset, units
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  logic [127:0] enc_data;
  logic [1:0]   enc_poison;
  logic [31:0]  enc_check;

  ls_enc_lane u_enc (
    .data   (enc_data),
    .poison (enc_poison),
    .check  (enc_check)
  );

  logic [4:0]       fail_dev;
  logic [19:0]      erase_onehot;
  logic [7:0]       erase_loc;
  logic [159:0]     divisor;
  logic [15:0]      erase_data;

  ls_erasure u_erasure (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (1'b0),
    .fail_dev     (fail_dev),
    .erase_onehot (erase_onehot),
    .erase_loc    (erase_loc),
    .divisor      (divisor),
    .erase_data   (erase_data)
  );

  logic             in_valid;
  logic [159:0]     in_cw;
  logic [TAG_W-1:0] in_tag;
  logic             out_valid;
  logic [127:0]     out_data;
  logic [1:0]       out_bad;
  logic             out_corrected;
  logic [TAG_W-1:0] out_tag;

  ls_dec_lane #(
    .TAG_W (TAG_W)
  ) u_lane (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .erase_onehot  (erase_onehot),
    .erase_loc     (erase_loc),
    .divisor       (divisor),
    .erase_data    (erase_data),
    .in_valid      (in_valid),
    .in_cw         (in_cw),
    .in_tag        (in_tag),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_bad       (out_bad),
    .out_corrected (out_corrected),
    .out_tag       (out_tag)
  );

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------
  localparam int CLEAN         = 0;
  localparam int ERASURE       = 1;
  localparam int ERASURE_ONE   = 2;
  localparam int ERASURE_TWO   = 3;
  localparam int ONE_ERROR     = 4;
  localparam int POISON_HALF0  = 5;
  localparam int POISON_HALF1  = 6;
  localparam int POISON_BOTH   = 7;
  localparam int POISON_ERROR  = 8;
  localparam int FORNEY_OTHER  = 9;
  localparam int GARBAGE       = 10;
  localparam int KINDS         = 11;

  typedef struct {
    int               kind;
    int               issue;
    int               erasure;
    logic [159:0]     cw;
    logic [127:0]     original;
    logic [TAG_W-1:0] tag;
  } item_t;

  item_t pending [$];
  int    errors = 0;
  int    checked [KINDS];
  int    double_reported = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("ls_lane_tb: cycle %0d: %s", cycle, what);
  endtask

  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      item_t      item;
      ls_result_t expect_result;
      if (pending.size() == 0) begin
        fail("out_valid with nothing in flight");
      end else begin
        item = pending.pop_front();
        expect_result = rs20_reference(item.cw, item.erasure);
        checked[item.kind]++;
        if (cycle != item.issue + LATENCY)
          fail($sformatf("latency %0d, expected %0d", cycle - item.issue, LATENCY));
        if (out_tag !== item.tag)
          fail("tag lost");
        if (out_bad !== expect_result.bad || out_corrected !== expect_result.corrected)
          fail($sformatf("kind %0d erasure %0d: bad %b corrected %b, expected %b %b", item.kind, item.erasure,
                         out_bad, out_corrected, expect_result.bad, expect_result.corrected));
        for (int h = 0; h < 2; h++)
          if (!expect_result.bad[h] && out_data[64 * h +: 64] !== expect_result.data[64 * h +: 64])
            fail($sformatf("kind %0d half %0d data differs from the rule", item.kind, h));
        case (item.kind)
          CLEAN, ERASURE, ERASURE_ONE, ONE_ERROR:
            if (out_bad !== 2'b00 || out_data !== item.original)
              fail($sformatf("kind %0d not recovered", item.kind));
          POISON_HALF0:
            if (out_bad !== 2'b01 || out_data[127:64] !== item.original[127:64])
              fail("poison of half 0 not marked, or half 1 lost");
          POISON_HALF1:
            if (out_bad !== 2'b10 || out_data[63:0] !== item.original[63:0])
              fail("poison of half 1 not marked, or half 0 lost");
          POISON_BOTH, POISON_ERROR, FORNEY_OTHER:
            if (out_bad !== 2'b11)
              fail($sformatf("kind %0d not reported in both halves", item.kind));
          ERASURE_TWO:
            if (out_bad == 2'b11)
              double_reported++;
          default: ;
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Codeword of two halves with checks at 8, 9, 18, 19
  function automatic logic [159:0] place(input logic [127:0] data, input logic [31:0] check);
    return {check[31:16], data[127:64], check[15:0], data[63:0]};
  endfunction

  task automatic random_item(input int kind, input int erasure);
    logic [127:0] data;
    logic [159:0] cw;
    logic [159:0] word;
    logic [1:0]   poison;
    logic [7:0]   s;
    int           first;
    int           second;
    data   = {$urandom, $urandom, $urandom, $urandom};
    poison = kind == POISON_HALF0 ? 2'b01 : kind == POISON_HALF1 ? 2'b10 :
             kind == POISON_BOTH ? 2'b11 : kind == POISON_ERROR ? 2'($urandom_range(1, 3)) : 2'b00;
    enc_data   = data;
    enc_poison = poison;
    #0.01;
    cw = place(data, enc_check);
    s  = poison == 2'b01 ? 8'h01 : poison == 2'b10 ? 8'h02 : poison == 2'b11 ? 8'h04 : 8'h00;
    if (syndrome(cw, 20, 0) != 0 || syndrome(cw, 20, 1) != 0 || syndrome(cw, 20, 2) != 0 || syndrome(cw, 20, 3) != s)
      fail($sformatf("encoder: syndromes wrong with poison %b", poison));

    word   = cw;
    first  = random_other(20, erasure);
    second = random_other(20, erasure, first);
    if (kind != CLEAN && kind != ONE_ERROR && kind != GARBAGE)
      word[8 * erasure +: 8] ^= 8'($urandom);
    case (kind)
      ERASURE_ONE, ONE_ERROR, POISON_ERROR:
        word[8 * first +: 8] ^= random_nonzero();
      ERASURE_TWO: begin
        word[8 * first +: 8]  ^= random_nonzero();
        word[8 * second +: 8] ^= random_nonzero();
      end
      FORNEY_OTHER: begin
        do
          s = random_nonzero();
        while (s == 8'h01 || s == 8'h02 || s == 8'h04);
        word[8 * 8 +: 8]  ^= gf_mul(s, POISON_P8);
        word[8 * 9 +: 8]  ^= gf_mul(s, POISON_P9);
        word[8 * 18 +: 8] ^= gf_mul(s, POISON_P18);
        word[8 * 19 +: 8] ^= gf_mul(s, POISON_P19);
      end
      GARBAGE:
        for (int w = 0; w < 5; w++)
          word[32 * w +: 32] = $urandom;
      default: ;
    endcase

    while ($urandom_range(3) == 0) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    begin
      item_t item;
      item.kind     = kind;
      item.issue    = cycle;
      item.erasure  = erasure;
      item.cw       = word;
      item.original = data;
      item.tag      = TAG_W'($urandom);
      in_valid = 1'b1;
      in_cw    = word;
      in_tag   = item.tag;
      pending.push_back(item);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic drain();
    in_valid = 1'b0;
    while (pending.size() != 0)
      @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int count;

  initial begin
    rst_n      = 1'b0;
    in_valid   = 1'b0;
    in_cw      = '0;
    in_tag     = '0;
    fail_dev   = '0;
    enc_data   = '0;
    enc_poison = '0;
    if (!$value$plusargs("count=%d", count))
      count = 4000;
    repeat (4) @(negedge clk);
    if (out_valid !== 1'b0)
      fail("out_valid not low in reset");
    rst_n = 1'b1;
    @(negedge clk);

    // Every erased position, then random ones
    for (int f = 0; f < 40; f++) begin
      fail_dev = 5'(f < 20 ? f : $urandom_range(19));
      repeat (2) @(negedge clk);
      for (int n = 0; n < count / 40; n++)
        random_item(n < KINDS ? n : $urandom_range(KINDS - 1), int'(fail_dev));
      drain();
    end

    for (int k = 0; k < KINDS; k++)
      if (checked[k] == 0)
        fail($sformatf("kind %0d never checked", k));
    $display("ls_lane_tb: %0d codewords, %0d of %0d with an erasure and two errors reported",
             count, double_reported, checked[ERASURE_TWO]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
