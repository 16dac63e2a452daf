// ----------------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic resetn_in,
  output logic resetn_out
);

  logic stage;

  always_ff @(posedge clk or negedge resetn_in) begin
    if (!resetn_in) begin
      stage      <= 1'b0;
      resetn_out <= 1'b0;
    end else begin
      stage      <= 1'b1;
      resetn_out <= stage;
    end
  end

endmodule
