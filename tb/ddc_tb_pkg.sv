// -----------------------------------------------------------------------------
// ddc_tb_pkg.sv    Testbench codec, memory and scoreboard
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Loops carry unroll_disable and the small layout functions no_inline_task.
// Unrolled and inlined at every call, the bench compiles to hundreds of
// megabytes of C++ and takes over ten minutes to build.

package ddc_tb_pkg;

  // ---------------------------------------------------------------------------
  // Types and register map
  // ---------------------------------------------------------------------------
  typedef logic [319:0] beat_t;
  typedef logic [639:0] burst_t;
  typedef logic [511:0] line_t;
  typedef logic [79:0]  cw10_t;
  typedef logic [159:0] cw20_t;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_MODE         = 12'h008;
  localparam logic [11:0] REG_FAIL_DEV     = 12'h00C;
  localparam logic [11:0] REG_CURSOR       = 12'h010;
  localparam logic [11:0] REG_PAIR_COUNT   = 12'h014;
  localparam logic [11:0] REG_ISSUE        = 12'h018;
  localparam logic [11:0] REG_STATUS       = 12'h01C;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h020;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h024;
  localparam logic [11:0] REG_ERR_PAIR     = 12'h028;
  localparam logic [11:0] REG_ERR_TAG      = 12'h038;
  localparam logic [11:0] REG_CORR_COUNT   = 12'h02C;
  localparam logic [11:0] REG_UNCORR_COUNT = 12'h030;
  localparam logic [11:0] REG_POISON_COUNT = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h0DDC_0001;

  localparam int MODE_NORMAL   = 0;
  localparam int MODE_MIGRATE  = 1;
  localparam int MODE_LOCKSTEP = 2;

  localparam int IRQ_MIG_DONE  = 0;
  localparam int IRQ_PROTO_ERR = 1;
  localparam int IRQ_POISON    = 2;
  localparam int IRQ_UNCORR    = 3;
  localparam int IRQ_CORR      = 4;

  // Bench inputs change this long after the clock edge, because the design's
  // clocks pass through mux cells and its flops trigger a delta after the bench's.
  localparam realtime DRIVE_DELAY = 0.05ns;
  localparam realtime APB_DRIVE_DELAY = 1ns;

  // Migration slots start at 32, tracker slots below
  localparam int FIRST_MIGRATION_SLOT = 32;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  longint unsigned cycle = 0;
  int unsigned     errors = 0;
  int unsigned     notes = 0;
  int unsigned     seed = 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR  %0.3f ns  cycle %0d  %s", $realtime, cycle, text);
  endfunction

  function automatic void note(input string text);
    notes++;
    $display("NOTE   %0.3f ns  cycle %0d  %s", $realtime, cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // Pipeline clock gates
  // ---------------------------------------------------------------------------
  // Eight RS(10,8) decoders and two lockstep decoder lanes
  localparam int GATE_UNITS = 11;

  int unsigned     gate_units = 0;
  longint unsigned gate_checks = 0;
  longint unsigned gate_loads = 0;

  // ---------------------------------------------------------------------------
  // Halves of discarded pairs
  // ---------------------------------------------------------------------------
  // Where a half was when the discard walk cleared its migration slot
  localparam int AT_LINK  = 0;
  localparam int AT_SLOT  = 1;
  localparam int AT_SPARE = 2;
  localparam int AT_HOLD  = 3;

  int unsigned     discard_units = 0;
  int unsigned     discarded_halves = 0;
  int unsigned     late_halves = 0;
  int unsigned     late_at [0:3] = '{0, 0, 0, 0};
  int unsigned     slots_reserved = 0;
  int unsigned     writebacks_checked = 0;

  function automatic int unsigned late_in_port();
    return late_at[AT_SLOT] + late_at[AT_SPARE] + late_at[AT_HOLD];
  endfunction

  // ---------------------------------------------------------------------------
  // Write-data stage
  // ---------------------------------------------------------------------------
  int unsigned     write_data_units = 0;
  longint unsigned write_data_cycles = 0;
  int unsigned     direct_beside_writeback = 0;
  int unsigned     direct_beside_migration = 0;
  longint unsigned direct_short_cycles = 0;

  // ---------------------------------------------------------------------------
  // GF(2^8), x^8 + x^4 + x^3 + x^2 + 1
  // ---------------------------------------------------------------------------
  logic [7:0] gf_exp [0:511];
  int         gf_log [0:255];
  logic [7:0] ls_inverse [0:3][0:3];

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'd0 || b == 8'd0)
      return 8'd0;
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
    if (a == 8'd0 || b == 8'd0)
      return 8'd0;
    return gf_exp[gf_log[a] - gf_log[b] + 255];
  endfunction

  function automatic logic [7:0] alpha(input int n);
    return gf_exp[n % 255];
  endfunction

  // Check positions of the lockstep code
  function automatic int ls_check_position(input int n);
    /*verilator no_inline_task*/
    case (n)
      0:       return 8;
      1:       return 9;
      2:       return 18;
      default: return 19;
    endcase
  endfunction

  function automatic void gf_init();
    logic [7:0] value;
    logic [7:0] matrix [0:3][0:7];
    logic [7:0] scale;
    logic [7:0] factor;
    logic [7:0] swap;
    int         pivot;

    // Tables
    value = 8'd1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 510; i++) begin
      gf_exp[i] = value;
      if (i < 255)
        gf_log[value] = i;
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    end
    gf_exp[510] = gf_exp[0];
    gf_exp[511] = gf_exp[1];
    gf_log[0]   = 0;

    // Invert the 4x4 Vandermonde system of the lockstep check positions
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++)
      for (int n = 0; n < 8; n++)
        matrix[j][n] = (n < 4) ? alpha(ls_check_position(n) * j) : ((n - 4 == j) ? 8'd1 : 8'd0);
    /*verilator unroll_disable*/
    for (int column = 0; column < 4; column++) begin
      pivot = column;
      while (matrix[pivot][column] == 8'd0)
        pivot++;
      /*verilator unroll_disable*/
      for (int n = 0; n < 8; n++) begin
        swap = matrix[column][n];
        matrix[column][n] = matrix[pivot][n];
        matrix[pivot][n] = swap;
      end
      scale = gf_div(8'd1, matrix[column][column]);
      /*verilator unroll_disable*/
      for (int n = 0; n < 8; n++)
        matrix[column][n] = gf_mul(matrix[column][n], scale);
      /*verilator unroll_disable*/
      for (int r = 0; r < 4; r++) begin
        if (r == column)
          continue;
        factor = matrix[r][column];
        /*verilator unroll_disable*/
        for (int n = 0; n < 8; n++)
          matrix[r][n] = matrix[r][n] ^ gf_mul(factor, matrix[column][n]);
      end
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 4; n++)
      for (int j = 0; j < 4; j++)
        ls_inverse[n][j] = matrix[n][4 + j];
  endfunction

  // ---------------------------------------------------------------------------
  // Burst layout
  // ---------------------------------------------------------------------------
  // Codeword k sits in link beat k/4, DRAM beats 2(k%4) (low nibbles) and
  // 2(k%4)+1 (high nibbles). Symbol d of a codeword is at [8d+7:8d].
  function automatic cw10_t burst_cw(input burst_t burst, input int k);
    /*verilator no_inline_task*/
    cw10_t cw;
    int    base;
    base = 320 * (k / 4) + 80 * (k % 4);
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++) begin
      cw[8*d +: 4]     = burst[base + 4*d +: 4];
      cw[8*d + 4 +: 4] = burst[base + 40 + 4*d +: 4];
    end
    return cw;
  endfunction

  function automatic burst_t burst_put(input burst_t burst, input int k, input cw10_t cw);
    /*verilator no_inline_task*/
    int base;
    base = 320 * (k / 4) + 80 * (k % 4);
    /*verilator unroll_disable*/
    for (int d = 0; d < 10; d++) begin
      burst[base + 4*d +: 4]      = cw[8*d +: 4];
      burst[base + 40 + 4*d +: 4] = cw[8*d + 4 +: 4];
    end
    return burst;
  endfunction

  // Line byte 8k+d is data symbol k of device d
  function automatic line_t burst_line(input burst_t burst);
    /*verilator no_inline_task*/
    line_t line;
    cw10_t cw;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      cw = burst_cw(burst, k);
      line[64*k +: 64] = cw[63:0];
    end
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Old format, RS(10,8)
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] old_check(input logic [63:0] data);
    logic [7:0] sum;
    logic [7:0] weighted;
    logic [7:0] check8;
    sum      = 8'd0;
    weighted = 8'd0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      sum      = sum ^ data[8*i +: 8];
      weighted = weighted ^ gf_mul(data[8*i +: 8], alpha(i));
    end
    check8 = gf_div(weighted ^ gf_mul(alpha(9), sum), alpha(8) ^ alpha(9));
    return {sum ^ check8, check8};
  endfunction

  function automatic burst_t old_encode(input line_t line);
    burst_t burst;
    logic [63:0] data;
    burst = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      data  = line[64*k +: 64];
      burst = burst_put(burst, k, {old_check(data), data});
    end
    return burst;
  endfunction

  function automatic logic [15:0] old_syndrome(input cw10_t cw);
    logic [7:0] s0;
    logic [7:0] s1;
    s0 = 8'd0;
    s1 = 8'd0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++) begin
      s0 = s0 ^ cw[8*i +: 8];
      s1 = s1 ^ gf_mul(cw[8*i +: 8], alpha(i));
    end
    return {s1, s0};
  endfunction

  function automatic bit old_valid(input burst_t burst);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++)
      if (old_syndrome(burst_cw(burst, k)) != 16'd0)
        return 1'b0;
    return 1'b1;
  endfunction

  typedef struct packed {
    line_t line;
    logic  bad;
    int    corrected;
  } old_result_t;

  // Single-error correction, or the failed device as an erasure
  function automatic old_result_t old_decode(input burst_t burst, input bit erase, input int erase_device);
    old_result_t result;
    cw10_t       cw;
    logic [15:0] syndrome;
    logic [7:0]  s0;
    logic [7:0]  s1;
    int          position;
    result = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      cw       = burst_cw(burst, k);
      syndrome = old_syndrome(cw);
      s0       = syndrome[7:0];
      s1       = syndrome[15:8];
      if (syndrome != 16'd0) begin
        if (erase) begin
          if (s0 != 8'd0 && s1 == gf_mul(alpha(erase_device), s0)) begin
            cw[8*erase_device +: 8] = cw[8*erase_device +: 8] ^ s0;
            result.corrected++;
          end else begin
            result.bad = 1'b1;
          end
        end else begin
          position = gf_log[gf_div(s1, s0)];
          if (s0 != 8'd0 && s1 != 8'd0 && position < 10) begin
            cw[8*position +: 8] = cw[8*position +: 8] ^ s0;
            result.corrected++;
          end else begin
            result.bad = 1'b1;
          end
        end
      end
      result.line[64*k +: 64] = cw[63:0];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Lockstep format, RS(20,16)
  // ---------------------------------------------------------------------------
  // Position 10s+d is device d of subchannel s
  function automatic cw20_t pair_cw(input burst_t burst0, input burst_t burst1, input int k);
    /*verilator no_inline_task*/
    return {burst_cw(burst1, k), burst_cw(burst0, k)};
  endfunction

  function automatic logic [31:0] ls_syndrome(input cw20_t cw);
    logic [31:0] syndrome;
    syndrome = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 20; i++)
      for (int j = 0; j < 4; j++)
        syndrome[8*j +: 8] = syndrome[8*j +: 8] ^ gf_mul(cw[8*i +: 8], alpha(i * j));
    return syndrome;
  endfunction

  // Value of the poison syndrome S3 for a poison setting (bit h: half h)
  function automatic logic [7:0] poison_value(input logic [1:0] poison);
    case (poison)
      2'b01:   return 8'h01;
      2'b10:   return alpha(1);
      2'b11:   return alpha(2);
      default: return 8'h00;
    endcase
  endfunction

  function automatic void ls_encode(input line_t line0, input line_t line1, input logic [1:0] poison,
                                    output burst_t burst0, output burst_t burst1);
    logic [7:0] rhs [0:3];
    logic [7:0] check [0:3];
    logic [7:0] symbol;
    burst0 = '0;
    burst1 = '0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++)
        rhs[j] = 8'd0;
      /*verilator unroll_disable*/
      for (int d = 0; d < 8; d++)
        for (int j = 0; j < 4; j++) begin
          symbol = line0[64*k + 8*d +: 8];
          rhs[j] = rhs[j] ^ gf_mul(symbol, alpha(d * j));
          symbol = line1[64*k + 8*d +: 8];
          rhs[j] = rhs[j] ^ gf_mul(symbol, alpha((10 + d) * j));
        end
      rhs[3] = rhs[3] ^ poison_value(poison);
      /*verilator unroll_disable*/
      for (int n = 0; n < 4; n++) begin
        check[n] = 8'd0;
        /*verilator unroll_disable*/
        for (int j = 0; j < 4; j++)
          check[n] = check[n] ^ gf_mul(ls_inverse[n][j], rhs[j]);
      end
      burst0 = burst_put(burst0, k, {check[1], check[0], line0[64*k +: 64]});
      burst1 = burst_put(burst1, k, {check[3], check[2], line1[64*k +: 64]});
    end
  endfunction

  typedef struct packed {
    line_t      line0;
    line_t      line1;
    logic [1:0] bad;
    int         corrected;
  } ls_result_t;

  // Erasure plus one error, with the poison pattern recognised
  function automatic ls_result_t ls_decode(input burst_t burst0, input burst_t burst1, input int erase_position);
    ls_result_t  result;
    cw20_t       cw;
    logic [31:0] syndrome;
    logic [7:0]  s [0:3];
    logic [7:0]  t [0:2];
    logic [7:0]  locator;
    logic [7:0]  value;
    int          position;
    result  = '0;
    locator = alpha(erase_position);
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      cw       = pair_cw(burst0, burst1, k);
      syndrome = ls_syndrome(cw);
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++)
        s[j] = syndrome[8*j +: 8];
      /*verilator unroll_disable*/
      for (int j = 0; j < 3; j++)
        t[j] = s[j + 1] ^ gf_mul(locator, s[j]);
      if (t[0] == 8'd0 && t[1] == 8'd0 && t[2] == 8'd0) begin
        cw[8*erase_position +: 8] = cw[8*erase_position +: 8] ^ s[0];
        if (s[0] != 8'd0)
          result.corrected++;
      end else if (t[0] == 8'd0 && t[1] == 8'd0) begin
        cw[8*erase_position +: 8] = cw[8*erase_position +: 8] ^ s[0];
        if (t[2] == 8'h01)
          result.bad[0] = 1'b1;
        else if (t[2] == alpha(1))
          result.bad[1] = 1'b1;
        else
          result.bad = 2'b11;
      end else begin
        position = gf_log[gf_div(t[1], t[0])];
        if (t[0] != 8'd0 && t[1] != 8'd0 && t[2] == gf_mul(alpha(position), t[1]) &&
            position < 20 && position != erase_position) begin
          value = gf_div(t[0], alpha(position) ^ locator);
          cw[8*position +: 8]       = cw[8*position +: 8] ^ value;
          cw[8*erase_position +: 8] = cw[8*erase_position +: 8] ^ s[0] ^ value;
          result.corrected++;
        end else begin
          result.bad = 2'b11;
        end
      end
      result.line0[64*k +: 64] = cw[63:0];
      result.line1[64*k +: 64] = cw[143:80];
    end
    return result;
  endfunction

  // Lockstep pair check: 0 valid, 1 to 3 poisoned (half 0, half 1, both), -1 neither
  function automatic int ls_state(input burst_t burst0, input burst_t burst1);
    logic [31:0] syndrome;
    int          state;
    int          codeword_state;
    state = -2;
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      syndrome = ls_syndrome(pair_cw(burst0, burst1, k));
      if (syndrome == 32'd0)
        codeword_state = 0;
      else if (syndrome[23:0] == 24'd0 && syndrome[31:24] == 8'h01)
        codeword_state = 1;
      else if (syndrome[23:0] == 24'd0 && syndrome[31:24] == alpha(1))
        codeword_state = 2;
      else if (syndrome[23:0] == 24'd0 && syndrome[31:24] == alpha(2))
        codeword_state = 3;
      else
        return -1;
      if (state == -2)
        state = codeword_state;
      else if (state != codeword_state)
        return -1;
    end
    return state;
  endfunction

  // ---------------------------------------------------------------------------
  // Programmed configuration, as firmware knows it
  // ---------------------------------------------------------------------------
  int              mode_programmed = MODE_NORMAL;
  bit              fail_valid = 1'b0;
  int              fail_position = 0;
  longint unsigned pair_count = 0;
  bit              enable_requested = 1'b0;

  function automatic bit erase_in(input int subchannel);
    return fail_valid && (fail_position / 10 == subchannel);
  endfunction

  // ---------------------------------------------------------------------------
  // Memory of both controllers and injected faults
  // ---------------------------------------------------------------------------
  // Bursts are keyed by line address: subchannel s at pair P is key 2P+s.
  burst_t          memory [longint unsigned];
  int unsigned     epoch = 0;
  bit              init_lockstep = 1'b0;
  burst_t          fault_xor [longint unsigned];
  logic [9:0]      fault_stuck [longint unsigned];
  logic [9:0]      stuck_all [0:1] = '{10'd0, 10'd0};
  int              garbage_device [0:1] = '{-1, -1};
  int              transient_pct [0:1] = '{0, 0};
  burst_t          read_override [longint unsigned];

  function automatic logic [63:0] mix64(input logic [63:0] value);
    /*verilator no_inline_task*/
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic line_t init_line(input longint unsigned address);
    line_t line;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++)
      line[64*i +: 64] = mix64({address[39:0], 3'(i), epoch[4:0], seed[15:0]});
    return line;
  endfunction

  function automatic line_t random_line();
    /*verilator no_inline_task*/
    line_t line;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = $urandom;
    return line;
  endfunction

  function automatic burst_t init_view(input longint unsigned address, input bit lockstep);
    burst_t burst0;
    burst_t burst1;
    if (!lockstep)
      return old_encode(init_line(address));
    ls_encode(init_line(address & ~64'd1), init_line(address | 64'd1), 2'b00, burst0, burst1);
    return address[0] ? burst1 : burst0;
  endfunction

  function automatic burst_t memory_get(input longint unsigned address);
    if (memory.exists(address))
      return memory[address];
    return init_view(address, init_lockstep);
  endfunction

  function automatic logic [9:0] stuck_mask(input longint unsigned address);
    logic [9:0] mask;
    mask = stuck_all[address[0]];
    if (fault_stuck.exists(address))
      mask = mask | fault_stuck[address];
    return mask;
  endfunction

  function automatic bit faulty(input longint unsigned address);
    return fault_xor.exists(address) || stuck_mask(address) != 10'd0;
  endfunction

  // Faults as a read sees them. The failed device's garbage is random on a
  // read and fixed for a prediction, which only has to hold for any value.
  function automatic burst_t apply_faults(input burst_t burst, input longint unsigned address, input bit random_garbage);
    logic [9:0] mask;
    cw10_t      cw;
    int         device;
    logic [7:0] garbage;
    if (fault_xor.exists(address))
      burst = burst ^ fault_xor[address];
    mask   = stuck_mask(address);
    device = garbage_device[address[0]];
    if (mask != 10'd0 || device >= 0) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 8; k++) begin
        cw = burst_cw(burst, k);
        /*verilator unroll_disable*/
        for (int d = 0; d < 10; d++)
          if (mask[d])
            cw[8*d +: 8] = 8'd0;
        if (device >= 0) begin
          garbage = random_garbage ? 8'($urandom_range(255, 1)) : 8'h5A;
          cw[8*device +: 8] = cw[8*device +: 8] ^ garbage;
        end
        burst = burst_put(burst, k, cw);
      end
    end
    return burst;
  endfunction

  // ---------------------------------------------------------------------------
  // Line scoreboard
  // ---------------------------------------------------------------------------
  line_t           line_data [longint unsigned];
  line_t           pending_writes [longint unsigned][$];
  burst_t          lockstep_half [longint unsigned];
  bit              pair_lockstep [longint unsigned];
  longint unsigned next_migration_pair = 0;
  burst_t          expect_write [longint unsigned];
  int unsigned     migrated_pairs = 0;
  int unsigned     rmw_pairs = 0;
  int unsigned     old_writes = 0;
  int unsigned     poisoned_halves = 0;
  int unsigned     migration_poisoned_halves = 0;

  function automatic line_t line_expect(input longint unsigned address);
    if (line_data.exists(address))
      return line_data[address];
    return init_line(address);
  endfunction

  function automatic bit is_lockstep(input longint unsigned pair);
    return init_lockstep || mode_programmed == MODE_LOCKSTEP || pair_lockstep.exists(pair);
  endfunction

  // Pair contents over time, for the status a read may see
  typedef struct packed {
    longint unsigned cycle;
    logic            lockstep;
    burst_t          burst0;
    burst_t          burst1;
  } version_t;

  version_t versions [longint unsigned][$];

  function automatic void version_add(input longint unsigned pair, input bit lockstep);
    version_t version;
    if (versions[pair].size() == 0) begin
      version.cycle    = 0;
      version.lockstep = init_lockstep;
      version.burst0   = '0;
      version.burst1   = '0;
      versions[pair].push_back(version);
    end
    version.cycle    = cycle;
    version.lockstep = lockstep;
    version.burst0   = memory_get(2 * pair);
    version.burst1   = memory_get(2 * pair + 1);
    versions[pair].push_back(version);
    while (versions[pair].size() > 24)
      void'(versions[pair].pop_front());
  endfunction

  // Status of one line on given contents; bit 0 uncorrectable
  function automatic bit predict_bad(input longint unsigned address, input bit lockstep,
                                     input burst_t burst0, input burst_t burst1);
    old_result_t old_result;
    ls_result_t  ls_result;
    longint unsigned pair;
    pair = address >> 1;
    if (!lockstep) begin
      old_result = old_decode(apply_faults(address[0] ? burst1 : burst0, address, 1'b0),
                              erase_in(int'(address[0])), fail_position % 10);
      return old_result.bad;
    end
    ls_result = ls_decode(apply_faults(burst0, 2 * pair, 1'b0), apply_faults(burst1, 2 * pair + 1, 1'b0),
                          fail_position);
    return ls_result.bad[address[0]];
  endfunction

  // Statuses a read accepted at cycle since may return: bit 0 good, bit 1 bad
  function automatic logic [1:0] read_status_allowed(input longint unsigned address, input longint unsigned since);
    logic [1:0]      allowed;
    longint unsigned pair;
    int              first;
    bit              bad;
    pair    = address >> 1;
    allowed = 2'b00;
    if (versions[pair].size() == 0) begin
      bad = predict_bad(address, is_lockstep(pair), memory_get(2 * pair), memory_get(2 * pair + 1));
      allowed[bad] = 1'b1;
      return allowed;
    end
    first = 0;
    /*verilator unroll_disable*/
    for (int i = 0; i < versions[pair].size(); i++)
      if (versions[pair][i].cycle < since)
        first = i;
    /*verilator unroll_disable*/
    for (int i = first; i < versions[pair].size(); i++) begin
      if (versions[pair][i].cycle == 0 && i == 0)
        bad = predict_bad(address, versions[pair][i].lockstep,
                          init_view(2 * pair, versions[pair][i].lockstep),
                          init_view(2 * pair + 1, versions[pair][i].lockstep));
      else
        bad = predict_bad(address, versions[pair][i].lockstep, versions[pair][i].burst0, versions[pair][i].burst1);
      allowed[bad] = 1'b1;
    end
    return allowed;
  endfunction


  // ---------------------------------------------------------------------------
  // Write checks at the controllers
  // ---------------------------------------------------------------------------
  function automatic void pending_pop(input longint unsigned address);
    void'(pending_writes[address].pop_front());
    if (pending_writes[address].size() == 0)
      pending_writes.delete(address);
  endfunction

  function automatic bit pending_front(input longint unsigned address, input line_t line);
    if (!pending_writes.exists(address))
      return 1'b0;
    if (pending_writes[address].size() == 0)
      return 1'b0;
    return pending_writes[address][0] == line;
  endfunction

  function automatic void check_old_write(input int subchannel, input longint unsigned pair, input burst_t burst);
    longint unsigned address;
    line_t           line;
    address = 2 * pair + subchannel;
    line    = burst_line(burst);
    old_writes++;
    if (!old_valid(burst))
      fail($sformatf("sc%0d write of pair %0d is not a valid RS(10,8) burst", subchannel, pair));
    if (lockstep_half.exists(2 * pair) || lockstep_half.exists(2 * pair + 1))
      fail($sformatf("sc%0d old-format write of pair %0d while its lockstep write-back is half done", subchannel, pair));
    if (expect_write.exists(address)) begin
      if (burst != expect_write[address])
        fail($sformatf("sc%0d write of line %0d differs from the encode vector", subchannel, address));
      expect_write.delete(address);
    end
    if (pending_front(address, line))
      pending_pop(address);
    else
      fail($sformatf("sc%0d old-format write of line %0d does not carry its oldest pending mesh write", subchannel, address));
    memory[address] = burst;
    version_add(pair, 1'b0);
  endfunction

  function automatic void check_pair_write(input longint unsigned pair, input bit migration);
    burst_t      burst [0:1];
    burst_t      current [0:1];
    line_t       line;
    int          state;
    logic [1:0]  poison;
    old_result_t old_result;
    ls_result_t  ls_result;
    int          new_lines;
    longint unsigned address;

    burst[0] = lockstep_half[2 * pair];
    burst[1] = lockstep_half[2 * pair + 1];
    lockstep_half.delete(2 * pair);
    lockstep_half.delete(2 * pair + 1);
    current[0] = memory_get(2 * pair);
    current[1] = memory_get(2 * pair + 1);

    state = ls_state(burst[0], burst[1]);
    if (state < 0) begin
      fail($sformatf("write-back of pair %0d is not a lockstep codeword", pair));
      poison = 2'b11;
    end else begin
      poison = 2'(state);
    end
    if (mode_programmed == MODE_NORMAL)
      fail($sformatf("lockstep write of pair %0d in mode NORMAL", pair));
    /*verilator unroll_disable*/
    for (int h = 0; h < 2; h++)
      if (expect_write.exists(2 * pair + h)) begin
        if (burst[h] != expect_write[2 * pair + h])
          fail($sformatf("sc%0d write-back of pair %0d differs from the encode vector", h, pair));
        expect_write.delete(2 * pair + h);
      end

    if (migration) begin
      // First lockstep write of the pair: data kept, poison where the old format failed
      if (is_lockstep(pair))
        fail($sformatf("migration write-back of pair %0d, which is already lockstep", pair));
      if (pair != next_migration_pair)
        fail($sformatf("migration write-back of pair %0d, expected pair %0d next", pair, next_migration_pair));
      if (pair >= pair_count)
        fail($sformatf("migration write-back of pair %0d at or above PAIR_COUNT %0d", pair, pair_count));
      next_migration_pair = pair + 1;
      migrated_pairs++;
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        address    = 2 * pair + h;
        old_result = old_decode(apply_faults(current[h], address, 1'b0), erase_in(h), fail_position % 10);
        if (old_result.bad != poison[h])
          fail($sformatf("migration of pair %0d: half %0d poison %0d, the old format decodes %s", pair, h,
                         poison[h], old_result.bad ? "uncorrectable" : "correctable"));
        if (!poison[h] && burst_line(burst[h]) != burst_line(current[h]))
          fail($sformatf("migration of pair %0d changed the data of line %0d", pair, address));
      end
      migration_poisoned_halves += poison[0] + poison[1];
      pair_lockstep[pair] = 1'b1;
      writeback_done_cycle[pair] = cycle;
    end else begin
      // Read-modify-write: one new line, the partner kept or poisoned
      if (!is_lockstep(pair))
        fail($sformatf("lockstep write of pair %0d, which is still old format", pair));
      rmw_pairs++;
      ls_result = ls_decode(apply_faults(current[0], 2 * pair, 1'b0), apply_faults(current[1], 2 * pair + 1, 1'b0),
                            fail_position);
      new_lines = 0;
      /*verilator unroll_disable*/
      for (int h = 0; h < 2; h++) begin
        address = 2 * pair + h;
        line    = burst_line(burst[h]);
        if (poison[h]) begin
          if (!ls_result.bad[h])
            fail($sformatf("read-modify-write of pair %0d poisoned half %0d, which decodes good", pair, h));
        end else if (pending_front(address, line)) begin
          pending_pop(address);
          new_lines++;
        end else if (ls_result.bad[h]) begin
          fail($sformatf("read-modify-write of pair %0d wrote uncorrectable half %0d back as good data", pair, h));
        end else if (line != burst_line(current[h])) begin
          fail($sformatf("read-modify-write of pair %0d: half %0d is neither its pending write nor its stored line",
                         pair, h));
        end
      end
      if (new_lines != 1)
        fail($sformatf("read-modify-write of pair %0d wrote %0d new lines", pair, new_lines));
    end
    poisoned_halves += poison[0] + poison[1];
    memory[2 * pair]     = burst[0];
    memory[2 * pair + 1] = burst[1];
    version_add(pair, 1'b1);
  endfunction

  // A write command and its two beats, in the controller's command order
  function automatic void controller_write(input int subchannel, input longint unsigned pair, input int tag,
                                           input burst_t burst);
    longint unsigned address;
    bit              migration;
    address   = 2 * pair + subchannel;
    migration = tag >= FIRST_MIGRATION_SLOT;
    if (!migration && !is_lockstep(pair)) begin
      check_old_write(subchannel, pair, burst);
      return;
    end
    if (lockstep_half.exists(address)) begin
      fail($sformatf("sc%0d second lockstep write of pair %0d before its partner half", subchannel, pair));
      return;
    end
    lockstep_half[address] = burst;
    if (lockstep_half.exists(address ^ 64'd1))
      check_pair_write(pair, migration);
  endfunction

  // ---------------------------------------------------------------------------
  // Traffic control shared by the models
  // ---------------------------------------------------------------------------
  typedef struct {
    bit              write;
    longint unsigned address;
    line_t           data;
    bit              directed;
    bit              expect_bad;
    line_t           expect_line;
  } request_t;

  request_t        request_queue [$];

  // Random traffic
  bit              traffic_on = 1'b0;
  longint unsigned traffic_base = 0;
  longint unsigned traffic_lines = 256;
  int              traffic_write_pct = 30;
  int              traffic_gap_pct = 0;
  int              traffic_sequential = 0;
  longint unsigned traffic_next = 0;
  longint unsigned hot_pair = 0;
  int              hot_pct = 0;
  bit              traffic_excluded [longint unsigned];

  // Stalls of the mesh stop and the controllers
  int              wd_gap_pct = 0;
  int              cmd_ready_pct [0:1] = '{100, 100};
  int              wd_ready_pct [0:1] = '{100, 100};
  int              rd_gap_pct [0:1] = '{0, 0};
  int              read_latency [0:1] = '{62, 62};
  int              latency_jitter [0:1] = '{0, 0};
  bit              rd_hold [0:1] = '{0, 0};

  // Tag error: 1 next response, 2 next migration response, 3 next tracker response,
  // after passing over tag_error_skip responses of that kind
  int              tag_error_arm [0:1] = '{0, 0};
  int              tag_error_skip [0:1] = '{0, 0};
  longint unsigned tag_error_cycle = 0;
  longint unsigned tag_error_pair = 0;
  longint unsigned tag_error_lowest = 64'hFFFF_FFFF_FFFF_FFFF;
  longint unsigned tolerance_until = 0;
  int unsigned     tolerated = 0;

  // Wrong tag on beat 1 alone, for every response while set
  bit              beat1_tag_error [0:1] = '{0, 0};

  // Stray burst: sent on the link at once with this tag, ahead of any response
  int              stray_tag [0:1] = '{-1, -1};
  burst_t          stray_burst [0:1];

  // Mesh-stop bookkeeping
  int unsigned     outstanding = 0;
  int unsigned     reads_done = 0;
  int unsigned     writes_done = 0;
  int unsigned     reads_bad = 0;
  int unsigned     last_bad_tag = 0;
  longint unsigned last_read_cycle = 0;
  longint unsigned last_beat_cycle [longint unsigned];
  int              read_latency_old = 0;
  int              read_latency_lockstep = 0;
  longint unsigned west_commands [0:1] = '{0, 0};
  bit              west_quiet = 1'b0;
  bit              reset_checks = 1'b0;

  // Event times for the ordering cases
  bit              wd_hold = 1'b0;
  int              wd_allowance = -1;
  longint unsigned wd_accept_cycles [$];
  longint unsigned tracker_read_cycles [longint unsigned][$];
  longint unsigned tracker_write_cycles [longint unsigned][$];
  longint unsigned migration_read_cycle [longint unsigned];
  longint unsigned writeback_command_cycle [longint unsigned];
  longint unsigned writeback_done_cycle [longint unsigned];
  longint unsigned read_done_cycle [longint unsigned];

  // Worst old-format read latency over the lines from latency_watch_from up
  longint unsigned latency_watch_from = 64'hFFFF_FFFF_FFFF_FFFF;
  int              latency_watch_max = 0;
  int unsigned     latency_watch_reads = 0;
  longint unsigned latency_watch_line = 0;
  longint unsigned latency_watch_cycle = 0;
  int unsigned     latency_watch_over = 0;

  function automatic void push_request(input bit write, input longint unsigned address, input line_t data);
    request_t request;
    request.write       = write;
    request.address     = address;
    request.data        = data;
    request.directed    = 1'b0;
    request.expect_bad  = 1'b0;
    request.expect_line = '0;
    request_queue.push_back(request);
  endfunction

  function automatic void push_directed_read(input longint unsigned address, input bit bad, input line_t line);
    request_t request;
    request.write       = 1'b0;
    request.address     = address;
    request.data        = '0;
    request.directed    = 1'b1;
    request.expect_bad  = bad;
    request.expect_line = line;
    request_queue.push_back(request);
  endfunction

  // Channel reset: controllers and memory contents start over
  function automatic void channel_reset();
    memory.delete();
    line_data.delete();
    pending_writes.delete();
    lockstep_half.delete();
    pair_lockstep.delete();
    versions.delete();
    expect_write.delete();
    read_override.delete();
    request_queue.delete();
    tracker_read_cycles.delete();
    tracker_write_cycles.delete();
    migration_read_cycle.delete();
    writeback_command_cycle.delete();
    writeback_done_cycle.delete();
    wd_accept_cycles.delete();
    epoch++;
    mode_programmed     = MODE_NORMAL;
    fail_valid          = 1'b0;
    fail_position       = 0;
    init_lockstep       = 1'b0;
    next_migration_pair = 0;
    enable_requested    = 1'b0;
    garbage_device      = '{-1, -1};
    tag_error_arm       = '{0, 0};
    tag_error_skip      = '{0, 0};
    wd_allowance        = -1;
    rd_hold             = '{0, 0};
    beat1_tag_error     = '{0, 0};
    stray_tag           = '{-1, -1};
  endfunction

endpackage
