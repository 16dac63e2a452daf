// ----------------------------------------------------------------------------
// axi_manager.sv
// AXI4 channel registers at the east edge
// ----------------------------------------------------------------------------

module axi_manager (
  input  logic         clk,
  input  logic         resetn,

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

  output logic         ar_free,
  input  logic         ar_load,
  input  logic [5:0]   ar_id,
  input  logic [33:0]  ar_addr,
  output logic         aw_free,
  input  logic         aw_load,
  input  logic [5:0]   aw_id,
  input  logic [33:0]  aw_addr,
  output logic         aw_accepted,
  output logic [5:0]   aw_accepted_id,

  output logic         edge_valid,
  output logic [5:0]   edge_id,
  output logic         edge_last,
  output logic         r_valid,
  output logic [5:0]   r_id,
  output logic         r_last,
  output logic         r_err,
  output logic [255:0] r_data,
  output logic         hold_valid,
  output logic [5:0]   hold_id,
  output logic         hold_err,
  output logic [255:0] hold_data,

  input  logic         w_load0,
  input  logic         w_load1,
  input  logic [255:0] w_beat0_data,
  input  logic [255:0] w_beat1_data,
  output logic         w_beat_sent,

  output logic         b_valid,
  output logic [5:0]   b_id,
  output logic         b_err,

  output logic         read_burst_event,
  output logic         write_burst_event
);

  // Two-beat INCR bursts of 32 bytes, all bytes written
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'd1;
  assign axi_wstrb   = '1;

  // ==========================================================================
  // Address channels
  // ==========================================================================

  assign ar_free = ~axi_arvalid | axi_arready;
  assign aw_free = ~axi_awvalid | axi_awready;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      axi_arvalid       <= 1'b0;
      axi_arid          <= '0;
      axi_araddr        <= '0;
      axi_awvalid       <= 1'b0;
      axi_awid          <= '0;
      axi_awaddr        <= '0;
      read_burst_event  <= 1'b0;
      write_burst_event <= 1'b0;
      aw_accepted       <= 1'b0;
      aw_accepted_id    <= '0;
    end else begin
      read_burst_event  <= axi_arvalid & axi_arready;
      write_burst_event <= axi_awvalid & axi_awready;
      aw_accepted       <= axi_awvalid & axi_awready;
      aw_accepted_id    <= axi_awid;
      if (ar_load) begin
        axi_arvalid <= 1'b1;
        axi_arid    <= ar_id;
        axi_araddr  <= {ar_addr, 6'b000000};
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
      if (aw_load) begin
        axi_awvalid <= 1'b1;
        axi_awid    <= aw_id;
        axi_awaddr  <= {aw_addr, 6'b000000};
      end else if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Read data and write response registers
  // ==========================================================================

  // R and B are always taken outside reset, since every beat has a place.
  // An R beat passes the edge register, then a second register beside the
  // line buffer, so that the wire from the east edge has a cycle of its own
  // and the line buffer decides on registered beats.
  logic         edge_err;
  logic [255:0] edge_data;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      axi_rready <= 1'b0;
      axi_bready <= 1'b0;
      edge_valid <= 1'b0;
      edge_id    <= '0;
      edge_last  <= 1'b0;
      edge_err   <= 1'b0;
      r_valid    <= 1'b0;
      r_id       <= '0;
      r_last     <= 1'b0;
      r_err      <= 1'b0;
      hold_valid <= 1'b0;
      hold_id    <= '0;
      hold_err   <= 1'b0;
      b_valid    <= 1'b0;
      b_id       <= '0;
      b_err      <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      axi_bready <= 1'b1;
      edge_valid <= axi_rvalid & axi_rready;
      if (axi_rvalid && axi_rready) begin
        edge_id   <= axi_rid;
        edge_last <= axi_rlast;
        edge_err  <= (axi_rresp >= 2'd2);
      end
      r_valid    <= edge_valid;
      r_id       <= edge_id;
      r_last     <= edge_last;
      r_err      <= edge_err;
      hold_valid <= r_valid & ~r_last;
      hold_id    <= r_id;
      hold_err   <= r_err;
      b_valid    <= axi_bvalid & axi_bready;
      if (axi_bvalid && axi_bready) begin
        b_id  <= axi_bid;
        b_err <= (axi_bresp >= 2'd2);
      end
    end
  end

  // Beat data is taken every cycle, since the valid flags qualify it
  always_ff @(posedge clk) begin
    edge_data <= axi_rdata;
    r_data    <= edge_data;
    hold_data <= r_data;
  end

  // ==========================================================================
  // Write data stage
  // ==========================================================================

  // The beat on W and two queued behind it. The line buffer reads a beat
  // only when it has a place here, counted from w_beat_sent. A beat always
  // writes the queue place at the tail, which is free or is the head that
  // moves onto W in the same cycle, so that only the pointers depend on
  // wready.
  logic               w_load;
  logic [255:0]       w_load_data;
  logic               w_open;
  logic               w_push;
  logic               w_pop;
  logic [1:0]         w_queued;
  logic               w_head;
  logic               w_tail;
  logic [1:0][255:0]  w_queue_data;
  logic [1:0]         w_queue_last;

  assign w_load      = w_load0 | w_load1;
  assign w_load_data = w_load0 ? w_beat0_data : w_beat1_data;
  assign w_open      = ~axi_wvalid | axi_wready;
  assign w_pop       = w_open & (w_queued != 2'd0);
  assign w_push      = w_load & ~(w_open & (w_queued == 2'd0));

  always_ff @(posedge clk) begin
    if (!resetn) begin
      axi_wvalid  <= 1'b0;
      axi_wlast   <= 1'b0;
      w_beat_sent <= 1'b0;
      w_queued    <= '0;
      w_head      <= 1'b0;
      w_tail      <= 1'b0;
    end else begin
      w_beat_sent <= axi_wvalid & axi_wready;
      if (w_open) begin
        axi_wvalid <= (w_queued != 2'd0) | w_load;
        axi_wlast  <= (w_queued != 2'd0) ? w_queue_last[w_head] : w_load1;
      end
      if (w_pop) begin
        w_head <= ~w_head;
      end
      if (w_push) begin
        w_tail <= ~w_tail;
      end
      w_queued <= w_queued + {1'b0, w_push} - {1'b0, w_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (w_load) begin
      w_queue_data[w_tail] <= w_load_data;
      w_queue_last[w_tail] <= w_load1;
    end
  end

  // The next beat on W is formed from registers and the macro data, and
  // wready, which arrives late, only selects it
  logic [255:0] w_open_data;

  always_comb begin
    if (w_queued != 2'd0) begin
      w_open_data = w_queue_data[w_head];
    end else if (w_load) begin
      w_open_data = w_load_data;
    end else begin
      w_open_data = axi_wdata;
    end
  end

  always_ff @(posedge clk) begin
    axi_wdata <= w_open ? w_open_data : axi_wdata;
  end

endmodule
