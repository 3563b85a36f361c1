// -----------------------------------------------------------------------------
// ddc_regs.sv    Configuration, status and interrupt registers
// -----------------------------------------------------------------------------

module ddc_regs
  import ddc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Register access
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [11:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_err,

  // Configuration
  output logic        cfg_enable,
  output logic        cfg_mig_run,
  output logic [1:0]  cfg_mode,
  output logic        cfg_fail_valid,
  output logic [4:0]  cfg_fail_dev,
  output logic [31:0] cfg_pair_count,
  output logic        cfg_cursor_wr,
  output logic [30:0] cfg_cursor_value,

  // Status and events
  input  logic [30:0] st_cursor,
  input  logic [30:0] st_issue,
  input  logic        st_mig_busy,
  input  logic        ev_mig_done,
  input  logic        ev_proto_err,
  input  logic [1:0]  ev_poison,
  input  logic [30:0] ev_poison_pair,
  input  logic        ev_uncorr,
  input  logic [7:0]  ev_uncorr_tag,
  input  logic [5:0]  ev_corr,
  output logic        irq
);

  // ---------------------------------------------------------------------------
  // Register map, word offsets
  // ---------------------------------------------------------------------------
  localparam logic [9:0] REG_ID           = 10'h000;
  localparam logic [9:0] REG_CTRL         = 10'h001;
  localparam logic [9:0] REG_MODE         = 10'h002;
  localparam logic [9:0] REG_FAIL_DEV     = 10'h003;
  localparam logic [9:0] REG_CURSOR       = 10'h004;
  localparam logic [9:0] REG_PAIR_COUNT   = 10'h005;
  localparam logic [9:0] REG_ISSUE        = 10'h006;
  localparam logic [9:0] REG_STATUS       = 10'h007;
  localparam logic [9:0] REG_IRQ_STATUS   = 10'h008;
  localparam logic [9:0] REG_IRQ_ENABLE   = 10'h009;
  localparam logic [9:0] REG_ERR_PAIR     = 10'h00A;
  localparam logic [9:0] REG_CORR_COUNT   = 10'h00B;
  localparam logic [9:0] REG_UNCORR_COUNT = 10'h00C;
  localparam logic [9:0] REG_POISON_COUNT = 10'h00D;
  localparam logic [9:0] REG_ERR_TAG      = 10'h00E;

  localparam logic [31:0] ID_VALUE       = 32'h0DDC_0001;
  localparam logic [4:0]  LAST_POSITION  = 5'd19;

  // Saturating add of an event count. The carries between the 8-bit blocks
  // come from registered all-ones flags of blocks 1 to 3, so the add is no
  // deeper than one block. The flags of the result are returned above it.
  function automatic logic [34:0] saturating_add(input logic [31:0] count, input logic [2:0] ones,
                                                 input logic [5:0] amount);
    logic [8:0]  low;
    logic [3:0]  carry;
    logic [31:0] sum;
    logic [2:0]  sum_ones;
    low      = {1'b0, count[7:0]} + {3'd0, amount};
    carry[0] = low[8];
    carry[1] = carry[0] && ones[0];
    carry[2] = carry[1] && ones[1];
    carry[3] = carry[2] && ones[2];
    sum[7:0] = low[7:0];
    for (int b = 1; b < 4; b++) begin
      sum[8*b +: 8]   = count[8*b +: 8] + 8'(carry[b - 1]);
      sum_ones[b - 1] = carry[b - 1] ? (count[8*b +: 8] == 8'hFE) : (count[8*b +: 8] == 8'hFF);
    end
    if (carry[3]) begin
      sum      = 32'hFFFF_FFFF;
      sum_ones = 3'b111;
    end
    saturating_add = {sum_ones, sum};
  endfunction

  logic        enable_q;
  logic        mig_run_q;
  logic [1:0]  mode_q;
  logic        fail_valid_q;
  logic [4:0]  fail_dev_q;
  logic [31:0] pair_count_q;
  logic        cursor_wr_q;
  logic [30:0] cursor_value_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic        irq_q;
  logic [30:0] err_pair_q;
  logic [7:0]  err_tag_q;
  logic [31:0] corr_count_q;
  logic [31:0] uncorr_count_q;
  logic [31:0] poison_count_q;
  logic [2:0]  corr_ones_q;
  logic [2:0]  uncorr_ones_q;
  logic [2:0]  poison_ones_q;
  logic        done_q;
  logic        err_q;
  logic [31:0] rdata_q;

  // ---------------------------------------------------------------------------
  // Write decode and checks
  // ---------------------------------------------------------------------------
  logic [9:0] word;
  logic       write;
  logic       stopped_drained;
  logic       mode_bad;
  logic       fail_dev_bad;
  logic       ctrl_bad;
  logic       write_err;
  logic       write_ok;
  logic       wr_ctrl;
  logic       wr_mode;
  logic       wr_fail_dev;
  logic       wr_cursor;
  logic       wr_pair_count;
  logic       wr_irq_status;
  logic       wr_irq_enable;
  logic       wr_corr_count;
  logic       wr_uncorr_count;
  logic       wr_poison_count;

  assign word            = acc_addr[11:2];
  assign write           = acc_valid & acc_write;
  assign stopped_drained = !mig_run_q && !st_mig_busy;

  assign mode_bad     = (acc_wdata[1:0] == 2'd3)
                     || ((acc_wdata[1:0] != MODE_NORMAL) && !fail_valid_q);
  assign fail_dev_bad = acc_wdata[31] ? (acc_wdata[4:0] > LAST_POSITION) : (mode_q != MODE_NORMAL);
  assign ctrl_bad     = acc_wdata[1] && (mode_q != MODE_MIGRATE);

  always_comb begin
    write_err = 1'b0;
    if (write) begin
      case (word)
        REG_CTRL:       write_err = ctrl_bad;
        REG_MODE:       write_err = !stopped_drained || mode_bad;
        REG_FAIL_DEV:   write_err = !stopped_drained || fail_dev_bad;
        REG_CURSOR:     write_err = !stopped_drained;
        REG_PAIR_COUNT: write_err = !stopped_drained;
        default:        write_err = 1'b0;
      endcase
    end
  end

  assign write_ok        = write && !write_err;
  assign wr_ctrl         = write_ok && (word == REG_CTRL);
  assign wr_mode         = write_ok && (word == REG_MODE);
  assign wr_fail_dev     = write_ok && (word == REG_FAIL_DEV);
  assign wr_cursor       = write_ok && (word == REG_CURSOR);
  assign wr_pair_count   = write_ok && (word == REG_PAIR_COUNT);
  assign wr_irq_status   = write_ok && (word == REG_IRQ_STATUS);
  assign wr_irq_enable   = write_ok && (word == REG_IRQ_ENABLE);
  assign wr_corr_count   = write_ok && (word == REG_CORR_COUNT);
  assign wr_uncorr_count = write_ok && (word == REG_UNCORR_COUNT);
  assign wr_poison_count = write_ok && (word == REG_POISON_COUNT);

  // ---------------------------------------------------------------------------
  // Control and mode
  // ---------------------------------------------------------------------------
  // Events win over a write in the same cycle, so a migration that has just
  // finished or stopped on an error is never restarted by a late write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      mig_run_q <= 1'b0;
      mode_q    <= MODE_NORMAL;
    end else begin
      if (wr_ctrl) begin
        enable_q  <= acc_wdata[0];
        mig_run_q <= acc_wdata[1];
      end
      if (wr_mode) begin
        mode_q <= acc_wdata[1:0];
      end
      if (ev_mig_done || ev_proto_err) begin
        mig_run_q <= 1'b0;
      end
      if (ev_mig_done) begin
        mode_q <= MODE_LOCKSTEP;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Static configuration
  // ---------------------------------------------------------------------------
  logic config_clk;

  clk_gate u_config_gate (
    .clk     (clk),
    .en      (write_ok | !rst_n),
    .test_en (test_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      fail_valid_q   <= 1'b0;
      fail_dev_q     <= '0;
      pair_count_q   <= '0;
      cursor_value_q <= '0;
      irq_enable_q   <= '0;
    end else begin
      if (wr_fail_dev) begin
        fail_valid_q <= acc_wdata[31];
        fail_dev_q   <= acc_wdata[4:0];
      end
      if (wr_pair_count) begin
        pair_count_q <= acc_wdata;
      end
      if (wr_cursor) begin
        cursor_value_q <= acc_wdata[30:0];
      end
      if (wr_irq_enable) begin
        irq_enable_q <= acc_wdata[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor_wr_q <= 1'b0;
    end else begin
      cursor_wr_q <= wr_cursor;
    end
  end

  // ---------------------------------------------------------------------------
  // Interrupts
  // ---------------------------------------------------------------------------
  logic [4:0] irq_set;

  assign irq_set = {(ev_corr != 6'd0), ev_uncorr, (ev_poison != 2'd0), ev_proto_err, ev_mig_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q        <= 1'b0;
    end else begin
      if (wr_irq_status) begin
        irq_status_q <= (irq_status_q & ~acc_wdata[4:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      irq_q <= (irq_status_q & irq_enable_q) != 5'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Error pair and counters
  // ---------------------------------------------------------------------------
  logic count_clk;

  clk_gate u_count_gate (
    .clk     (clk),
    .en      (ev_uncorr | (ev_poison != 2'd0) | (ev_corr != 6'd0) | write_ok | !rst_n),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  // A clearing write keeps the events of its own cycle, so none is lost.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      err_pair_q     <= '0;
      err_tag_q      <= '0;
      corr_count_q   <= '0;
      uncorr_count_q <= '0;
      poison_count_q <= '0;
      corr_ones_q    <= '0;
      uncorr_ones_q  <= '0;
      poison_ones_q  <= '0;
    end else begin
      if (ev_poison != 2'd0) begin
        err_pair_q <= ev_poison_pair;
      end
      if (ev_uncorr) begin
        err_tag_q <= ev_uncorr_tag;
      end
      // The clear selects after the add, to keep the address decode off the carry
      {corr_ones_q, corr_count_q}     <= wr_corr_count   ? {3'd0, 26'd0, ev_corr}
                                       : saturating_add(corr_count_q, corr_ones_q, ev_corr);
      {uncorr_ones_q, uncorr_count_q} <= wr_uncorr_count ? {3'd0, 31'd0, ev_uncorr}
                                       : saturating_add(uncorr_count_q, uncorr_ones_q, {5'd0, ev_uncorr});
      {poison_ones_q, poison_count_q} <= wr_poison_count ? {3'd0, 30'd0, ev_poison}
                                       : saturating_add(poison_count_q, poison_ones_q, {4'd0, ev_poison});
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic        response_clk;

  always_comb begin
    case (word)
      REG_ID:           read_value = ID_VALUE;
      REG_CTRL:         read_value = {30'd0, mig_run_q, enable_q};
      REG_MODE:         read_value = {30'd0, mode_q};
      REG_FAIL_DEV:     read_value = {fail_valid_q, 26'd0, fail_dev_q};
      REG_CURSOR:       read_value = {1'b0, st_cursor};
      REG_PAIR_COUNT:   read_value = pair_count_q;
      REG_ISSUE:        read_value = {1'b0, st_issue};
      REG_STATUS:       read_value = {29'd0, irq_status_q[1], stopped_drained, st_mig_busy};
      REG_IRQ_STATUS:   read_value = {27'd0, irq_status_q};
      REG_IRQ_ENABLE:   read_value = {27'd0, irq_enable_q};
      REG_ERR_PAIR:     read_value = {1'b0, err_pair_q};
      REG_CORR_COUNT:   read_value = corr_count_q;
      REG_UNCORR_COUNT: read_value = uncorr_count_q;
      REG_POISON_COUNT: read_value = poison_count_q;
      REG_ERR_TAG:      read_value = {24'd0, err_tag_q};
      default:          read_value = 32'd0;
    endcase
  end

  clk_gate u_response_gate (
    .clk     (clk),
    .en      (acc_valid | !rst_n),
    .test_en (test_en),
    .gclk    (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= acc_write ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      err_q  <= 1'b0;
    end else begin
      done_q <= acc_valid;
      err_q  <= write_err;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign acc_done  = done_q;
  assign acc_rdata = rdata_q;
  assign acc_err   = err_q;
  assign irq       = irq_q;

  assign cfg_enable       = enable_q;
  assign cfg_mig_run      = mig_run_q;
  assign cfg_mode         = mode_q;
  assign cfg_fail_valid   = fail_valid_q;
  assign cfg_fail_dev     = fail_dev_q;
  assign cfg_pair_count   = pair_count_q;
  assign cfg_cursor_wr    = cursor_wr_q;
  assign cfg_cursor_value = cursor_value_q;

endmodule
