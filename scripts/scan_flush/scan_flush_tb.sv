// -----------------------------------------------------------------------------
// scan_flush_tb.sv    Random flush of every scan chain in shift mode
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int CHAINS     = 24;
  localparam int MAX_CYCLES = 16384;
  localparam int TAIL       = 256;

  logic              tclk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional clocks stopped, resets released
  dorab_ddc dut (
    .mclk      (1'b0),
    .pclk      (1'b0),
    .mrst_n    (1'b1),
    .prst_n    (1'b1),
    .tclk      (tclk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int   length [CHAINS];
  logic sent   [CHAINS][MAX_CYCLES];
  logic seen   [CHAINS][MAX_CYCLES];
  int   cycles;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Bits seen that differ from the pattern sent delay cycles earlier,
  // inverted or not, counted up to limit + 1
  function automatic int mismatches(input int chain, input int delay, input logic invert,
                                    input int limit);
    int count;
    count = 0;
    for (int t = delay; t < cycles && count <= limit; t++) begin
      if (seen[chain][t] !== (sent[chain][t - delay] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    string       lengths_file;
    int          file;
    int          longest;
    int          passed;
    logic [31:0] state [CHAINS];

    // Chain lengths that the flow reports
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $fatal(1, "scan_flush: no +lengths=FILE");
    end
    file = $fopen(lengths_file, "r");
    if (file == 0) begin
      $fatal(1, "scan_flush: cannot read %s", lengths_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1 || length[chain] < 1) begin
        $fatal(1, "scan_flush: %s holds no length for chain %0d", lengths_file, chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $fclose(file);
    cycles = longest + TAIL;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan_flush: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    // Shift
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 + 32'h0101_0101 * chain;
    end
    tclk      = 1'b0;
    test_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    #5;
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
        state[chain]   = xorshift(state[chain]);
        sent[chain][t] = state[chain][0];
        scan_in[chain] = sent[chain][t];
      end
      #5 tclk = 1'b1;
      #5 tclk = 1'b0;
    end

    // Every scan flop drives only QN, so a chain of n flops inverts when n is odd.
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic invert;
      int   errors;
      int   unknown;
      int   fit;
      logic fit_invert;

      invert = length[chain][0];
      errors = mismatches(chain, length[chain], invert, cycles);
      unknown = 0;
      for (int t = length[chain]; t < cycles; t++) begin
        // Icarus 13 returns wrong results for $isunknown here, so the test is spelled out.
        if (seen[chain][t] !== 1'b0 && seen[chain][t] !== 1'b1) begin
          unknown++;
        end
      end
      if (errors == 0) begin
        passed++;
        $display("chain %2d  length %5d  pass  %0d bits", chain, length[chain],
                 cycles - length[chain]);
        continue;
      end

      fit = 0;
      fit_invert = 1'b0;
      for (int delay = 1; delay <= cycles - TAIL / 2 && fit == 0; delay++) begin
        for (int flip = 0; flip < 2 && fit == 0; flip++) begin
          if (mismatches(chain, delay, flip[0], 0) == 0) begin
            fit = delay;
            fit_invert = flip[0];
          end
        end
      end
      if (fit == 0) begin
        $display("chain %2d  length %5d  FAIL  %0d of %0d bits wrong, %0d unknown, no length fits",
                 chain, length[chain], errors, cycles - length[chain], unknown);
      end else if (fit_invert == fit[0]) begin
        $display("chain %2d  length %5d  FAIL  %0d of %0d bits wrong, the data fits length %0d",
                 chain, length[chain], errors, cycles - length[chain], fit);
      end else begin
        $display("chain %2d  length %5d  FAIL  %0d of %0d bits wrong, the data fits length %0d, with the wrong inversion",
                 chain, length[chain], errors, cycles - length[chain], fit);
      end
    end

    $display("scan_flush: %0d of %0d chains pass, %0d shift cycles", passed, CHAINS, cycles);
    if (passed == CHAINS) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL");
    end
    $finish;
  end

endmodule
