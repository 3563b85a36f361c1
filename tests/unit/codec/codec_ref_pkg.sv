// -----------------------------------------------------------------------------
// codec_ref_pkg.sv    Reference decoders and helpers for the codec benches
// -----------------------------------------------------------------------------

package codec_ref_pkg;

  import ddc_pkg::*;

  // ---------------------------------------------------------------------------
  // Field
  // ---------------------------------------------------------------------------
  function automatic int gf_log(input logic [7:0] a);
    /* verilator no_inline_task */
    logic [7:0] v;
    v = 8'h01;
    for (int n = 0; n < 255; n++) begin
      if (v == a)
        return n;
      v = gf_xtime(v);
    end
    return -1;
  endfunction

  function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
    /* verilator no_inline_task */
    return gf_mul(a, gf_inv(b));
  endfunction

  function automatic logic [7:0] syndrome(input logic [159:0] cw, input int length, input int j);
    /* verilator no_inline_task */
    logic [7:0] total;
    total = 8'h00;
    for (int i = 0; i < length; i++)
      total ^= gf_mul(cw[8 * i +: 8], gf_pow(i * j));
    return total;
  endfunction

  // ---------------------------------------------------------------------------
  // RS(10,8)
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } old_result_t;

  function automatic old_result_t rs10_reference(input logic [79:0] cw, input logic erase_en,
                                                 input int erase_pos);
    /* verilator no_inline_task */
    old_result_t result;
    logic [79:0] word;
    logic [7:0]  s0;
    logic [7:0]  s1;
    int          position;
    word = cw;
    s0 = syndrome(160'(cw), 10, 0);
    s1 = syndrome(160'(cw), 10, 1);
    result.corrected     = 1'b0;
    result.uncorrectable = 1'b0;
    if (s0 == 0 && s1 == 0) begin
      result.data = word[63:0];
      return result;
    end
    if (erase_en) begin
      if (s1 == gf_mul(gf_pow(erase_pos), s0)) begin
        word[8 * erase_pos +: 8] ^= s0;
        result.corrected = 1'b1;
      end else
        result.uncorrectable = 1'b1;
    end else begin
      position = (s0 != 0 && s1 != 0) ? gf_log(gf_div(s1, s0)) : -1;
      if (position >= 0 && position < 10) begin
        word[8 * position +: 8] ^= s0;
        result.corrected = 1'b1;
      end else
        result.uncorrectable = 1'b1;
    end
    result.data = word[63:0];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // RS(20,16)
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [127:0] data;
    logic [1:0]   bad;
    logic         corrected;
  } ls_result_t;

  function automatic ls_result_t rs20_reference(input logic [159:0] cw, input int erasure);
    /* verilator no_inline_task */
    ls_result_t  result;
    logic [159:0] word;
    logic [7:0]  s [4];
    logic [7:0]  t [3];
    logic [7:0]  value;
    int          position;
    word = cw;
    for (int j = 0; j < 4; j++)
      s[j] = syndrome(cw, 20, j);
    for (int k = 0; k < 3; k++)
      t[k] = s[k + 1] ^ gf_mul(gf_pow(erasure), s[k]);
    result.bad       = 2'b11;
    result.corrected = 1'b0;

    if (t[0] == 0 && t[1] == 0 && t[2] == 0) begin
      word[8 * erasure +: 8] ^= s[0];
      result.bad       = 2'b00;
      result.corrected = s[0] != 0;
    end else if (t[0] == 0 && t[1] == 0) begin
      if (t[2] == 8'h01 || t[2] == 8'h02 || t[2] == 8'h04) begin
        word[8 * erasure +: 8] ^= s[0];
        result.bad = t[2] == 8'h01 ? 2'b01 : t[2] == 8'h02 ? 2'b10 : 2'b11;
      end
    end else if (t[0] != 0 && t[1] != 0) begin
      position = gf_log(gf_div(t[1], t[0]));
      if (position < 20 && position != erasure && t[2] == gf_mul(gf_div(t[1], t[0]), t[1])) begin
        value = gf_div(t[0], gf_pow(position) ^ gf_pow(erasure));
        word[8 * position +: 8] ^= value;
        word[8 * erasure +: 8]  ^= s[0] ^ value;
        result.bad       = 2'b00;
        result.corrected = 1'b1;
      end
    end
    result.data = {word[143:80], word[63:0]};
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Random values
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] random_nonzero();
    /* verilator no_inline_task */
    logic [7:0] v;
    do
      v = 8'($urandom);
    while (v == 0);
    return v;
  endfunction

  function automatic logic [511:0] random_line();
    /* verilator no_inline_task */
    logic [511:0] line;
    for (int w = 0; w < 16; w++)
      line[32 * w +: 32] = $urandom;
    return line;
  endfunction

  // Position in 0 .. length - 1 other than the ones given
  function automatic int random_other(input int length, input int a, input int b = -1);
    /* verilator no_inline_task */
    int p;
    do
      p = $urandom_range(length - 1);
    while (p == a || p == b);
    return p;
  endfunction

endpackage
