// -----------------------------------------------------------------------------
// fourstate_tb.sv    Reset check of every control output
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam real MCLK_HALF  = 0.4545;
  localparam real PCLK_HALF  = 5.0;
  localparam real TCLK_HALF  = 5.0;
  localparam real RESET_NS   = 40.0;
  localparam real WATCH_NS   = 400.0;

  logic         mclk = 1'b0;
  logic         pclk = 1'b0;
  logic         tclk = 1'b0;
  logic         mrst_n = 1'b0;
  logic         prst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic         sc0_cmd_valid;
  logic         sc0_cmd_ready = 1'b1;
  logic         sc0_cmd_write;
  logic [30:0]  sc0_cmd_addr;
  logic [6:0]   sc0_cmd_tag;
  logic         sc0_wd_valid;
  logic         sc0_wd_ready = 1'b1;
  logic [319:0] sc0_wd_data;
  logic         sc0_rd_valid = 1'b0;
  logic         sc0_rd_ready;
  logic [6:0]   sc0_rd_tag = '0;
  logic [319:0] sc0_rd_data = '0;

  logic         sc1_cmd_valid;
  logic         sc1_cmd_ready = 1'b1;
  logic         sc1_cmd_write;
  logic [30:0]  sc1_cmd_addr;
  logic [6:0]   sc1_cmd_tag;
  logic         sc1_wd_valid;
  logic         sc1_wd_ready = 1'b1;
  logic [319:0] sc1_wd_data;
  logic         sc1_rd_valid = 1'b0;
  logic         sc1_rd_ready;
  logic [6:0]   sc1_rd_tag = '0;
  logic [319:0] sc1_rd_data = '0;

  logic         ms_req_valid = 1'b0;
  logic         ms_req_ready;
  logic         ms_req_write = 1'b0;
  logic [31:0]  ms_req_addr = '0;
  logic [7:0]   ms_req_tag = '0;
  logic         ms_wd_valid = 1'b0;
  logic         ms_wd_ready;
  logic [511:0] ms_wd_data = '0;
  logic         ms_rd_valid;
  logic [7:0]   ms_rd_tag;
  logic         ms_rd_status;
  logic [511:0] ms_rd_data;
  logic         ms_wc_valid;
  logic [7:0]   ms_wc_tag;
  logic         ms_wc_status;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  always #(MCLK_HALF) mclk = ~mclk;
  always #(PCLK_HALF) pclk = ~pclk;
  always #(TCLK_HALF) tclk = ~tclk;

  dorab_ddc dut (.*);

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  logic [40:0] control;

  assign control = {
    sc0_cmd_valid, sc0_wd_valid, sc0_rd_ready,
    sc1_cmd_valid, sc1_wd_valid, sc1_rd_ready,
    ms_req_ready, ms_wd_ready, ms_rd_valid, ms_rd_status, ms_wc_valid, ms_wc_status,
    apb_pready, apb_pslverr, apb_irq,
    scan_out,
    2'b00
  };

  function automatic string unknown_names(input logic [40:0] bits);
    string names;
    string labels [15];
    labels = '{"sc0_cmd_valid", "sc0_wd_valid", "sc0_rd_ready",
               "sc1_cmd_valid", "sc1_wd_valid", "sc1_rd_ready",
               "ms_req_ready", "ms_wd_ready", "ms_rd_valid", "ms_rd_status", "ms_wc_valid", "ms_wc_status",
               "apb_pready", "apb_pslverr", "apb_irq"};
    names = "";
    for (int i = 0; i < 15; i++) begin
      if (bits[40 - i] !== 1'b0 && bits[40 - i] !== 1'b1) names = {names, " ", labels[i]};
    end
    for (int i = 0; i < 24; i++) begin
      if (bits[2 + i] !== 1'b0 && bits[2 + i] !== 1'b1) names = {names, $sformatf(" scan_out[%0d]", i)};
    end
    return names;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int failures = 0;
  bit watching = 1'b0;

  always @(posedge mclk) begin
    if (watching && (^control === 1'bx)) begin
      failures++;
      if (failures <= 10) begin
        $display("FAIL at %0.3f ns: unknown:%s", $realtime, unknown_names(control));
      end
    end
  end

  initial begin
    #(RESET_NS / 2);
    watching = 1'b1;
    #(RESET_NS / 2);
    mrst_n = 1'b1;
    prst_n = 1'b1;
    #(WATCH_NS);
    if (failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL (%0d mclk edges with an unknown control output)", failures);
    end
    $finish;
  end

endmodule
