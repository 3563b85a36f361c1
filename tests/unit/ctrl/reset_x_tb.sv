// -----------------------------------------------------------------------------
// reset_x_tb.sv    Four-state check of the link handshakes after reset
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module reset_x_tb;

  logic mclk   = 1'b0;
  logic pclk   = 1'b0;
  logic mrst_n = 1'b0;
  logic prst_n = 1'b0;

  always #454  mclk = !mclk;
  always #5000 pclk = !pclk;

  logic         sc0_cmd_valid;
  logic         sc0_wd_valid;
  logic         sc0_rd_ready;
  logic         sc1_cmd_valid;
  logic         sc1_wd_valid;
  logic         sc1_rd_ready;
  logic         ms_req_ready;
  logic         ms_wd_ready;
  logic         ms_rd_valid;
  logic         ms_wc_valid;
  logic         apb_pready;
  logic         apb_irq;

  dorab_ddc dut (
    .mclk          (mclk),
    .mrst_n        (mrst_n),
    .pclk          (pclk),
    .prst_n        (prst_n),
    .tclk          (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'h0),
    .scan_out      (),
    .sc0_cmd_valid (sc0_cmd_valid),
    .sc0_cmd_ready (1'b1),
    .sc0_cmd_write (),
    .sc0_cmd_addr  (),
    .sc0_cmd_tag   (),
    .sc0_wd_valid  (sc0_wd_valid),
    .sc0_wd_ready  (1'b1),
    .sc0_wd_data   (),
    .sc0_rd_valid  (1'b0),
    .sc0_rd_ready  (sc0_rd_ready),
    .sc0_rd_tag    (7'h0),
    .sc0_rd_data   (320'h0),
    .sc1_cmd_valid (sc1_cmd_valid),
    .sc1_cmd_ready (1'b1),
    .sc1_cmd_write (),
    .sc1_cmd_addr  (),
    .sc1_cmd_tag   (),
    .sc1_wd_valid  (sc1_wd_valid),
    .sc1_wd_ready  (1'b1),
    .sc1_wd_data   (),
    .sc1_rd_valid  (1'b0),
    .sc1_rd_ready  (sc1_rd_ready),
    .sc1_rd_tag    (7'h0),
    .sc1_rd_data   (320'h0),
    .ms_req_valid  (1'b0),
    .ms_req_ready  (ms_req_ready),
    .ms_req_write  (1'b0),
    .ms_req_addr   (32'h0),
    .ms_req_tag    (8'h0),
    .ms_wd_valid   (1'b0),
    .ms_wd_ready   (ms_wd_ready),
    .ms_wd_data    (512'h0),
    .ms_rd_valid   (ms_rd_valid),
    .ms_rd_tag     (),
    .ms_rd_status  (),
    .ms_rd_data    (),
    .ms_wc_valid   (ms_wc_valid),
    .ms_wc_tag     (),
    .ms_wc_status  (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (),
    .apb_pready    (apb_pready),
    .apb_pslverr   (),
    .apb_irq       (apb_irq)
  );

  logic [11:0] handshakes;
  int          unknown = 0;

  assign handshakes = {sc0_cmd_valid, sc0_wd_valid, sc0_rd_ready, sc1_cmd_valid, sc1_wd_valid,
                       sc1_rd_ready, ms_req_ready, ms_wd_ready, ms_rd_valid, ms_wc_valid,
                       apb_pready, apb_irq};

  initial begin
    #20000;
    prst_n = 1'b1;
    repeat (20) @(posedge mclk);
    mrst_n = 1'b1;
    repeat (40) @(posedge mclk);
    repeat (20) begin
      @(negedge mclk);
      if ($isunknown(handshakes)) begin
        unknown++;
        $display("unknown handshake %b", handshakes);
      end
    end
    $display("%0d passed, %0d failed", unknown == 0 ? 1 : 0, unknown == 0 ? 0 : 1);
    $finish;
  end

endmodule
