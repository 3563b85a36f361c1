// -----------------------------------------------------------------------------
// sc_ctrl_model.sv    Subchannel controller and DRAM model
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module sc_ctrl_model #(
  parameter int SUBCHANNEL = 0
) (
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_write,
  input  logic [30:0]  cmd_addr,
  input  logic [6:0]   cmd_tag,
  input  logic         wd_valid,
  output logic         wd_ready,
  input  logic [319:0] wd_data,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [6:0]   rd_tag,
  output logic [319:0] rd_data
);

  import ddc_tb_pkg::*;

  typedef struct {
    bit              write;
    longint unsigned pair;
    int              tag;
    longint unsigned accepted;
  } command_t;

  typedef struct {
    longint unsigned pair;
    int              tag;
    burst_t          burst;
    longint unsigned due;
  } response_t;

  command_t        commands [$];
  beat_t           write_beats [$];
  response_t       responses [$];

  int              settle = 0;
  int              since_reset = 0;
  bit              presenting = 1'b0;
  int              beat = 0;
  logic [6:0]      presented_tag = '0;
  bit              cmd_waiting = 1'b0;
  logic [38:0]     cmd_held = '0;
  bit              wd_waiting = 1'b0;
  beat_t           wd_held = '0;
  bit              beat_gap = 1'b0;

  initial begin
    cmd_ready = 1'b0;
    wd_ready  = 1'b0;
    rd_valid  = 1'b0;
    rd_tag    = '0;
    rd_data   = '0;
  end

  function automatic bit chance(input int pct);
    return pct >= 100 || (pct > 0 && $urandom_range(99) < pct);
  endfunction

  // ---------------------------------------------------------------------------
  // DRAM read with injected faults
  // ---------------------------------------------------------------------------
  function automatic bit transient_harmless(input longint unsigned address, input burst_t clean, input burst_t damaged);
    old_result_t old_clean;
    old_result_t old_damaged;
    ls_result_t  ls_clean;
    ls_result_t  ls_damaged;
    burst_t      partner;
    old_clean   = old_decode(clean, erase_in(SUBCHANNEL), fail_position % 10);
    old_damaged = old_decode(damaged, erase_in(SUBCHANNEL), fail_position % 10);
    if (old_clean.bad != old_damaged.bad || (!old_clean.bad && old_clean.line != old_damaged.line))
      return 1'b0;
    if (!fail_valid)
      return 1'b1;
    partner = apply_faults(memory_get(address ^ 64'd1), address ^ 64'd1, 1'b0);
    if (SUBCHANNEL == 0) begin
      ls_clean   = ls_decode(clean, partner, fail_position);
      ls_damaged = ls_decode(damaged, partner, fail_position);
    end else begin
      ls_clean   = ls_decode(partner, clean, fail_position);
      ls_damaged = ls_decode(partner, damaged, fail_position);
    end
    return ls_clean == ls_damaged;
  endfunction

  // ---------------------------------------------------------------------------
  // Read
  // ---------------------------------------------------------------------------
  function automatic burst_t dram_read(input longint unsigned pair);
    longint unsigned address;
    burst_t          burst;
    cw10_t           cw;
    int              k;
    int              d;
    address = 2 * pair + SUBCHANNEL;
    if (read_override.exists(address)) begin
      burst = read_override[address];
      read_override.delete(address);
      return burst;
    end
    burst = apply_faults(memory_get(address), address, 1'b1);

    // A single symbol error, only where every decode the bench predicts is unchanged by it
    if (chance(transient_pct[SUBCHANNEL]) && garbage_device[SUBCHANNEL] < 0 && !erase_in(SUBCHANNEL) &&
        !faulty(address) && !faulty(address ^ 64'd1)) begin
      k  = $urandom_range(7);
      d  = $urandom_range(9);
      cw = burst_cw(burst, k);
      cw[8*d +: 8] = cw[8*d +: 8] ^ 8'($urandom_range(255, 1));
      if (transient_harmless(address, burst, burst_put(burst, k, cw)))
        burst = burst_put(burst, k, cw);
    end
    return burst;
  endfunction

  // ---------------------------------------------------------------------------
  // Links
  // ---------------------------------------------------------------------------
  always @(posedge mclk) begin
    command_t  command;
    response_t response;
    burst_t    burst;
    int        latency;

    if (!mrst_n || settle < 4) begin
      // Handshakes stay active through reset and its four release edges, and none may complete
      if (reset_checks && cmd_valid)
        fail($sformatf("sc%0d_cmd_valid high during channel reset", SUBCHANNEL));
      if (reset_checks && wd_valid)
        fail($sformatf("sc%0d_wd_valid high during channel reset", SUBCHANNEL));
      if (reset_checks && rd_ready)
        fail($sformatf("sc%0d_rd_ready high during channel reset", SUBCHANNEL));
      commands.delete();
      write_beats.delete();
      responses.delete();
      presenting  = 1'b0;
      beat        = 0;
      cmd_waiting = 1'b0;
      wd_waiting  = 1'b0;
      settle      = mrst_n ? settle + 1 : 0;
      since_reset = 0;
      cmd_ready  <= #(DRIVE_DELAY) settle < 4;
      wd_ready   <= #(DRIVE_DELAY) settle < 4;
      rd_valid   <= #(DRIVE_DELAY) settle < 4;
      rd_tag     <= #(DRIVE_DELAY) 7'($urandom);
      rd_data    <= #(DRIVE_DELAY) {10{$urandom}};
    end else begin

      // Read ready within 2 cycles after the channel leaves reset
      if (since_reset < 2) begin
        since_reset++;
        if (since_reset == 2 && reset_checks && !rd_ready)
          fail($sformatf("sc%0d_rd_ready still low 2 cycles after the channel left reset", SUBCHANNEL));
      end

      // Command channel
      if (cmd_waiting && (!cmd_valid || {cmd_write, cmd_addr, cmd_tag} != cmd_held))
        fail($sformatf("sc%0d command changed or dropped before it was accepted", SUBCHANNEL));
      cmd_waiting = cmd_valid && !cmd_ready;
      cmd_held    = {cmd_write, cmd_addr, cmd_tag};
      if (cmd_valid && cmd_ready) begin
        if (west_quiet)
          fail($sformatf("sc%0d command (pair %0d tag %0d) with no request outstanding", SUBCHANNEL, cmd_addr, cmd_tag));
        command.write    = cmd_write;
        command.pair     = longint'(cmd_addr);
        command.tag      = int'(cmd_tag);
        command.accepted = cycle;
        commands.push_back(command);
        west_commands[SUBCHANNEL]++;
        if (command.tag >= FIRST_MIGRATION_SLOT) begin
          if (command.write && !writeback_command_cycle.exists(command.pair))
            writeback_command_cycle[command.pair] = cycle;
          if (!command.write && !migration_read_cycle.exists(command.pair))
            migration_read_cycle[command.pair] = cycle;
        end else if (command.write) begin
          tracker_write_cycles[2 * command.pair + SUBCHANNEL].push_back(cycle);
        end else begin
          tracker_read_cycles[command.pair].push_back(cycle);
        end
      end

      // Write data channel
      if (wd_waiting && (!wd_valid || wd_data != wd_held))
        fail($sformatf("sc%0d write beat changed or dropped before it was accepted", SUBCHANNEL));
      wd_waiting = wd_valid && !wd_ready;
      wd_held    = wd_data;
      if (wd_valid && wd_ready)
        write_beats.push_back(wd_data);

      // Read data channel
      if (rd_valid && rd_ready) begin
        if (beat == 1) begin
          last_beat_cycle[2 * responses[0].pair + SUBCHANNEL] = cycle;
          void'(responses.pop_front());
          presenting = 1'b0;
          beat       = 0;
        end else begin
          beat     = 1;
          beat_gap = chance(rd_gap_pct[SUBCHANNEL]);
        end
      end

      // A lost or extra write beat leaves a write without its second beat
      if (commands.size() > 0 && commands[0].write && write_beats.size() < 2 &&
          cycle - commands[0].accepted == 200)
        fail($sformatf("sc%0d write of pair %0d (tag %0d) still waits for its beats 200 cycles after its command",
                       SUBCHANNEL, commands[0].pair, commands[0].tag));

      // Commands in order; a write waits for its beats
      while (commands.size() > 0) begin
        command = commands[0];
        if (command.write) begin
          if (write_beats.size() < 2)
            break;
          burst = {write_beats[1], write_beats[0]};
          void'(write_beats.pop_front());
          void'(write_beats.pop_front());
          controller_write(SUBCHANNEL, command.pair, command.tag, burst);
        end else begin
          latency = read_latency[SUBCHANNEL];
          if (latency_jitter[SUBCHANNEL] > 0)
            latency += $urandom_range(latency_jitter[SUBCHANNEL]);
          response.pair  = command.pair;
          response.tag   = command.tag;
          response.burst = dram_read(command.pair);
          response.due   = command.accepted + longint'(latency);
          responses.push_back(response);
        end
        void'(commands.pop_front());
      end

      // Stray burst, ahead of every response
      if (!presenting && stray_tag[SUBCHANNEL] >= 0) begin
        response.pair  = 64'hFFFF_FFFF;
        response.tag   = stray_tag[SUBCHANNEL];
        response.burst = stray_burst[SUBCHANNEL];
        response.due   = cycle;
        responses.push_front(response);
        presenting     = 1'b1;
        presented_tag  = 7'(stray_tag[SUBCHANNEL]);
        stray_tag[SUBCHANNEL] = -1;
      end

      // Next read beat
      if (!presenting && responses.size() > 0 && responses[0].due <= cycle && !rd_hold[SUBCHANNEL] &&
          !chance(rd_gap_pct[SUBCHANNEL])) begin
        presenting    = 1'b1;
        presented_tag = 7'(responses[0].tag);
        if (tag_error_arm[SUBCHANNEL] == 1 ||
            (tag_error_arm[SUBCHANNEL] == 2 && responses[0].tag >= FIRST_MIGRATION_SLOT) ||
            (tag_error_arm[SUBCHANNEL] == 3 && responses[0].tag < FIRST_MIGRATION_SLOT)) begin
          if (tag_error_skip[SUBCHANNEL] > 0) begin
            tag_error_skip[SUBCHANNEL]--;
          end else begin
            presented_tag = presented_tag ^ 7'h11;
            tag_error_arm[SUBCHANNEL] = 0;
            tag_error_cycle = cycle;
            tag_error_pair  = responses[0].pair;
            if (responses[0].pair < tag_error_lowest)
              tag_error_lowest = responses[0].pair;
            note($sformatf("sc%0d returns pair %0d with tag %0d instead of %0d", SUBCHANNEL, responses[0].pair,
                           presented_tag, responses[0].tag));
          end
        end
      end
      if (presenting && !beat_gap) begin
        rd_valid <= #(DRIVE_DELAY) 1'b1;
        rd_tag   <= #(DRIVE_DELAY) (beat == 1 && beat1_tag_error[SUBCHANNEL]) ? presented_tag ^ 7'h11 : presented_tag;
        rd_data  <= #(DRIVE_DELAY) responses[0].burst[320 * beat +: 320];
      end else begin
        rd_valid <= #(DRIVE_DELAY) 1'b0;
      end
      beat_gap = 1'b0;

      cmd_ready <= #(DRIVE_DELAY) commands.size() < 48 && chance(cmd_ready_pct[SUBCHANNEL]);
      wd_ready  <= #(DRIVE_DELAY) write_beats.size() < 16 && chance(wd_ready_pct[SUBCHANNEL]);
    end
  end

endmodule
