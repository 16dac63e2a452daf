// ----------------------------------------------------------------------------
// scu_ahb_manager.sv
// AHB-Lite manager tasks and response checks
// ----------------------------------------------------------------------------

module scu_ahb_manager
  import scu_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [5:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  typedef struct {
    bit        valid;
    int        serial;
    bit [5:0]  addr;
    bit        write;
    bit [31:0] wdata;
    bit [2:0]  size;
  } transfer_t;

  transfer_t pending [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit [31:0] read_value [int];
  bit        error_seen [int];
  bit        finished   [int];
  int        serial_count;

  // hclk edges in and after reset
  int        edges_in_reset;
  int        edges_since_release;
  bit        error_second;
  bit        select_when_idle;
  longint    hclk_cycle;
  longint    transfers_done;

  initial begin
    address_phase       = '{default: '0};
    data_phase          = '{default: '0};
    serial_count        = 0;
    edges_in_reset      = 0;
    edges_since_release = 0;
    error_second        = 0;
    select_when_idle    = 0;
    hclk_cycle          = 0;
    transfers_done      = 0;
    hsel                = 0;
    haddr               = '0;
    htrans              = 2'd0;
    hwrite              = 0;
    hsize               = 3'd2;
    hwdata              = '0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (edges_in_reset < 1000)
        edges_in_reset++;
      edges_since_release = 0;
    end
    else begin
      if (edges_since_release < 1000)
        edges_since_release++;
      edges_in_reset = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Bus engine
  // --------------------------------------------------------------------------

  always @(negedge hclk) begin
    bit ready;
    bit error;
    hclk_cycle++;

    if (!hresetn) begin
      // open transfers end with the reset
      if (data_phase.valid)
        complete(data_phase.serial, 32'h0, 1);
      if (address_phase.valid)
        complete(address_phase.serial, 32'h0, 1);
      while (pending.size() > 0)
        complete(pending.pop_front().serial, 32'h0, 1);
      data_phase    = '{default: '0};
      address_phase = '{default: '0};
      error_second  = 0;
      drive_bus();
      if (edges_in_reset >= 2 && hreadyout !== 1'b0)
        fail("ahb_hreadyout is not 0 while hresetn is low");
    end
    else begin
      if (data_phase.valid && data_phase.write)
        hwdata = data_phase.wdata;
      ready = hreadyout;
      error = hresp;

      if (edges_since_release <= 1) begin
        if (ready !== 1'b0)
          fail("ahb_hreadyout rises before the hclk reset synchronizer releases");
      end
      else if (edges_since_release >= 4)
        check_response(ready, error);

      if (ready) begin
        if (data_phase.valid)
          complete(data_phase.serial, hrdata, error);
        if (!address_phase.valid && pending.size() > 0)
          address_phase = pending.pop_front();
        drive_bus();
        data_phase    = address_phase;
        address_phase = '{default: '0};
      end
      else begin
        if (!address_phase.valid && pending.size() > 0)
          address_phase = pending.pop_front();
        drive_bus();
      end
    end
  end

  // Zero-wait OKAY, two-cycle ERROR
  function automatic void check_response(bit ready, bit error);
    if (error_second) begin
      if (!(ready && error))
        fail($sformatf("AHB ERROR response not completed in its second cycle (hreadyout %0d hresp %0d)", ready,
                       error));
      error_second = 0;
      return;
    end
    if (!data_phase.valid) begin
      if (!ready || error)
        fail($sformatf("AHB idle data phase answered with hreadyout %0d hresp %0d", ready, error));
      return;
    end
    if (ready && !error)
      return;
    if (!ready && error) begin
      error_second = 1;
      return;
    end
    fail($sformatf("AHB transfer to 0x%02h answered with hreadyout %0d hresp %0d", data_phase.addr, ready, error));
  endfunction

  function automatic void drive_bus();
    hsel   = address_phase.valid || select_when_idle;
    haddr  = address_phase.addr;
    htrans = address_phase.valid ? 2'd2 : 2'd0;
    hwrite = address_phase.write;
    hsize  = address_phase.valid ? address_phase.size : 3'd2;
  endfunction

  function automatic void complete(int serial, bit [31:0] value, bit error);
    if (verbose)
      $display("AHB cycle %0d: transfer %0d ends %s data %08h", cycle, serial, error ? "ERROR" : "OKAY", value);
    read_value[serial] = value;
    error_seen[serial] = error;
    finished[serial]   = 1;
    transfers_done++;
  endfunction

  // --------------------------------------------------------------------------
  // Tasks for the tests
  // --------------------------------------------------------------------------

  function automatic int post(bit [5:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2);
    transfer_t item;
    serial_count++;
    item.valid  = 1;
    item.serial = serial_count;
    item.addr   = addr;
    item.write  = write;
    item.wdata  = wdata;
    item.size   = size;
    pending.push_back(item);
    return serial_count;
  endfunction

  task automatic collect(int serial, output bit [31:0] value, output bit error);
    int waited = 0;
    while (!finished.exists(serial)) begin
      @(negedge hclk);
      waited++;
      if (waited == 2000) begin
        fail($sformatf("AHB transfer %0d gets no answer", serial));
        break;
      end
    end
    value = read_value.exists(serial) ? read_value[serial] : 32'h0;
    error = error_seen.exists(serial) ? error_seen[serial] : 1'b1;
    read_value.delete(serial);
    error_seen.delete(serial);
    finished.delete(serial);
  endtask

  task automatic read(bit [5:0] addr, output bit [31:0] value, output bit error);
    int serial = post(addr, 0, 32'h0);
    collect(serial, value, error);
  endtask

  task automatic write(bit [5:0] addr, bit [31:0] value, output bit error);
    bit [31:0] unused;
    int serial = post(addr, 1, value);
    collect(serial, unused, error);
  endtask

endmodule
