// -----------------------------------------------------------------------------
// ls_enc_lane.sv    RS(20,16) check symbol encoder with poison
// -----------------------------------------------------------------------------

module ls_enc_lane (
  input  logic [127:0] data,
  input  logic [1:0]   poison,
  output logic [31:0]  check
);

  // ---------------------------------------------------------------------------
  // Generator masks
  // ---------------------------------------------------------------------------
  // Data symbol n sits at position n + 2 (n / 8), so [63:0] holds positions
  // 0 to 7 and [127:64] positions 10 to 17. Check p (positions 8, 9, 18, 19)
  // takes the Lagrange basis polynomial of its locator x_p at alpha^i: the
  // product of (alpha^i + x_q) over the other checks, divided by the product
  // of (x_p + x_q). Bits [128k+127:128k] select the data bits of check bit k.
  function automatic logic [4095:0] check_masks();
    logic [4095:0] masks;
    logic [31:0]   check_locator;
    logic [7:0]    weight;
    logic [7:0]    locator;
    logic [7:0]    column;
    check_locator = {ddc_pkg::gf_pow(19), ddc_pkg::gf_pow(18), ddc_pkg::gf_pow(9), ddc_pkg::gf_pow(8)};
    for (int p = 0; p < 4; p++) begin
      weight = 8'h01;
      for (int q = 0; q < 4; q++)
        if (q != p)
          weight = ddc_pkg::gf_mul(weight, check_locator[8 * p +: 8] ^ check_locator[8 * q +: 8]);
      weight  = ddc_pkg::gf_inv(weight);
      locator = 8'h01;
      for (int i = 0; i < 18; i++) begin
        if (i % 10 < 8) begin
          column = weight;
          for (int q = 0; q < 4; q++)
            if (q != p)
              column = ddc_pkg::gf_mul(column, locator ^ check_locator[8 * q +: 8]);
          for (int b = 0; b < 8; b++) begin
            for (int t = 0; t < 8; t++)
              masks[128 * (8 * p + t) + 8 * (i - 2 * (i / 10)) + b] = column[t];
            column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
          end
        end
        locator = {locator[6:0], 1'b0} ^ (locator[7] ? 8'h1D : 8'h00);
      end
    end
    check_masks = masks;
  endfunction

  localparam logic [4095:0] MASKS = check_masks();

  // ---------------------------------------------------------------------------
  // Poison patterns s P(1), s = 1, alpha, alpha^2
  // ---------------------------------------------------------------------------
  localparam logic [31:0] POISON_HALF0 = {ddc_pkg::POISON_P19, ddc_pkg::POISON_P18,
                                          ddc_pkg::POISON_P9, ddc_pkg::POISON_P8};

  function automatic logic [31:0] poison_times(input logic [7:0] s);
    logic [31:0] pattern;
    for (int p = 0; p < 4; p++)
      pattern[8 * p +: 8] = ddc_pkg::gf_mul(POISON_HALF0[8 * p +: 8], s);
    poison_times = pattern;
  endfunction

  localparam logic [31:0] POISON_HALF1 = poison_times(8'h02);
  localparam logic [31:0] POISON_BOTH  = poison_times(8'h04);

  // ---------------------------------------------------------------------------
  // Check symbols
  // ---------------------------------------------------------------------------
  logic [31:0] parity;
  logic [31:0] pattern;

  for (genvar k = 0; k < 32; k++) begin : g_check
    assign parity[k] = ^(data & MASKS[128 * k +: 128]);
  end

  always_comb begin
    case (poison)
      2'b01:   pattern = POISON_HALF0;
      2'b10:   pattern = POISON_HALF1;
      2'b11:   pattern = POISON_BOTH;
      default: pattern = '0;
    endcase
    check = parity ^ pattern;
  end

endmodule
