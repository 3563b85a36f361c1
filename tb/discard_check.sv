// -----------------------------------------------------------------------------
// discard_check.sv    Migration halves and slots across a discard
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into dorab_ddc. Every migration read is followed from its command
// through the port's line slots, spare and hold to the bank, in order per
// port. A slot of the migration engine may only hold a half that reached the
// bank while its pair was reserved, and a write-back must find in both banks
// the halves of its own reservation.
module discard_check
  import ctrl_pkg::*;
(
  input logic        clock,
  input logic        reset_n,

  // Migration engine
  input logic        reserve,
  input logic [30:0] issue,
  input logic        cut,
  input logic        cut_issue,
  input logic [30:0] cut_value,
  input logic        walk_step,
  input logic [30:0] walk_pair,
  input logic        cursor_write,
  input logic        wb_grant,
  input logic [30:0] wb_pair,
  input logic [1:0]  slot_in [64],

  // Ports
  input logic        cmd_push [2],
  input logic        cmd_write [2],
  input logic [1:0]  cmd_kind [2],
  input logic [30:0] cmd_pair [2],
  input logic [1:0]  hold_valid,
  input logic [1:0]  spare_valid,
  input logic [1:0]  stored0,
  input logic [1:0]  stored1,
  input logic [1:0]  mig_done,
  input mig_event_t  mig_done_info [2]
);

  import ddc_tb_pkg::*;

  typedef struct {
    longint unsigned pair;
    int unsigned     generation;
    bit              dead;
    bit              cleared;
    longint unsigned cleared_edge;
    int              where;
  } half_t;

  typedef struct {
    bit              valid;
    longint unsigned pair;
    int unsigned     generation;
    bit              live;
  } landed_t;

  typedef struct {
    longint unsigned due;
    int              port;
    int              slot;
  } probe_t;

  half_t           flight [2][$];
  probe_t          probes [$];
  landed_t         landed [2][64];
  int unsigned     generation [64];
  bit              live [64];
  longint unsigned live_pair [64];
  longint unsigned edge_count = 0;

  initial
    discard_units++;

  function automatic string place_name(input int where);
    case (where)
      AT_SLOT:  return "a line slot";
      AT_SPARE: return "the spare";
      AT_HOLD:  return "the hold";
      default:  return "the link";
    endcase
  endfunction

  // Halves leave in order, so the oldest are in the hold, then the spare,
  // then the line slots, and the rest are still on their way to the port.
  function automatic int place(input int port, input int index);
    int held;
    int spare;
    int stored;
    held   = int'(hold_valid[port]);
    spare  = int'(spare_valid[port]);
    stored = int'(port == 0 ? stored0 : stored1);
    if (index < held)
      return AT_HOLD;
    if (index < held + spare)
      return AT_SPARE;
    if (index < stored)
      return AT_SLOT;
    return AT_LINK;
  endfunction

  function automatic void clear_all();
    for (int s = 0; s < 2; s++) begin
      flight[s].delete();
      for (int k = 0; k < 64; k++)
        landed[s][k].valid = 1'b0;
    end
    for (int k = 0; k < 64; k++)
      live[k] = 1'b0;
    probes.delete();
  endfunction

  function automatic void check_slot(input int port, input int slot);
    if (slot_in[slot][port] && (!landed[port][slot].valid || !landed[port][slot].live
                                || landed[port][slot].generation != generation[slot]))
      fail($sformatf("discard check: slot %0d marks an sc%0d half that %s", slot, port,
                     !landed[port][slot].valid ? "never reached the bank" :
                     $sformatf("is of pair %0d and reached the bank after its discard", landed[port][slot].pair)));
  endfunction

  always @(posedge clock) begin
    int              k;
    half_t           half;
    longint unsigned span;

    edge_count++;
    if (reset_n !== 1'b1 || cursor_write === 1'b1) begin
      clear_all();
    end else begin

      // Walk clears: note where each half of the cleared pair is
      if (walk_step) begin
        k = int'(walk_pair[5:0]);
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < flight[s].size(); i++)
            if (flight[s][i].dead && !flight[s][i].cleared && flight[s][i].pair[5:0] == 6'(k)) begin
              flight[s][i].cleared      = 1'b1;
              flight[s][i].cleared_edge = edge_count;
              flight[s][i].where        = place(s, i);
            end
      end

      // Halves that reach the bank or are dropped
      for (int s = 0; s < 2; s++) begin
        if (mig_done[s]) begin
          k = int'(mig_done_info[s].slot[5:0]);
          if (flight[s].size() == 0) begin
            fail($sformatf("discard check: sc%0d half of slot %0d reached the bank with no migration read in flight",
                           s, k));
          end else begin
            half = flight[s].pop_front();
            if (half.pair[5:0] != 6'(k))
              fail($sformatf("discard check: sc%0d half of slot %0d reached the bank, pair %0d was next", s, k,
                             half.pair));
            if (half.dead && !mig_done_info[s].fail) begin
              discarded_halves++;
              if (half.cleared && half.cleared_edge < edge_count) begin
                late_halves++;
                late_at[half.where]++;
                if (late_halves <= 4)
                  note($sformatf("sc%0d half of discarded pair %0d reached the bank %0d cycles after the walk cleared its slot, when it was in %s",
                                 s, half.pair, edge_count - half.cleared_edge, place_name(half.where)));
              end
            end
            if (!mig_done_info[s].fail) begin
              landed[s][k] = '{1'b1, half.pair, half.generation, !half.dead};
              probes.push_back('{edge_count + 2, s, k});
              probes.push_back('{edge_count + 3, s, k});
            end
          end
        end
      end

      // Discard: ISSUE falls to the failed pair at this edge
      if (cut && cut_issue) begin
        span = longint'(31'(issue - cut_value));
        for (longint unsigned j = 0; j < span; j++)
          live[int'((longint'(cut_value) + j) % 64)] = 1'b0;
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < flight[s].size(); i++)
            if (longint'(31'(flight[s][i].pair - longint'(cut_value))) < span)
              flight[s][i].dead = 1'b1;
      end

      // Reservation: the slot must be empty with no read of it in flight
      if (reserve) begin
        k = int'(issue[5:0]);
        slots_reserved++;
        if (slot_in[k] != 2'b00)
          fail($sformatf("discard check: slot %0d holds halves %b when pair %0d is reserved", k, slot_in[k], issue));
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < flight[s].size(); i++)
            if (flight[s][i].pair[5:0] == 6'(k))
              fail($sformatf("discard check: pair %0d reserved while an sc%0d read of pair %0d is in flight", issue, s,
                             flight[s][i].pair));
        generation[k]++;
        live[k]      = 1'b1;
        live_pair[k] = longint'(issue);
      end

      // Migration reads
      for (int s = 0; s < 2; s++) begin
        if (cmd_push[s] && !cmd_write[s] && cmd_kind[s] == RD_MIG) begin
          k = int'(cmd_pair[s][5:0]);
          if (!live[k] || live_pair[k] != longint'(cmd_pair[s]))
            fail($sformatf("discard check: sc%0d migration read of pair %0d, which is not reserved", s, cmd_pair[s]));
          half = '{longint'(cmd_pair[s]), generation[k], 1'b0, 1'b0, 0, AT_LINK};
          flight[s].push_back(half);
        end
      end

      // Write-backs use the halves of their own reservation
      if (wb_grant) begin
        k = int'(wb_pair[5:0]);
        writebacks_checked++;
        for (int s = 0; s < 2; s++)
          if (!landed[s][k].valid || !landed[s][k].live || landed[s][k].pair != longint'(wb_pair)
              || landed[s][k].generation != generation[k] || !live[k])
            fail($sformatf("discard check: write-back of pair %0d, sc%0d half in slot %0d is %s", wb_pair, s, k,
                           !landed[s][k].valid ? "missing" :
                           $sformatf("of pair %0d, reservation %0d of %0d, %s", landed[s][k].pair,
                                     landed[s][k].generation, generation[k],
                                     landed[s][k].live ? "taken while reserved" : "taken after its discard")));
      end

      // A slot is marked two edges after its half reaches the bank, and only
      // for a half that reached it while its pair was reserved
      while (probes.size() > 0 && probes[0].due <= edge_count) begin
        check_slot(probes[0].port, probes[0].slot);
        void'(probes.pop_front());
      end
    end
  end

endmodule
