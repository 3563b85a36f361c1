// -----------------------------------------------------------------------------
// write_data_check.sv    Write-data beats and credits of one port
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into dorab_ddc once per port. The scheduler pushes a beat into the
// port's write-data stage either from its plan of buffer write beats or from
// a direct write, never both in one cycle. Every write-data credit is either
// free, planned as a beat, in the stage or in the queue.
module write_data_check
  import ctrl_pkg::*;
#(
  parameter int PORT  = 0,
  parameter int AHEAD = BWU_LS_LATENCY + 3
) (
  input logic             clock,
  input logic             reset_n,
  input logic [AHEAD-1:0] planned,
  input logic             direct,
  input logic             direct_waiting,
  input logic [2:0]       credits,
  input logic             lockstep_start,
  input logic             migration_start,
  input logic             stage_full,
  input logic [2:0]       queued
);

  import ddc_tb_pkg::*;

  logic [AHEAD-1:0] migration_beats = '0;
  logic [AHEAD-1:0] lockstep_beats = '0;
  bit               last_push_planned = 1'b0;
  bit               last_push_migration = 1'b0;

  initial
    write_data_units++;

  always @(posedge clock) begin
    int in_use;

    if (reset_n !== 1'b1) begin
      migration_beats     = '0;
      lockstep_beats      = '0;
      last_push_planned   = 1'b0;
      last_push_migration = 1'b0;
    end else begin
      write_data_cycles++;

      if (planned[0] && direct)
        fail($sformatf("write-data check: sc%0d direct write and a planned beat pushed in one cycle", PORT));

      in_use = int'(credits) + $countones(planned) + int'(stage_full) + int'(queued);
      if (in_use != WD_DEPTH)
        fail($sformatf("write-data check: sc%0d %0d credits, %0d planned beats, %0d staged and %0d queued, expected %0d in all",
                       PORT, credits, $countones(planned), stage_full, queued, WD_DEPTH));

      // A direct write's two beats right after or right before a lockstep beat
      if (direct && (last_push_planned || lockstep_beats[2])) begin
        direct_beside_writeback++;
        if (last_push_migration || migration_beats[2])
          direct_beside_migration++;
      end
      if (direct_waiting && credits < 3'd2)
        direct_short_cycles++;

      last_push_planned   = planned[0] && lockstep_beats[0];
      last_push_migration = planned[0] && migration_beats[0];

      // Beat slots of lockstep starts, as the scheduler plans them
      migration_beats = migration_beats >> 1;
      lockstep_beats  = lockstep_beats >> 1;
      if (migration_start) begin
        migration_beats[BWU_LS_LATENCY - 1] = 1'b1;
        migration_beats[BWU_LS_LATENCY + 1] = 1'b1;
      end
      if (lockstep_start) begin
        lockstep_beats[BWU_LS_LATENCY - 1] = 1'b1;
        lockstep_beats[BWU_LS_LATENCY + 1] = 1'b1;
      end
    end
  end

endmodule
