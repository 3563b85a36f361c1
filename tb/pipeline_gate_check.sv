// -----------------------------------------------------------------------------
// pipeline_gate_check.sv    Clock-gate enables of a codec pipeline
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into rs10_dec and ls_dec_lane. Stage k loads at an edge when the unit
// took a codeword k edges earlier and no reset came between, and its gate must
// be enabled then and in reset, and at no other edge.
module pipeline_gate_check #(
  parameter int STAGES = 2
) (
  input logic              clock,
  input logic              reset_n,
  input logic              test_enable,
  input logic              in_valid,
  input logic [STAGES-1:0] enable
);

  import ddc_tb_pkg::*;

  logic [STAGES-1:0] loads;
  logic [STAGES-1:0] expected;
  logic [STAGES-2:0] taken_q = '0;
  bit                armed = 1'b0;

  initial
    gate_units++;

  always @(posedge clock) begin
    loads    = {taken_q, in_valid};
    expected = (reset_n === 1'b1) ? loads : '1;
    if (armed && test_enable === 1'b0) begin
      gate_checks++;
      if (reset_n === 1'b1 && loads[STAGES-1] === 1'b1)
        gate_loads++;
      if (enable !== expected)
        fail($sformatf("%m: clock-gate enables %b, expected %b (stages loading %b, reset_n %b)",
                       enable, expected, loads, reset_n));
    end

    // Codewords taken, cleared by reset
    if (reset_n === 1'b0) begin
      armed   = 1'b1;
      taken_q = '0;
    end else begin
      taken_q = (STAGES - 1)'({taken_q, in_valid});
    end
  end

endmodule
