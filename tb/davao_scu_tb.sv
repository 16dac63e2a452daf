// ----------------------------------------------------------------------------
// davao_scu_tb.sv
// Self-checking top-level testbench of Davao-SCU
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module davao_scu_tb;

  import scu_tb_pkg::*;
  import scu_reference_pkg::*;
  import scu_memory_pkg::*;
  import scu_core_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  real  period_ns;
  logic bclk;
  logic hclk;
  logic sclk;
  logic bresetn;
  logic hresetn;

  // A parked clock holds its park level instead of toggling
  bit   bclk_parked     = 0;
  bit   bclk_park_level = 0;
  bit   hclk_parked     = 0;
  bit   hclk_park_level = 0;
  bit   sclk_running    = 0;

  initial begin
    period_ns = 1.25;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    bclk = 0;
    forever begin
      #(period_ns / 2.0);
      bclk = bclk_parked ? bclk_park_level : ~bclk;
    end
  end

  // hclk at an unrelated phase
  initial begin
    hclk = 0;
    #0.83;
    forever begin
      #1.25;
      hclk = hclk_parked ? hclk_park_level : ~hclk;
    end
  end

  // sclk at 10 ns, only in the scan clock section
  initial begin
    sclk = 0;
    forever begin
      #5.0;
      sclk = sclk_running ? ~sclk : 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          req_valid   [CORES];
  logic          req_ready   [CORES];
  logic [1:0]    req_op      [CORES];
  logic [33:0]   req_addr    [CORES];
  logic [1:0]    req_way     [CORES];
  logic          wdata_valid [CORES];
  logic          wdata_ready [CORES];
  logic [255:0]  wdata_data  [CORES];
  logic          wdata_last  [CORES];
  logic          wdata_dirty [CORES];
  logic          rdata_valid [CORES];
  logic          rdata_ready [CORES];
  logic [255:0]  rdata_data  [CORES];
  logic          rdata_last  [CORES];
  logic          rdata_err   [CORES];
  logic [6:0]    rdata_set   [CORES];
  logic [1:0]    rdata_way   [CORES];
  logic          snp_valid   [CORES];
  logic [2:0]    snp_kind    [CORES];
  logic [33:0]   snp_addr    [CORES];
  logic [1:0]    snp_way     [CORES];

  logic          axi_arvalid;
  logic          axi_arready;
  logic [5:0]    axi_arid;
  logic [39:0]   axi_araddr;
  logic [7:0]    axi_arlen;
  logic [2:0]    axi_arsize;
  logic [1:0]    axi_arburst;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [5:0]    axi_rid;
  logic [255:0]  axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rlast;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [5:0]    axi_awid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic [2:0]    axi_awsize;
  logic [1:0]    axi_awburst;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [255:0]  axi_wdata;
  logic [31:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [5:0]    axi_bid;
  logic [1:0]    axi_bresp;

  logic          ahb_hsel;
  logic [5:0]    ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;

  logic          scan_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  // Clocks of the bench's own models, which follow the design's clock muxes
  logic          bus_clock;
  logic          fabric_clock;

  assign bus_clock    = scan_mode ? sclk : bclk;
  assign fabric_clock = scan_mode ? sclk : hclk;

  // one subordinate on the bus
  assign ahb_hready = ahb_hreadyout;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  davao_scu dut (
    .bclk              (bclk),
    .hclk              (hclk),
    .sclk              (sclk),
    .bresetn           (bresetn),
    .hresetn           (hresetn),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .core0_req_valid   (req_valid[0]),
    .core0_req_ready   (req_ready[0]),
    .core0_req_op      (req_op[0]),
    .core0_req_addr    (req_addr[0]),
    .core0_req_way     (req_way[0]),
    .core0_wdata_valid (wdata_valid[0]),
    .core0_wdata_ready (wdata_ready[0]),
    .core0_wdata_data  (wdata_data[0]),
    .core0_wdata_last  (wdata_last[0]),
    .core0_wdata_dirty (wdata_dirty[0]),
    .core0_rdata_valid (rdata_valid[0]),
    .core0_rdata_ready (rdata_ready[0]),
    .core0_rdata_data  (rdata_data[0]),
    .core0_rdata_last  (rdata_last[0]),
    .core0_rdata_err   (rdata_err[0]),
    .core0_rdata_set   (rdata_set[0]),
    .core0_rdata_way   (rdata_way[0]),
    .core0_snp_valid   (snp_valid[0]),
    .core0_snp_kind    (snp_kind[0]),
    .core0_snp_addr    (snp_addr[0]),
    .core0_snp_way     (snp_way[0]),
    .core1_req_valid   (req_valid[1]),
    .core1_req_ready   (req_ready[1]),
    .core1_req_op      (req_op[1]),
    .core1_req_addr    (req_addr[1]),
    .core1_req_way     (req_way[1]),
    .core1_wdata_valid (wdata_valid[1]),
    .core1_wdata_ready (wdata_ready[1]),
    .core1_wdata_data  (wdata_data[1]),
    .core1_wdata_last  (wdata_last[1]),
    .core1_wdata_dirty (wdata_dirty[1]),
    .core1_rdata_valid (rdata_valid[1]),
    .core1_rdata_ready (rdata_ready[1]),
    .core1_rdata_data  (rdata_data[1]),
    .core1_rdata_last  (rdata_last[1]),
    .core1_rdata_err   (rdata_err[1]),
    .core1_rdata_set   (rdata_set[1]),
    .core1_rdata_way   (rdata_way[1]),
    .core1_snp_valid   (snp_valid[1]),
    .core1_snp_kind    (snp_kind[1]),
    .core1_snp_addr    (snp_addr[1]),
    .core1_snp_way     (snp_way[1]),
    .core2_req_valid   (req_valid[2]),
    .core2_req_ready   (req_ready[2]),
    .core2_req_op      (req_op[2]),
    .core2_req_addr    (req_addr[2]),
    .core2_req_way     (req_way[2]),
    .core2_wdata_valid (wdata_valid[2]),
    .core2_wdata_ready (wdata_ready[2]),
    .core2_wdata_data  (wdata_data[2]),
    .core2_wdata_last  (wdata_last[2]),
    .core2_wdata_dirty (wdata_dirty[2]),
    .core2_rdata_valid (rdata_valid[2]),
    .core2_rdata_ready (rdata_ready[2]),
    .core2_rdata_data  (rdata_data[2]),
    .core2_rdata_last  (rdata_last[2]),
    .core2_rdata_err   (rdata_err[2]),
    .core2_rdata_set   (rdata_set[2]),
    .core2_rdata_way   (rdata_way[2]),
    .core2_snp_valid   (snp_valid[2]),
    .core2_snp_kind    (snp_kind[2]),
    .core2_snp_addr    (snp_addr[2]),
    .core2_snp_way     (snp_way[2]),
    .core3_req_valid   (req_valid[3]),
    .core3_req_ready   (req_ready[3]),
    .core3_req_op      (req_op[3]),
    .core3_req_addr    (req_addr[3]),
    .core3_req_way     (req_way[3]),
    .core3_wdata_valid (wdata_valid[3]),
    .core3_wdata_ready (wdata_ready[3]),
    .core3_wdata_data  (wdata_data[3]),
    .core3_wdata_last  (wdata_last[3]),
    .core3_wdata_dirty (wdata_dirty[3]),
    .core3_rdata_valid (rdata_valid[3]),
    .core3_rdata_ready (rdata_ready[3]),
    .core3_rdata_data  (rdata_data[3]),
    .core3_rdata_last  (rdata_last[3]),
    .core3_rdata_err   (rdata_err[3]),
    .core3_rdata_set   (rdata_set[3]),
    .core3_rdata_way   (rdata_way[3]),
    .core3_snp_valid   (snp_valid[3]),
    .core3_snp_kind    (snp_kind[3]),
    .core3_snp_addr    (snp_addr[3]),
    .core3_snp_way     (snp_way[3]),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awid          (axi_awid),
    .axi_awaddr        (axi_awaddr),
    .axi_awlen         (axi_awlen),
    .axi_awsize        (axi_awsize),
    .axi_awburst       (axi_awburst),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_wlast         (axi_wlast),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bid           (axi_bid),
    .axi_bresp         (axi_bresp),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata)
  );

  scu_ahb_manager ahb (
    .hclk      (fabric_clock),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // --------------------------------------------------------------------------
  // Models
  // --------------------------------------------------------------------------

  coherence_reference reference;
  arbiter_check       arbiter;
  axi_memory          memory;
  core_model          cores [CORES];
  random_source       random;

  string   test_name;
  int      seed;
  bit      started;
  bit      stopping;
  longint  stop_at;
  longint  cycle_limit;
  longint  bclk_reset_edges;
  longint  release_cycle;
  bit      ready_seen;
  longint  last_axi_progress;
  slot_table_t active_table;
  bit      keep_going;

  localparam longint LIVENESS = 3000;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  localparam bit [5:0] REG_CTRL     = 6'h00;
  localparam bit [5:0] REG_STATUS   = 6'h04;
  localparam bit [5:0] REG_SHADOW   = 6'h08;
  localparam bit [5:0] REG_ACTIVE   = 6'h0C;
  localparam bit [5:0] REG_WERR_LO  = 6'h10;
  localparam bit [5:0] REG_WERR_HI  = 6'h14;
  localparam bit [5:0] REG_COUNTER0 = 6'h20;

  localparam bit [31:0] RESET_TABLE = 32'hE4E4_E4E4;

  localparam int COMMIT_PENDING   = 0;
  localparam int SNAPSHOT_PENDING = 1;
  localparam int COMMIT_REFUSED   = 2;
  localparam int WRITE_ERROR      = 3;
  localparam int BCLK_READY       = 4;

  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int ANY   = 2;

  // ==========================================================================
  // Per-cycle step
  // ==========================================================================

  always @(posedge bus_clock) begin
    cycle++;
    if (!bresetn)
      bclk_reset_edges++;
    else
      bclk_reset_edges = 0;
  end

  always @(negedge bus_clock) begin
    if (started)
      step();
  end

  function automatic void step();
    block_side_t   seen [CORES];
    manager_side_t axi_seen;
    request        broadcast;
    bit            valid [CORES];
    bit [2:0]      kind  [CORES];
    line_t         addr  [CORES];
    bit [1:0]      way   [CORES];

    sample(seen, axi_seen);

    if (!bresetn) begin
      in_reset_checks(seen, axi_seen);
      drive_idle();
    end
    else begin
      after_reset_checks(seen);

      // inputs of this cycle
      for (int core = 0; core < CORES; core++)
        cores[core].choose();
      memory.choose();
      drive_inputs();

      // result messages of this cycle
      for (int core = 0; core < CORES; core++) begin
        valid[core] = seen[core].snp_valid;
        kind[core]  = seen[core].snp_kind;
        addr[core]  = seen[core].snp_addr;
        way[core]   = seen[core].snp_way;
      end
      broadcast = reference.result_cycle(valid, kind, addr, way);
      if (broadcast != null)
        check_fill_entries(broadcast);
      for (int core = 0; core < CORES; core++)
        cores[core].message(seen[core], broadcast);

      // handshakes of this cycle
      for (int core = 0; core < CORES; core++)
        cores[core].handshakes(seen[core]);
      memory.handshakes(axi_seen);
      if (axi_seen.arvalid && memory.drive.arready || axi_seen.rready && memory.drive.rvalid ||
          axi_seen.awvalid && memory.drive.awready || axi_seen.wvalid && memory.drive.wready ||
          axi_seen.bready && memory.drive.bvalid)
        last_axi_progress = cycle;

      check_request_ready(seen);
      deferred_read_checks();
      arbiter.check_slot(cycle - 3);
      liveness();

      for (int core = 0; core < CORES; core++)
        cores[core].work();

      if (cycle % 32 == 0)
        single_writer();
      reference.prune(cycle);
    end

    if (cycle_limit > 0 && cycle > cycle_limit && !stopping)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_limit));
    if (fail_count > 0 && !stopping) begin
      stopping = 1;
      stop_at  = cycle + (keep_going ? 2000 : 4);
    end
    if (stopping && cycle >= stop_at) begin
      $display("BENCH FAIL %0d failure(s) in test %s", fail_count, test_name);
      $finish;
    end
  endfunction

  function automatic void sample(output block_side_t seen [CORES], output manager_side_t axi_seen);
    for (int core = 0; core < CORES; core++) begin
      seen[core].req_ready   = req_ready[core];
      seen[core].wdata_ready = wdata_ready[core];
      seen[core].rdata_valid = rdata_valid[core];
      seen[core].rdata_data  = rdata_data[core];
      seen[core].rdata_last  = rdata_last[core];
      seen[core].rdata_err   = rdata_err[core];
      seen[core].rdata_set   = rdata_set[core];
      seen[core].rdata_way   = rdata_way[core];
      seen[core].snp_valid   = snp_valid[core];
      seen[core].snp_kind    = snp_kind[core];
      seen[core].snp_addr    = snp_addr[core];
      seen[core].snp_way     = snp_way[core];
    end
    axi_seen.arvalid = axi_arvalid;
    axi_seen.arid    = axi_arid;
    axi_seen.araddr  = axi_araddr;
    axi_seen.arlen   = axi_arlen;
    axi_seen.arsize  = axi_arsize;
    axi_seen.arburst = axi_arburst;
    axi_seen.rready  = axi_rready;
    axi_seen.awvalid = axi_awvalid;
    axi_seen.awid    = axi_awid;
    axi_seen.awaddr  = axi_awaddr;
    axi_seen.awlen   = axi_awlen;
    axi_seen.awsize  = axi_awsize;
    axi_seen.awburst = axi_awburst;
    axi_seen.wvalid  = axi_wvalid;
    axi_seen.wdata   = axi_wdata;
    axi_seen.wstrb   = axi_wstrb;
    axi_seen.wlast   = axi_wlast;
    axi_seen.bready  = axi_bready;
  endfunction

  function automatic void drive_inputs();
    for (int core = 0; core < CORES; core++) begin
      req_valid[core]   = cores[core].drive.req_valid;
      req_op[core]      = cores[core].drive.req_op;
      req_addr[core]    = cores[core].drive.req_addr;
      req_way[core]     = cores[core].drive.req_way;
      wdata_valid[core] = cores[core].drive.wdata_valid;
      wdata_data[core]  = cores[core].drive.wdata_data;
      wdata_last[core]  = cores[core].drive.wdata_last;
      wdata_dirty[core] = cores[core].drive.wdata_dirty;
      rdata_ready[core] = cores[core].drive.rdata_ready;
    end
    axi_arready = memory.drive.arready;
    axi_rvalid  = memory.drive.rvalid;
    axi_rid     = memory.drive.rid;
    axi_rdata   = memory.drive.rdata;
    axi_rresp   = memory.drive.rresp;
    axi_rlast   = memory.drive.rlast;
    axi_awready = memory.drive.awready;
    axi_wready  = memory.drive.wready;
    axi_bvalid  = memory.drive.bvalid;
    axi_bid     = memory.drive.bid;
    axi_bresp   = memory.drive.bresp;
  endfunction

  function automatic void drive_idle();
    for (int core = 0; core < CORES; core++) begin
      req_valid[core]   = 0;
      req_op[core]      = '0;
      req_addr[core]    = '0;
      req_way[core]     = '0;
      wdata_valid[core] = 0;
      wdata_data[core]  = '0;
      wdata_last[core]  = 0;
      wdata_dirty[core] = 0;
      rdata_ready[core] = 0;
    end
    axi_arready = 0;
    axi_rvalid  = 0;
    axi_rid     = '0;
    axi_rdata   = '0;
    axi_rresp   = '0;
    axi_rlast   = 0;
    axi_awready = 0;
    axi_wready  = 0;
    axi_bvalid  = 0;
    axi_bid     = '0;
    axi_bresp   = '0;
  endfunction

  // --------------------------------------------------------------------------
  // Reset checks
  // --------------------------------------------------------------------------

  // Ports quiet in bclk reset
  function automatic void in_reset_checks(block_side_t seen [CORES], manager_side_t axi_seen);
    if (bclk_reset_edges < 2)
      return;
    for (int core = 0; core < CORES; core++)
      if (seen[core].req_ready || seen[core].wdata_ready || seen[core].rdata_valid || seen[core].snp_valid)
        fail($sformatf("core %0d port active in bclk reset (req_ready %0d wdata_ready %0d rdata_valid %0d snp_valid %0d)",
                       core, seen[core].req_ready, seen[core].wdata_ready, seen[core].rdata_valid,
                       seen[core].snp_valid));
    if (axi_seen.arvalid || axi_seen.awvalid || axi_seen.wvalid || axi_seen.rready || axi_seen.bready)
      fail($sformatf("AXI4 port active in bclk reset (arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d)",
                     axi_seen.arvalid, axi_seen.awvalid, axi_seen.wvalid, axi_seen.rready, axi_seen.bready));
  endfunction

  // Initialization sweep and known outputs
  function automatic void after_reset_checks(block_side_t seen [CORES]);
    bit any_ready = 0;
    for (int core = 0; core < CORES; core++)
      any_ready |= seen[core].req_ready;
    if (!ready_seen) begin
      if (any_ready) begin
        ready_seen = 1;
        if (cycle < release_cycle + 129)
          fail($sformatf("req_ready rises %0d cycles after bresetn rises, before the 128-cycle sweep",
                         cycle - release_cycle));
      end
      else if (cycle > release_cycle + 140)
        fail($sformatf("req_ready still 0 %0d cycles after bresetn rises", cycle - release_cycle));
    end
    if (ready_seen && $isunknown({req_ready[0], req_ready[1], req_ready[2], req_ready[3], snp_valid[0],
                                  snp_valid[1], snp_valid[2], snp_valid[3], rdata_valid[0], rdata_valid[1],
                                  rdata_valid[2], rdata_valid[3], wdata_ready[0], wdata_ready[1],
                                  wdata_ready[2], wdata_ready[3], axi_arvalid, axi_awvalid, axi_wvalid,
                                  axi_rready, axi_bready}))
      fail("control output unknown after reset");
  endfunction

  // --------------------------------------------------------------------------
  // Cross checks
  // --------------------------------------------------------------------------

  // DR-6: fills per core within its own entries, none granted before a fill
  // entry is free again
  function automatic void check_fill_entries(request item);
    int taken;
    if (!item.fill && item.kind != UPGRADE_DONE)
      return;
    taken = reference.fill_taken(item.core, item.granted);
    if (taken >= FILL_ENTRIES)
      fail($sformatf("%s granted in cycle %0d while its core's %0d fill entries are all taken", item.describe(),
                     item.granted, FILL_ENTRIES));
  endfunction

  // req_ready falls only with the queue full, and the queue holds at most the
  // requests accepted less those whose grant is already known
  function automatic void check_request_ready(block_side_t seen [CORES]);
    if (!ready_seen)
      return;
    for (int core = 0; core < CORES; core++) begin
      int waiting = 0;
      foreach (reference.queued[core][index])
        if (reference.queued[core][index].granted < 0 && reference.queued[core][index].accepted < cycle)
          waiting++;
      if (!seen[core].req_ready && waiting <= QUEUE_DEPTH - 2)
        fail($sformatf("core %0d req_ready is 0 with at most %0d requests queued", core, waiting));
    end
  endfunction

  function automatic void deferred_read_checks();
    while (memory.ar_cycle.size() > 0 && memory.ar_cycle[0] + 3 <= cycle)
      reference.check_read(memory.ar_line.pop_front(), memory.ar_id.pop_front(), memory.ar_cycle.pop_front());
  endfunction

  function automatic void liveness();
    longint newest = last_axi_progress;
    bit     busy   = !memory.idle();
    for (int core = 0; core < CORES; core++) begin
      foreach (reference.queued[core][index]) begin
        request item = reference.queued[core][index];
        if (item.granted < 0 && cycle - item.accepted == LIVENESS)
          fail($sformatf("%s accepted in cycle %0d is not granted after %0d cycles", item.describe(),
                         item.accepted, LIVENESS));
      end
      if (cores[core].last_progress > newest)
        newest = cores[core].last_progress;
      busy |= !cores[core].idle();
    end
    if (busy && cycle - newest == LIVENESS)
      fail($sformatf("no handshake for %0d cycles with work outstanding", LIVENESS));
  endfunction

  // Single owner of Exclusive and Modified lines
  function automatic void single_writer();
    int owners [line_t];
    int holders [line_t];
    foreach (cores[core]) begin
      for (int set = 0; set < SETS; set++)
        for (int way = 0; way < WAYS; way++) begin
          line_t line = cores[core].line_of[set][way];
          if (cores[core].state[set][way] == ST_I)
            continue;
          holders[line] = holders.exists(line) ? holders[line] + 1 : 1;
          if (cores[core].state[set][way] >= ST_E)
            owners[line] = owners.exists(line) ? owners[line] + 1 : 1;
        end
    end
    foreach (owners[line])
      if (holders[line] > 1)
        fail($sformatf("line %09h held Exclusive or Modified by one core and held by %0d cores", line,
                       holders[line]));
  endfunction

  // ==========================================================================
  // Helpers for the tests
  // ==========================================================================

  task automatic cycles(int count);
    repeat (count) @(negedge bus_clock);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge fabric_clock);
  endtask

  // Tags are spread over all 27 bits by an odd multiplier, which keeps
  // distinct numbers distinct and sets every address bit somewhere
  function automatic line_t line_at(int tag, int set);
    bit [26:0] spread = 27'(tag) * 27'h5A3_C2F1 + 27'h2B1_D3E7;
    return {spread, 7'(set)};
  endfunction

  function automatic bit all_idle();
    if (!memory.idle())
      return 0;
    for (int core = 0; core < CORES; core++)
      if (!cores[core].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_idle(int limit = 40000);
    int     quiet = 0;
    longint start = cycle;
    while (quiet < 24) begin
      @(negedge bus_clock);
      quiet = all_idle() ? quiet + 1 : 0;
      if (cycle - start > limit) begin
        fail($sformatf("work still outstanding after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Cores idle while memory may still owe write answers
  task automatic wait_cores_idle(int limit = 20000);
    longint start = cycle;
    int     quiet = 0;
    while (quiet < 4) begin
      bit busy = 0;
      @(negedge bus_clock);
      for (int core = 0; core < CORES; core++)
        busy |= !cores[core].idle();
      quiet = busy ? 0 : quiet + 1;
      if (cycle - start > limit) begin
        fail($sformatf("cores still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_cores_drained(int limit = 60000);
    longint start = cycle;
    forever begin
      bit drained = 1;
      @(negedge bus_clock);
      for (int core = 0; core < CORES; core++)
        if (cores[core].operations.size() > 0)
          drained = 0;
      if (drained)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("cores still have work after %0d cycles", limit));
        return;
      end
    end
  endtask

  // Final flush and memory compare
  task automatic final_check();
    int lines = 0;
    for (int core = 0; core < CORES; core++)
      cores[core].flush();
    wait_idle();
    for (int core = 0; core < CORES; core++)
      if (cores[core].modified_lines() != 0)
        fail($sformatf("core %0d keeps %0d Modified lines after the flush", core, cores[core].modified_lines()));
    foreach (reference.latest[line]) begin
      lines++;
      if (memory.content(line) != reference.latest[line])
        fail($sformatf("memory line %09h ends as %s, latest is %s", line, short_data(memory.content(line)),
                       short_data(reference.latest[line])));
    end
    foreach (memory.image[line])
      if (memory.image[line] != reference.value(line))
        fail($sformatf("memory line %09h ends as %s, latest is %s", line, short_data(memory.image[line]),
                       short_data(reference.value(line))));
    $display("final check: %0d written lines compared, %0d stores, %0d broadcasts", lines, reference.stores,
             reference.broadcasts);
  endtask

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  task automatic reg_read(bit [5:0] addr, output bit [31:0] value, input int expect_response = OKAY,
                          input string what = "");
    bit error;
    ahb.read(addr, value, error);
    check_response(addr, 0, error, expect_response, what);
  endtask

  task automatic reg_write(bit [5:0] addr, bit [31:0] value, input int expect_response = OKAY,
                           input string what = "");
    bit error;
    ahb.write(addr, value, error);
    check_response(addr, 1, error, expect_response, what);
  endtask

  function automatic void check_response(bit [5:0] addr, bit write, bit error, int expect_response, string what);
    if (expect_response == ANY)
      return;
    if (error != (expect_response == ERROR))
      fail($sformatf("AHB %s of 0x%02h %s gets %s, expected %s", write ? "write" : "read", addr, what,
                     error ? "ERROR" : "OKAY", expect_response == ERROR ? "ERROR" : "OKAY"));
  endfunction

  task automatic reg_expect(bit [5:0] addr, bit [31:0] expected, input bit [31:0] mask = '1,
                            input string what = "");
    bit [31:0] value;
    reg_read(addr, value, OKAY, what);
    if ((value & mask) != (expected & mask))
      fail($sformatf("register 0x%02h %s reads %08h, expected %08h (mask %08h)", addr, what, value, expected,
                     mask));
  endtask

  task automatic poll_status(int bit_index, bit level, int limit = 400);
    bit [31:0] value;
    for (int tries = 0; tries < limit; tries++) begin
      reg_read(REG_STATUS, value);
      if (value[bit_index] == level)
        return;
    end
    fail($sformatf("STATUS bit %0d never reaches %0d", bit_index, level));
  endtask

  function automatic bit [31:0] pack_table(slot_table_t table_value);
    bit [31:0] packed_value;
    for (int slot = 0; slot < FRAME; slot++)
      packed_value[2*slot +: 2] = table_value[slot];
    return packed_value;
  endfunction

  function automatic slot_table_t unpack_table(bit [31:0] packed_value);
    slot_table_t table_value;
    for (int slot = 0; slot < FRAME; slot++)
      table_value[slot] = packed_value[2*slot +: 2];
    return table_value;
  endfunction

  function automatic slot_table_t reset_table();
    return unpack_table(RESET_TABLE);
  endfunction

  // Commit rules
  function automatic bit commit_allowed(slot_table_t from, slot_table_t to);
    for (int core = 0; core < CORES; core++) begin
      int first = -1;
      int last  = -1;
      for (int slot = 0; slot < FRAME; slot++) begin
        if (to[slot] == 2'(core) && first < 0)
          first = slot;
        if (from[slot] == 2'(core))
          last = slot;
      end
      if (first < 0 || first > last)
        return 0;
    end
    return 1;
  endfunction

  task automatic commit_table(slot_table_t next_table, input string what = "");
    bit apply = commit_allowed(active_table, next_table);
    bit [31:0] value;
    reg_write(REG_SHADOW, pack_table(next_table), OKAY, what);
    arbiter.commit_started(next_table);
    reg_write(REG_CTRL, 32'h1, OKAY, what);
    poll_status(COMMIT_PENDING, 0);
    reg_read(REG_STATUS, value, OKAY, what);
    if (value[COMMIT_REFUSED] != !apply)
      fail($sformatf("commit of %08h %s: COMMIT_REFUSED is %0d, expected %0d", pack_table(next_table), what,
                     value[COMMIT_REFUSED], !apply));
    arbiter.commit_answered(apply);
    if (apply)
      active_table = next_table;
    reg_expect(REG_ACTIVE, pack_table(active_table), '1, $sformatf("after commit %s", what));
    if (value[COMMIT_REFUSED]) begin
      reg_write(REG_STATUS, 32'h1 << COMMIT_REFUSED);
      reg_expect(REG_STATUS, 32'h0, 32'h1 << COMMIT_REFUSED, "after clearing COMMIT_REFUSED");
    end
  endtask

  task automatic snapshot();
    reg_write(REG_CTRL, 32'h2);
    poll_status(SNAPSHOT_PENDING, 0);
  endtask

  // Counters of an idle block
  task automatic check_counters(input bit expect_no_fill_wait = 0);
    bit [31:0] value;
    snapshot();
    for (int core = 0; core < CORES; core++)
      reg_expect(REG_COUNTER0 + 6'(4 * core), 32'(reference.granted_count[core]), '1,
                 $sformatf("(requests granted to core %0d)", core));
    reg_expect(REG_COUNTER0 + 6'h10, 32'(reference.supply_count), '1, "(lines supplied cache to cache)");
    reg_expect(REG_COUNTER0 + 6'h14, 32'(reference.read_bursts), '1, "(AXI4 read bursts)");
    reg_expect(REG_COUNTER0 + 6'h18, 32'(reference.write_bursts), '1, "(AXI4 write bursts)");
    reg_read(REG_COUNTER0 + 6'h1C, value);
    if (expect_no_fill_wait && value != 0)
      fail($sformatf("COUNTER7 reads %0d cycles waiting for a fill entry with no fill entry ever full", value));
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Cores and memory controller reset with the bclk domain
  task automatic assert_bclk_reset();
    @(negedge bus_clock);
    bresetn = 0;
    for (int core = 0; core < CORES; core++)
      cores[core].reset();
    memory.clear();
    reference.reset();
    foreach (memory.image[line])
      reference.latest[line] = memory.image[line];
    arbiter.reset();
    active_table = reset_table();
    drive_idle();
  endtask

  task automatic release_bclk_reset();
    @(negedge bus_clock);
    bresetn       = 1;
    release_cycle = cycle;
    ready_seen    = 0;
  endtask

  task automatic wait_bclk_ready();
    longint start = cycle;
    while (!ready_seen) begin
      @(negedge bus_clock);
      if (cycle - start > 400) begin
        fail("req_ready never rises after the bclk reset");
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Scan clock
  // --------------------------------------------------------------------------

  // With scan_mode at 1 both trees run from sclk. The clock muxes are plain
  // AND-OR cells, so every clock is parked low for the switch. In between,
  // bclk and hclk are parked high, which stops the design if a mux still
  // passes them. scan_en stays 0, so every flop keeps its functional input.
  task automatic enter_scan_clock();
    @(negedge bus_clock);
    bclk_park_level = 0;
    bclk_parked     = 1;
    @(negedge hclk);
    hclk_park_level = 0;
    hclk_parked     = 1;
    #2.0;
    scan_mode = 1;
    #2.0;
    bclk_park_level = 1;
    hclk_park_level = 1;
    #3.0;
    sclk_running = 1;
  endtask

  task automatic leave_scan_clock();
    @(negedge bus_clock);
    sclk_running    = 0;
    bclk_park_level = 0;
    hclk_park_level = 0;
    #3.0;
    scan_mode = 0;
    #2.0;
    bclk_parked = 0;
    hclk_parked = 0;
  endtask

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Random loads and stores
  task automatic random_traffic(int operations, int pool_sets, int pool_tags, int private_percent,
                                int store_percent);
    for (int index = 0; index < operations; index++)
      for (int core = 0; core < CORES; core++) begin
        line_t line;
        if (random.chance(private_percent))
          line = line_at(4000 + 64 * core + random.below(24), random.below(SETS));
        else
          line = line_at(100 + random.below(pool_tags), 3 + 17 * random.below(pool_sets));
        if (random.chance(store_percent))
          cores[core].store(line);
        else
          cores[core].load(line);
      end
  endtask

  // Read and write errors in the pool
  function automatic void poison_some(int count);
    for (int index = 0; index < count; index++) begin
      line_t line = line_at(100 + random.below(8), 3 + 17 * random.below(5));
      if (index % 4 == 3)
        memory.write_poison[line] = random.chance(50) ? RESP_SLVERR : RESP_DECERR;
      else
        memory.read_poison[line] = 2'(random.range(1, 3));
    end
  endfunction

  function automatic void set_core_pace(int ready_percent, int wdata_gap, int request_gap);
    for (int core = 0; core < CORES; core++) begin
      cores[core].rdata_ready_percent = ready_percent;
      cores[core].wdata_gap_percent   = wdata_gap;
      cores[core].request_gap_percent = request_gap;
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: four cores streaming, memory round trip of 40 cycles (DR-12)
  // --------------------------------------------------------------------------

  task automatic test_workload();
    real    mbps;
    longint start;
    bit [31:0] waiting;
    memory.read_latency    = 40;
    memory.write_delay_min = 4;
    memory.write_delay_max = 12;
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 24;

    for (int index = 0; index < 1536; index++)
      for (int core = 0; core < CORES; core++) begin
        line_t line = line_at(16 * core + 1 + index / SETS, index % SETS);
        if (index % 32 == 31)
          line = line_at(900 + (index / 32) % 4, (index / 32) % 8);
        if (mix64({32'(core), 32'(index)}) % 2 == 0)
          cores[core].store(line);
        else
          cores[core].load(line);
      end

    start = cycle;
    memory.measuring = 1;
    wait_cores_drained();
    wait_idle();
    memory.measuring = 0;
    mbps = memory.megabytes_per_second(period_ns);
    $display("workload: %0d data beats (%0d read, %0d write) from cycle %0d to %0d", memory.beats,
             memory.read_beats, memory.write_beats, memory.first_beat, memory.last_beat);
    $display("FIGURE mem_mbps %0d", longint'(mbps));
    $display("FIGURE cycles %0d", cycle - start);
    check_counters();
    reg_read(REG_COUNTER0 + 6'h1C, waiting);
    $display("workload: %0d cycles with a head waiting for a fill entry", waiting);
    read_stream();
    final_check();
  endtask

  // Four cores streaming reads must move one AXI4 beat a cycle. The window
  // starts once the fill entries have settled and ends while every core
  // still has loads to issue.
  task automatic read_stream();
    localparam int WINDOW = 2000;
    longint start_beats;
    longint beats;
    for (int core = 0; core < CORES; core++)
      cores[core].flush();
    wait_idle();

    for (int index = 0; index < 640; index++)
      for (int core = 0; core < CORES; core++)
        cores[core].load(line_at(2000 + 16 * core + index / SETS, index % SETS));

    start_beats = memory.read_beats;
    while (memory.read_beats == start_beats)
      cycles(1);
    cycles(300);
    start_beats = memory.read_beats;
    cycles(WINDOW);
    beats = memory.read_beats - start_beats;
    $display("stream: %0d AXI4 read beats in %0d cycles", beats, WINDOW);
    for (int core = 0; core < CORES; core++)
      if (cores[core].operations.size() == 0)
        fail($sformatf("core %0d ran out of loads inside the stream window", core));
    if (beats < WINDOW * 99 / 100)
      fail($sformatf("four cores streaming reads move %0d AXI4 read beats in %0d cycles, below one a cycle",
                     beats, WINDOW));
    wait_cores_drained();
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // collide: line collisions, same-set broadcasts, held-request order
  // --------------------------------------------------------------------------

  int aligned;

  // Lines of the entry sweep, also with every address bit inverted, so that
  // each compare sees every bit at 0 and at 1
  function automatic line_t sweep_line(int base, int first_set, int index, bit invert);
    line_t line = line_at(base + index, first_set + index);
    return invert ? ~line : line;
  endfunction

  // The owner starts eight transactions, one a cycle, on eight lines in
  // consecutive sets. An idle block grants each in the second cycle after it
  // is accepted, and a request is accepted in the cycle after the call, so a
  // call two cycles after the owner's call for line k enters in the cycle
  // after the grant of line k. Evicted lines are held back until the other
  // requests have entered.
  task automatic entering_requests(int owner, int round, bit late, bit invert, int base, int first_set,
                                   bit evicts);
    request owned [FILL_ENTRIES];
    request asked [CORES];
    int     target [CORES];
    for (int other = 1; other < CORES; other++) begin
      target[other] = (round + 3 * other) % FILL_ENTRIES;
      asked[other]  = null;
    end
    cores[owner].hold_wdata = evicts;
    for (int index = 0; index < FILL_ENTRIES; index++) begin
      owned[index] = null;
      if (evicts)
        cores[owner].evict(sweep_line(base, first_set, index, invert));
      else
        cores[owner].load(sweep_line(base, first_set, index, invert));
    end

    for (int step = 0; step < (late ? 20 : 12); step++) begin
      for (int other = 1; other < CORES; other++)
        if (late ? step == 16 : step == 2 + target[other])
          cores[(owner + other) % CORES].load(sweep_line(base, first_set, target[other], invert));
      cycles(1);
      for (int index = 0; index < FILL_ENTRIES; index++) begin
        line_t line = sweep_line(base, first_set, index, invert);
        if (owned[index] == null && cores[owner].by_line.exists(line))
          owned[index] = cores[owner].by_line[line];
      end
      for (int other = 1; other < CORES; other++) begin
        line_t line = sweep_line(base, first_set, target[other], invert);
        if (asked[other] == null && cores[(owner + other) % CORES].by_line.exists(line))
          asked[other] = cores[(owner + other) % CORES].by_line[line];
      end
    end
    cores[owner].hold_wdata = 0;
    wait_idle();

    for (int other = 1; other < CORES; other++)
      if (!late && asked[other] != null && owned[target[other]] != null &&
          asked[other].accepted == owned[target[other]].granted)
        aligned++;
  endtask

  // The core's next request enters in the cycle after the grant of its own
  // request, for the line that differs in address bit 0 only, and must not
  // wait for the first transaction. Earlier transactions of the core hold
  // the lower entries, so the first line takes entry k of its kind. The
  // core holds its write data back, which keeps an Evict in flight.
  int own_trials;
  int own_aligned;

  task automatic own_neighbour(int core, bit writeback, int k, bit odd);
    int     tag       = 9000 + 16 * own_trials;
    line_t  line      = line_at(tag, 40 + 2 * k + int'(odd));
    line_t  neighbour = line ^ line_t'(1);
    request first     = null;
    request second    = null;
    own_trials++;

    if (writeback) begin
      for (int index = 0; index < k; index++)
        cores[core].store(line_at(tag + 1 + index, 60 + index));
      cores[core].store(line);
    end
    else
      cores[core].store(neighbour);
    wait_idle();

    memory.read_latency    = 40;
    cores[core].hold_wdata = writeback;
    for (int index = 0; index < k; index++)
      if (writeback)
        cores[core].evict(line_at(tag + 1 + index, 60 + index));
      else
        cores[core].load(line_at(tag + 1 + index, 60 + index));
    if (writeback)
      cores[core].evict(line);
    else
      cores[core].load(line);

    for (int step = 0; step < 400 && (first == null || first.accepted < 0); step++) begin
      cycles(1);
      if (first == null && cores[core].by_line.exists(line))
        first = cores[core].by_line[line];
    end
    if (writeback)
      cores[core].load(neighbour);
    else
      cores[core].evict(neighbour);
    for (int step = 0; step < 40 && second == null; step++) begin
      cycles(1);
      if (cores[core].by_line.exists(neighbour))
        second = cores[core].by_line[neighbour];
    end
    cycles(24);
    cores[core].hold_wdata = 0;
    wait_idle();
    memory.read_latency = 8;

    if (first != null && second != null && second.accepted == first.granted)
      own_aligned++;
  endtask

  task automatic test_collide();
    memory.read_latency   = 8;
    memory.latency_spread = 6;

    // DR-7: few lines of two sets, several transfer times
    for (int round = 0; round < 4; round++) begin
      memory.read_latency = 8 + round;
      for (int index = 0; index < 60; index++)
        for (int core = 0; core < CORES; core++) begin
          line_t line = line_at(20 + random.below(5), random.chance(50) ? 9 : 10);
          if (random.chance(60))
            cores[core].store(line);
          else
            cores[core].load(line);
        end
      wait_idle();
    end

    // DR-7: lock line of cores 1 and 2
    for (int index = 0; index < 80; index++) begin
      cores[1].store(line_at(30, 11));
      cores[2].store(line_at(30, 11));
      if (index % 4 == 0)
        cores[3].load(line_at(30, 11));
    end
    wait_idle();

    // same-set broadcasts back to back
    for (int index = 0; index < 48; index++)
      for (int core = 0; core < CORES; core++)
        cores[core].store(line_at(200 + 4 * index + core, 12));
    wait_idle();

    // DR-13: ReadShared with and without a holder, one set
    for (int index = 0; index < 24; index++) begin
      line_t held = line_at(300 + index, 13);
      line_t cold = line_at(400 + index, 13);
      cores[1].load(held);
      if (index % 2 == 0)
        cores[1].store(held);
      wait_idle();
      cores[0].load(held);
      cores[2].load(cold);
      if (index % 3 == 0)
        cores[3].load(held);
      wait_idle();
    end

    // DR-16: request queued behind a held head
    for (int index = 0; index < 12; index++) begin
      line_t first  = line_at(500 + index, 20);
      line_t second = line_at(600 + index, 21);
      memory.read_latency = 100;
      cores[3].load(first);
      cycles(6);
      cores[0].load(first);
      cores[0].store(second);
      cycles(20);
      cores[1].load(second);
      wait_idle();
    end

    // DR-16: request entering with its line in flight
    memory.read_latency = 60;
    for (int index = 0; index < 16; index++) begin
      line_t line = line_at(650 + index, 23 + index);
      int    holder = index % 4;
      int    late   = (index / 4 + holder + 1) % 4;
      if (late == holder)
        late = (late + 1) % 4;
      cores[holder].load(line);
      cycles(10 + index % 5);
      if (index % 2 == 0)
        cores[late].load(line);
      else
        cores[late].store(line);
      wait_idle();
    end

    // DR-16: requests entering near a grant of their line
    memory.read_latency = 4;
    for (int index = 0; index < 24; index++) begin
      line_t line = line_at(700 + index, 22 + index % 4);
      cores[index % 4].store(line);
      cycles(index % 8);
      cores[(index + 1) % 4].store(line);
      cores[(index + 2) % 4].load(line);
      cycles(index % 3);
      cores[(index + 3) % 4].load(line);
      wait_idle();
    end

    // DR-16: request entering a few cycles after the grant of its line, for
    // every pair of cores
    memory.read_latency   = 20;
    memory.latency_spread = 0;
    for (int first = 0; first < CORES; first++)
      for (int other = 1; other < CORES; other++)
        for (int delay = 0; delay < 6; delay++) begin
          line_t line = line_at(800 + 24 * first + 6 * other + delay, 40 + delay);
          cores[first].load(line);
          cycles(delay);
          cores[(first + other) % CORES].load(line);
          wait_idle();
        end

    // DR-7: requests held on one line are granted in the order in which they
    // entered their queues, also when the later one enters in the cycle of
    // a grant of the line and behind another request of its own core. The
    // writer holds its Evict's data back while two cores ask for the line,
    // and the late core asks for another line and then this one at a range
    // of times around the grant that follows the Evict. Each case is also
    // moved against the slot frame, which decides the race at the end.
    memory.read_latency   = 8;
    memory.latency_spread = 0;
    for (int late = 0; late < CORES; late++)
      for (int delay = 0; delay < 24; delay++) begin
        int    writer = (late + 1) % CORES;
        int    first  = (late + 2) % CORES;
        int    second = (late + 3) % CORES;
        line_t line   = line_at(8000 + 32 * late + delay, 100);
        cores[writer].store(line);
        wait_idle();
        cycles(delay / 6);
        cores[writer].hold_wdata = 1;
        cores[writer].evict(line);
        cycles(8);
        cores[first].load(line);
        cycles(4);
        cores[second].load(line);
        cycles(4);
        cores[writer].hold_wdata = 0;
        cycles(delay % 6);
        cores[late].load(line_at(8200 + 32 * late + delay, 101));
        cores[late].load(line);
        wait_idle();
      end

    // DR-16: request entering while its line is in flight, for every entry
    // of every core and every other core. Entries are taken lowest first, so
    // eight transactions that one core starts at once hold all of its fill or
    // writeback entries in grant order. Each other core asks for one of the
    // lines as its queue head, once timed to enter in the cycle after that
    // line's grant and once later, so that only the hold stops its grant.
    for (int core = 0; core < CORES; core++)
      cores[core].flush();
    wait_idle();
    memory.latency_spread = 0;
    aligned = 0;
    for (int owner = 0; owner < CORES; owner++)
      for (int round = 0; round < FILL_ENTRIES; round++) begin
        int base = 5000 + 512 * owner + 64 * round;
        for (int pass = 0; pass < 4; pass++) begin
          bit late   = pass[1];
          bit invert = pass[0];
          int tag    = base + 16 * pass;
          memory.read_latency = late ? 32 : 20;
          entering_requests(owner, round, late, invert, tag, 80, 0);
          memory.read_latency = 8;
          for (int index = 0; index < WB_ENTRIES; index++)
            cores[owner].store(sweep_line(tag + 8, 88, index, invert));
          wait_idle();
          entering_requests(owner, round, late, invert, tag + 8, 88, 1);
        end
      end
    if (aligned < 4 * CORES * FILL_ENTRIES * (CORES - 1))
      note($sformatf("%0d of %0d requests entered in the cycle after the grant of their line", aligned,
                     4 * CORES * FILL_ENTRIES * (CORES - 1)));

    // DR-16: a core's own next request on the neighbouring line, for every
    // entry of every core
    memory.read_latency   = 8;
    memory.latency_spread = 0;
    own_trials  = 0;
    own_aligned = 0;
    for (int core = 0; core < CORES; core++)
      for (int k = 0; k < WB_ENTRIES; k++)
        for (int pass = 0; pass < 4; pass++)
          own_neighbour(core, pass[1], k, pass[0]);
    if (own_aligned < own_trials)
      note($sformatf("%0d of %0d own requests entered in the cycle after the grant of the neighbouring line",
                     own_aligned, own_trials));

    final_check();
  endtask

  // --------------------------------------------------------------------------
  // share: silent E-to-M stores, victim window, isolated Upgrades and Evicts
  // --------------------------------------------------------------------------

  task automatic test_share();
    memory.read_latency = 12;

    // DR-1: silent store, then a cold read while the write is unanswered
    memory.write_delay_min = 150;
    memory.write_delay_max = 250;
    for (int index = 0; index < 32; index++) begin
      line_t line      = line_at(100 + index, index);
      int    owner     = index % 4;
      int    requester = (index + 1 + index / 4) % 4;
      int    reader    = (requester + 1) % 4;
      if (requester == owner)
        requester = (requester + 1) % 4;
      if (reader == owner)
        reader = (reader + 1) % 4;
      cores[owner].load(line);
      cores[owner].store(line);
      wait_cores_idle();
      cores[requester].load(line);
      wait_cores_idle();
      for (int tag = 0; tag < WAYS; tag++) begin
        cores[owner].load(line_at(1000 + tag, index));
        cores[requester].load(line_at(1000 + tag, index));
      end
      wait_cores_idle();
      cores[reader].load(line);
      wait_cores_idle();
    end
    wait_idle();
    memory.write_delay_min = 1;
    memory.write_delay_max = 1;

    // DR-2: victim window with slow memory and an Upgrade inside it
    for (int index = 0; index < 16; index++) begin
      line_t victim = line_at(200 + index, 40 + index);
      line_t slow   = line_at(300 + index, 40 + index);
      int    way;
      memory.read_latency = 12;
      cores[0].load(victim);
      cores[2].load(victim);
      wait_idle();
      way = cores[0].find(victim);
      memory.read_latency = 150;
      cores[0].load(slow, way);
      cycles(index % 6);
      cores[2].store(victim);
      for (int load = 0; load < 4; load++) begin
        cores[0].load(victim);
        cores[2].load(victim);
      end
      wait_idle();
    end
    memory.read_latency = 12;

    // A memory line for an idle, ready core goes straight to its read-data
    // channel, beat 0 at most three cycles after the last R beat. Each core
    // takes several lines in a row, so the line before is its own.
    memory.read_latency = 12;
    for (int index = 0; index < 16; index++) begin
      line_t  line = line_at(500 + index, 90 + index);
      request item;
      cores[index / 4].load(line);
      wait_idle();
      item = reference.last_grant.exists(line) ? reference.last_grant[line] : null;
      if (item == null || item.rdata_at < 0 || !reference.read_done.exists(line))
        fail($sformatf("core %0d reads %09h from memory without a line on rdata", index / 4, line));
      else if (item.rdata_at > reference.read_done[line] + 3)
        fail($sformatf("core %0d gets %09h on rdata %0d cycles after the last R beat, not straight from memory",
                       index / 4, line, item.rdata_at - reference.read_done[line]));
    end

    // DR-15: isolated Upgrades on an idle block
    for (int index = 0; index < 12; index++) begin
      line_t line = line_at(400 + index, 70 + index);
      cores[index % 4].load(line);
      cores[(index + 1) % 4].load(line);
      wait_idle();
      cycles(60);
      cores[(index + 1) % 4].store(line);
      wait_idle();
      cycles(60);
    end

    final_check();
  endtask

  // --------------------------------------------------------------------------
  // idle_gap: the same traffic after idle gaps of every length modulo 4
  // --------------------------------------------------------------------------

  // Handshakes of the requester and the supplier, by cycle from the start
  int     gap_requester = -1;
  int     gap_supplier  = -1;
  longint gap_start;
  string  gap_events [$];

  always @(posedge bus_clock)
    if (gap_requester >= 0) begin
      if (req_valid[gap_requester] && req_ready[gap_requester])
        gap_events.push_back($sformatf("%0d req", cycle - gap_start));
      if (rdata_valid[gap_requester] && rdata_ready[gap_requester])
        gap_events.push_back($sformatf("%0d rdata%0d", cycle - gap_start, rdata_last[gap_requester]));
      if (wdata_valid[gap_supplier] && wdata_ready[gap_supplier])
        gap_events.push_back($sformatf("%0d wdata%0d", cycle - gap_start, wdata_last[gap_supplier]));
    end

  // The line buffer's turns between write data and delivery move only with
  // the datapath clock, which stops while the block is idle. Every round
  // starts from a bclk reset and has one requesting core, so the slot
  // counter decides no grant, and a longer idle gap must not move a cycle.
  task automatic test_idle_gap();
    localparam int REQUESTER = 0;
    localparam int SUPPLIER  = 1;
    localparam int LINES     = 4;
    string first_events [$];
    string events [$];

    memory.read_latency     = 12;
    memory.latency_spread   = 0;
    memory.interleave       = 0;
    memory.read_order       = ORDER_OLDEST;
    memory.r_gap_percent    = 0;
    memory.ar_ready_percent = 100;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent  = 100;
    memory.write_delay_min  = 1;
    memory.write_delay_max  = 1;
    memory.write_order      = ORDER_OLDEST;
    memory.b_gap_percent    = 0;
    set_core_pace(100, 0, 0);

    for (int gap = 0; gap < 4; gap++) begin
      assert_bclk_reset();
      cycles(12);
      release_bclk_reset();
      wait_bclk_ready();

      for (int index = 0; index < LINES; index++)
        cores[SUPPLIER].store(line_at(8600, 20 + index));
      wait_idle();
      cycles(gap);

      // supplied lines and deliveries meet on the line-buffer macros
      gap_events.delete();
      gap_start     = cycle;
      gap_supplier  = SUPPLIER;
      gap_requester = REQUESTER;
      for (int index = 0; index < LINES; index++)
        cores[REQUESTER].load(line_at(8600, 20 + index));
      wait_idle();
      gap_requester = -1;
      events = gap_events;

      if (gap == 0) begin
        first_events = events;
        if (events.size() != 5 * LINES)
          fail($sformatf("idle_gap: %0d handshakes for %0d supplied lines, expected %0d", events.size(), LINES,
                         5 * LINES));
        continue;
      end
      if (events.size() != first_events.size()) begin
        fail($sformatf("idle_gap: %0d handshakes after %0d more idle cycles, %0d after none", events.size(), gap,
                       first_events.size()));
        continue;
      end
      foreach (events[index])
        if (events[index] != first_events[index]) begin
          fail($sformatf("idle_gap: after %0d more idle cycles handshake %0d is '%s', after none '%s'", gap, index,
                         events[index], first_events[index]));
          break;
        end
    end

    $display("idle_gap: %0d handshakes, the last %0d cycles after the first load, rounds after 0 to 3 more idle cycles compared",
             first_events.size(), first_events.size() > 0 ? first_events[$].atoi() : 0);
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // axi_order: delayed and reordered responses, interleaved reads
  // --------------------------------------------------------------------------

  task automatic test_axi_order();
    memory.read_latency    = 20;
    memory.latency_spread  = 40;
    memory.read_order      = ORDER_NEWEST;
    memory.interleave      = 1;
    memory.write_delay_min = 60;
    memory.write_delay_max = 220;
    memory.write_order     = ORDER_NEWEST;

    // DR-3: ping-pong writebacks
    for (int index = 0; index < 12; index++) begin
      line_t line = line_at(100 + index, 10 + index);
      for (int turn = 0; turn < 4; turn++) begin
        int core = (turn + index) % 2;
        cores[core].store(line);
        cores[core].flush();
        wait_cores_drained();
        while (!cores[core].idle())
          cycles(1);
      end
      wait_idle();
      cores[2].load(line);
      wait_idle();
    end

    // DR-3: writeback into an entry still writing
    for (int index = 0; index < 24; index++) begin
      line_t line      = line_at(1200 + index, 40 + index);
      int    requester = index % 4;
      int    owner     = (index + 1) % 4;
      int    writer    = (index + 2 + index / 8) % 4;
      if (writer == requester)
        writer = (writer + 1) % 4;
      cores[owner].store(line);
      wait_cores_idle();
      cores[requester].load(line);
      wait_cores_idle();
      cores[writer].store(line);
      wait_cores_idle();
      cores[writer].flush();
      wait_cores_idle();
      cores[owner].load(line);
      wait_cores_idle();
    end
    wait_idle();

    // every writeback entry serves a fill and takes a second writeback while its write is unanswered
    memory.read_latency    = 10;
    memory.latency_spread  = 0;
    memory.write_delay_min = 500;
    memory.write_delay_max = 550;
    for (int core = 0; core < CORES; core++) begin
      int next = (core + 1) % 4;
      for (int index = 0; index < WB_ENTRIES; index++)
        cores[core].store(line_at(3000 + 8 * core + index, 8 * core + index));
      wait_cores_idle();
      cores[core].flush();
      wait_cores_idle();
      for (int index = 0; index < WB_ENTRIES; index++)
        cores[next].store(line_at(3000 + 8 * core + index, 8 * core + index));
      wait_cores_idle();
      cores[next].flush();
      wait_cores_idle();
      for (int index = 0; index < WB_ENTRIES; index++)
        cores[(core + 2) % 4].load(line_at(3000 + 8 * core + index, 8 * core + index));
      wait_cores_idle();
    end
    wait_idle();

    // every fill entry holds dirty ReadShared data that serves a later fill
    for (int core = 0; core < CORES; core++)
      for (int half = 0; half < 2; half++) begin
        int owner  = (core + 1) % 4;
        int reader = (core + 2) % 4;
        int base   = 3100 + 16 * core + 8 * half;
        memory.read_latency = 10;
        for (int index = 0; index < 4; index++)
          cores[owner].store(line_at(base + index, 40 + index));
        wait_cores_idle();
        if (half == 1) begin
          memory.read_latency = 250;
          for (int index = 0; index < 4; index++)
            cores[core].load(line_at(base + 4 + index, 50 + index));
          cycles(12);
        end
        for (int index = 0; index < 4; index++)
          cores[core].load(line_at(base + index, 40 + index));
        wait_cores_idle();
        memory.read_latency = 10;
        for (int index = 0; index < 4; index++)
          for (int tag = 0; tag < WAYS; tag++) begin
            cores[owner].load(line_at(3300 + tag, 40 + index));
            cores[core].load(line_at(3300 + tag, 40 + index));
          end
        wait_cores_idle();
        for (int index = 0; index < 4; index++)
          cores[reader].load(line_at(base + index, 40 + index));
        wait_cores_idle();
      end
    wait_idle();
    memory.latency_spread = 40;

    // DR-4: cache-to-cache fill racing memory fills
    memory.write_delay_min = 5;
    memory.write_delay_max = 40;
    memory.read_order      = ORDER_RANDOM;
    for (int index = 0; index < 16; index++) begin
      line_t held = line_at(200 + index, 30 + index);
      cores[1].store(held);
      wait_idle();
      memory.read_latency = 60;
      for (int other = 0; other < 3; other++)
        cores[0].load(line_at(300 + index + 16 * other, 30 + index));
      cores[0].load(held);
      cores[2].load(line_at(400 + index, 31 + index));
      cores[3].load(line_at(401 + index, 31 + index));
      wait_idle();
    end

    // many fills from every core at once
    memory.read_latency   = 10;
    memory.latency_spread = 60;
    random_traffic(300, 8, 12, 60, 40);
    wait_idle();
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // axi_error: read and write errors
  // --------------------------------------------------------------------------

  task automatic test_axi_error();
    memory.read_latency = 10;

    // DR-5 and DR-21: read errors, then another core reads
    for (int index = 0; index < 18; index++) begin
      line_t line = line_at(100 + index, 5 + index);
      memory.read_poison[line] = 2'(1 + index % 3);
      if (index % 2 == 0)
        cores[0].load(line);
      else
        cores[0].store(line);
      wait_idle();
      if (cores[0].find(line) >= 0)
        fail($sformatf("core 0 installed %09h after a read error", line));
      cores[1].load(line);
      cores[0].load(line);
      wait_idle();
    end

    // read errors, then fills from the line buffer into the same entries
    memory.write_delay_min = 150;
    memory.write_delay_max = 200;
    for (int index = 0; index < 24; index++) begin
      int    core    = index % 4;
      int    writer  = (core + 1 + index / 8) % 4;
      line_t failed  = line_at(2500 + index, 70 + index);
      line_t written = line_at(2600 + index, 70 + index);
      if (writer == core)
        writer = (writer + 1) % 4;
      memory.read_poison[failed] = 2'(1 + index % 3);
      cores[core].load(failed);
      cores[writer].store(written);
      wait_cores_idle();
      cores[writer].flush();
      wait_cores_idle();
      cores[core].load(written);
      wait_cores_idle();
    end
    wait_idle();
    memory.write_delay_min = 1;
    memory.write_delay_max = 1;

    // write errors from every core
    for (int core = 0; core < CORES; core++) begin
      line_t first_failure = line_at(200 + 2 * core, 50 + core);
      for (int index = 0; index < 2; index++) begin
        line_t line = line_at(200 + 2 * core + index, 50 + core);
        cores[core].store(line);
        wait_idle();
        memory.write_poison[line] = index == 1 ? RESP_DECERR : RESP_SLVERR;
        cores[core].flush();
        wait_idle();
      end
      snapshot();
      reg_expect(REG_STATUS, 32'h1 << WRITE_ERROR, 32'h1 << WRITE_ERROR, "(write error seen)");
      reg_expect(REG_WERR_LO, first_failure[31:0], '1, "(first failing line)");
      reg_expect(REG_WERR_HI, 32'(first_failure[33:32]), '1, "(first failing line)");
    end
    snapshot();
    reg_expect(REG_STATUS, 32'h0, 32'h1 << WRITE_ERROR, "(no write error since the last snapshot)");
    reg_expect(REG_WERR_LO, 32'h0, '1, "(cleared by the snapshot)");
    reg_expect(REG_WERR_HI, 32'h0, '1, "(cleared by the snapshot)");

    // A write error answered around the capture of a snapshot is reported by
    // exactly one of two snapshots, with its line. Each case moves the error
    // one bclk cycle against the capture.
    for (int index = 0; index < 48; index++) begin
      int        core = index % CORES;
      line_t     line = line_at(7600 + index, 30 + index);
      bit [31:0] status [2];
      bit [31:0] low;
      bit [31:0] high;
      line_t     address [2];
      cores[core].store(line);
      wait_idle();
      memory.write_delay_min   = 1 + index % 2;
      memory.write_delay_max   = 1 + index % 2;
      memory.write_poison[line] = RESP_SLVERR;
      cores[core].evict(line);
      cycles(index / 2);
      for (int take = 0; take < 2; take++) begin
        if (take == 1)
          wait_idle();
        snapshot();
        reg_read(REG_STATUS, status[take]);
        reg_read(REG_WERR_LO, low);
        reg_read(REG_WERR_HI, high);
        address[take] = {high[1:0], low};
      end
      if (status[0][WRITE_ERROR] == status[1][WRITE_ERROR])
        fail($sformatf("write error of %09h shown by %0d of two snapshots", line,
                       status[0][WRITE_ERROR] + status[1][WRITE_ERROR]));
      for (int take = 0; take < 2; take++)
        if (address[take] != (status[take][WRITE_ERROR] ? line : line_t'(0)))
          fail($sformatf("snapshot %0d around the write error of %09h gives WRITE_ERROR %0d and line %09h", take,
                         line, status[take][WRITE_ERROR], address[take]));
    end
    memory.write_delay_min = 1;
    memory.write_delay_max = 1;

    // DR-18: clean-up with a newer line in the way
    begin
      slot_table_t busy_table;
      for (int slot = 0; slot < FRAME; slot++)
        busy_table[slot] = slot == 0 ? 2'd0 : 2'(slot % 3 == 1 ? 3 : slot % 3 == 2 ? 1 : 2);
      commit_table(busy_table, "(core 0 at slot 0 only)");
      memory.read_latency = 6;
      for (int index = 0; index < 16; index++) begin
        line_t failed = line_at(300 + index, 60 + index);
        line_t newer  = line_at(400 + index, 60 + index);
        for (int load = 0; load < 12; load++) begin
          cores[1].store(line_at(2000 + load + 16 * index, 100 + load % 8));
          cores[2].store(line_at(3000 + load + 16 * index, 110 + load % 8));
        end
        cycles(10);
        memory.read_poison[failed] = 2'(1 + index % 3);
        cores[0].load(failed, 2);
        cores[0].store(newer, 2);
        wait_idle();
        cores[1].load(newer);
        cores[3].load(failed);
        wait_idle();
      end
      commit_table(reset_table(), "(back to the reset table)");
    end

    // DR-5: clean-up while every slot is granted. Cores 0 to 2 send Upgrades
    // back to back, so no slot is left empty, and core 3 reads a failing
    // line twice. The clean-up must take a slot of core 3, so the second read
    // is granted within a few frames of the failed delivery.
    begin
      line_t  failed = line_at(7900, 120);
      request first;
      request second;
      memory.read_latency = 10;
      for (int index = 0; index < 96; index++)
        for (int core = 0; core < 3; core++) begin
          cores[core].load(line_at(7000 + core, index));
          cores[3].load(line_at(7000 + core, index));
        end
      wait_idle();
      memory.read_poison[failed] = 2'b11;
      for (int index = 0; index < 96; index++)
        for (int core = 0; core < 3; core++)
          cores[core].store(line_at(7000 + core, index));
      cycles(40);
      cores[3].load(failed);
      cores[3].load(failed);
      wait_idle();
      second = reference.last_grant.exists(failed) ? reference.last_grant[failed] : null;
      first  = second != null ? second.previous : null;
      if (first == null || !first.error)
        fail($sformatf("core 3 does not read %09h twice with a failed first read", failed));
      else
        $display("clean-up: read of %09h granted %0d cycles after its failed delivery", failed,
                 second.granted - first.ended);
      if (first != null && first.error && second.granted > first.ended + 4 * FRAME)
        fail($sformatf("read of %09h after its failed fill is granted %0d cycles after the failed delivery",
                       failed, second.granted - first.ended));
    end

    final_check();
  endtask

  // --------------------------------------------------------------------------
  // cleanup_cores: clean-ups of two cores while every slot is granted
  // --------------------------------------------------------------------------

  // A clean-up is offered three cycles after beat 1 of its line is taken, or
  // two cycles after the core's previous clean-up, and takes an own slot
  // within the frame that follows
  localparam int CLEANUP_OFFER = 3;
  localparam int CLEANUP_NEXT  = 2;

  // A read held on a cleaned-up line is granted within a few cycles, since
  // core 2 owns every other slot
  localparam int HELD_GRANT = 8;

  bit    upgrading [CORES];
  line_t upgrade_lines [CORES][$];

  // At most one Upgrade a cycle from each of cores 2 and 3
  task automatic feed_upgrades();
    while (upgrading[2] || upgrading[3]) begin
      for (int core = 2; core < CORES; core++)
        if (upgrading[core] && upgrade_lines[core].size() > 0 && cores[core].operations.size() == 0 &&
            cores[core].to_send.size() < 2)
          cores[core].store(upgrade_lines[core].pop_front());
      cycles(1);
    end
  endtask

  task automatic wait_granted(request item, int limit = 400);
    longint start = cycle;
    while (item.granted < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s not granted after %0d cycles", item.describe(), limit));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic test_cleanup_cores();
    slot_table_t table_value;
    line_t       failed [9];
    request      reads [9];
    request      delivered [2][$];
    request      core1_line_read;
    request      core0_line_read;
    int          cleaned_before;
    longint      quiet_slots [$];
    longint      cleanups [2][$];
    longint      answer_at;
    longint      seen_to;
    int          slot_zero = -1;

    // Cores 2 and 3 upgrade lines that cores 0 and 1 also hold
    memory.read_latency = 10;
    for (int index = 0; index < 256; index++)
      for (int core = 2; core < CORES; core++) begin
        line_t line = line_at(8200 + 2 * (index / SETS) + core, index % SETS);
        upgrade_lines[core].push_back(line);
        cores[core].load(line);
        cores[core - 2].load(line);
      end
    wait_idle();
    for (int slot = 0; slot < FRAME; slot++)
      table_value[slot] = slot < 2 ? 2'(slot) : 2'(2 + slot % 2);
    commit_table(table_value, "(slot 0 core 0, slot 1 core 1)");

    // Eight reads of core 0 and one of core 1 that fail on both beats, core
    // 1's granted after core 0's first four
    memory.read_latency = 160;
    for (int index = 0; index < 9; index++) begin
      int core = index == 4 ? 1 : 0;
      failed[index] = line_at(8300 + index, 20 + index);
      memory.read_poison[failed[index]] = 2'b11;
      memory.read_held[failed[index]]   = 1;
      cores[core].load(failed[index]);
      request_of(core, failed[index], OP_READ_SHARED, reads[index]);
      if (index >= 3 && index <= 4)
        wait_granted(reads[index]);
    end
    wait_granted(reads[8]);

    upgrading[2] = 1;
    upgrading[3] = 1;
    fork
      feed_upgrades();
    join_none

    // Memory answers one line every eight cycles, newest first, so core 0's
    // lines arrive in the reverse of their entry order and core 1's in the
    // middle. Core 2 then reads core 1's line and core 0's third line, and
    // both reads are held.
    cycles(160);
    answer_at = cycle;
    upgrading[2] = 0;
    cores[2].load(failed[4]);
    cores[2].load(failed[6]);
    request_of(2, failed[4], OP_READ_SHARED, core1_line_read);
    request_of(2, failed[6], OP_READ_SHARED, core0_line_read);

    // Slots with no result message hold the clean-ups
    seen_to = answer_at;
    while (core1_line_read.granted < 0 || core0_line_read.granted < 0 || quiet_slots.size() < 9 ||
           seen_to < quiet_slots[$] + FRAME) begin
      if (cycle - answer_at > 600) begin
        fail("cleanup_cores: clean-ups or held reads missing 600 cycles after the first answer");
        break;
      end
      for (int index = 0; index < 9; index++)
        if (cycle >= answer_at + 8 * (8 - index))
          memory.read_held.delete(failed[index]);
      cycles(1);
      for (; seen_to < cycle - 4; seen_to++)
        if (reference.broadcast_at.exists(seen_to) && !reference.broadcast_at[seen_to])
          quiet_slots.push_back(seen_to);
    end
    upgrading[3] = 0;

    // All other slots are granted, so the quiet slots are slots 0 and 1
    for (int phase = 0; phase < FRAME; phase++) begin
      bit fits = 1;
      bit seen [2] = '{0, 0};
      foreach (quiet_slots[index]) begin
        int position = int'((quiet_slots[index] - phase) % FRAME);
        if (position > 1)
          fits = 0;
        else
          seen[position] = 1;
      end
      if (fits && seen[0] && seen[1])
        slot_zero = phase;
    end
    if (slot_zero < 0) begin
      fail($sformatf("cleanup_cores: slots with no result message (%p) are not slots 0 and 1 of one frame",
                     quiet_slots));
      return;
    end
    foreach (quiet_slots[index])
      cleanups[int'((quiet_slots[index] - slot_zero) % FRAME)].push_back(quiet_slots[index]);

    // Each clean-up of a core within a frame of its offer, in delivery order
    foreach (reads[index]) begin
      int place = 0;
      int core  = reads[index].core;
      if (reads[index].ended < 0 || !reads[index].error)
        fail($sformatf("cleanup_cores: %s has no failed delivery", reads[index].describe()));
      while (place < delivered[core].size() && delivered[core][place].ended < reads[index].ended)
        place++;
      delivered[core].insert(place, reads[index]);
    end
    for (int core = 0; core < 2; core++) begin
      longint previous = -1;
      int     latest   = 0;
      if (cleanups[core].size() != delivered[core].size())
        fail($sformatf("cleanup_cores: core %0d has %0d failed deliveries and %0d clean-up slots", core,
                       delivered[core].size(), cleanups[core].size()));
      foreach (delivered[core][index]) begin
        longint ready = delivered[core][index].ended + CLEANUP_OFFER;
        if (index >= cleanups[core].size())
          break;
        if (previous >= 0 && previous + CLEANUP_NEXT > ready)
          ready = previous + CLEANUP_NEXT;
        if (cleanups[core][index] <= delivered[core][index].ended || cleanups[core][index] >= ready + FRAME)
          fail($sformatf("cleanup_cores: clean-up %0d of core %0d in cycle %0d, offered in cycle %0d", index, core,
                         cleanups[core][index], ready));
        if (cleanups[core][index] - ready > latest)
          latest = int'(cleanups[core][index] - ready);
        previous = cleanups[core][index];
      end
      $display("cleanup_cores: core %0d, %0d clean-ups, at most %0d cycles after the offer", core,
               cleanups[core].size(), latest);
    end

    // Core 1's clean-up and the read held on its line
    if (cleanups[1].size() > 0) begin
      $display("cleanup_cores: core 1's clean-up %0d cycles and core 2's read %0d cycles after the delivery",
               cleanups[1][0] - reads[4].ended, core1_line_read.granted - reads[4].ended);
      if (core1_line_read.accepted >= reads[4].ended)
        fail($sformatf("bench: %s accepted after the failed delivery", core1_line_read.describe()));
      if (core1_line_read.granted > cleanups[1][0] + HELD_GRANT)
        fail($sformatf("cleanup_cores: %s granted %0d cycles after core 1's clean-up", core1_line_read.describe(),
                       core1_line_read.granted - cleanups[1][0]));
    end

    // Core 0's third line is cleaned up third
    cleaned_before = 0;
    foreach (cleanups[0][index])
      if (cleanups[0][index] < core0_line_read.granted)
        cleaned_before = index + 1;
    $display("cleanup_cores: core 2's read of core 0's third line granted after %0d of core 0's clean-ups",
             cleaned_before);
    if (delivered[0].size() < 3 || delivered[0][2] != reads[6])
      fail("bench: core 0's third line is not delivered third");
    else if (cleaned_before != 3 || core0_line_read.granted > cleanups[0][2] + HELD_GRANT)
      fail($sformatf("cleanup_cores: %s granted in cycle %0d, after %0d of core 0's clean-ups",
                     core0_line_read.describe(), core0_line_read.granted, cleaned_before));

    memory.read_latency = 10;
    wait_idle();
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // backpressure: random ready everywhere, cores that owe each other lines
  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    memory.read_latency     = 15;
    memory.latency_spread   = 20;
    memory.interleave       = 1;
    memory.read_order       = ORDER_RANDOM;
    memory.ar_ready_percent = 55;
    memory.aw_ready_percent = 55;
    memory.w_ready_percent  = 55;
    memory.r_gap_percent    = 30;
    memory.b_gap_percent    = 30;
    memory.write_delay_min  = 1;
    memory.write_delay_max  = 30;
    memory.write_order      = ORDER_RANDOM;
    set_core_pace(50, 30, 30);
    random_traffic(250, 6, 8, 30, 50);
    poison_some(6);
    wait_idle();

    // DR-19: rdata_ready after own wdata
    for (int core = 0; core < CORES; core++)
      cores[core].ready_after_wdata = 1;
    for (int index = 0; index < 24; index++) begin
      line_t first  = line_at(500 + index, 20 + index);
      line_t second = line_at(600 + index, 20 + index);
      cores[0].store(first);
      cores[1].store(second);
      wait_idle();
      if (index % 2 == 0) begin
        cores[0].load(second);
        cores[1].load(first);
      end
      else begin
        cores[0].store(second);
        cores[1].store(first);
      end
      wait_idle();
    end
    random_traffic(150, 4, 6, 20, 60);
    wait_idle();
    for (int core = 0; core < CORES; core++)
      cores[core].ready_after_wdata = 0;

    // DR-17: Evict alone on an idle block
    set_core_pace(100, 0, 0);
    for (int index = 0; index < 8; index++) begin
      line_t line = line_at(800 + index, 90 + index);
      cores[index % 4].store(line);
      wait_idle();
      cycles(80);
      cores[index % 4].flush();
      wait_idle();
      if (memory.content(line) != reference.value(line))
        fail($sformatf("Evict of %09h on an idle block did not reach memory", line));
      cycles(80);
    end
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // wstream: queued writebacks, and streaming reads with dirty victims
  // --------------------------------------------------------------------------

  localparam int STREAM_LINES = 24;

  function automatic line_t stream_line(int core, int index);
    return line_at(6000 + 32 * core + index, 5 * index + core);
  endfunction

  // Every core makes its lines Modified, then evicts them back to back. The
  // rate is taken from the first W beat to the last.
  task automatic write_stream(int ready_percent, int answer_delay, bit check_rate);
    longint beats;
    longint span;
    memory.w_ready_percent = 100;
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < STREAM_LINES; index++)
        cores[core].store(stream_line(core, index));
    wait_idle();

    memory.w_ready_percent = ready_percent;
    memory.write_delay_min = answer_delay;
    memory.write_delay_max = answer_delay;
    memory.beats           = 0;
    memory.first_beat      = -1;
    memory.last_beat       = -1;
    memory.measuring       = 1;
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < STREAM_LINES; index++)
        cores[core].evict(stream_line(core, index));
    wait_idle();
    memory.measuring = 0;

    beats = memory.beats;
    span  = memory.last_beat - memory.first_beat + 1;
    $display("wstream: wready %0d%%, B delay %0d: %0d W beats in %0d cycles (%0.2f a cycle)", ready_percent,
             answer_delay, beats, span, real'(beats) / real'(span));
    if (beats != 2 * CORES * STREAM_LINES)
      fail($sformatf("%0d Evicts of Modified lines give %0d W beats", CORES * STREAM_LINES, beats));
    if (check_rate && beats * 10 < span * 9)
      fail($sformatf("queued writebacks with wready at %0d%% move %0d W beats in %0d cycles, below 0.9 a cycle",
                     ready_percent, beats, span));
  endtask

  // Four cores stream ReadShared misses into sets full of Modified lines,
  // each into a way of its own, so that every fill evicts a Modified victim
  // first. Memory answers reads and writes after 40 cycles. The window
  // starts once the stream has settled and ends while every core still has
  // loads to issue.
  task automatic victim_stream();
    localparam int STREAM_SETS = 64;
    localparam int WINDOW      = 1200;
    longint read_beats;
    longint write_beats;
    longint read_mbps;
    longint write_mbps;
    memory.read_latency    = 40;
    memory.write_delay_min = 40;
    memory.write_delay_max = 40;
    memory.w_ready_percent = 100;
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < STREAM_SETS * WAYS; index++)
        cores[core].store(line_at(7000 + 16 * core + index / STREAM_SETS, index % STREAM_SETS));
    wait_idle();

    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < STREAM_SETS * WAYS; index++)
        cores[core].load(line_at(7100 + 16 * core + index / STREAM_SETS, index % STREAM_SETS), index / STREAM_SETS);
    read_beats = memory.read_beats;
    while (memory.read_beats == read_beats)
      cycles(1);
    cycles(300);
    read_beats  = memory.read_beats;
    write_beats = memory.write_beats;
    cycles(WINDOW);
    read_beats  = memory.read_beats - read_beats;
    write_beats = memory.write_beats - write_beats;
    for (int core = 0; core < CORES; core++)
      if (cores[core].operations.size() == 0)
        fail($sformatf("core %0d ran out of loads inside the victim window", core));

    // 32 bytes a beat
    read_mbps  = longint'(real'(read_beats) * 32.0 * 1000.0 / (real'(WINDOW) * period_ns));
    write_mbps = longint'(real'(write_beats) * 32.0 * 1000.0 / (real'(WINDOW) * period_ns));
    $display("wstream: victim reads %0d and writes %0d AXI4 beats in %0d cycles", read_beats, write_beats, WINDOW);
    $display("wstream victim read_mbps %0d write_mbps %0d", read_mbps, write_mbps);
    if (read_beats < WINDOW * 95 / 100 || write_beats < WINDOW * 95 / 100)
      fail($sformatf("streaming reads with dirty victims move %0d read and %0d write beats in %0d cycles, below 0.95 a cycle each",
                     read_beats, write_beats, WINDOW));
    wait_cores_drained();
    wait_idle();
  endtask

  task automatic test_wstream();
    // Memory and cores at full pace, whatever an earlier test left
    memory.read_latency     = 40;
    memory.latency_spread   = 0;
    memory.interleave       = 0;
    memory.read_order       = ORDER_OLDEST;
    memory.r_gap_percent    = 0;
    memory.ar_ready_percent = 100;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent  = 100;
    memory.write_order      = ORDER_OLDEST;
    memory.b_gap_percent    = 0;
    set_core_pace(100, 0, 0);
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 24;

    // wready at 1, B soon and late
    write_stream(100, 1, 1);
    write_stream(100, 40, 1);

    // random wready stalls, under the memory model's W checks
    write_stream(55, 1, 0);

    victim_stream();
    final_check();
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 12;
  endtask

  // --------------------------------------------------------------------------
  // deliver_stream: lines back to back on one core's read-data channel
  // --------------------------------------------------------------------------

  // rdata handshakes of the watched core
  int     watched_core = -1;
  longint watched_beats;
  longint watched_first;
  longint watched_final;
  longint watched_starts [$];

  always @(posedge bus_clock)
    if (watched_core >= 0 && rdata_valid[watched_core] && rdata_ready[watched_core]) begin
      if (watched_first < 0)
        watched_first = cycle;
      watched_final = cycle;
      watched_beats++;
      if (!rdata_last[watched_core])
        watched_starts.push_back(cycle);
    end

  function automatic void watch(int core);
    watched_core  = core;
    watched_beats = 0;
    watched_first = -1;
    watched_final = -1;
    watched_starts.delete();
  endfunction

  function automatic line_t deliver_line(int core, int index);
    return line_at(8000 + 64 * core + index / 22, 106 + index % 22);
  endfunction

  // Results in for every request of the core and every supplied line sent,
  // then time for the last line to land
  task automatic wait_landed(int core, int limit = 2000);
    longint start = cycle;
    forever begin
      bit waiting = cores[core].operations.size() > 0 || cores[core].to_send.size() > 0 ||
                    cores[core].issued.size() > 0;
      for (int other = 0; other < CORES; other++)
        if (other != core && !cores[other].idle())
          waiting = 1;
      if (!waiting)
        break;
      if (cycle - start > limit) begin
        fail($sformatf("core %0d still waits for its results after %0d cycles", core, limit));
        return;
      end
      cycles(1);
    end
    cycles(16);
  endtask

  // One core reads a stream of memory lines. The rate is taken over whole
  // rounds of its fill entries, from the start of line 16 to that of line 80.
  task automatic deliver_memory_stream(int core, int first, int ready_percent, output longint mbps);
    localparam int LINES = 96;
    localparam int EDGE  = 2 * FILL_ENTRIES;
    longint span;
    mbps = 0;
    cores[core].rdata_ready_percent = ready_percent;
    watch(core);
    for (int index = 0; index < LINES; index++)
      cores[core].load(deliver_line(core, first + index));
    wait_idle();
    watched_core = -1;
    cores[core].rdata_ready_percent = 100;
    if (watched_starts.size() != LINES) begin
      fail($sformatf("core %0d takes %0d lines on rdata for %0d ReadShared misses", core, watched_starts.size(),
                     LINES));
      return;
    end
    span = watched_starts[LINES - EDGE] - watched_starts[EDGE];
    mbps = longint'(real'(LINES - 2 * EDGE) * 64.0 * 1000.0 / (real'(span) * period_ns));
  endtask

  // A memory stream of one core is bound by its eight fill entries. An entry
  // is held from its slot until it can be granted again: 4 cycles to the AR
  // handshake, the memory latency, 1 for R beat 1, 3 to beat 0 on rdata, 1
  // to beat 1 and 2 more, 11 cycles beside the latency. At a latency of 12
  // eight lines in 23 cycles are 0.70 beats a cycle, 17,809 MB/s at 1.25 ns,
  // which rdata carries only with lines back to back. At 40 they are 8,031
  // MB/s.
  task automatic check_memory_stream(int core, int first, int latency, output longint mbps,
                                     output longint limit);
    memory.read_latency = latency;
    limit = longint'(real'(FILL_ENTRIES) * 64.0 * 1000.0 / (real'(latency + 11) * period_ns));
    deliver_memory_stream(core, first, 100, mbps);
    if (mbps * 100 < limit * 95)
      fail($sformatf("core %0d streams ReadShared misses at %0d MB/s with memory latency %0d, below 95%% of the %0d MB/s that its fill entries allow",
                     core, mbps, latency, limit));
  endtask

  task automatic test_deliver_stream();
    localparam int TAKER = 0;
    longint fill_beats;
    longint fill_span;
    longint short_mbps;
    longint short_limit;
    longint long_mbps;
    longint long_limit;
    longint stalled_mbps;

    // Memory and cores at full pace, whatever an earlier test left
    memory.read_latency     = 40;
    memory.latency_spread   = 0;
    memory.interleave       = 0;
    memory.read_order       = ORDER_OLDEST;
    memory.r_gap_percent    = 0;
    memory.ar_ready_percent = 100;
    memory.aw_ready_percent = 100;
    memory.w_ready_percent  = 100;
    memory.write_delay_min  = 1;
    memory.write_delay_max  = 1;
    memory.write_order      = ORDER_OLDEST;
    memory.b_gap_percent    = 0;
    set_core_pace(100, 0, 0);
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 24;

    // Eight lines from Modified copies land in the taker's fill entries
    // while it holds rdata_ready at 0, and are then taken with rdata_ready
    // at 1
    for (int index = 0; index < FILL_ENTRIES; index++)
      cores[1 + index % 3].store(line_at(7900 + index, 106 + index));
    wait_idle();
    cores[TAKER].rdata_ready_percent = 0;
    for (int index = 0; index < FILL_ENTRIES; index++)
      cores[TAKER].load(line_at(7900 + index, 106 + index));
    wait_landed(TAKER);
    watch(TAKER);
    cores[TAKER].rdata_ready_percent = 100;
    wait_idle();
    watched_core = -1;
    fill_beats = watched_beats;
    fill_span  = watched_final - watched_first + 1;
    if (fill_beats != 2 * FILL_ENTRIES)
      fail($sformatf("core %0d takes %0d rdata beats for %0d supplied lines", TAKER, fill_beats, FILL_ENTRIES));
    else if (fill_beats * 10 < fill_span * 9)
      fail($sformatf("core %0d takes %0d beats of lines waiting in its fill entries in %0d cycles, below 0.9 a cycle",
                     TAKER, fill_beats, fill_span));

    // memory streams against the fill-entry limit
    check_memory_stream(TAKER, 0, 12, short_mbps, short_limit);
    check_memory_stream(TAKER, 96, 40, long_mbps, long_limit);

    // random rdata_ready, one core alone and then four with R beats of
    // different IDs interleaved, so that lines also land first
    deliver_memory_stream(TAKER, 192, 50, stalled_mbps);
    memory.interleave     = 1;
    memory.read_order     = ORDER_RANDOM;
    memory.latency_spread = 20;
    set_core_pace(50, 0, 0);
    for (int core = 0; core < CORES; core++)
      for (int index = 0; index < 48; index++)
        cores[core].load(deliver_line(core, 300 + index));
    wait_idle();

    $display("deliver_stream: fill entries %0d beats in %0d cycles (%0.2f a cycle), memory %0d of %0d MB/s at latency 12, %0d of %0d MB/s at 40, %0d MB/s with rdata_ready at 50%%",
             fill_beats, fill_span, real'(fill_beats) / real'(fill_span), short_mbps, short_limit, long_mbps,
             long_limit, stalled_mbps);
    final_check();

    memory.interleave     = 0;
    memory.read_order     = ORDER_OLDEST;
    memory.latency_spread = 0;
    set_core_pace(100, 0, 0);
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 12;
  endtask

  // --------------------------------------------------------------------------
  // regs: slot tables, commits, counters and snapshots
  // --------------------------------------------------------------------------

  task automatic test_regs();
    bit [31:0]   value;
    slot_table_t sparse;
    slot_table_t no_core_three;
    slot_table_t late_core_two;
    slot_table_t back;
    int          serial [4];
    bit          error;

    // reset values
    reg_expect(REG_SHADOW, RESET_TABLE, '1, "(reset value)");
    reg_expect(REG_ACTIVE, RESET_TABLE, '1, "(reset table)");
    reg_expect(REG_STATUS, 32'h1 << BCLK_READY, '1, "(after reset)");
    for (int index = 0; index < 8; index++)
      reg_expect(REG_COUNTER0 + 6'(4 * index), 32'h0, '1, "(no snapshot yet)");
    reg_expect(REG_WERR_LO, 32'h0);
    reg_expect(REG_WERR_HI, 32'h0);

    // transfers that get ERROR
    serial[0] = ahb.post(REG_STATUS, 0, 0, 3'd1);
    serial[1] = ahb.post(REG_SHADOW, 1, 32'h1234_5678, 3'd0);
    serial[2] = ahb.post(6'h18, 0, 0);
    serial[3] = ahb.post(6'h1C, 1, 32'h0);
    for (int index = 0; index < 4; index++) begin
      ahb.collect(serial[index], value, error);
      if (!error)
        fail($sformatf("AHB transfer %0d of the bad-transfer group gets OKAY", index));
    end
    reg_write(REG_ACTIVE, 32'h0, ERROR, "(read-only)");
    reg_write(REG_COUNTER0, 32'h0, ERROR, "(read-only)");
    reg_write(REG_WERR_LO, 32'h0, ERROR, "(read-only)");
    reg_write(6'h06, 32'h0, ERROR, "(not a word address)");
    reg_read(6'h3E, value, ERROR, "(not a word address)");
    reg_expect(REG_SHADOW, RESET_TABLE, '1, "(after refused writes)");
    reg_expect(REG_ACTIVE, RESET_TABLE, '1, "(after refused writes)");

    // ones written to STATUS
    reg_write(REG_STATUS, 32'hFFFF_FFFB);
    reg_expect(REG_STATUS, 32'h1 << BCLK_READY, '1, "(after writing ones)");

    // light traffic and exact counters
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 4;
    random_traffic(40, 6, 6, 40, 50);
    wait_idle();
    check_counters(1);

    // design on sclk in scan mode, with traffic and register reads
    enter_scan_clock();
    random_traffic(40, 6, 6, 40, 50);
    wait_idle();
    check_counters(1);
    reg_expect(REG_ACTIVE, RESET_TABLE, '1, "(on sclk)");
    leave_scan_clock();

    // DR-17: snapshot of an idle block
    cycles(400);
    check_counters(1);
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 12;

    // counter read with a snapshot pending
    serial[0] = ahb.post(REG_CTRL, 1, 32'h2);
    serial[1] = ahb.post(REG_COUNTER0, 0, 0);
    ahb.collect(serial[0], value, error);
    if (error)
      fail("CTRL.SNAPSHOT write gets ERROR");
    ahb.collect(serial[1], value, error);
    if (!error)
      fail("counter read while SNAPSHOT_PENDING is 1 gets OKAY");
    poll_status(SNAPSHOT_PENDING, 0);

    // core 2 at slot 0 only
    for (int slot = 0; slot < FRAME; slot++)
      sparse[slot] = slot == 0 ? 2'd2 : 2'(slot % 3 == 1 ? 0 : slot % 3 == 2 ? 1 : 3);
    commit_table(sparse, "(core 2 at slot 0 only)");
    random_traffic(200, 8, 8, 50, 50);
    wait_idle();

    // DR-20: core 2 at slot 15 only
    for (int slot = 0; slot < FRAME; slot++)
      late_core_two[slot] = slot == 15 ? 2'd2 : 2'(slot % 3 == 0 ? 0 : slot % 3 == 1 ? 1 : 3);
    commit_table(late_core_two, "(core 2 at slot 15 only, refused)");

    // DR-8: core 3 without a slot
    for (int slot = 0; slot < FRAME; slot++)
      no_core_three[slot] = 2'(slot % 3);
    commit_table(no_core_three, "(core 3 without a slot, refused)");

    // DR-14: shadow write with a commit pending
    for (int slot = 0; slot < FRAME; slot++)
      back[slot] = 2'((slot + 2) % 4);
    reg_write(REG_SHADOW, pack_table(back));
    arbiter.commit_started(back);
    serial[0] = ahb.post(REG_CTRL, 1, 32'h1);
    serial[1] = ahb.post(REG_SHADOW, 1, pack_table(no_core_three));
    serial[2] = ahb.post(REG_CTRL, 1, 32'h1);
    ahb.collect(serial[0], value, error);
    if (error)
      fail("CTRL.COMMIT write gets ERROR");
    ahb.collect(serial[1], value, error);
    if (!error)
      fail("SLOT_SHADOW write while COMMIT_PENDING is 1 gets OKAY");
    ahb.collect(serial[2], value, error);
    if (error)
      fail("CTRL.COMMIT write while COMMIT_PENDING is 1 gets ERROR instead of being ignored");
    poll_status(COMMIT_PENDING, 0);
    reg_expect(REG_SHADOW, pack_table(back), '1, "(kept during the pending commit)");
    reg_expect(REG_STATUS, 32'h0, 32'h1 << COMMIT_REFUSED, "(commit from core 2 slot 0 table)");
    arbiter.commit_answered(commit_allowed(active_table, back));
    if (commit_allowed(active_table, back))
      active_table = back;
    reg_expect(REG_ACTIVE, pack_table(active_table), '1, "(after the pending-commit test)");
    random_traffic(120, 8, 8, 50, 50);
    wait_idle();

    commit_table(reset_table(), "(reset table again)");
    random_traffic(120, 8, 8, 50, 50);
    wait_idle();
    check_counters();
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_b: bclk reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset_b();
    bit [31:0]   value;
    slot_table_t next_table;
    int          serial [3];
    bit          error;
    memory.read_latency    = 30;
    memory.write_delay_min = 20;
    memory.write_delay_max = 60;

    for (int round = 0; round < 3; round++) begin
      random_traffic(200, 6, 8, 50, 50);
      cycles(300 + 97 * round);

      // commit or snapshot pending
      for (int slot = 0; slot < FRAME; slot++)
        next_table[slot] = 2'((slot + round + 1) % 4);
      reg_write(REG_SHADOW, pack_table(next_table));
      if (round != 1)
        arbiter.commit_started(next_table);
      reg_write(REG_CTRL, round == 1 ? 32'h2 : 32'h1);
      assert_bclk_reset();
      hclk_cycles(4);
      reg_expect(REG_STATUS, 32'h0, (32'h1 << BCLK_READY) | 32'h3, "(bclk in reset)");
      // DR-14: counter read in bclk reset
      reg_read(REG_COUNTER0, value, ERROR, "(bclk in reset)");
      reg_read(REG_ACTIVE, value, ERROR, "(bclk in reset)");
      reg_write(REG_CTRL, 32'h1, ERROR, "(bclk in reset)");
      reg_expect(REG_SHADOW, pack_table(next_table), '1, "(kept through the bclk reset)");
      cycles(12);

      // request and access in the first cycle after
      release_bclk_reset();
      cores[round % 4].load(line_at(700 + round, 3));
      @(negedge fabric_clock);
      serial[0] = ahb.post(REG_COUNTER0, 0, 0);
      serial[1] = ahb.post(REG_STATUS, 0, 0);
      ahb.collect(serial[0], value, error);
      if (!error)
        fail("counter read in the initialization sweep gets OKAY");
      ahb.collect(serial[1], value, error);
      if (error || value[BCLK_READY])
        fail($sformatf("STATUS in the initialization sweep reads %08h (error %0d)", value, error));
      wait_bclk_ready();
      poll_status(BCLK_READY, 1);
      reg_expect(REG_ACTIVE, RESET_TABLE, '1, "(reset table after the bclk reset)");
      reg_expect(REG_STATUS, 32'h1 << BCLK_READY, '1, "(pending work dropped by the bclk reset)");
      random_traffic(100, 6, 8, 50, 50);
      wait_idle();
      check_counters();
    end
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // reset_h: hclk reset alone in mid-traffic
  // --------------------------------------------------------------------------

  task automatic test_reset_h();
    bit [31:0]   value;
    slot_table_t next_table;
    int          serial;
    bit          error;
    memory.read_latency = 20;

    for (int round = 0; round < 3; round++) begin
      random_traffic(300, 8, 8, 40, 50);
      cycles(200);

      for (int slot = 0; slot < FRAME; slot++)
        next_table[slot] = 2'((slot + 3 * round + 1) % 4);
      reg_write(REG_SHADOW, pack_table(next_table));
      if (round != 1)
        arbiter.commit_started(next_table);
      reg_write(REG_CTRL, round == 1 ? 32'h2 : 32'h1);

      // handshake cut
      @(negedge fabric_clock);
      hresetn = 0;
      hclk_cycles(5 + round);
      hresetn = 1;
      serial = ahb.post(REG_SHADOW, 0, 0);
      ahb.collect(serial, value, error);
      if (error || value != RESET_TABLE)
        fail($sformatf("SLOT_SHADOW read right after the hclk reset gives %08h (error %0d)", value, error));
      poll_status(BCLK_READY, 1);
      poll_status(COMMIT_PENDING, 0);
      reg_expect(REG_STATUS, 32'h1 << BCLK_READY, '1, "(cleared by the hclk reset)");
      for (int index = 0; index < 8; index++)
        reg_expect(REG_COUNTER0 + 6'(4 * index), 32'h0, '1, "(snapshot cleared by the hclk reset)");

      // cut commit applied or not
      reg_read(REG_ACTIVE, value);
      if (round != 1) begin
        if (value == pack_table(next_table) && commit_allowed(active_table, next_table)) begin
          arbiter.commit_answered(1);
          active_table = next_table;
        end
        else if (value == pack_table(active_table))
          arbiter.commit_answered(0);
        else
          fail($sformatf("SLOT_ACTIVE reads %08h after a cut commit, neither %08h nor %08h", value,
                         pack_table(active_table), pack_table(next_table)));
      end
      else if (value != pack_table(active_table))
        fail($sformatf("SLOT_ACTIVE reads %08h after a cut snapshot, expected %08h", value,
                       pack_table(active_table)));
      wait_cores_drained();
    end

    // Commit cut at each point of its handshake. The table in use may then
    // differ from SLOT_ACTIVE, so the cores are idle across each commit, and
    // the next commit settles it with a table that every candidate allows.
    // Rotations of the reset table give every core a slot among the first
    // four and among the last four.
    for (int delay = 0; delay < 12; delay++) begin
      bit          allowed;
      slot_table_t settled;
      wait_idle();
      for (int slot = 0; slot < FRAME; slot++)
        next_table[slot] = delay % 3 == 2 ? 2'(slot % 3) : 2'((slot + delay % 4 + 1) % 4);
      allowed = commit_allowed(active_table, next_table);
      reg_write(REG_SHADOW, pack_table(next_table));
      arbiter.commit_started(next_table);
      if (!allowed)
        arbiter.commit_answered(0);
      reg_write(REG_CTRL, 32'h1);
      hclk_cycles(delay);
      hresetn = 0;
      hclk_cycles(3);
      hresetn = 1;
      poll_status(BCLK_READY, 1);
      poll_status(COMMIT_PENDING, 0);
      reg_expect(REG_SHADOW, RESET_TABLE, '1, "(after a cut commit)");
      reg_expect(REG_STATUS, 32'h1 << BCLK_READY, '1, "(after a cut commit)");
      reg_read(REG_ACTIVE, value);
      if (allowed && value == pack_table(next_table)) begin
        arbiter.commit_answered(1);
        active_table = next_table;
      end
      else if (value != pack_table(active_table))
        fail($sformatf("SLOT_ACTIVE reads %08h after a commit cut %0d hclk cycles after its write, expected %08h%s",
                       value, delay, pack_table(active_table),
                       allowed ? $sformatf(" or %08h", pack_table(next_table)) : ""));
      random_traffic(40, 8, 8, 40, 50);
      wait_idle();
      for (int slot = 0; slot < FRAME; slot++)
        settled[slot] = 2'((slot + delay + 3) % 4);
      commit_table(settled, "(after a cut commit)");
    end
    wait_idle();
    check_counters();
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // commit_reset: bclk reset across an allowed commit
  // --------------------------------------------------------------------------

  // The reset falls 1 to 32 bclk cycles after the CTRL write, which sweeps it
  // over the whole handshake. A bclk reset drops the commit or clears the
  // table it applied, so SLOT_ACTIVE must read the reset table every time.
  task automatic test_commit_reset();
    bit [31:0]   value;
    slot_table_t next_table;
    int          refused = 0;
    string       refused_delays = "";

    for (int slot = 0; slot < FRAME; slot++)
      next_table[slot] = 2'((slot + 1) % 4);

    for (int sweep = 0; sweep < 2; sweep++)
      for (int delay = 0; delay < 32; delay++) begin
        reg_write(REG_STATUS, 32'h1 << COMMIT_REFUSED);
        reg_write(REG_SHADOW, pack_table(next_table));
        arbiter.commit_started(next_table);
        reg_write(REG_CTRL, 32'h1);
        cycles(delay);
        assert_bclk_reset();
        cycles(1 + (delay + sweep) % 4);
        release_bclk_reset();
        wait_bclk_ready();
        poll_status(BCLK_READY, 1);

        reg_read(REG_STATUS, value);
        if (value[COMMIT_REFUSED]) begin
          refused++;
          refused_delays = $sformatf("%s %0d", refused_delays, delay + 1);
        end
        if (value[COMMIT_PENDING])
          fail($sformatf("COMMIT_PENDING still set after a bclk reset %0d cycles after the CTRL write", delay + 1));
        reg_expect(REG_ACTIVE, RESET_TABLE, '1, $sformatf("(bclk reset %0d cycles after the CTRL write)", delay + 1));
      end

    $display("commit_reset: COMMIT_REFUSED set after %0d of 64 bclk resets%s", refused,
             refused > 0 ? {" (reset at cycle", refused_delays, " after the CTRL write)"} : "");
    if (refused > 0)
      fail($sformatf("an allowed commit cut by a bclk reset sets COMMIT_REFUSED %0d times", refused));

    commit_table(next_table, "(after the reset sweep)");
  endtask

  // --------------------------------------------------------------------------
  // Entry reuse: a request that waits only for a line-buffer entry is granted
  // in the first slot that can take the entry once it is freed, as the
  // Davao-SCU interface, section 2.7, gives it (DR-6)
  // --------------------------------------------------------------------------

  // Request of a core for a line, once the core model has made it
  task automatic request_of(int core, line_t line, bit [1:0] op, output request item);
    longint start = cycle;
    item = null;
    while (item == null) begin
      if (cores[core].by_line.exists(line) && cores[core].by_line[line].op == op)
        item = cores[core].by_line[line];
      else if (cycle - start > 2000) begin
        fail($sformatf("bench: core %0d makes no %s of %09h", core, op_name(op), line));
        return;
      end
      else
        cycles(1);
    end
  endtask

  task automatic wait_result(request item, int limit = 2000);
    longint start = cycle;
    while (item.granted < 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s has no result %0d cycles after its entry was freed", item.describe(), limit));
        return;
      end
      cycles(1);
    end
  endtask

  // The waiting request must be able to issue otherwise in the expected slot:
  // accepted three cycles before it and, behind a request of its own core
  // granted meanwhile, two cycles after that grant
  function automatic void check_reuse(request item, request ahead, longint freed, longint expected, string what);
    if (item.accepted < 0 || item.accepted + 3 > expected || (ahead != null && ahead.granted + 2 > expected))
      fail($sformatf("bench: %s accepted in cycle %0d cannot issue in cycle %0d for %s freed in cycle %0d",
                     item.describe(), item.accepted, expected, what, freed));
    else if (item.granted != expected)
      fail($sformatf("%s waits only for %s freed in cycle %0d and is granted in cycle %0d, not in cycle %0d",
                     item.describe(), what, freed, item.granted, expected));
  endfunction

  // First slot that can take one of the fill entries of these requests
  function automatic longint first_fill_reuse(request holders [$], output longint freed);
    longint first = -1;
    freed = -1;
    foreach (holders[index]) begin
      longint reuse = reference.fill_reuse(holders[index]);
      if (reuse >= 0 && (first < 0 || reuse < first)) begin
        first = reuse;
        freed = holders[index].ended;
      end
    end
    return first;
  endfunction

  task automatic wait_holds(int core, line_t line, bit [1:0] least, int limit = 2000);
    longint start = cycle;
    forever begin
      int way = cores[core].find(line);
      if (way >= 0 && cores[core].state[set_of(line)][way] >= least && !cores[core].by_line.exists(line))
        return;
      if (cycle - start > limit) begin
        fail($sformatf("bench: core %0d does not hold %09h after %0d cycles", core, line, limit));
        return;
      end
      cycles(1);
    end
  endtask

  task automatic wait_written(line_t line, int limit = 2000);
    longint start = cycle;
    while (!memory.answer_due(line)) begin
      if (cycle - start > limit) begin
        fail($sformatf("bench: no complete write of %09h after %0d cycles", line, limit));
        return;
      end
      cycles(1);
    end
  endtask

  // Entry k of a core retires while the core's other entries of its kind
  // are taken, and the core's next request waits for it alone. Entries are
  // taken lowest first, so the core first takes the entries below k, and
  // after the retirement the ones above it. A writeback entry takes the
  // core's Evict of line X, a fill entry dirty X supplied for the core's
  // ReadShared. Another core's ReadShared of X then gets a third core's
  // dirty copy while X's write waits for its response, and the other
  // entries wait for write responses or read data that the memory holds.
  task automatic retire_case(int core, int k);
    bit     writeback = k < WB_ENTRIES;
    int     below     = writeback ? k : k - WB_ENTRIES;
    int     owner     = (core + 1) % CORES;
    int     reader    = (core + 2) % CORES;
    int     base      = 6000 + 16 * (ENTRIES_PER_CORE * core + k);
    line_t  line      = line_at(base, (9 * (ENTRIES_PER_CORE * core + k)) % SETS);
    line_t  others [$];
    request waiting;
    longint freed;

    for (int index = 0; index < 8; index++)
      others.push_back(line_at(base + 1 + index, (9 * (ENTRIES_PER_CORE * core + k) + 1 + index) % SETS));

    if (writeback) begin
      // X and the lines of the other writeback entries Modified in the core
      cores[core].store(line);
      foreach (others[index])
        cores[core].store(others[index]);
      wait_idle();
      memory.answer_held[line] = 1;
      foreach (others[index])
        memory.answer_held[others[index]] = 1;
      for (int index = 0; index < below; index++)
        cores[core].evict(others[index]);
      cores[core].evict(line);
      wait_cores_idle();
      wait_written(line);
      // the owner reads X from the entry and stores to it
      cores[owner].load(line);
      wait_holds(owner, line, ST_E);
      cores[owner].store(line);
    end
    else begin
      // the owner's dirty X lands in the core's fill entry, which writes X
      cores[owner].store(line);
      wait_idle();
      memory.answer_held[line] = 1;
      foreach (others[index])
        memory.read_held[others[index]] = 1;
      for (int index = 0; index < below; index++)
        cores[core].load(others[index]);
      cores[core].load(line);
      wait_holds(core, line, ST_S);
      wait_written(line);
      // the owner takes X back and stores to it
      cores[owner].store(line);
      wait_holds(owner, line, ST_M);
    end
    // the reader's ReadShared takes the owner's dirty copy, and the entry retires
    cores[reader].load(line);
    wait_holds(reader, line, ST_S);
    for (int index = below; index < 8; index++) begin
      if (writeback)
        cores[core].evict(others[index]);
      else
        cores[core].load(others[index]);
    end
    request_of(core, others[7], writeback ? OP_EVICT : OP_READ_SHARED, waiting);
    while (waiting.accepted < 0 || waiting.accepted + 8 > cycle)
      cycles(1);
    cycles(16);
    if (waiting.granted >= 0 || !memory.answer_due(line))
      fail($sformatf("bench: %s granted in cycle %0d, write of %09h %0s", waiting.describe(), waiting.granted,
                     line, memory.answer_due(line) ? "waiting for its response" : "not complete"));
    memory.answer_held.delete(line);
    wait_result(waiting);
    freed = memory.answered_at[line];
    check_reuse(waiting, null, freed, reference.answer_reuse(freed, 1),
                $sformatf("retiring entry %0d, whose write was answered,", ENTRIES_PER_CORE * core + k));
    memory.answer_held.delete();
    memory.read_held.delete();
    wait_idle();
  endtask

  task automatic entry_reuse();
    request waiting;
    request holders [$];
    request upgrade;
    line_t  lines [$];
    line_t  shared;
    longint first;
    longint freed;

    for (int core = 0; core < CORES; core++)
      cores[core].flush();
    wait_idle();
    memory.write_delay_min = 1;
    memory.write_delay_max = 1;

    // A fill entry: beat 1 of the first line taken on rdata
    memory.read_latency = 120;
    for (int index = 0; index <= FILL_ENTRIES; index++)
      cores[3].load(line_at(5000 + index, 20 + index));
    for (int index = 0; index <= FILL_ENTRIES; index++) begin
      request item;
      request_of(3, line_at(5000 + index, 20 + index), OP_READ_SHARED, item);
      holders.push_back(item);
    end
    waiting = holders.pop_back();
    wait_idle();
    first = first_fill_reuse(holders, freed);
    check_reuse(waiting, null, freed, first, "a fill entry whose line was taken");

    // A fill entry: an Upgrade answered UPGRADE_DONE, with every other fill
    // entry of the core waiting for memory
    memory.read_latency = 12;
    shared = line_at(5100, 40);
    cores[3].load(shared);
    wait_cores_idle();
    cores[2].load(shared);
    wait_idle();
    memory.read_latency = 120;
    holders.delete();
    for (int index = 0; index < FILL_ENTRIES - 1; index++)
      cores[3].load(line_at(5110 + index, 41 + index));
    cores[3].store(shared);
    cores[3].load(line_at(5120, 50));
    for (int index = 0; index < FILL_ENTRIES - 1; index++) begin
      request item;
      request_of(3, line_at(5110 + index, 41 + index), OP_READ_SHARED, item);
      holders.push_back(item);
    end
    request_of(3, shared, OP_UPGRADE, upgrade);
    request_of(3, line_at(5120, 50), OP_READ_SHARED, waiting);
    wait_idle();
    first = first_fill_reuse(holders, freed);
    if (upgrade.kind != UPGRADE_DONE || first < 0 || first <= reference.fill_reuse(upgrade))
      fail($sformatf("bench: %s answered %s, another fill entry free for slot %0d", upgrade.describe(),
                     kind_name(upgrade.kind), first));
    else
      check_reuse(waiting, upgrade, upgrade.granted, reference.fill_reuse(upgrade), "the fill entry of an Upgrade");

    // A writeback entry: its write answered, every other writeback entry of
    // the core waiting for its write response
    memory.read_latency = 12;
    lines.delete();
    for (int index = 0; index <= WB_ENTRIES; index++) begin
      lines.push_back(line_at(5200 + index, 60 + index));
      cores[1].store(lines[index]);
    end
    wait_idle();
    foreach (lines[index]) begin
      memory.answer_held[lines[index]] = 1;
      cores[1].evict(lines[index]);
    end
    request_of(1, lines[WB_ENTRIES], OP_EVICT, waiting);
    cycles(200);
    if (waiting.granted >= 0 || !memory.answer_due(lines[0]))
      fail($sformatf("bench: %s granted in cycle %0d, write of %09h %0s", waiting.describe(), waiting.granted,
                     lines[0], memory.answer_due(lines[0]) ? "waiting for its response" : "not complete"));
    memory.answer_held.delete(lines[0]);
    wait_result(waiting);
    freed = memory.answered_at[lines[0]];
    check_reuse(waiting, null, freed, reference.answer_reuse(freed, 0), "a writeback entry whose write was answered");
    memory.answer_held.delete();
    wait_idle();

    // Every entry of every core retiring
    memory.read_latency = 8;
    for (int core = 0; core < CORES; core++)
      for (int k = 0; k < ENTRIES_PER_CORE; k++)
        retire_case(core, k);
  endtask

  // --------------------------------------------------------------------------
  // saturate: every fill entry busy, frame bound per core, entry reuse (DR-6)
  // --------------------------------------------------------------------------

  task automatic test_saturate();
    bit [31:0] waiting;
    memory.read_latency = 110;
    for (int core = 0; core < CORES; core++)
      cores[core].max_outstanding = 32;
    for (int index = 0; index < 320; index++)
      for (int core = 0; core < CORES; core++) begin
        line_t line = line_at(10 + 8 * core + index / SETS, index % SETS);
        if (index % 5 == 4)
          cores[core].store(line);
        else
          cores[core].load(line);
      end
    wait_cores_drained();
    wait_idle();
    check_counters();
    reg_read(REG_COUNTER0 + 6'h1C, waiting);
    if (waiting == 0)
      fail("COUNTER7 shows no cycle waiting for a fill entry with every fill entry busy");
    entry_reuse();
    final_check();
  endtask

  // --------------------------------------------------------------------------
  // random: everything at random, with commits and snapshots alongside
  // --------------------------------------------------------------------------

  task automatic test_random();
    bit done = 0;
    memory.read_latency     = random.range(2, 60);
    memory.latency_spread   = random.range(0, 30);
    memory.read_order       = random.below(3);
    memory.interleave       = random.chance(50);
    memory.ar_ready_percent = random.range(60, 100);
    memory.aw_ready_percent = random.range(60, 100);
    memory.w_ready_percent  = random.range(60, 100);
    memory.r_gap_percent    = random.range(0, 20);
    memory.b_gap_percent    = random.range(0, 20);
    memory.write_delay_min  = random.range(1, 10);
    memory.write_delay_max  = memory.write_delay_min + random.range(20, 200);
    memory.write_order      = random.below(3);
    set_core_pace(random.range(60, 100), random.range(0, 20), random.range(0, 20));
    $display("random: latency %0d+%0d order %0d interleave %0d", memory.read_latency, memory.latency_spread,
             memory.read_order, memory.interleave);

    for (int batch = 0; batch < 10; batch++) begin
      random_traffic(150, 5, 8, 25, 50);
      poison_some(8);
      if (batch % 2 == 1)
        for (int core = 0; core < CORES; core++)
          if (random.chance(50))
            cores[core].flush();
    end

    fork
      begin
        wait_cores_drained();
        wait_idle();
        done = 1;
      end
      begin
        while (!done) begin
          slot_table_t next_table;
          for (int slot = 0; slot < FRAME; slot++)
            next_table[slot] = 2'(random.below(4));
          if (random.chance(50))
            for (int core = 0; core < CORES; core++)
              next_table[random.below(FRAME)] = 2'(core);
          commit_table(next_table, "(random)");
          if (random.chance(50)) begin
            reg_write(REG_CTRL, 32'h2);
            poll_status(SNAPSHOT_PENDING, 0);
          end
          hclk_cycles(random.range(20, 200));
        end
      end
    join
    memory.r_gap_percent    = 0;
    memory.ar_ready_percent = 100;
    wait_idle();
    check_counters();
    final_check();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    fail_count  = 0;
    cycle       = 0;
    started     = 0;
    stopping    = 0;
    stop_at     = 0;
    ready_seen  = 0;
    last_axi_progress = 0;
    bclk_reset_edges  = 0;
    release_cycle     = 0;
    bresetn   = 0;
    hresetn   = 0;
    scan_mode = 0;
    scan_en   = 0;
    scan_in   = '0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose    = $test$plusargs("verbose");
    keep_going = $test$plusargs("keep_going");
    random    = new(64'(seed) * 64'h1_0000 + 64'(test_name.len()));
    reference = new();
    arbiter   = new(reference);
    memory    = new(reference, 64'(seed) + 64'h100);
    for (int core = 0; core < CORES; core++)
      cores[core] = new(core, reference, 64'(seed) * 64'h10 + 64'(core));
    active_table = reset_table();
    cycle_limit  = 400000;
    drive_idle();
    $display("test %s seed %0d bclk period %0.3f ns", test_name, seed, period_ns);

    // both domains start in reset
    repeat (20) @(negedge bus_clock);
    started = 1;
    hresetn = 1;
    repeat (3) @(negedge bus_clock);
    release_bclk_reset();
    wait_bclk_ready();
    poll_status(BCLK_READY, 1);

    case (test_name)
      "workload":       test_workload();
      "collide":        test_collide();
      "share": begin
        test_deliver_stream();
        test_share();
        test_idle_gap();
      end
      "deliver_stream": test_deliver_stream();
      "idle_gap":       test_idle_gap();
      "axi_order":      test_axi_order();
      "axi_error": begin
        test_axi_error();
        test_cleanup_cores();
      end
      "cleanup_cores":  test_cleanup_cores();
      "backpressure": begin
        test_wstream();
        test_backpressure();
      end
      "wstream":        test_wstream();
      "regs":           test_regs();
      "reset_b": begin
        test_reset_b();
        test_commit_reset();
      end
      "commit_reset":   test_commit_reset();
      "reset_h":        test_reset_h();
      "saturate":       test_saturate();
      "random":         test_random();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    cycles(8);
    $display("test %s: %0d cycles, %0d broadcasts, %0d slot checks (%0d grants), %0d stores, %0d read and %0d write error beats",
             test_name, cycle, reference.broadcasts, arbiter.checked_cycles, arbiter.grant_checks, reference.stores,
             memory.read_errors_sent, memory.write_errors_sent);
    for (int core = 0; core < CORES; core++)
      $display("core %0d: %0d loads, %0d stores, %0d fills (%0d failed), %0d lines supplied, %0d Evicts", core,
               cores[core].loads, cores[core].stores, cores[core].fills, cores[core].failed_fills,
               cores[core].supplies, cores[core].evicts);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failure(s) in test %s", fail_count, test_name);
    $finish;
  end

endmodule
