// -----------------------------------------------------------------------------
// erasure_gate_check.sv    Clock-gate enables of the erasure tables
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into ls_erasure. The stage 2, 4 and 5 tables load at the edge at which
// fail_dev first differs from its value at the edge before, and two and three
// edges later, so their gates must be enabled then and in reset, and at no
// other edge. The first value after reset counts as a change.
module erasure_gate_check (
  input logic       clock,
  input logic       reset_n,
  input logic       test_enable,
  input logic [4:0] fail_dev,
  input logic [2:0] enable
);

  import ddc_tb_pkg::*;

  logic [4:0] previous = 5'h1F;
  logic [2:0] changed_q = '0;
  logic       change;
  logic [2:0] expected;
  bit         armed = 1'b0;

  initial
    gate_units++;

  always @(posedge clock) begin
    change   = fail_dev !== previous;
    expected = (reset_n === 1'b1) ? {changed_q[2], changed_q[1], change} : '1;
    if (armed && test_enable === 1'b0) begin
      gate_checks++;
      if (enable !== expected)
        fail($sformatf("%m: clock-gate enables %b, expected %b (fail_dev %0d, reset_n %b)",
                       enable, expected, fail_dev, reset_n));
    end

    // Changes seen, cleared by reset
    if (reset_n === 1'b0) begin
      armed     = 1'b1;
      previous  = 5'h1F;
      changed_q = '0;
    end else begin
      previous  = fail_dev;
      changed_q = {changed_q[1:0], change};
    end
  end

endmodule
