// ----------------------------------------------------------------------------
// clock_mux.sv
// Functional and scan clock select
// ----------------------------------------------------------------------------

module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // A plain AND-OR mux is used, not a glitch-free one. select is scan_mode,
  // which is held static within each mode, and the state is shifted in or
  // reset after every mode change, so a glitch at the switch does no harm.
  INVx2_ASAP7_75t_SL u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk_func),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
