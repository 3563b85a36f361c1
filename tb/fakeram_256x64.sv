// -----------------------------------------------------------------------------
// fakeram_256x64.sv    Simulation model of the kit 256 x 64 SRAM
// -----------------------------------------------------------------------------

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];

  // A write replaces the word, where the kit model ORs it into the old one.
  // The rest follows the kit model: a write cycle reads the old contents, an
  // unknown we_in or addr_in spoils the whole array, and a cycle with ce_in
  // low leaves rd_out unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if ((^{we_in, addr_in}) === 1'bx) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
