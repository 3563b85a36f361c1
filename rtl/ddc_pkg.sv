// -----------------------------------------------------------------------------
// ddc_pkg.sv    Shared constants, GF(2^8) and link-beat layout
// -----------------------------------------------------------------------------

package ddc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int BEAT_W  = 320;
  localparam int LINE_W  = 512;
  localparam int ROW_W   = 256;
  localparam int PAIR_W  = 31;
  localparam int STAG_W  = 7;
  localparam int MTAG_W  = 8;
  localparam int SLOTS   = 128;
  localparam int TRACKERS = 32;

  // MODE register values
  localparam logic [1:0] MODE_NORMAL   = 2'd0;
  localparam logic [1:0] MODE_MIGRATE  = 2'd1;
  localparam logic [1:0] MODE_LOCKSTEP = 2'd2;

  // Lockstep read bookkeeping carried with a half through the codec
  typedef struct packed {
    logic       rmw;
    logic       half;
    logic [7:0] mtag;
    logic [6:0] slot;
  } ls_meta_t;

  // ---------------------------------------------------------------------------
  // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    gf_xtime = {a[6:0], 1'b0} ^ (a[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] acc;
    logic [7:0] term;
    acc  = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) acc = acc ^ term;
      term = gf_xtime(term);
    end
    gf_mul = acc;
  endfunction

  // alpha^n for n >= 0
  function automatic logic [7:0] gf_pow(input int n);
    logic [7:0] v;
    v = 8'h01;
    for (int i = 0; i < (n % 255); i++) v = gf_xtime(v);
    gf_pow = v;
  endfunction

  // Poison pattern P(1) on check positions 8, 9, 18, 19: syndromes (0, 0, 0, 1)
  localparam logic [7:0] POISON_P8  = 8'h64;
  localparam logic [7:0] POISON_P9  = 8'hA1;
  localparam logic [7:0] POISON_P18 = 8'h50;
  localparam logic [7:0] POISON_P19 = 8'h95;

  // ---------------------------------------------------------------------------
  // Link-beat layout
  // ---------------------------------------------------------------------------
  // Bit 40*b + 4*d + q of a link beat is DQ q of device d in DRAM beat b of
  // that link beat. Codeword k (k = 4h + j) uses DRAM beats 2j (low nibble)
  // and 2j+1 (high nibble). A codeword is 80 bits, symbol of device d at
  // [8d+7:8d].

  function automatic logic [79:0] beat_to_cw(input logic [BEAT_W-1:0] beat, input int j);
    logic [79:0] cw;
    for (int d = 0; d < 10; d++) begin
      cw[8*d +: 4]     = beat[40*(2*j)     + 4*d +: 4];
      cw[8*d + 4 +: 4] = beat[40*(2*j + 1) + 4*d +: 4];
    end
    beat_to_cw = cw;
  endfunction

  function automatic logic [BEAT_W-1:0] cws_to_beat(input logic [4*80-1:0] cws);
    logic [BEAT_W-1:0] beat;
    for (int j = 0; j < 4; j++) begin
      for (int d = 0; d < 10; d++) begin
        beat[40*(2*j)     + 4*d +: 4] = cws[80*j + 8*d +: 4];
        beat[40*(2*j + 1) + 4*d +: 4] = cws[80*j + 8*d + 4 +: 4];
      end
    end
    cws_to_beat = beat;
  endfunction

  // ---------------------------------------------------------------------------
  // GF(2^8) codec helpers
  // ---------------------------------------------------------------------------
  // Sums are written as reductions of masked vectors, so synthesis builds
  // balanced XOR trees rather than chains.

  // Two-operand multiplier for logic: carry-less product, then reduction
  function automatic logic [7:0] gf_mul_tree(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] wide;
    logic [7:0]  pair;
    logic [55:0] fold;
    logic [6:0]  fold_bits;
    logic [7:0]  power;
    logic [7:0]  product;

    for (int n = 0; n < 15; n++) begin
      for (int i = 0; i < 8; i++)
        pair[i] = (n >= i && n - i < 8) ? b[(n - i) & 7] : 1'b0;
      wide[n] = ^(a & pair);
    end

    power = 8'h1D;
    for (int n = 0; n < 7; n++) begin
      fold[8 * n +: 8] = power;
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end

    for (int t = 0; t < 8; t++) begin
      for (int n = 0; n < 7; n++)
        fold_bits[n] = fold[8 * n + t];
      product[t] = wide[t] ^ (^(wide[14:8] & fold_bits));
    end
    gf_mul_tree = product;
  endfunction

  // Multiply-by-constant matrix: bits [8t+7:8t] select the input bits of product bit t
  function automatic logic [63:0] gf_scale_matrix(input logic [7:0] c);
    logic [7:0]  column;
    logic [63:0] matrix;
    column = c;
    for (int b = 0; b < 8; b++) begin
      for (int t = 0; t < 8; t++)
        matrix[8 * t + b] = column[t];
      column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
    end
    gf_scale_matrix = matrix;
  endfunction

  // x times a constant, given as its gf_scale_matrix
  function automatic logic [7:0] gf_scale(input logic [7:0] x, input logic [63:0] matrix);
    logic [7:0] product;
    for (int t = 0; t < 8; t++)
      product[t] = ^(x & matrix[8 * t +: 8]);
    gf_scale = product;
  endfunction

  // Inverse as a^254 (0 gives 0), for constants
  function automatic logic [7:0] gf_inv(input logic [7:0] a);
    logic [7:0] result;
    logic [7:0] square;
    result = 8'h01;
    square = a;
    for (int i = 0; i < 8; i++) begin
      if (i != 0)
        result = gf_mul(result, square);
      square = gf_mul(square, square);
    end
    gf_inv = result;
  endfunction

endpackage
