// -----------------------------------------------------------------------------
// rs10_dec.sv    RS(10,8) single error or erasure decoder
// -----------------------------------------------------------------------------

module rs10_dec (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [79:0] in_cw,
  input  logic        erase_en,
  input  logic [3:0]  erase_pos,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_corrected,
  output logic        out_uncorrectable
);

  // Codeword bits that feed syndrome bit k, at [80k+79:80k] (S0 for k < 8)
  function automatic logic [1279:0] syndrome_masks();
    logic [1279:0] masks;
    logic [7:0]    locator;
    logic [7:0]    column;
    locator = 8'h01;
    for (int i = 0; i < 10; i++) begin
      column = locator;
      for (int b = 0; b < 8; b++) begin
        for (int t = 0; t < 8; t++) begin
          masks[80 * t + 8 * i + b]       = t == b;
          masks[80 * (8 + t) + 8 * i + b] = column[t];
        end
        column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
      end
      locator = {locator[6:0], 1'b0} ^ (locator[7] ? 8'h1D : 8'h00);
    end
    syndrome_masks = masks;
  endfunction

  localparam logic [1279:0] SYNDROME_MASKS = syndrome_masks();

  // ---------------------------------------------------------------------------
  // Stage 1: syndromes
  // ---------------------------------------------------------------------------
  logic [15:0] syndrome;
  logic [9:0]  erase_onehot;

  for (genvar k = 0; k < 16; k++) begin : g_syndrome
    assign syndrome[k] = ^(in_cw & SYNDROME_MASKS[80 * k +: 80]);
  end

  always_comb begin
    for (int i = 0; i < 10; i++)
      erase_onehot[i] = erase_en && erase_pos == 4'(i);
  end

  logic        syn_valid;
  logic        syn_gclk;
  logic [7:0]  syn_s0;
  logic [7:0]  syn_s1;
  logic [63:0] syn_data;
  logic        syn_erase_en;
  logic [9:0]  syn_erase;

  clk_gate u_syn_gate (
    .clk     (clk),
    .en      (in_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (syn_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      syn_valid <= 1'b0;
    else
      syn_valid <= in_valid;
  end

  always_ff @(posedge syn_gclk) begin
    if (!rst_n) begin
      syn_erase_en <= 1'b0;
      syn_erase    <= '0;
    end else begin
      syn_erase_en <= erase_en;
      syn_erase    <= erase_onehot;
    end
  end

  always_ff @(posedge syn_gclk) begin
    syn_s0   <= syndrome[7:0];
    syn_s1   <= syndrome[15:8];
    syn_data <= in_cw[63:0];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: locate and correct
  // ---------------------------------------------------------------------------
  // Position j matches when S1 = alpha^j S0. Without an erasure every position
  // is a candidate, with one only the erased position. With S0 = 0 a match
  // needs S1 = 0 as well, and then the correction is zero.
  logic [9:0]  match;
  logic [9:0]  hit;
  logic        nonzero;
  logic [63:0] fix;

  for (genvar j = 0; j < 10; j++) begin : g_match
    localparam logic [63:0] LOCATOR = ddc_pkg::gf_scale_matrix(ddc_pkg::gf_pow(j));
    assign match[j] = syn_s1 == ddc_pkg::gf_scale(syn_s0, LOCATOR);
  end

  always_comb begin
    nonzero = |syn_s0 | |syn_s1;
    hit     = match & (syn_erase_en ? syn_erase : 10'h3FF);
    for (int i = 0; i < 8; i++)
      fix[8 * i +: 8] = hit[i] ? syn_s0 : 8'h00;
  end

  logic out_gclk;

  clk_gate u_out_gate (
    .clk     (clk),
    .en      (syn_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (out_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= syn_valid;
  end

  always_ff @(posedge out_gclk) begin
    if (!rst_n) begin
      out_corrected     <= 1'b0;
      out_uncorrectable <= 1'b0;
    end else begin
      out_corrected     <= nonzero & |hit;
      out_uncorrectable <= nonzero & ~|hit;
    end
  end

  always_ff @(posedge out_gclk) begin
    out_data <= syn_data ^ fix;
  end

endmodule
