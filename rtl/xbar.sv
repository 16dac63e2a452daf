// ----------------------------------------------------------------------------
// xbar.sv
// Beat paths of cores, line buffer and AXI4
// ----------------------------------------------------------------------------

module xbar (
  input  logic [3:0][255:0] wbeat_data,
  input  logic [255:0]      hold_data,
  input  logic [255:0]      r_data,
  input  logic [255:0]      ram0_read_data,
  input  logic [255:0]      ram1_read_data,

  input  logic              direct,
  input  logic              ram0_from_memory,
  input  logic              ram1_from_memory,
  input  logic [3:0]        wbeat_pick,

  output logic [255:0]      ram0_write_data,
  output logic [255:0]      ram1_write_data,
  output logic [255:0]      beat0_data,
  output logic [255:0]      beat1_data,
  output logic [255:0]      w_beat0_data,
  output logic [255:0]      w_beat1_data
);

  logic [255:0] wbeat_selected;

  // Line-buffer writes: memory beats, or one core's write data a cycle,
  // selected by the one-hot pick
  always_comb begin
    wbeat_selected = '0;
    for (int c = 0; c < 4; c++) begin
      wbeat_selected = wbeat_selected | ({256{wbeat_pick[c]}} & wbeat_data[c]);
    end
  end

  assign ram0_write_data = ram0_from_memory ? hold_data : wbeat_selected;
  assign ram1_write_data = ram1_from_memory ? r_data : wbeat_selected;

  // Beat buses to the read-data stages of all cores
  assign beat0_data = direct ? hold_data : ram0_read_data;
  assign beat1_data = direct ? r_data : ram1_read_data;

  // AXI4 write data
  assign w_beat0_data = ram0_read_data;
  assign w_beat1_data = ram1_read_data;

endmodule
