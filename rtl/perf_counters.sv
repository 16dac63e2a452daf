// ----------------------------------------------------------------------------
// perf_counters.sv
// Event counters, write-error record and snapshot bank
// ----------------------------------------------------------------------------

module perf_counters (
  input  logic         clk,
  input  logic         resetn,
  input  logic [3:0]   grant_event,
  input  logic         supply_event,
  input  logic         read_burst_event,
  input  logic         write_burst_event,
  input  logic         fill_wait_event,
  input  logic         write_error_event,
  input  logic [33:0]  write_error_address,
  input  logic         snapshot_request,
  output logic         snapshot_done,
  output logic         snapshot_pending,
  output logic [255:0] snapshot_counters,
  output logic         snapshot_write_error,
  output logic [33:0]  snapshot_error_address
);

  // Increment written bit by bit, so that synthesis builds no adder chain
  function automatic logic [7:0] step_byte(input logic [7:0] value);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = value[i] ^ (&(value | ~8'((1 << i) - 1)));
    end
    return result;
  endfunction

  logic [7:0]       count_event;
  logic [7:0][31:0] count;
  logic [7:0][2:0]  byte_full;
  logic [7:0][3:0]  byte_carry;
  logic             write_error;
  logic [33:0]      error_address;
  logic             snapshot_take;

  assign count_event = {fill_wait_event, write_burst_event, read_burst_event, supply_event, grant_event};

  // Event counters
  // Each counter steps as four bytes. A byte steps when the event comes and
  // every byte below it is all ones, which a registered flag per byte tells,
  // so no carry runs through the 32 bits and the count is exact every cycle.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int b = 0; b < 4; b++) begin
        byte_carry[k][b] = count_event[k];
        for (int l = 0; l < b; l++) begin
          byte_carry[k][b] = byte_carry[k][b] & byte_full[k][l];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      count     <= '0;
      byte_full <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (byte_carry[k][b]) begin
            count[k][8 * b +: 8] <= step_byte(count[k][8 * b +: 8]);
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (byte_carry[k][b]) begin
            byte_full[k][b] <= (count[k][8 * b +: 8] == 8'hFE);
          end
        end
      end
    end
  end

  // Snapshot handshake
  assign snapshot_take    = snapshot_request & ~snapshot_done;
  assign snapshot_pending = snapshot_request ^ snapshot_done;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      snapshot_done <= 1'b0;
    end else begin
      snapshot_done <= snapshot_request;
    end
  end

  // First write error
  // The snapshot clears the record, and an error in the snapshot cycle
  // itself starts the next record, so no error is lost between the two.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      write_error   <= 1'b0;
      error_address <= '0;
    end else if (snapshot_take) begin
      write_error   <= write_error_event;
      error_address <= write_error_event ? write_error_address : '0;
    end else if (write_error_event && !write_error) begin
      write_error   <= 1'b1;
      error_address <= write_error_address;
    end
  end

  // Snapshot bank
  always_ff @(posedge clk) begin
    if (!resetn) begin
      snapshot_counters      <= '0;
      snapshot_write_error   <= 1'b0;
      snapshot_error_address <= '0;
    end else if (snapshot_take) begin
      snapshot_counters      <= count;
      snapshot_write_error   <= write_error;
      snapshot_error_address <= error_address;
    end
  end

endmodule
