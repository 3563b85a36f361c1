// -----------------------------------------------------------------------------
// rs10_enc.sv    RS(10,8) check symbol encoder
// -----------------------------------------------------------------------------

module rs10_enc (
  input  logic [63:0] data,
  output logic [15:0] check
);

  // ---------------------------------------------------------------------------
  // Generator masks
  // ---------------------------------------------------------------------------
  // Check p (position 8 or 9) takes data symbol i times the Lagrange weight
  // (alpha^i + alpha^q) / (alpha^8 + alpha^9), q being the other check. Bits
  // [64k+63:64k] select the data bits that feed check bit k.
  function automatic logic [1023:0] check_masks();
    logic [1023:0] masks;
    logic [7:0]    weight;
    logic [7:0]    locator;
    logic [7:0]    column;
    weight  = ddc_pkg::gf_inv(ddc_pkg::gf_pow(8) ^ ddc_pkg::gf_pow(9));
    locator = 8'h01;
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 2; p++) begin
        column = ddc_pkg::gf_mul(weight, locator ^ ddc_pkg::gf_pow(9 - p));
        for (int b = 0; b < 8; b++) begin
          for (int t = 0; t < 8; t++)
            masks[64 * (8 * p + t) + 8 * i + b] = column[t];
          column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
        end
      end
      locator = {locator[6:0], 1'b0} ^ (locator[7] ? 8'h1D : 8'h00);
    end
    check_masks = masks;
  endfunction

  localparam logic [1023:0] MASKS = check_masks();

  // ---------------------------------------------------------------------------
  // Check symbols
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 16; k++) begin : g_check
    assign check[k] = ^(data & MASKS[64 * k +: 64]);
  end

endmodule
