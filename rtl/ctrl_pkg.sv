// -----------------------------------------------------------------------------
// ctrl_pkg.sv    Control and data movement types and depths
// -----------------------------------------------------------------------------

package ctrl_pkg;

  // ---------------------------------------------------------------------------
  // Queue depths
  // ---------------------------------------------------------------------------
  localparam int CMD_DEPTH = 4;
  localparam int WD_DEPTH  = 4;
  localparam int TAG_DEPTH = 64;
  localparam int WC_DEPTH  = 16;

  // ---------------------------------------------------------------------------
  // Read kinds in the expected-tag FIFO
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RD_OLD = 2'd0;
  localparam logic [1:0] RD_MIG = 2'd1;
  localparam logic [1:0] RD_LS  = 2'd2;
  localparam logic [1:0] RD_RMW = 2'd3;

  typedef struct packed {
    logic [1:0]  kind;
    logic        half;
    logic [7:0]  mtag;
    logic [6:0]  slot;
  } tag_entry_t;

  // ---------------------------------------------------------------------------
  // Write-data sources of a port
  // ---------------------------------------------------------------------------
  localparam logic [1:0] WD_MESH = 2'd0;
  localparam logic [1:0] WD_BANK = 2'd1;
  localparam logic [1:0] WD_LS   = 2'd2;

  // ---------------------------------------------------------------------------
  // Tracker classes and phases
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CLS_OLD    = 2'd0;
  localparam logic [1:0] CLS_LOCKED = 2'd1;
  localparam logic [1:0] CLS_LS     = 2'd2;

  localparam logic [2:0] PH_WAIT    = 3'd0;
  localparam logic [2:0] PH_WDONE   = 3'd1;
  localparam logic [2:0] PH_RDPAIR  = 3'd2;
  localparam logic [2:0] PH_WBRDY   = 3'd3;
  localparam logic [2:0] PH_WBOUT   = 3'd4;

  // Kinds of a tracker request picked by the scheduler
  localparam logic [1:0] REQ_OLD_READ = 2'd0;
  localparam logic [1:0] REQ_LS_READ  = 2'd1;
  localparam logic [1:0] REQ_RMW_READ = 2'd2;
  localparam logic [1:0] REQ_DIRECT   = 2'd3;

  // Buffer write unit latencies from the start to the command and beat 0.
  // The pair buffer registers the start before its first read.
  localparam int LS_ENC_LATENCY = 3;
  localparam int BWU_LS_LATENCY  = LS_ENC_LATENCY + 3;
  localparam int BWU_OLD_LATENCY = 4;

  // ---------------------------------------------------------------------------
  // Pair buffer write events
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [6:0]  slot;
    logic        half;
    logic        bad;
    logic        fail;
    logic [3:0]  corr;
  } mig_event_t;

  // ---------------------------------------------------------------------------
  // RS(10,8) encoding of one row into one link beat
  // ---------------------------------------------------------------------------
  // Row byte 8j+d is codeword j, device d. The check symbols come from the
  // caller's rs10_enc instances, position 8 in [7:0] and position 9 in [15:8].
  function automatic logic [319:0] row_to_beat(input logic [255:0] row, input logic [63:0] checks);
    logic [319:0] codewords;
    for (int j = 0; j < 4; j++) begin
      codewords[80*j +: 64] = row[64*j +: 64];
      codewords[80*j + 64 +: 16] = checks[16*j +: 16];
    end
    row_to_beat = ddc_pkg::cws_to_beat(codewords);
  endfunction

endpackage
