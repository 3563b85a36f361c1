// -----------------------------------------------------------------------------
// dorab_ddc.sv    Double-device data correction engine, top level
// -----------------------------------------------------------------------------

module dorab_ddc #(
  parameter int LANES = 2
) (
  // Clocks, resets, test
  input  logic         mclk,
  input  logic         mrst_n,
  input  logic         pclk,
  input  logic         prst_n,
  input  logic         tclk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  // Subchannel 0
  output logic         sc0_cmd_valid,
  input  logic         sc0_cmd_ready,
  output logic         sc0_cmd_write,
  output logic [30:0]  sc0_cmd_addr,
  output logic [6:0]   sc0_cmd_tag,
  output logic         sc0_wd_valid,
  input  logic         sc0_wd_ready,
  output logic [319:0] sc0_wd_data,
  input  logic         sc0_rd_valid,
  output logic         sc0_rd_ready,
  input  logic [6:0]   sc0_rd_tag,
  input  logic [319:0] sc0_rd_data,

  // Subchannel 1
  output logic         sc1_cmd_valid,
  input  logic         sc1_cmd_ready,
  output logic         sc1_cmd_write,
  output logic [30:0]  sc1_cmd_addr,
  output logic [6:0]   sc1_cmd_tag,
  output logic         sc1_wd_valid,
  input  logic         sc1_wd_ready,
  output logic [319:0] sc1_wd_data,
  input  logic         sc1_rd_valid,
  output logic         sc1_rd_ready,
  input  logic [6:0]   sc1_rd_tag,
  input  logic [319:0] sc1_rd_data,

  // Mesh stop
  input  logic         ms_req_valid,
  output logic         ms_req_ready,
  input  logic         ms_req_write,
  input  logic [31:0]  ms_req_addr,
  input  logic [7:0]   ms_req_tag,
  input  logic         ms_wd_valid,
  output logic         ms_wd_ready,
  input  logic [511:0] ms_wd_data,
  output logic         ms_rd_valid,
  output logic [7:0]   ms_rd_tag,
  output logic         ms_rd_status,
  output logic [511:0] ms_rd_data,
  output logic         ms_wc_valid,
  output logic [7:0]   ms_wc_tag,
  output logic         ms_wc_status,

  // APB3
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

endmodule
