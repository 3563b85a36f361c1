// -----------------------------------------------------------------------------
// gate_cell_check.sv    Codec clock-gate cells, stage against stage
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into the kit's clock-gate cell, so that it also runs on a netlist that
// keeps the cells' instance names. A cell finds its codec unit and stage from
// its own path. Outside reset each later stage's gate must be enabled exactly
// one edge after the gate of the stage before it.
module gate_cell_check (
  input logic clock,
  input logic enable,
  input logic test_enable
);

  import ddc_tb_pkg::*;

  int unit = -1;
  int stage = -1;
  bit quiet_now = 1'b0;
  bit quiet_before = 1'b0;

  initial begin
    gate_place($sformatf("%m"), unit, stage);
    if (unit >= 0) begin
      if (cell_gate_found[unit][stage])
        fail($sformatf("%m: a second clock-gate cell for codec unit %0d, stage %0d", unit, stage));
      cell_gate_found[unit][stage] = 1'b1;
    end
  end

  // The enable settles well before the falling edge, where it is sampled for
  // the next rising edge. The comparison waits for that edge, by which every
  // cell has taken its sample.
  always @(negedge clock) begin
    if (unit >= 0) begin
      cell_gate_before[unit][stage] = cell_gate_now[unit][stage];
      cell_gate_now[unit][stage]    = enable;
      quiet_before = quiet_now;
      quiet_now    = channel_run_edges >= 8 && test_enable === 1'b0;
    end
  end

  always @(posedge clock) begin
    if (unit >= 0 && stage > 0 && quiet_now && quiet_before) begin
      cell_gate_checks++;
      if (cell_gate_now[unit][stage] === 1'b1)
        cell_gate_opened++;
      if (cell_gate_now[unit][stage] !== cell_gate_before[unit][stage - 1])
        fail($sformatf("%m: clock-gate enable %b after %b at the stage before (codec unit %0d, stage %0d)",
                       cell_gate_now[unit][stage], cell_gate_before[unit][stage - 1], unit, stage));
    end
  end

endmodule
