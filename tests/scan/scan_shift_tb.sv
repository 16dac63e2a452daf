// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift bench for the stitched netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 16384;

  logic       sclk;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] pattern [MAX_CYCLES];
  string      pattern_file;
  string      capture_file;
  int         cycles;
  int         capture;

  // Shift mode: sclk through both clock muxes, every scan flop on SI. The
  // functional clocks stay low and the resets released.
  davao_scu dut (
    .bclk      (1'b0),
    .hclk      (1'b0),
    .sclk      (sclk),
    .bresetn   (1'b1),
    .hresetn   (1'b1),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // One line of scan_out per cycle, sampled just before the rising edge of
  // sclk, with scan_in for that edge already applied
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) ||
        !$value$plusargs("capture=%s", capture_file) ||
        !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: +pattern, +capture and +cycles (at most %0d) are needed", MAX_CYCLES);
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    capture = $fopen(capture_file, "w");
    if (capture == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", capture_file);
    end

    sclk    = 1'b0;
    scan_in = 8'h00;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #5;
      $fdisplay(capture, "%02h", scan_out);
      sclk = 1'b1;
      #5;
      sclk = 1'b0;
    end

    $fclose(capture);
    $finish;
  end

endmodule
