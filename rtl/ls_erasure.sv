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
  output logic [159:0] divisor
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
  // Registers, loaded when fail_dev changes
  // ---------------------------------------------------------------------------
  logic [4:0]   fail_dev_q;
  logic [19:0]  onehot;
  logic [167:0] lookup;
  logic         table_gclk;

  always_comb begin
    for (int f = 0; f < 20; f++)
      onehot[f] = fail_dev == 5'(f);
  end

  for (genvar k = 0; k < 168; k++) begin : g_lookup
    localparam logic [19:0] COLUMN = table_column(k / 8, k % 8);
    assign lookup[k] = |(onehot & COLUMN);
  end

  // The reset value of fail_dev_q matches no position, so the tables load in
  // the first cycle after reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail_dev_q <= 5'h1F;
    else
      fail_dev_q <= fail_dev;
  end

  clk_gate u_table_gate (
    .clk     (clk),
    .en      (fail_dev != fail_dev_q | ~rst_n),
    .test_en (test_en),
    .gclk    (table_gclk)
  );

  always_ff @(posedge table_gclk) begin
    if (!rst_n) begin
      erase_onehot <= '0;
      divisor      <= '0;
      erase_loc    <= '0;
    end else begin
      erase_onehot <= onehot;
      divisor      <= lookup[159:0];
      erase_loc    <= lookup[167:160];
    end
  end

endmodule
