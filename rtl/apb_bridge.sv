// -----------------------------------------------------------------------------
// apb_bridge.sv    APB3 slave with request/acknowledge crossing to mclk
// -----------------------------------------------------------------------------

module apb_bridge (
  // pclk side
  input  logic        clk_p,
  input  logic        p_rst_async_n,
  input  logic        p_rst_n,

  // mclk side
  input  logic        clk_m,
  input  logic        m_rst_n,
  input  logic        test_en,

  // APB3
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // Register access, mclk
  output logic        acc_valid,
  output logic        acc_write,
  output logic [11:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_err,
  input  logic        irq_m
);

  // Cycles after a reset in which a synchronizer output is still refilling
  localparam logic [1:0] HOLDOFF_CYCLES = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    WAIT_ACK_LOW,
    CHECK,
    RESPOND
  } p_state_t;

  // Crossing signals
  logic        req_q;
  logic        req_out;
  logic        req_sync;
  logic        ack_q;
  logic        ack_sync;
  logic        m_ready_q;
  logic        m_ready_sync;
  logic [11:0] addr_hold_q;
  logic [31:0] wdata_hold_q;
  logic        write_hold_q;
  logic [31:0] rdata_hold_q;
  logic        err_hold_q;

  // ---------------------------------------------------------------------------
  // pclk side
  // ---------------------------------------------------------------------------

  p_state_t    p_state_q;
  logic [1:0]  p_holdoff_q;
  logic        p_armed_q;
  logic        p_start;
  logic        p_capture;
  logic        p_abort;
  logic        p_load_clk;
  logic        p_resp_clk;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  sync2 u_ack_sync (
    .clk   (clk_p),
    .rst_n (p_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  sync2 u_ready_sync (
    .clk   (clk_p),
    .rst_n (p_rst_n),
    .d     (m_ready_q),
    .q     (m_ready_sync)
  );

  sync2 u_irq_sync (
    .clk   (clk_p),
    .rst_n (p_rst_n),
    .d     (irq_m),
    .q     (apb_irq)
  );

  // Arm after reset
  // The acknowledge synchronizer reads 0 while it refills, so a stale
  // acknowledge is only trusted to be low once the hold-off has passed.
  always_ff @(posedge clk_p) begin
    if (!p_rst_n) begin
      p_holdoff_q <= HOLDOFF_CYCLES;
      p_armed_q   <= 1'b0;
    end else if (p_holdoff_q != 2'd0) begin
      p_holdoff_q <= p_holdoff_q - 2'd1;
    end else if (!ack_sync) begin
      p_armed_q   <= 1'b1;
    end
  end

  assign p_start   = (p_state_q == IDLE) && apb_psel && p_armed_q && !ack_sync && m_ready_sync;
  assign p_capture = (p_state_q == WAIT_ACK) && m_ready_sync && ack_sync;
  assign p_abort   = (p_state_q == IDLE) ? (apb_psel && p_armed_q && !ack_sync && !m_ready_sync)
                                         : ((p_state_q != RESPOND) && !m_ready_sync);

  // Transfer sequence
  always_ff @(posedge clk_p) begin
    if (!p_rst_n) begin
      p_state_q <= IDLE;
      req_q     <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q <= 1'b0;
      if (p_abort) begin
        p_state_q <= RESPOND;
        req_q     <= 1'b0;
        pready_q  <= 1'b1;
        pslverr_q <= 1'b1;
      end else begin
        case (p_state_q)
          IDLE: begin
            if (p_start) begin
              p_state_q <= WAIT_ACK;
              req_q     <= 1'b1;
            end
          end
          WAIT_ACK: begin
            if (p_capture) begin
              p_state_q <= WAIT_ACK_LOW;
              req_q     <= 1'b0;
              pslverr_q <= err_hold_q;
            end
          end
          WAIT_ACK_LOW: begin
            if (!ack_sync) begin
              p_state_q <= CHECK;
            end
          end
          CHECK: begin
            p_state_q <= RESPOND;
            pready_q  <= 1'b1;
          end
          default: begin
            if (!apb_psel || apb_penable) begin
              p_state_q <= IDLE;
            end else begin
              pready_q  <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // The request falls as soon as prst_n asserts, while the held address and
  // data clear only with the synchronous reset two pclk edges later. The mclk
  // side therefore never samples a request over changing data.
  assign req_out = req_q & p_rst_async_n;

  // Held request
  clk_gate u_p_load_gate (
    .clk     (clk_p),
    .en      (p_start | !p_rst_n),
    .test_en (test_en),
    .gclk    (p_load_clk)
  );

  always_ff @(posedge p_load_clk) begin
    if (!p_rst_n) begin
      addr_hold_q  <= '0;
      wdata_hold_q <= '0;
      write_hold_q <= 1'b0;
    end else begin
      addr_hold_q  <= apb_paddr;
      wdata_hold_q <= apb_pwdata;
      write_hold_q <= apb_pwrite;
    end
  end

  // Read data
  clk_gate u_p_resp_gate (
    .clk     (clk_p),
    .en      (p_capture | p_abort | !p_rst_n),
    .test_en (test_en),
    .gclk    (p_resp_clk)
  );

  always_ff @(posedge p_resp_clk) begin
    if (!p_rst_n || p_abort) begin
      prdata_q <= '0;
    end else begin
      prdata_q <= rdata_hold_q;
    end
  end

  // APB response
  assign apb_pready  = pready_q & p_rst_async_n & p_rst_n;
  assign apb_pslverr = pslverr_q & apb_pready;
  assign apb_prdata  = prdata_q;

  // ---------------------------------------------------------------------------
  // mclk side
  // ---------------------------------------------------------------------------

  logic [1:0]  m_holdoff_q;
  logic        m_pending_q;
  logic        m_take;
  logic        m_acc_clk;
  logic        m_hold_clk;
  logic        acc_valid_q;
  logic        acc_write_q;
  logic [11:0] acc_addr_q;
  logic [31:0] acc_wdata_q;

  sync2 u_req_sync (
    .clk   (clk_m),
    .rst_n (m_rst_n),
    .d     (req_out),
    .q     (req_sync)
  );

  // Ready after reset
  // A request still high from before the reset must not be taken, so the
  // side waits out the refilling synchronizer and then for the request low.
  always_ff @(posedge clk_m) begin
    if (!m_rst_n) begin
      m_holdoff_q <= HOLDOFF_CYCLES;
      m_ready_q   <= 1'b0;
    end else if (m_holdoff_q != 2'd0) begin
      m_holdoff_q <= m_holdoff_q - 2'd1;
    end else if (!req_sync) begin
      m_ready_q   <= 1'b1;
    end
  end

  assign m_take = m_ready_q && req_sync && !ack_q && !m_pending_q;

  // Access and acknowledge
  always_ff @(posedge clk_m) begin
    if (!m_rst_n) begin
      acc_valid_q <= 1'b0;
      m_pending_q <= 1'b0;
      ack_q       <= 1'b0;
    end else begin
      acc_valid_q <= m_take;
      if (m_take) begin
        m_pending_q <= 1'b1;
      end else if (acc_done) begin
        m_pending_q <= 1'b0;
      end
      if (acc_done && m_pending_q) begin
        ack_q <= 1'b1;
      end else if (!req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Captured request
  clk_gate u_m_acc_gate (
    .clk     (clk_m),
    .en      (m_take | !m_rst_n),
    .test_en (test_en),
    .gclk    (m_acc_clk)
  );

  always_ff @(posedge m_acc_clk) begin
    if (!m_rst_n) begin
      acc_addr_q  <= '0;
      acc_wdata_q <= '0;
      acc_write_q <= 1'b0;
    end else begin
      acc_addr_q  <= addr_hold_q;
      acc_wdata_q <= wdata_hold_q;
      acc_write_q <= write_hold_q;
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_write = acc_write_q;
  assign acc_addr  = acc_addr_q;
  assign acc_wdata = acc_wdata_q;

  // Held response
  clk_gate u_m_hold_gate (
    .clk     (clk_m),
    .en      ((acc_done & m_pending_q) | !m_rst_n),
    .test_en (test_en),
    .gclk    (m_hold_clk)
  );

  always_ff @(posedge m_hold_clk) begin
    if (!m_rst_n) begin
      rdata_hold_q <= '0;
      err_hold_q   <= 1'b0;
    end else begin
      rdata_hold_q <= acc_rdata;
      err_hold_q   <= acc_err;
    end
  end

endmodule
