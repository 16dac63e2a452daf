// ----------------------------------------------------------------------------
// davao_scu.sv
// Davao-SCU top level
// ----------------------------------------------------------------------------

module davao_scu
  import davao_scu_pkg::*;
(
  input  logic         bclk,
  input  logic         hclk,
  input  logic         sclk,
  input  logic         bresetn,
  input  logic         hresetn,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         core0_req_valid,
  output logic         core0_req_ready,
  input  logic [1:0]   core0_req_op,
  input  logic [33:0]  core0_req_addr,
  input  logic [1:0]   core0_req_way,
  input  logic         core0_wdata_valid,
  output logic         core0_wdata_ready,
  input  logic [255:0] core0_wdata_data,
  input  logic         core0_wdata_last,
  input  logic         core0_wdata_dirty,
  output logic         core0_rdata_valid,
  input  logic         core0_rdata_ready,
  output logic [255:0] core0_rdata_data,
  output logic         core0_rdata_last,
  output logic         core0_rdata_err,
  output logic [6:0]   core0_rdata_set,
  output logic [1:0]   core0_rdata_way,
  output logic         core0_snp_valid,
  output logic [2:0]   core0_snp_kind,
  output logic [33:0]  core0_snp_addr,
  output logic [1:0]   core0_snp_way,

  input  logic         core1_req_valid,
  output logic         core1_req_ready,
  input  logic [1:0]   core1_req_op,
  input  logic [33:0]  core1_req_addr,
  input  logic [1:0]   core1_req_way,
  input  logic         core1_wdata_valid,
  output logic         core1_wdata_ready,
  input  logic [255:0] core1_wdata_data,
  input  logic         core1_wdata_last,
  input  logic         core1_wdata_dirty,
  output logic         core1_rdata_valid,
  input  logic         core1_rdata_ready,
  output logic [255:0] core1_rdata_data,
  output logic         core1_rdata_last,
  output logic         core1_rdata_err,
  output logic [6:0]   core1_rdata_set,
  output logic [1:0]   core1_rdata_way,
  output logic         core1_snp_valid,
  output logic [2:0]   core1_snp_kind,
  output logic [33:0]  core1_snp_addr,
  output logic [1:0]   core1_snp_way,

  input  logic         core2_req_valid,
  output logic         core2_req_ready,
  input  logic [1:0]   core2_req_op,
  input  logic [33:0]  core2_req_addr,
  input  logic [1:0]   core2_req_way,
  input  logic         core2_wdata_valid,
  output logic         core2_wdata_ready,
  input  logic [255:0] core2_wdata_data,
  input  logic         core2_wdata_last,
  input  logic         core2_wdata_dirty,
  output logic         core2_rdata_valid,
  input  logic         core2_rdata_ready,
  output logic [255:0] core2_rdata_data,
  output logic         core2_rdata_last,
  output logic         core2_rdata_err,
  output logic [6:0]   core2_rdata_set,
  output logic [1:0]   core2_rdata_way,
  output logic         core2_snp_valid,
  output logic [2:0]   core2_snp_kind,
  output logic [33:0]  core2_snp_addr,
  output logic [1:0]   core2_snp_way,

  input  logic         core3_req_valid,
  output logic         core3_req_ready,
  input  logic [1:0]   core3_req_op,
  input  logic [33:0]  core3_req_addr,
  input  logic [1:0]   core3_req_way,
  input  logic         core3_wdata_valid,
  output logic         core3_wdata_ready,
  input  logic [255:0] core3_wdata_data,
  input  logic         core3_wdata_last,
  input  logic         core3_wdata_dirty,
  output logic         core3_rdata_valid,
  input  logic         core3_rdata_ready,
  output logic [255:0] core3_rdata_data,
  output logic         core3_rdata_last,
  output logic         core3_rdata_err,
  output logic [6:0]   core3_rdata_set,
  output logic [1:0]   core3_rdata_way,
  output logic         core3_snp_valid,
  output logic [2:0]   core3_snp_kind,
  output logic [33:0]  core3_snp_addr,
  output logic [1:0]   core3_snp_way,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [5:0]   axi_arid,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [5:0]   axi_awid,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic         ahb_hsel,
  input  logic [5:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic              bclk_tree;
  logic              hclk_tree;
  logic              bresetn_sync;
  logic              hresetn_sync;
  logic [3:0]        slice_clk;
  logic              datapath_clk;
  logic [3:0]        slice_enable;
  logic              datapath_enable;
  logic              datapath_busy;

  logic [3:0]        head_ready;
  logic [3:0][1:0]   head_op;
  logic [3:0][33:0]  head_addr;
  logic [3:0][1:0]   head_way;
  logic [3:0]        fill_available;
  logic [3:0]        writeback_available;
  logic [3:0][3:0]   fill_next;
  logic [3:0][3:0]   writeback_next;
  logic [3:0]        cleanup_valid;
  logic [3:0][5:0]   cleanup_entry;
  logic [3:0][33:0]  cleanup_addr;
  logic [3:0][1:0]   cleanup_way;
  logic [3:0]        cleanup_grant;

  logic [3:0]        grant;
  logic [3:0]        grant_fill;
  logic [3:0]        grant_writeback;
  logic              s0_cleanup;
  logic [1:0]        s0_core;
  logic [1:0]        s0_op;
  logic [33:0]       s0_addr;
  logic [1:0]        s0_way;
  logic [5:0]        s0_entry;
  logic [3:0]        s0_slice_read;
  logic              s1_valid;
  logic              s1_cleanup;
  logic [1:0]        s1_core;
  logic [1:0]        s1_op;
  logic [33:0]       s1_addr;
  logic [1:0]        s1_way;
  logic [5:0]        s1_entry;
  logic              sweep_valid;
  logic [6:0]        sweep_set;
  logic              bclk_ready;

  logic [3:0]        enter_valid;
  logic [3:0][33:0]  enter_addr;
  logic [3:0][3:0]   queued_report;
  logic [3:0][3:0]   held_report;
  logic [3:0][3:0]   queued_to;
  logic [3:0][3:0]   held_to;
  logic [3:0]        inflight_hit;
  logic [3:0][5:0]   inflight_entry;
  logic [63:0]       inflight_ended;
  logic [3:0]        port_busy;

  logic [3:0]        wbeat_valid;
  logic [3:0][255:0] wbeat_data;
  logic [3:0]        wbeat_last;
  logic [3:0]        wbeat_dirty;
  logic [3:0]        wbeat_taken;
  logic [3:0]        load0;
  logic [3:0]        load1;
  logic [255:0]      beat0_data;
  logic [255:0]      beat1_data;
  logic [3:0]        load_err;
  logic [3:0][6:0]   load_set;
  logic [3:0][1:0]   load_way;
  logic [3:0]        beat_taken;
  logic [3:0]        line_taken;

  logic [3:0]        slice_hit_s1;
  logic [3:0]        slice_hit;
  logic [3:0][1:0]   slice_hit_way;
  logic [3:0]        slice_hit_exclusive;
  logic              buffer_hit;
  logic [5:0]        buffer_entry;
  logic [3:0]        msg_valid;
  logic [3:0][2:0]   msg_kind;
  logic [3:0][1:0]   msg_way;
  logic [33:0]       msg_addr;
  logic              decision_valid;
  logic              decision_release;
  logic [2:0]        decision_action;
  logic [5:0]        decision_entry;
  logic [1:0]        decision_supplier;
  logic              decision_use_buffer;
  logic [5:0]        decision_buffer_entry;

  logic              lb_busy;
  logic              ar_free;
  logic              ar_load;
  logic [5:0]        ar_id;
  logic [33:0]       ar_addr;
  logic              aw_free;
  logic              aw_load;
  logic [5:0]        aw_id;
  logic [33:0]       aw_addr;
  logic              aw_accepted;
  logic [5:0]        aw_accepted_id;
  logic              edge_valid;
  logic [5:0]        edge_id;
  logic              edge_last;
  logic              r_valid;
  logic [5:0]        r_id;
  logic              r_last;
  logic              r_err;
  logic [255:0]      r_data;
  logic              hold_valid;
  logic [5:0]        hold_id;
  logic              hold_err;
  logic [255:0]      hold_data;
  logic              w_load0;
  logic              w_load1;
  logic [255:0]      w_beat0_data;
  logic [255:0]      w_beat1_data;
  logic              w_beat_sent;
  logic              b_valid;
  logic [5:0]        b_id;
  logic              b_err;
  logic              direct;
  logic              ram0_from_memory;
  logic              ram1_from_memory;
  logic [3:0]        wbeat_pick;
  logic [255:0]      ram0_write_data;
  logic [255:0]      ram1_write_data;
  logic [255:0]      ram0_read_data;
  logic [255:0]      ram1_read_data;

  logic [3:0]        grant_event;
  logic              supply_event;
  logic              read_burst_event;
  logic              write_burst_event;
  logic              fill_wait_event;
  logic              write_error_event;
  logic [33:0]       write_error_address;

  logic [31:0]       shadow_table;
  logic              commit_request;
  logic              commit_request_sync;
  logic              commit_accept;
  logic              commit_refuse;
  logic              snapshot_request;
  logic              snapshot_request_sync;
  logic              snapshot_done;
  logic              snapshot_pending;
  logic [255:0]      snapshot_counters;
  logic              snapshot_write_error;
  logic [33:0]       snapshot_error_address;

  // Scan chains are inserted after synthesis
  assign scan_out = 8'h00;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  clock_mux u_clock_mux_bclk (
    .clk_func (bclk),
    .clk_test (sclk),
    .select   (scan_mode),
    .clk_out  (bclk_tree)
  );

  clock_mux u_clock_mux_hclk (
    .clk_func (hclk),
    .clk_test (sclk),
    .select   (scan_mode),
    .clk_out  (hclk_tree)
  );

  reset_sync u_reset_sync_bclk (
    .clk        (bclk_tree),
    .resetn_in  (bresetn),
    .resetn_out (bresetn_sync)
  );

  reset_sync u_reset_sync_hclk (
    .clk        (hclk_tree),
    .resetn_in  (hresetn),
    .resetn_out (hresetn_sync)
  );

  clock_gate u_clock_gate_slice0 (
    .clk_in      (bclk_tree),
    .enable      (slice_enable[0]),
    .test_enable (scan_en),
    .clk_out     (slice_clk[0])
  );

  clock_gate u_clock_gate_slice1 (
    .clk_in      (bclk_tree),
    .enable      (slice_enable[1]),
    .test_enable (scan_en),
    .clk_out     (slice_clk[1])
  );

  clock_gate u_clock_gate_slice2 (
    .clk_in      (bclk_tree),
    .enable      (slice_enable[2]),
    .test_enable (scan_en),
    .clk_out     (slice_clk[2])
  );

  clock_gate u_clock_gate_slice3 (
    .clk_in      (bclk_tree),
    .enable      (slice_enable[3]),
    .test_enable (scan_en),
    .clk_out     (slice_clk[3])
  );

  clock_gate u_clock_gate_datapath (
    .clk_in      (bclk_tree),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .clk_out     (datapath_clk)
  );

  assign datapath_busy = lb_busy | (|port_busy) | snapshot_pending;

  // ==========================================================================
  // Handshake synchronizers
  // ==========================================================================

  sync_cell u_sync_commit_request (
    .clk (bclk_tree),
    .d   (commit_request),
    .q   (commit_request_sync)
  );

  sync_cell u_sync_snapshot_request (
    .clk (bclk_tree),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  slot_arbiter u_slot_arbiter (
    .clk                 (bclk_tree),
    .resetn              (bresetn_sync),
    .head_ready          (head_ready),
    .head_op             (head_op),
    .head_addr           (head_addr),
    .head_way            (head_way),
    .fill_available      (fill_available),
    .writeback_available (writeback_available),
    .fill_next           (fill_next),
    .writeback_next      (writeback_next),
    .cleanup_valid       (cleanup_valid),
    .cleanup_entry       (cleanup_entry),
    .cleanup_addr        (cleanup_addr),
    .cleanup_way         (cleanup_way),
    .cleanup_grant       (cleanup_grant),
    .grant               (grant),
    .grant_fill          (grant_fill),
    .grant_writeback     (grant_writeback),
    .s0_cleanup          (s0_cleanup),
    .s0_core             (s0_core),
    .s0_op               (s0_op),
    .s0_addr             (s0_addr),
    .s0_way              (s0_way),
    .s0_entry            (s0_entry),
    .s0_slice_read       (s0_slice_read),
    .s1_valid            (s1_valid),
    .s1_cleanup          (s1_cleanup),
    .s1_core             (s1_core),
    .s1_op               (s1_op),
    .s1_addr             (s1_addr),
    .s1_way              (s1_way),
    .s1_entry            (s1_entry),
    .sweep_valid         (sweep_valid),
    .sweep_set           (sweep_set),
    .bclk_ready          (bclk_ready),
    .commit_request      (commit_request_sync),
    .shadow_table        (shadow_table),
    .commit_accept       (commit_accept),
    .commit_refuse       (commit_refuse),
    .datapath_busy       (datapath_busy),
    .slice_enable        (slice_enable),
    .datapath_enable     (datapath_enable),
    .grant_event         (grant_event),
    .fill_wait_event     (fill_wait_event)
  );

  // ==========================================================================
  // Core ports
  // ==========================================================================

  // Reports of core k on the request entering core j reach core j as [j][k]
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 4; k++) begin
        queued_to[j][k] = queued_report[k][j];
        held_to[j][k]   = held_report[k][j];
      end
    end
  end

  core_port #(
    .CORE (0)
  ) u_core_port0 (
    .clk_free            (bclk_tree),
    .clk_datapath        (datapath_clk),
    .resetn              (bresetn_sync),
    .bclk_ready          (bclk_ready),
    .req_valid           (core0_req_valid),
    .req_ready           (core0_req_ready),
    .req_op              (core0_req_op),
    .req_addr            (core0_req_addr),
    .req_way             (core0_req_way),
    .wdata_valid         (core0_wdata_valid),
    .wdata_ready         (core0_wdata_ready),
    .wdata_data          (core0_wdata_data),
    .wdata_last          (core0_wdata_last),
    .wdata_dirty         (core0_wdata_dirty),
    .rdata_valid         (core0_rdata_valid),
    .rdata_ready         (core0_rdata_ready),
    .rdata_data          (core0_rdata_data),
    .rdata_last          (core0_rdata_last),
    .rdata_err           (core0_rdata_err),
    .rdata_set           (core0_rdata_set),
    .rdata_way           (core0_rdata_way),
    .snp_valid           (core0_snp_valid),
    .snp_kind            (core0_snp_kind),
    .snp_addr            (core0_snp_addr),
    .snp_way             (core0_snp_way),
    .head_ready          (head_ready[0]),
    .head_op             (head_op[0]),
    .head_addr           (head_addr[0]),
    .head_way            (head_way[0]),
    .grant               (grant[0]),
    .grant_all           (grant),
    .head_addr_all       (head_addr),
    .s0_entry            (s0_entry),
    .enter_valid         (enter_valid[0]),
    .enter_addr          (enter_addr[0]),
    .enter_valid_all     (enter_valid),
    .enter_addr_all      (enter_addr),
    .queued_on_line      (queued_report[0]),
    .held_on_line        (held_report[0]),
    .queued_on_line_from (queued_to[0]),
    .held_on_line_from   (held_to[0]),
    .inflight_hit        (inflight_hit[0]),
    .inflight_entry      (inflight_entry[0]),
    .inflight_ended      (inflight_ended),
    .wbeat_valid         (wbeat_valid[0]),
    .wbeat_data          (wbeat_data[0]),
    .wbeat_last          (wbeat_last[0]),
    .wbeat_dirty         (wbeat_dirty[0]),
    .wbeat_taken         (wbeat_taken[0]),
    .load0               (load0[0]),
    .load1               (load1[0]),
    .beat0_data          (beat0_data),
    .beat1_data          (beat1_data),
    .load_err            (load_err[0]),
    .load_set            (load_set[0]),
    .load_way            (load_way[0]),
    .beat_taken          (beat_taken[0]),
    .line_taken          (line_taken[0]),
    .msg_valid           (msg_valid[0]),
    .msg_kind            (msg_kind[0]),
    .msg_way             (msg_way[0]),
    .msg_addr            (msg_addr),
    .busy                (port_busy[0])
  );

  core_port #(
    .CORE (1)
  ) u_core_port1 (
    .clk_free            (bclk_tree),
    .clk_datapath        (datapath_clk),
    .resetn              (bresetn_sync),
    .bclk_ready          (bclk_ready),
    .req_valid           (core1_req_valid),
    .req_ready           (core1_req_ready),
    .req_op              (core1_req_op),
    .req_addr            (core1_req_addr),
    .req_way             (core1_req_way),
    .wdata_valid         (core1_wdata_valid),
    .wdata_ready         (core1_wdata_ready),
    .wdata_data          (core1_wdata_data),
    .wdata_last          (core1_wdata_last),
    .wdata_dirty         (core1_wdata_dirty),
    .rdata_valid         (core1_rdata_valid),
    .rdata_ready         (core1_rdata_ready),
    .rdata_data          (core1_rdata_data),
    .rdata_last          (core1_rdata_last),
    .rdata_err           (core1_rdata_err),
    .rdata_set           (core1_rdata_set),
    .rdata_way           (core1_rdata_way),
    .snp_valid           (core1_snp_valid),
    .snp_kind            (core1_snp_kind),
    .snp_addr            (core1_snp_addr),
    .snp_way             (core1_snp_way),
    .head_ready          (head_ready[1]),
    .head_op             (head_op[1]),
    .head_addr           (head_addr[1]),
    .head_way            (head_way[1]),
    .grant               (grant[1]),
    .grant_all           (grant),
    .head_addr_all       (head_addr),
    .s0_entry            (s0_entry),
    .enter_valid         (enter_valid[1]),
    .enter_addr          (enter_addr[1]),
    .enter_valid_all     (enter_valid),
    .enter_addr_all      (enter_addr),
    .queued_on_line      (queued_report[1]),
    .held_on_line        (held_report[1]),
    .queued_on_line_from (queued_to[1]),
    .held_on_line_from   (held_to[1]),
    .inflight_hit        (inflight_hit[1]),
    .inflight_entry      (inflight_entry[1]),
    .inflight_ended      (inflight_ended),
    .wbeat_valid         (wbeat_valid[1]),
    .wbeat_data          (wbeat_data[1]),
    .wbeat_last          (wbeat_last[1]),
    .wbeat_dirty         (wbeat_dirty[1]),
    .wbeat_taken         (wbeat_taken[1]),
    .load0               (load0[1]),
    .load1               (load1[1]),
    .beat0_data          (beat0_data),
    .beat1_data          (beat1_data),
    .load_err            (load_err[1]),
    .load_set            (load_set[1]),
    .load_way            (load_way[1]),
    .beat_taken          (beat_taken[1]),
    .line_taken          (line_taken[1]),
    .msg_valid           (msg_valid[1]),
    .msg_kind            (msg_kind[1]),
    .msg_way             (msg_way[1]),
    .msg_addr            (msg_addr),
    .busy                (port_busy[1])
  );

  core_port #(
    .CORE (2)
  ) u_core_port2 (
    .clk_free            (bclk_tree),
    .clk_datapath        (datapath_clk),
    .resetn              (bresetn_sync),
    .bclk_ready          (bclk_ready),
    .req_valid           (core2_req_valid),
    .req_ready           (core2_req_ready),
    .req_op              (core2_req_op),
    .req_addr            (core2_req_addr),
    .req_way             (core2_req_way),
    .wdata_valid         (core2_wdata_valid),
    .wdata_ready         (core2_wdata_ready),
    .wdata_data          (core2_wdata_data),
    .wdata_last          (core2_wdata_last),
    .wdata_dirty         (core2_wdata_dirty),
    .rdata_valid         (core2_rdata_valid),
    .rdata_ready         (core2_rdata_ready),
    .rdata_data          (core2_rdata_data),
    .rdata_last          (core2_rdata_last),
    .rdata_err           (core2_rdata_err),
    .rdata_set           (core2_rdata_set),
    .rdata_way           (core2_rdata_way),
    .snp_valid           (core2_snp_valid),
    .snp_kind            (core2_snp_kind),
    .snp_addr            (core2_snp_addr),
    .snp_way             (core2_snp_way),
    .head_ready          (head_ready[2]),
    .head_op             (head_op[2]),
    .head_addr           (head_addr[2]),
    .head_way            (head_way[2]),
    .grant               (grant[2]),
    .grant_all           (grant),
    .head_addr_all       (head_addr),
    .s0_entry            (s0_entry),
    .enter_valid         (enter_valid[2]),
    .enter_addr          (enter_addr[2]),
    .enter_valid_all     (enter_valid),
    .enter_addr_all      (enter_addr),
    .queued_on_line      (queued_report[2]),
    .held_on_line        (held_report[2]),
    .queued_on_line_from (queued_to[2]),
    .held_on_line_from   (held_to[2]),
    .inflight_hit        (inflight_hit[2]),
    .inflight_entry      (inflight_entry[2]),
    .inflight_ended      (inflight_ended),
    .wbeat_valid         (wbeat_valid[2]),
    .wbeat_data          (wbeat_data[2]),
    .wbeat_last          (wbeat_last[2]),
    .wbeat_dirty         (wbeat_dirty[2]),
    .wbeat_taken         (wbeat_taken[2]),
    .load0               (load0[2]),
    .load1               (load1[2]),
    .beat0_data          (beat0_data),
    .beat1_data          (beat1_data),
    .load_err            (load_err[2]),
    .load_set            (load_set[2]),
    .load_way            (load_way[2]),
    .beat_taken          (beat_taken[2]),
    .line_taken          (line_taken[2]),
    .msg_valid           (msg_valid[2]),
    .msg_kind            (msg_kind[2]),
    .msg_way             (msg_way[2]),
    .msg_addr            (msg_addr),
    .busy                (port_busy[2])
  );

  core_port #(
    .CORE (3)
  ) u_core_port3 (
    .clk_free            (bclk_tree),
    .clk_datapath        (datapath_clk),
    .resetn              (bresetn_sync),
    .bclk_ready          (bclk_ready),
    .req_valid           (core3_req_valid),
    .req_ready           (core3_req_ready),
    .req_op              (core3_req_op),
    .req_addr            (core3_req_addr),
    .req_way             (core3_req_way),
    .wdata_valid         (core3_wdata_valid),
    .wdata_ready         (core3_wdata_ready),
    .wdata_data          (core3_wdata_data),
    .wdata_last          (core3_wdata_last),
    .wdata_dirty         (core3_wdata_dirty),
    .rdata_valid         (core3_rdata_valid),
    .rdata_ready         (core3_rdata_ready),
    .rdata_data          (core3_rdata_data),
    .rdata_last          (core3_rdata_last),
    .rdata_err           (core3_rdata_err),
    .rdata_set           (core3_rdata_set),
    .rdata_way           (core3_rdata_way),
    .snp_valid           (core3_snp_valid),
    .snp_kind            (core3_snp_kind),
    .snp_addr            (core3_snp_addr),
    .snp_way             (core3_snp_way),
    .head_ready          (head_ready[3]),
    .head_op             (head_op[3]),
    .head_addr           (head_addr[3]),
    .head_way            (head_way[3]),
    .grant               (grant[3]),
    .grant_all           (grant),
    .head_addr_all       (head_addr),
    .s0_entry            (s0_entry),
    .enter_valid         (enter_valid[3]),
    .enter_addr          (enter_addr[3]),
    .enter_valid_all     (enter_valid),
    .enter_addr_all      (enter_addr),
    .queued_on_line      (queued_report[3]),
    .held_on_line        (held_report[3]),
    .queued_on_line_from (queued_to[3]),
    .held_on_line_from   (held_to[3]),
    .inflight_hit        (inflight_hit[3]),
    .inflight_entry      (inflight_entry[3]),
    .inflight_ended      (inflight_ended),
    .wbeat_valid         (wbeat_valid[3]),
    .wbeat_data          (wbeat_data[3]),
    .wbeat_last          (wbeat_last[3]),
    .wbeat_dirty         (wbeat_dirty[3]),
    .wbeat_taken         (wbeat_taken[3]),
    .load0               (load0[3]),
    .load1               (load1[3]),
    .beat0_data          (beat0_data),
    .beat1_data          (beat1_data),
    .load_err            (load_err[3]),
    .load_set            (load_set[3]),
    .load_way            (load_way[3]),
    .beat_taken          (beat_taken[3]),
    .line_taken          (line_taken[3]),
    .msg_valid           (msg_valid[3]),
    .msg_kind            (msg_kind[3]),
    .msg_way             (msg_way[3]),
    .msg_addr            (msg_addr),
    .busy                (port_busy[3])
  );

  // ==========================================================================
  // Snoop slices and collect
  // ==========================================================================

  snoop_slice #(
    .CORE (0)
  ) u_snoop_slice0 (
    .clk              (slice_clk[0]),
    .resetn           (bresetn_sync),
    .read_enable      (s0_slice_read[0]),
    .s0_cleanup       (s0_cleanup),
    .s0_core          (s0_core),
    .s0_op            (s0_op),
    .s0_addr          (s0_addr),
    .s0_way           (s0_way),
    .hit_all          (slice_hit_s1),
    .hit              (slice_hit_s1[0]),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .s2_hit           (slice_hit[0]),
    .s2_hit_way       (slice_hit_way[0]),
    .s2_hit_exclusive (slice_hit_exclusive[0])
  );

  snoop_slice #(
    .CORE (1)
  ) u_snoop_slice1 (
    .clk              (slice_clk[1]),
    .resetn           (bresetn_sync),
    .read_enable      (s0_slice_read[1]),
    .s0_cleanup       (s0_cleanup),
    .s0_core          (s0_core),
    .s0_op            (s0_op),
    .s0_addr          (s0_addr),
    .s0_way           (s0_way),
    .hit_all          (slice_hit_s1),
    .hit              (slice_hit_s1[1]),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .s2_hit           (slice_hit[1]),
    .s2_hit_way       (slice_hit_way[1]),
    .s2_hit_exclusive (slice_hit_exclusive[1])
  );

  snoop_slice #(
    .CORE (2)
  ) u_snoop_slice2 (
    .clk              (slice_clk[2]),
    .resetn           (bresetn_sync),
    .read_enable      (s0_slice_read[2]),
    .s0_cleanup       (s0_cleanup),
    .s0_core          (s0_core),
    .s0_op            (s0_op),
    .s0_addr          (s0_addr),
    .s0_way           (s0_way),
    .hit_all          (slice_hit_s1),
    .hit              (slice_hit_s1[2]),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .s2_hit           (slice_hit[2]),
    .s2_hit_way       (slice_hit_way[2]),
    .s2_hit_exclusive (slice_hit_exclusive[2])
  );

  snoop_slice #(
    .CORE (3)
  ) u_snoop_slice3 (
    .clk              (slice_clk[3]),
    .resetn           (bresetn_sync),
    .read_enable      (s0_slice_read[3]),
    .s0_cleanup       (s0_cleanup),
    .s0_core          (s0_core),
    .s0_op            (s0_op),
    .s0_addr          (s0_addr),
    .s0_way           (s0_way),
    .hit_all          (slice_hit_s1),
    .hit              (slice_hit_s1[3]),
    .sweep_valid      (sweep_valid),
    .sweep_set        (sweep_set),
    .s2_hit           (slice_hit[3]),
    .s2_hit_way       (slice_hit_way[3]),
    .s2_hit_exclusive (slice_hit_exclusive[3])
  );

  snoop_collect u_snoop_collect (
    .clk                   (datapath_clk),
    .resetn                (bresetn_sync),
    .s1_valid              (s1_valid),
    .s1_cleanup            (s1_cleanup),
    .s1_core               (s1_core),
    .s1_op                 (s1_op),
    .s1_addr               (s1_addr),
    .s1_way                (s1_way),
    .s1_entry              (s1_entry),
    .slice_hit             (slice_hit),
    .slice_hit_way         (slice_hit_way),
    .slice_hit_exclusive   (slice_hit_exclusive),
    .buffer_hit            (buffer_hit),
    .buffer_entry          (buffer_entry),
    .msg_valid             (msg_valid),
    .msg_kind              (msg_kind),
    .msg_way               (msg_way),
    .msg_addr              (msg_addr),
    .decision_valid        (decision_valid),
    .decision_release      (decision_release),
    .decision_action       (decision_action),
    .decision_entry        (decision_entry),
    .decision_supplier     (decision_supplier),
    .decision_use_buffer   (decision_use_buffer),
    .decision_buffer_entry (decision_buffer_entry),
    .supply_event          (supply_event)
  );

  // ==========================================================================
  // Line buffer, crossbar and AXI4
  // ==========================================================================

  line_buffer u_line_buffer (
    .clk                   (datapath_clk),
    .resetn                (bresetn_sync),
    .grant_fill            (grant_fill),
    .grant_writeback       (grant_writeback),
    .fill_available        (fill_available),
    .writeback_available   (writeback_available),
    .fill_next             (fill_next),
    .writeback_next        (writeback_next),
    .cleanup_valid         (cleanup_valid),
    .cleanup_entry         (cleanup_entry),
    .cleanup_addr          (cleanup_addr),
    .cleanup_way           (cleanup_way),
    .cleanup_grant         (cleanup_grant),
    .s1_valid              (s1_valid),
    .s1_cleanup            (s1_cleanup),
    .s1_op                 (s1_op),
    .s1_addr               (s1_addr),
    .s1_way                (s1_way),
    .s1_entry              (s1_entry),
    .s2_buffer_hit         (buffer_hit),
    .s2_buffer_entry       (buffer_entry),
    .decision_valid        (decision_valid),
    .decision_release      (decision_release),
    .decision_action       (decision_action),
    .decision_entry        (decision_entry),
    .decision_supplier     (decision_supplier),
    .decision_use_buffer   (decision_use_buffer),
    .decision_buffer_entry (decision_buffer_entry),
    .enter_valid           (enter_valid),
    .enter_addr            (enter_addr),
    .inflight_hit          (inflight_hit),
    .inflight_entry        (inflight_entry),
    .inflight_ended        (inflight_ended),
    .wbeat_valid           (wbeat_valid),
    .wbeat_last            (wbeat_last),
    .wbeat_dirty           (wbeat_dirty),
    .wbeat_taken           (wbeat_taken),
    .load0                 (load0),
    .load1                 (load1),
    .load_err              (load_err),
    .load_set              (load_set),
    .load_way              (load_way),
    .beat_taken            (beat_taken),
    .line_taken            (line_taken),
    .ar_free               (ar_free),
    .ar_load               (ar_load),
    .ar_id                 (ar_id),
    .ar_addr               (ar_addr),
    .aw_free               (aw_free),
    .aw_load               (aw_load),
    .aw_id                 (aw_id),
    .aw_addr               (aw_addr),
    .aw_accepted           (aw_accepted),
    .aw_accepted_id        (aw_accepted_id),
    .edge_valid            (edge_valid),
    .edge_id               (edge_id),
    .edge_last             (edge_last),
    .r_valid               (r_valid),
    .r_id                  (r_id),
    .r_last                (r_last),
    .r_err                 (r_err),
    .hold_valid            (hold_valid),
    .hold_id               (hold_id),
    .hold_err              (hold_err),
    .w_load0               (w_load0),
    .w_load1               (w_load1),
    .w_beat_sent           (w_beat_sent),
    .b_valid               (b_valid),
    .b_id                  (b_id),
    .b_err                 (b_err),
    .write_error_event     (write_error_event),
    .write_error_address   (write_error_address),
    .direct                (direct),
    .ram0_from_memory      (ram0_from_memory),
    .ram1_from_memory      (ram1_from_memory),
    .wbeat_pick            (wbeat_pick),
    .ram0_write_data       (ram0_write_data),
    .ram1_write_data       (ram1_write_data),
    .ram0_read_data        (ram0_read_data),
    .ram1_read_data        (ram1_read_data),
    .busy                  (lb_busy)
  );

  xbar u_xbar (
    .wbeat_data       (wbeat_data),
    .hold_data        (hold_data),
    .r_data           (r_data),
    .ram0_read_data   (ram0_read_data),
    .ram1_read_data   (ram1_read_data),
    .direct           (direct),
    .ram0_from_memory (ram0_from_memory),
    .ram1_from_memory (ram1_from_memory),
    .wbeat_pick       (wbeat_pick),
    .ram0_write_data  (ram0_write_data),
    .ram1_write_data  (ram1_write_data),
    .beat0_data       (beat0_data),
    .beat1_data       (beat1_data),
    .w_beat0_data     (w_beat0_data),
    .w_beat1_data     (w_beat1_data)
  );

  axi_manager u_axi_manager (
    .clk               (datapath_clk),
    .resetn            (bresetn_sync),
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
    .ar_free           (ar_free),
    .ar_load           (ar_load),
    .ar_id             (ar_id),
    .ar_addr           (ar_addr),
    .aw_free           (aw_free),
    .aw_load           (aw_load),
    .aw_id             (aw_id),
    .aw_addr           (aw_addr),
    .aw_accepted       (aw_accepted),
    .aw_accepted_id    (aw_accepted_id),
    .edge_valid        (edge_valid),
    .edge_id           (edge_id),
    .edge_last         (edge_last),
    .r_valid           (r_valid),
    .r_id              (r_id),
    .r_last            (r_last),
    .r_err             (r_err),
    .r_data            (r_data),
    .hold_valid        (hold_valid),
    .hold_id           (hold_id),
    .hold_err          (hold_err),
    .hold_data         (hold_data),
    .w_load0           (w_load0),
    .w_load1           (w_load1),
    .w_beat0_data      (w_beat0_data),
    .w_beat1_data      (w_beat1_data),
    .w_beat_sent       (w_beat_sent),
    .b_valid           (b_valid),
    .b_id              (b_id),
    .b_err             (b_err),
    .read_burst_event  (read_burst_event),
    .write_burst_event (write_burst_event)
  );

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  // Snapshot requests are ignored until the sweep ends. The hclk side drops
  // them when it sees the ready level low.
  perf_counters u_perf_counters (
    .clk                    (datapath_clk),
    .resetn                 (bresetn_sync),
    .grant_event            (grant_event),
    .supply_event           (supply_event),
    .read_burst_event       (read_burst_event),
    .write_burst_event      (write_burst_event),
    .fill_wait_event        (fill_wait_event),
    .write_error_event      (write_error_event),
    .write_error_address    (write_error_address),
    .snapshot_request       (snapshot_request_sync & bclk_ready),
    .snapshot_done          (snapshot_done),
    .snapshot_pending       (snapshot_pending),
    .snapshot_counters      (snapshot_counters),
    .snapshot_write_error   (snapshot_write_error),
    .snapshot_error_address (snapshot_error_address)
  );

  ahb_regs u_ahb_regs (
    .hclk                   (hclk_tree),
    .hresetn                (hresetn_sync),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .shadow_table           (shadow_table),
    .commit_request         (commit_request),
    .commit_accept          (commit_accept),
    .commit_refuse          (commit_refuse),
    .snapshot_request       (snapshot_request),
    .snapshot_done          (snapshot_done),
    .snapshot_counters      (snapshot_counters),
    .snapshot_write_error   (snapshot_write_error),
    .snapshot_error_address (snapshot_error_address),
    .bclk_ready             (bclk_ready)
  );

endmodule
