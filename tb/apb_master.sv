// -----------------------------------------------------------------------------
// apb_master.sv    APB3 master for register access
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module apb_master (
  input  logic        pclk,
  input  logic        prst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import ddc_tb_pkg::*;

  localparam int OKAY    = 0;
  localparam int SLVERR  = 1;
  localparam int ABORTED = 2;
  localparam int HUNG    = 3;

  bit      hold_in_reset = 1'b0;
  realtime end_time = 0.0;
  realtime prst_rise = 0.0;
  int      accesses = 0;

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // The master belongs to the management fabric and shares prst_n
  always @(negedge prst_n)
    if (!hold_in_reset) begin
      psel    = 1'b0;
      penable = 1'b0;
    end

  // A transfer held through prst_n is dropped when it ends
  always @(posedge prst_n) begin
    prst_rise = $realtime;
    if (hold_in_reset) begin
      psel    = 1'b0;
      penable = 1'b0;
    end
  end

  // Responses as the edge sees them. A task resuming after the edge would see
  // the slave's registers already updated, so it reads these copies instead.
  logic        edge_ready = 1'b0;
  logic        edge_error = 1'b0;
  logic [31:0] edge_data = '0;

  always @(posedge pclk) begin
    edge_ready = pready;
    edge_error = pslverr;
    edge_data  = prdata;
    if (!prst_n && psel && penable && pready)
      fail("apb_pready high while prst_n is asserted");
  end

  // Read data in every cycle
  // Between transfers apb_prdata holds the result of the last access that
  // ended. During an access it may also show zero or the access's own read
  // data (interface specification, section 2.4). The first other value seen
  // is judged when the access ends, and a read that ends with PSLVERR has
  // known data only for ID. The bridge clears apb_prdata at the third pclk
  // edge after prst_n falls, and an access in flight can still load it before
  // then, so the check pauses for those edges. At power-up there is no
  // falling edge and the reset synchronizer clears at the first edge instead,
  // one edge later.
  logic [31:0] held_data = '0;
  int          prst_edges = -1;
  bit          in_access = 1'b0;
  bit          access_other = 1'b0;
  logic [31:0] access_value = '0;
  bit          access_cleared = 1'b0;
  int          cleared_in_wait = 0;
  int          reads_unjudged = 0;

  function automatic void judge_access(input bit write, input logic [11:0] address, input bit okay,
                                       input logic [31:0] final_data);
    if (access_other) begin
      if (write)
        fail($sformatf("apb_prdata %08h during a write to %03h, expected %08h or zero", access_value, address,
                       held_data));
      else if (okay && access_value !== final_data)
        fail($sformatf("apb_prdata %08h during a read of %03h that returned %08h", access_value, address,
                       final_data));
      else if (!okay && address == REG_ID && access_value !== ID_VALUE)
        fail($sformatf("apb_prdata %08h during a read of ID that ended without data", access_value));
      else if (!okay && address != REG_ID)
        reads_unjudged++;
    end
    if (access_cleared && !okay)
      cleared_in_wait++;
    in_access      = 1'b0;
    access_other   = 1'b0;
    access_cleared = 1'b0;
  endfunction

  always @(negedge prst_n) begin
    prst_edges = 0;
    if (in_access)
      judge_access(pwrite, paddr, 1'b0, '0);
  end

  always @(posedge pclk) begin
    if (prst_edges < 5)
      prst_edges++;
    if (prst_edges == 4)
      held_data = '0;
    if (prst_edges >= 4 && !psel && prdata !== held_data)
      fail($sformatf("apb_prdata %08h between transfers, expected %08h", prdata, held_data));

    // An access dropped without a ready cycle
    if (in_access && !psel)
      judge_access(pwrite, paddr, 1'b0, '0);

    if (prst_edges >= 4 && psel) begin
      in_access = 1'b1;
      if (prdata !== '0 && prdata !== held_data) begin
        if (!access_other) begin
          access_other = 1'b1;
          access_value = prdata;
        end else if (prdata !== access_value) begin
          fail($sformatf("apb_prdata %08h and %08h in one access to %03h", access_value, prdata, paddr));
        end
      end
      // An ID read never returns zero, so zero in a wait state after a
      // nonzero result is held data that a channel reset has cleared
      if (penable && !pready && !pwrite && paddr == REG_ID && held_data != '0 && prdata === '0)
        access_cleared = 1'b1;
    end

    if (psel && penable && pready) begin
      if (in_access)
        judge_access(pwrite, paddr, !pslverr, prdata);
      held_data = (pwrite || pslverr) ? '0 : prdata;
    end
  end

  // Signals change a little after the edge that the task has waited for
  task automatic drive(input logic select, input logic enable);
    psel    = select;
    penable = enable;
  endtask

  // One transfer, run only by the job process below
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int result);
    realtime setup_time;
    int      limit;
    rdata  = '0;
    result = ABORTED;
    #(APB_DRIVE_DELAY);
    if (!prst_n)
      return;

    // Setup
    pwrite = write;
    paddr  = address;
    pwdata = wdata;
    drive(1'b1, 1'b0);
    @(posedge pclk);
    #(APB_DRIVE_DELAY);
    if (!prst_n)
      return;

    // Access, with wait states
    setup_time = $realtime;
    drive(1'b1, 1'b1);
    /*verilator unroll_disable*/
    for (int wait_state = 0; ; wait_state++) begin
      @(posedge pclk);
      #(APB_DRIVE_DELAY);
      if (!prst_n)
        return;
      if (edge_ready)
        break;
      if (wait_state > 600) begin
        drive(1'b0, 1'b0);
        result = HUNG;
        return;
      end
    end

    // pready within 16 pclk cycles of the setup edge or of the end of prst_n
    limit = 16;
    if (prst_rise > setup_time - 160.0)
      limit = 16 + int'((prst_rise - setup_time + 160.0) / 10.0) + 4;
    if (($realtime - setup_time) / 10.0 > limit + 0.5)
      fail($sformatf("APB access to %03h took %0.1f pclk cycles", address, ($realtime - setup_time) / 10.0));
    rdata    = edge_data;
    result   = edge_error ? SLVERR : OKAY;
    end_time = $realtime;
    accesses++;
    drive(1'b0, 1'b0);
  endtask

  // Callers hand their transfer to one process, so that its code is not
  // copied into every caller when the simulator inlines tasks.
  bit          job_valid = 1'b0;
  bit          job_done = 1'b0;
  bit          job_write = 1'b0;
  logic [11:0] job_address = '0;
  logic [31:0] job_wdata = '0;
  logic [31:0] job_rdata = '0;
  int          job_result = ABORTED;

  initial begin
    forever begin
      @(posedge pclk);
      if (job_valid && !job_done) begin
        transfer(job_write, job_address, job_wdata, job_rdata, job_result);
        job_done = 1'b1;
      end
    end
  end

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int result);
    job_write   = write;
    job_address = address;
    job_wdata   = wdata;
    job_done    = 1'b0;
    job_valid   = 1'b1;
    while (!job_done)
      @(posedge pclk);
    job_valid = 1'b0;
    rdata     = job_rdata;
    result    = job_result;
  endtask

endmodule
