// -----------------------------------------------------------------------------
// ls_erasure.sv    Erasure locator and error divisors for FAIL_DEV
// -----------------------------------------------------------------------------

module ls_erasure (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,
  input  logic [4:0]   fail_dev,
  output logic [19:0]  erase_onehot,
  output logic [7:0]   erase_loc,
  output logic [159:0] divisor,
  output logic [15:0]  erase_data
);

  // ---------------------------------------------------------------------------
  // Constant tables
  // ---------------------------------------------------------------------------
  // Byte 20f + j is 1 / (alpha^j + alpha^f), and 0 where j = f. Byte 20 * 20 + f
  // is alpha^f.
  function automatic logic [3359:0] erasure_table();
    logic [3359:0] bits;
    logic [2047:0] power_of;
    logic [2047:0] log_of;
    logic [7:0]    power;
    logic [7:0]    sum;
    logic [7:0]    exponent;
    power    = 8'h01;
    power_of = '0;
    log_of   = '0;
    for (int n = 0; n < 255; n++) begin
      power_of[8 * n +: 8]   = power;
      log_of[8 * power +: 8] = 8'(n);
      power = {power[6:0], 1'b0} ^ (power[7] ? 8'h1D : 8'h00);
    end
    bits = '0;
    for (int f = 0; f < 20; f++) begin
      for (int j = 0; j < 20; j++)
        if (j != f) begin
          sum      = power_of[8 * j +: 8] ^ power_of[8 * f +: 8];
          exponent = 8'((255 - int'(log_of[8 * sum +: 8])) % 255);
          bits[8 * (20 * f + j) +: 8] = power_of[8 * exponent +: 8];
        end
      bits[8 * (400 + f) +: 8] = power_of[8 * f +: 8];
    end
    erasure_table = bits;
  endfunction

  localparam logic [3359:0] TABLE = erasure_table();

  // Bit t of entry j for every f (entries 0 to 19 divisors, entry 20 alpha^f)
  function automatic logic [19:0] table_column(input int entry, input int t);
    logic [19:0] column;
    for (int f = 0; f < 20; f++)
      column[f] = entry < 20 ? TABLE[8 * (20 * f + entry) + t] : TABLE[8 * (400 + f) + t];
    table_column = column;
  endfunction

  // ---------------------------------------------------------------------------
  // Tables by lane stage
  // ---------------------------------------------------------------------------
  // A codeword that enters a lane in cycle c reaches stage 2 in c + 1, stage 4
  // in c + 3 and stage 5 in c + 4. The tables of those stages follow fail_dev
  // one, three and four cycles late, so every stage of the codeword sees
  // fail_dev of cycle c. This holds only because a lane never stalls.
  logic [4:0]   fail_dev_q;
  logic [4:0]   fail_dev_late;
  logic         change;
  logic [2:0]   change_q;
  logic [19:0]  onehot;
  logic [19:0]  onehot_late;
  logic [7:0]   locator;
  logic [159:0] lookup;

  always_comb begin
    for (int f = 0; f < 20; f++) begin
      onehot[f]      = fail_dev == 5'(f);
      onehot_late[f] = fail_dev_late == 5'(f);
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_locator
    localparam logic [19:0] COLUMN = table_column(20, k);
    assign locator[k] = |(onehot & COLUMN);
  end

  for (genvar k = 0; k < 160; k++) begin : g_lookup
    localparam logic [19:0] COLUMN = table_column(k / 8, k % 8);
    assign lookup[k] = |(onehot_late & COLUMN);
  end

  assign change = fail_dev != fail_dev_q;

  // The reset value of the delay registers matches no position, so the
  // tables load after reset as after a change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_dev_q    <= 5'h1F;
      fail_dev_late <= 5'h1F;
      change_q      <= '0;
    end else begin
      fail_dev_q    <= fail_dev;
      fail_dev_late <= fail_dev_q;
      change_q      <= {change_q[1:0], change};
    end
  end

  // Stage 2
  logic locator_gclk;

  clk_gate u_locator_gate (
    .clk     (clk),
    .en      (change | ~rst_n),
    .test_en (test_en),
    .gclk    (locator_gclk)
  );

  always_ff @(posedge locator_gclk) begin
    if (!rst_n)
      erase_loc <= '0;
    else
      erase_loc <= locator;
  end

  // Stage 4
  logic divisor_gclk;

  clk_gate u_divisor_gate (
    .clk     (clk),
    .en      (change_q[1] | ~rst_n),
    .test_en (test_en),
    .gclk    (divisor_gclk)
  );

  always_ff @(posedge divisor_gclk) begin
    if (!rst_n) begin
      erase_onehot <= '0;
      divisor      <= '0;
    end else begin
      erase_onehot <= onehot_late;
      divisor      <= lookup;
    end
  end

  // Stage 5, data positions 0 to 7 and 10 to 17
  logic data_gclk;

  clk_gate u_data_gate (
    .clk     (clk),
    .en      (change_q[2] | ~rst_n),
    .test_en (test_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    if (!rst_n)
      erase_data <= '0;
    else
      erase_data <= {erase_onehot[17:10], erase_onehot[7:0]};
  end

endmodule
