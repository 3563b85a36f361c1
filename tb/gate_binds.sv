// -----------------------------------------------------------------------------
// gate_binds.sv    Clock-gate checks bound into the codec modules
// -----------------------------------------------------------------------------

// Compiled by tb/run.sh only. The sign-off's bench must not reach inside the
// design, so its build leaves this file out and each run gives a NOTE.

bind rs10_dec pipeline_gate_check #(.STAGES(2)) u_gate_check (
  .clock       (clk),
  .reset_n     (rst_n),
  .test_enable (test_en),
  .in_valid    (in_valid),
  .enable      ({u_out_gate.en, u_syn_gate.en})
);

bind ls_dec_lane pipeline_gate_check #(.STAGES(5)) u_gate_check (
  .clock       (clk),
  .reset_n     (rst_n),
  .test_enable (test_en),
  .in_valid    (in_valid),
  .enable      ({u_s5_gate.en, u_s4_gate.en, u_s3_gate.en, u_s2_gate.en, u_s1_gate.en})
);

bind ls_erasure erasure_gate_check u_gate_check (
  .clock       (clk),
  .reset_n     (rst_n),
  .test_enable (test_en),
  .fail_dev    (fail_dev),
  .enable      ({u_data_gate.en, u_divisor_gate.en, u_locator_gate.en})
);
