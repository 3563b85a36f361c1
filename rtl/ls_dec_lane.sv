// -----------------------------------------------------------------------------
// ls_dec_lane.sv    RS(20,16) erasure plus one error decode lane
// -----------------------------------------------------------------------------

module ls_dec_lane #(
  parameter int TAG_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic [19:0]      erase_onehot,
  input  logic [7:0]       erase_loc,
  input  logic [159:0]     divisor,
  input  logic [15:0]      erase_data,
  input  logic             in_valid,
  input  logic [159:0]     in_cw,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [127:0]     out_data,
  output logic [1:0]       out_bad,
  output logic             out_corrected,
  output logic [TAG_W-1:0] out_tag
);

  // Codeword bits that feed bit t of syndrome S_j, at [160(8j+t)+159:160(8j+t)]
  function automatic logic [5119:0] syndrome_masks();
    logic [5119:0] masks;
    logic [7:0]    locator;
    logic [7:0]    column;
    for (int j = 0; j < 4; j++) begin
      locator = 8'h01;
      for (int i = 0; i < 20; i++) begin
        column = locator;
        for (int b = 0; b < 8; b++) begin
          for (int t = 0; t < 8; t++)
            masks[160 * (8 * j + t) + 8 * i + b] = column[t];
          column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
        end
        for (int m = 0; m < j; m++)
          locator = {locator[6:0], 1'b0} ^ (locator[7] ? 8'h1D : 8'h00);
      end
    end
    syndrome_masks = masks;
  endfunction

  localparam logic [5119:0] SYNDROME_MASKS = syndrome_masks();

  // ---------------------------------------------------------------------------
  // Stage 1: syndromes S0 to S3
  // ---------------------------------------------------------------------------
  logic [31:0] syndrome;

  for (genvar k = 0; k < 32; k++) begin : g_syndrome
    assign syndrome[k] = ^(in_cw & SYNDROME_MASKS[160 * k +: 160]);
  end

  logic             s1_valid;
  logic             s1_gclk;
  logic [3:0][7:0]  s1_syndrome;
  logic [127:0]     s1_data;
  logic [TAG_W-1:0] s1_tag;

  clk_gate u_s1_gate (
    .clk     (clk),
    .en      (in_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (s1_gclk)
  );

  always_ff @(posedge s1_gclk) begin
    s1_syndrome <= syndrome;
    s1_data     <= {in_cw[143:80], in_cw[63:0]};
    s1_tag      <= in_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: Forney syndromes T_k = S_k+1 + alpha^f S_k
  // ---------------------------------------------------------------------------
  // T0 and T1 are also kept times alpha^10, and positions 10 to 19 are located
  // from those copies. This halves the load on each register in stage 3.
  localparam logic [63:0] ALPHA10 = ddc_pkg::gf_scale_matrix(ddc_pkg::gf_pow(10));

  logic [2:0][7:0] forney;
  logic [1:0][7:0] forney_far;

  always_comb begin
    for (int k = 0; k < 3; k++)
      forney[k] = s1_syndrome[k + 1] ^ ddc_pkg::gf_mul_tree(erase_loc, s1_syndrome[k]);
    for (int k = 0; k < 2; k++)
      forney_far[k] = ddc_pkg::gf_scale(forney[k], ALPHA10);
  end

  logic             s2_valid;
  logic             s2_gclk;
  logic [2:0][7:0]  s2_forney;
  logic [1:0][7:0]  s2_forney_far;
  logic             s2_t0_nonzero;
  logic [7:0]       s2_s0;
  logic [127:0]     s2_data;
  logic [TAG_W-1:0] s2_tag;

  clk_gate u_s2_gate (
    .clk     (clk),
    .en      (s1_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (s2_gclk)
  );

  always_ff @(posedge s2_gclk) begin
    if (!rst_n)
      s2_t0_nonzero <= 1'b0;
    else
      s2_t0_nonzero <= |forney[0];
  end

  always_ff @(posedge s2_gclk) begin
    s2_forney     <= forney;
    s2_forney_far <= forney_far;
    s2_s0         <= s1_syndrome[0];
    s2_data       <= s1_data;
    s2_tag        <= s1_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: locate the error, classify the codeword
  // ---------------------------------------------------------------------------
  // Position j holds the error when T1 = alpha^j T0 and T2 = alpha^j T1 with
  // T0 nonzero. Every j is compared at once, and the erased position and a
  // zero T0 are masked in the next stage.
  logic [19:0] locate;
  logic        clean;
  logic        poison;
  logic [1:0]  poison_bad;

  for (genvar j = 0; j < 20; j++) begin : g_locate
    localparam logic [63:0] LOCATOR = ddc_pkg::gf_scale_matrix(ddc_pkg::gf_pow(j % 10));

    logic [7:0] t0;
    logic [7:0] t1;

    assign t0        = j < 10 ? s2_forney[0] : s2_forney_far[0];
    assign t1        = j < 10 ? s2_forney[1] : s2_forney_far[1];
    assign locate[j] = s2_forney[1] == ddc_pkg::gf_scale(t0, LOCATOR)
                     && s2_forney[2] == ddc_pkg::gf_scale(t1, LOCATOR);
  end

  always_comb begin
    clean      = ~|s2_forney;
    poison     = ~|s2_forney[0] & ~|s2_forney[1] & |s2_forney[2];
    poison_bad = {s2_forney[2] != 8'h01, s2_forney[2] != 8'h02};
  end

  logic             s3_valid;
  logic             s3_gclk;
  logic [19:0]      s3_locate;
  logic             s3_t0_nonzero;
  logic             s3_clean;
  logic             s3_poison;
  logic [1:0]       s3_poison_bad;
  logic [7:0]       s3_t0;
  logic [7:0]       s3_s0;
  logic [127:0]     s3_data;
  logic [TAG_W-1:0] s3_tag;

  clk_gate u_s3_gate (
    .clk     (clk),
    .en      (s2_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (s3_gclk)
  );

  always_ff @(posedge s3_gclk) begin
    if (!rst_n) begin
      s3_locate     <= '0;
      s3_t0_nonzero <= 1'b0;
      s3_clean      <= 1'b0;
      s3_poison     <= 1'b0;
      s3_poison_bad <= '0;
    end else begin
      s3_locate     <= locate;
      s3_t0_nonzero <= s2_t0_nonzero;
      s3_clean      <= clean;
      s3_poison     <= poison;
      s3_poison_bad <= poison_bad;
    end
  end

  always_ff @(posedge s3_gclk) begin
    s3_t0   <= s2_forney[0];
    s3_s0   <= s2_s0;
    s3_data <= s2_data;
    s3_tag  <= s2_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: divisor 1 / (alpha^j + alpha^f) of the located position
  // ---------------------------------------------------------------------------
  logic [19:0] hit;
  logic [7:0]  inverse;
  logic [1:0]  bad;
  logic        corrected;

  always_comb begin
    hit     = s3_locate & ~erase_onehot & {20{s3_t0_nonzero}};
    inverse = '0;
    for (int j = 0; j < 20; j++)
      inverse = inverse | (hit[j] ? divisor[8 * j +: 8] : 8'h00);

    if (s3_clean)
      bad = 2'b00;
    else if (s3_poison)
      bad = s3_poison_bad;
    else
      bad = {2{~|hit}};

    corrected = |hit | (s3_clean & |s3_s0);
  end

  logic             s4_valid;
  logic             s4_gclk;
  logic [15:0]      s4_hit;
  logic [1:0]       s4_bad;
  logic             s4_corrected;
  logic [7:0]       s4_inverse;
  logic [7:0]       s4_t0;
  logic [7:0]       s4_s0;
  logic [127:0]     s4_data;
  logic [TAG_W-1:0] s4_tag;

  clk_gate u_s4_gate (
    .clk     (clk),
    .en      (s3_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (s4_gclk)
  );

  always_ff @(posedge s4_gclk) begin
    if (!rst_n) begin
      s4_hit       <= '0;
      s4_bad       <= '0;
      s4_corrected <= 1'b0;
    end else begin
      s4_hit       <= {hit[17:10], hit[7:0]};
      s4_bad       <= bad;
      s4_corrected <= corrected;
    end
  end

  always_ff @(posedge s4_gclk) begin
    s4_inverse <= inverse;
    s4_t0      <= s3_t0;
    s4_s0      <= s3_s0;
    s4_data    <= s3_data;
    s4_tag     <= s3_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: error value e = T0 / (alpha^j + alpha^f), correction
  // ---------------------------------------------------------------------------
  // The located symbol takes e and the erased one S0 + e. Without a located
  // error the divisor is zero, so e is zero too.
  logic [7:0]   error;
  logic [7:0]   erased;
  logic [127:0] fixed;

  always_comb begin
    error  = ddc_pkg::gf_mul_tree(s4_t0, s4_inverse);
    erased = s4_s0 ^ error;
    for (int n = 0; n < 16; n++)
      fixed[8 * n +: 8] = s4_data[8 * n +: 8]
                        ^ (s4_hit[n] ? error : 8'h00)
                        ^ (erase_data[n] ? erased : 8'h00);
  end

  logic s5_gclk;

  clk_gate u_s5_gate (
    .clk     (clk),
    .en      (s4_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (s5_gclk)
  );

  always_ff @(posedge s5_gclk) begin
    if (!rst_n) begin
      out_bad       <= '0;
      out_corrected <= 1'b0;
    end else begin
      out_bad       <= s4_bad;
      out_corrected <= s4_corrected;
    end
  end

  always_ff @(posedge s5_gclk) begin
    out_data <= fixed;
    out_tag  <= s4_tag;
  end

  // ---------------------------------------------------------------------------
  // Valid chain
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid  <= 1'b0;
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      s1_valid  <= in_valid;
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      out_valid <= s4_valid;
    end
  end

endmodule
