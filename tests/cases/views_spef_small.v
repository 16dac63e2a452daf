// ----------------------------------------------------------------------------
// views_spef_small.v
// Small davao_scu netlist for the SPEF read-back cases
// ----------------------------------------------------------------------------

module davao_scu (bclk, core0_req_valid, core0_req_ready);
  input  bclk;
  input  core0_req_valid;
  output core0_req_ready;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(bclk), .D(core0_req_valid), .QN(core0_req_ready));
endmodule
