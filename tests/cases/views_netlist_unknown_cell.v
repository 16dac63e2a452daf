// ----------------------------------------------------------------------------
// views_netlist_unknown_cell.v
// Netlist with a cell that no library holds
// ----------------------------------------------------------------------------

module davao_scu (bclk, core0_req_valid, core0_req_ready);
  input  bclk;
  input  core0_req_valid;
  output core0_req_ready;

  BUFx2_ASAP7_75t_R u_buffer (.A(core0_req_valid), .Y(core0_req_ready_buffered));
  DFFHQNx9_ASAP7_75t_R u_flop (.CLK(bclk), .D(core0_req_ready_buffered), .QN(core0_req_ready));
endmodule
