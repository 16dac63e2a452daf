// ----------------------------------------------------------------------------
// clock_gate.sv
// Regional clock gate on the kit ICG
// ----------------------------------------------------------------------------

module clock_gate (
  input  logic clk_in,
  input  logic enable,
  input  logic test_enable,
  output logic clk_out
);

  // x5 is the strongest ICG with the 2.2 fF clock pin of the small sizes, so
  // five gates load the trunk no more than x2 gates would. At SS with 40 ps
  // input slew it drives 23 fF in about 44 ps, inside the 45 ps gate budget.
  ICGx5_ASAP7_75t_SL u_cell (
    .CLK  (clk_in),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (clk_out)
  );

endmodule
