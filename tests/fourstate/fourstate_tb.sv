// ----------------------------------------------------------------------------
// fourstate_tb.sv
// Control outputs known after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module fourstate_tb;

  localparam real BCLK_HALF    = 0.625;
  localparam real HCLK_HALF    = 1.25;
  localparam int  RESET_CYCLES = 8;
  localparam int  SETTLE       = 2 + 128 + 32;
  localparam int  CHECKED      = 64;
  localparam int  GROUPS       = 6;

  // Clocks, resets and scan
  logic           bclk;
  logic           hclk;
  logic           sclk;
  logic           bresetn;
  logic           hresetn;
  logic           scan_mode;
  logic           scan_en;
  logic [7:0]     scan_in;
  logic [7:0]     scan_out;

  // Core 0
  logic           core0_req_valid;
  logic           core0_req_ready;
  logic [1:0]     core0_req_op;
  logic [33:0]    core0_req_addr;
  logic [1:0]     core0_req_way;
  logic           core0_wdata_valid;
  logic           core0_wdata_ready;
  logic [255:0]   core0_wdata_data;
  logic           core0_wdata_last;
  logic           core0_wdata_dirty;
  logic           core0_rdata_valid;
  logic           core0_rdata_ready;
  logic [255:0]   core0_rdata_data;
  logic           core0_rdata_last;
  logic           core0_rdata_err;
  logic [6:0]     core0_rdata_set;
  logic [1:0]     core0_rdata_way;
  logic           core0_snp_valid;
  logic [2:0]     core0_snp_kind;
  logic [33:0]    core0_snp_addr;
  logic [1:0]     core0_snp_way;

  // Core 1
  logic           core1_req_valid;
  logic           core1_req_ready;
  logic [1:0]     core1_req_op;
  logic [33:0]    core1_req_addr;
  logic [1:0]     core1_req_way;
  logic           core1_wdata_valid;
  logic           core1_wdata_ready;
  logic [255:0]   core1_wdata_data;
  logic           core1_wdata_last;
  logic           core1_wdata_dirty;
  logic           core1_rdata_valid;
  logic           core1_rdata_ready;
  logic [255:0]   core1_rdata_data;
  logic           core1_rdata_last;
  logic           core1_rdata_err;
  logic [6:0]     core1_rdata_set;
  logic [1:0]     core1_rdata_way;
  logic           core1_snp_valid;
  logic [2:0]     core1_snp_kind;
  logic [33:0]    core1_snp_addr;
  logic [1:0]     core1_snp_way;

  // Core 2
  logic           core2_req_valid;
  logic           core2_req_ready;
  logic [1:0]     core2_req_op;
  logic [33:0]    core2_req_addr;
  logic [1:0]     core2_req_way;
  logic           core2_wdata_valid;
  logic           core2_wdata_ready;
  logic [255:0]   core2_wdata_data;
  logic           core2_wdata_last;
  logic           core2_wdata_dirty;
  logic           core2_rdata_valid;
  logic           core2_rdata_ready;
  logic [255:0]   core2_rdata_data;
  logic           core2_rdata_last;
  logic           core2_rdata_err;
  logic [6:0]     core2_rdata_set;
  logic [1:0]     core2_rdata_way;
  logic           core2_snp_valid;
  logic [2:0]     core2_snp_kind;
  logic [33:0]    core2_snp_addr;
  logic [1:0]     core2_snp_way;

  // Core 3
  logic           core3_req_valid;
  logic           core3_req_ready;
  logic [1:0]     core3_req_op;
  logic [33:0]    core3_req_addr;
  logic [1:0]     core3_req_way;
  logic           core3_wdata_valid;
  logic           core3_wdata_ready;
  logic [255:0]   core3_wdata_data;
  logic           core3_wdata_last;
  logic           core3_wdata_dirty;
  logic           core3_rdata_valid;
  logic           core3_rdata_ready;
  logic [255:0]   core3_rdata_data;
  logic           core3_rdata_last;
  logic           core3_rdata_err;
  logic [6:0]     core3_rdata_set;
  logic [1:0]     core3_rdata_way;
  logic           core3_snp_valid;
  logic [2:0]     core3_snp_kind;
  logic [33:0]    core3_snp_addr;
  logic [1:0]     core3_snp_way;

  // AXI4
  logic           axi_arvalid;
  logic           axi_arready;
  logic [5:0]     axi_arid;
  logic [39:0]    axi_araddr;
  logic [7:0]     axi_arlen;
  logic [2:0]     axi_arsize;
  logic [1:0]     axi_arburst;
  logic           axi_rvalid;
  logic           axi_rready;
  logic [5:0]     axi_rid;
  logic [255:0]   axi_rdata;
  logic [1:0]     axi_rresp;
  logic           axi_rlast;
  logic           axi_awvalid;
  logic           axi_awready;
  logic [5:0]     axi_awid;
  logic [39:0]    axi_awaddr;
  logic [7:0]     axi_awlen;
  logic [2:0]     axi_awsize;
  logic [1:0]     axi_awburst;
  logic           axi_wvalid;
  logic           axi_wready;
  logic [255:0]   axi_wdata;
  logic [31:0]    axi_wstrb;
  logic           axi_wlast;
  logic           axi_bvalid;
  logic           axi_bready;
  logic [5:0]     axi_bid;
  logic [1:0]     axi_bresp;

  // AHB-Lite
  logic           ahb_hsel;
  logic [5:0]     ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [31:0]    ahb_hwdata;
  logic           ahb_hready;
  logic           ahb_hreadyout;
  logic           ahb_hresp;
  logic [31:0]    ahb_hrdata;

  davao_scu dut (.*);

  initial bclk = 1'b0;
  always #(BCLK_HALF) bclk = ~bclk;

  initial hclk = 1'b0;
  always #(HCLK_HALF) hclk = ~hclk;

  // ==========================================================================
  // Unknown control outputs by group
  // ==========================================================================

  string group_name [GROUPS] = '{"core0", "core1", "core2", "core3", "axi", "ahb"};
  string first_unknown [GROUPS];
  int    unknown_count [GROUPS];

  task automatic note(input int group, input string name, input logic [2:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[group] == 0) begin
        first_unknown[group] = $sformatf("%s at %0.3f ns", name, $realtime);
      end
      unknown_count[group]++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int passed;
    int failed;

    // Idle inputs with every ready low, so that only a reset clears a valid,
    // and both resets asserted
    sclk      = 1'b0;
    scan_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    bresetn   = 1'b0;
    hresetn   = 1'b0;
    core0_req_valid   = 1'b0;
    core0_req_op      = '0;
    core0_req_addr    = '0;
    core0_req_way     = '0;
    core0_wdata_valid = 1'b0;
    core0_wdata_data  = '0;
    core0_wdata_last  = 1'b0;
    core0_wdata_dirty = 1'b0;
    core0_rdata_ready = 1'b0;

    core1_req_valid   = 1'b0;
    core1_req_op      = '0;
    core1_req_addr    = '0;
    core1_req_way     = '0;
    core1_wdata_valid = 1'b0;
    core1_wdata_data  = '0;
    core1_wdata_last  = 1'b0;
    core1_wdata_dirty = 1'b0;
    core1_rdata_ready = 1'b0;

    core2_req_valid   = 1'b0;
    core2_req_op      = '0;
    core2_req_addr    = '0;
    core2_req_way     = '0;
    core2_wdata_valid = 1'b0;
    core2_wdata_data  = '0;
    core2_wdata_last  = 1'b0;
    core2_wdata_dirty = 1'b0;
    core2_rdata_ready = 1'b0;

    core3_req_valid   = 1'b0;
    core3_req_op      = '0;
    core3_req_addr    = '0;
    core3_req_way     = '0;
    core3_wdata_valid = 1'b0;
    core3_wdata_data  = '0;
    core3_wdata_last  = 1'b0;
    core3_wdata_dirty = 1'b0;
    core3_rdata_ready = 1'b0;

    axi_arready = 1'b0;
    axi_rvalid  = 1'b0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 1'b0;
    axi_awready = 1'b0;
    axi_wready  = 1'b0;
    axi_bvalid  = 1'b0;
    axi_bid     = '0;
    axi_bresp   = '0;

    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;

    repeat (RESET_CYCLES) @(posedge hclk);
    @(negedge hclk);
    bresetn = 1'b1;
    hresetn = 1'b1;

    // Reset synchronizers and the initialization sweep
    repeat (SETTLE) @(posedge bclk);

    for (int cycle = 0; cycle < CHECKED; cycle++) begin
      @(negedge bclk);
      note(0, "core0_req_ready",   core0_req_ready);
      note(0, "core0_wdata_ready", core0_wdata_ready);
      note(0, "core0_rdata_valid", core0_rdata_valid);
      note(0, "core0_rdata_last",  core0_rdata_last);
      note(0, "core0_rdata_err",   core0_rdata_err);
      note(0, "core0_snp_valid",   core0_snp_valid);
      note(0, "core0_snp_kind",    core0_snp_kind);
      note(1, "core1_req_ready",   core1_req_ready);
      note(1, "core1_wdata_ready", core1_wdata_ready);
      note(1, "core1_rdata_valid", core1_rdata_valid);
      note(1, "core1_rdata_last",  core1_rdata_last);
      note(1, "core1_rdata_err",   core1_rdata_err);
      note(1, "core1_snp_valid",   core1_snp_valid);
      note(1, "core1_snp_kind",    core1_snp_kind);
      note(2, "core2_req_ready",   core2_req_ready);
      note(2, "core2_wdata_ready", core2_wdata_ready);
      note(2, "core2_rdata_valid", core2_rdata_valid);
      note(2, "core2_rdata_last",  core2_rdata_last);
      note(2, "core2_rdata_err",   core2_rdata_err);
      note(2, "core2_snp_valid",   core2_snp_valid);
      note(2, "core2_snp_kind",    core2_snp_kind);
      note(3, "core3_req_ready",   core3_req_ready);
      note(3, "core3_wdata_ready", core3_wdata_ready);
      note(3, "core3_rdata_valid", core3_rdata_valid);
      note(3, "core3_rdata_last",  core3_rdata_last);
      note(3, "core3_rdata_err",   core3_rdata_err);
      note(3, "core3_snp_valid",   core3_snp_valid);
      note(3, "core3_snp_kind",    core3_snp_kind);
      note(4, "axi_arvalid", axi_arvalid);
      note(4, "axi_rready",  axi_rready);
      note(4, "axi_awvalid", axi_awvalid);
      note(4, "axi_wvalid",  axi_wvalid);
      note(4, "axi_wlast",   axi_wlast);
      note(4, "axi_bready",  axi_bready);
      note(5, "ahb_hreadyout", ahb_hreadyout);
      note(5, "ahb_hresp",     ahb_hresp);
    end

    passed = 0;
    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      if (unknown_count[group] == 0) begin
        passed++;
        $display("PASS %s", group_name[group]);
      end else begin
        failed++;
        $display("FAIL %s: %0d unknown samples, first %s", group_name[group], unknown_count[group], first_unknown[group]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
