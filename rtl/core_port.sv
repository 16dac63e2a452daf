// ----------------------------------------------------------------------------
// core_port.sv
// Channels, request queue and output registers of one core
// ----------------------------------------------------------------------------

module core_port
  import davao_scu_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic             clk_free,
  input  logic             clk_datapath,
  input  logic             resetn,
  input  logic             bclk_ready,

  input  logic             req_valid,
  output logic             req_ready,
  input  logic [1:0]       req_op,
  input  logic [33:0]      req_addr,
  input  logic [1:0]       req_way,

  input  logic             wdata_valid,
  output logic             wdata_ready,
  input  logic [255:0]     wdata_data,
  input  logic             wdata_last,
  input  logic             wdata_dirty,

  output logic             rdata_valid,
  input  logic             rdata_ready,
  output logic [255:0]     rdata_data,
  output logic             rdata_last,
  output logic             rdata_err,
  output logic [6:0]       rdata_set,
  output logic [1:0]       rdata_way,

  output logic             snp_valid,
  output logic [2:0]       snp_kind,
  output logic [33:0]      snp_addr,
  output logic [1:0]       snp_way,

  output logic             head_ready,
  output logic [1:0]       head_op,
  output logic [33:0]      head_addr,
  output logic [1:0]       head_way,

  input  logic             grant,
  input  logic [3:0]       grant_all,
  input  logic [3:0][33:0] head_addr_all,
  input  logic [5:0]       s0_entry,

  output logic             enter_valid,
  output logic [33:0]      enter_addr,
  input  logic [3:0]       enter_valid_all,
  input  logic [3:0][33:0] enter_addr_all,
  output logic [3:0]       queued_on_line,
  output logic [3:0]       held_on_line,
  input  logic [3:0]       queued_on_line_from,
  input  logic [3:0]       held_on_line_from,
  input  logic             inflight_hit,
  input  logic [5:0]       inflight_entry,
  input  logic [63:0]      inflight_ended,

  output logic             wbeat_valid,
  output logic [255:0]     wbeat_data,
  output logic             wbeat_last,
  output logic             wbeat_dirty,
  input  logic             wbeat_taken,

  input  logic             load0,
  input  logic             load1,
  input  logic [255:0]     beat0_data,
  input  logic [255:0]     beat1_data,
  input  logic             load_err,
  input  logic [6:0]       load_set,
  input  logic [1:0]       load_way,
  output logic             beat_taken,
  output logic             line_taken,

  input  logic             msg_valid,
  input  logic [2:0]       msg_kind,
  input  logic [1:0]       msg_way,
  input  logic [33:0]      msg_addr,

  output logic             busy
);

  // ==========================================================================
  // Request front register (free-running)
  // ==========================================================================

  logic        front_valid;
  logic [1:0]  front_op;
  logic [33:0] front_addr;
  logic [1:0]  front_way;
  logic        accept;
  logic        ready_next;

  assign accept = req_valid & req_ready;

  always_ff @(posedge clk_free) begin
    if (!resetn) begin
      front_valid <= 1'b0;
      req_ready   <= 1'b0;
    end else begin
      front_valid <= accept;
      req_ready   <= ready_next;
    end
  end

  always_ff @(posedge clk_free) begin
    if (accept) begin
      front_op   <= req_op;
      front_addr <= req_addr;
      front_way  <= req_way;
    end
  end

  assign enter_valid = front_valid;
  assign enter_addr  = front_addr;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic [3:0]       slot_valid;
  logic [3:0][1:0]  slot_op;
  logic [3:0][33:0] slot_addr;
  logic [3:0][1:0]  slot_way;
  logic [3:0]       slot_held;
  logic [3:0]       slot_blocked;
  logic [3:0][5:0]  slot_blocker;
  logic [3:0][3:0]  slot_older;

  logic [3:0]       grant_other;
  logic [3:0][3:0]  grant_line;
  logic [3:0]       grant_match;
  logic [3:0]       update_blocked;
  logic [3:0][5:0]  update_blocker;
  logic [3:0]       update_held;
  logic [3:0][3:0]  update_older;

  logic             front_grant_match;
  logic [3:0]       new_slot;
  logic [3:0]       late_hit;
  logic             head_unblocked;
  logic [3:0]       front_grant_line;
  logic [3:0]       pair_match;
  logic             front_blocked;
  logic [5:0]       front_blocker;
  logic             front_held;
  logic [3:0]       front_older;

  logic [3:0]       next_valid;
  logic [3:0][1:0]  next_op;
  logic [3:0][33:0] next_addr;
  logic [3:0][1:0]  next_way;
  logic [3:0]       next_held;
  logic [3:0]       next_blocked;
  logic [3:0][5:0]  next_blocker;
  logic [3:0][3:0]  next_older;

  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       push_index;

  // Another core's grant this cycle. Queued lines are compared with the
  // heads of the other cores alongside the arbitration, which then only
  // selects the result.
  assign grant_other = grant_all & ~(4'b0001 << CORE);

  // Queued requests: grant compare, end of blocking transaction. The end is
  // seen a cycle late, from a register, to keep the 64-way select short. An
  // entry cannot end twice in two cycles, so the late end is never mistaken.
  //
  // The line-buffer compare of an entering request with the lines in flight
  // comes back registered, in the cycle after the request entered its slot
  // (new_slot), and is applied there as the entry compare would have been.
  // A new head that it blocks is kept from the arbiter in that cycle.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        grant_line[s][c] = grant_other[c] & (slot_addr[s] == head_addr_all[c]);
      end
      late_hit[s]       = new_slot[s] & inflight_hit;
      grant_match[s]    = slot_valid[s] & (|grant_line[s]);
      update_blocked[s] = grant_match[s] | late_hit[s] | (slot_blocked[s] & ~inflight_ended[slot_blocker[s]]);
      update_held[s]    = slot_held[s] | grant_match[s] | late_hit[s];
      update_older[s]   = slot_older[s] & ~grant_line[s];
      if (grant_match[s]) begin
        update_blocker[s] = s0_entry;
      end else if (late_hit[s]) begin
        update_blocker[s] = inflight_entry;
      end else begin
        update_blocker[s] = slot_blocker[s];
      end
    end
  end

  // Entering request: lines in flight, this grant, other queues and fronts.
  // Held requests on one line are granted in the order in which they
  // entered the queues, lower core first within a cycle (older bits). Order
  // by entry rather than by becoming a head keeps the order of hold times,
  // and two queues never wait on each other.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      front_grant_line[c] = grant_other[c] & (front_addr == head_addr_all[c]);
    end
    front_grant_match = front_valid & (|front_grant_line);
    front_blocked     = front_grant_match;
    front_blocker     = s0_entry;
    front_held        = front_blocked;
    for (int k = 0; k < 4; k++) begin
      pair_match[k]  = (k != CORE) & enter_valid_all[k] & (enter_addr_all[k] == front_addr);
      front_older[k] = 1'b0;
      if (k != CORE) begin
        front_older[k] = queued_on_line_from[k] | ((k < CORE) & pair_match[k]);
        front_held     = front_held | held_on_line_from[k];
      end
    end
  end

  // Reports on my queue for the requests entering other queues
  always_comb begin
    queued_on_line = 4'b0000;
    held_on_line   = 4'b0000;
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < 4; s++) begin
        if ((j != CORE) && slot_valid[s] && !(grant && (s == 0)) && enter_valid_all[j] &&
            (slot_addr[s] == enter_addr_all[j])) begin
          queued_on_line[j] = 1'b1;
          if (slot_held[s] || grant_match[s] || late_hit[s]) begin
            held_on_line[j] = 1'b1;
          end
        end
      end
    end
  end

  // Shift on grant, push the front register behind the last request
  always_comb begin
    count = 3'd0;
    for (int s = 0; s < 4; s++) begin
      count = count + {2'b00, slot_valid[s]};
    end
    push_index = count - {2'b00, grant};
    count_next = push_index + {2'b00, front_valid};
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      next_valid[s]   = slot_valid[s];
      next_op[s]      = slot_op[s];
      next_addr[s]    = slot_addr[s];
      next_way[s]     = slot_way[s];
      next_held[s]    = update_held[s];
      next_blocked[s] = update_blocked[s];
      next_blocker[s] = update_blocker[s];
      next_older[s]   = update_older[s];
      if (grant) begin
        if (s < 3) begin
          next_valid[s]   = slot_valid[s + 1];
          next_op[s]      = slot_op[s + 1];
          next_addr[s]    = slot_addr[s + 1];
          next_way[s]     = slot_way[s + 1];
          next_held[s]    = update_held[s + 1];
          next_blocked[s] = update_blocked[s + 1];
          next_blocker[s] = update_blocker[s + 1];
          next_older[s]   = update_older[s + 1];
        end else begin
          next_valid[s]   = 1'b0;
          next_held[s]    = 1'b0;
          next_blocked[s] = 1'b0;
          next_older[s]   = '0;
        end
      end
      if (front_valid && (push_index == 3'(s))) begin
        next_valid[s]   = 1'b1;
        next_op[s]      = front_op;
        next_addr[s]    = front_addr;
        next_way[s]     = front_way;
        next_held[s]    = front_held;
        next_blocked[s] = front_blocked;
        next_blocker[s] = front_blocker;
        next_older[s]   = front_older;
      end
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!resetn) begin
      slot_valid     <= '0;
      slot_held      <= '0;
      slot_blocked   <= '0;
      slot_blocker   <= '0;
      slot_older     <= '0;
      new_slot       <= '0;
      head_unblocked <= 1'b0;
    end else begin
      slot_valid     <= next_valid;
      slot_held      <= next_held;
      slot_blocked   <= next_blocked;
      slot_blocker   <= next_blocker;
      slot_older     <= next_older;
      new_slot       <= front_valid ? (4'b0001 << push_index) : 4'b0000;
      head_unblocked <= next_valid[0] & ~next_blocked[0] & (~next_held[0] | ~(|next_older[0]));
    end
  end

  assign head_ready = head_unblocked & ~late_hit[0];

  always_ff @(posedge clk_datapath) begin
    slot_op   <= next_op;
    slot_addr <= next_addr;
    slot_way  <= next_way;
  end

  assign head_op   = slot_op[0];
  assign head_addr = slot_addr[0];
  assign head_way  = slot_way[0];

  // Room for the front register and one more request
  assign ready_next = bclk_ready & ((count_next + {2'b00, accept}) <= 3'd3);

  // ==========================================================================
  // Write-data front register (free-running)
  // ==========================================================================

  logic wbeat_valid_next;

  assign wbeat_valid_next = (wbeat_valid & ~wbeat_taken) | (wdata_valid & wdata_ready);

  always_ff @(posedge clk_free) begin
    if (!resetn) begin
      wbeat_valid <= 1'b0;
      wdata_ready <= 1'b0;
    end else begin
      wbeat_valid <= wbeat_valid_next;
      wdata_ready <= bclk_ready & ~wbeat_valid_next;
    end
  end

  always_ff @(posedge clk_free) begin
    if (wdata_valid && wdata_ready) begin
      wbeat_data  <= wdata_data;
      wbeat_last  <= wdata_last;
      wbeat_dirty <= wdata_dirty;
    end
  end

  // ==========================================================================
  // Read-data stage
  // ==========================================================================

  // The beat on rdata and three queued behind it. The line buffer sends a
  // beat only when it holds a place here, counted from beat_taken. Beat 0
  // leaves the queue only with its beat 1 behind it or arriving, so that the
  // two beats go out back to back and carry the same error flag. Loads always
  // write at the tail, and rdata_ready only moves the head and the output.
  localparam int QUEUE_PLACES = 3;

  function automatic logic [1:0] place_after(input logic [1:0] place);
    return (place == 2'(QUEUE_PLACES - 1)) ? 2'd0 : place + 2'd1;
  endfunction

  logic [QUEUE_PLACES-1:0][255:0] queue_data;
  logic [QUEUE_PLACES-1:0]        queue_last;
  logic [QUEUE_PLACES-1:0]        queue_err;
  logic [QUEUE_PLACES-1:0][6:0]   queue_set;
  logic [QUEUE_PLACES-1:0][1:0]   queue_way;
  logic [1:0]                     queue_head;
  logic [1:0]                     queue_tail;
  logic [1:0]                     queue_count;
  logic [1:0]                     second_place;
  logic [255:0]                   offer_data;
  logic                           offer_last;
  logic                           offer_err;
  logic [6:0]                     offer_set;
  logic [1:0]                     offer_way;
  logic                           offer_whole;
  logic                           open;
  logic                           advance;
  logic                           taken;

  assign second_place = place_after(queue_tail);

  // An empty queue passes beat 0 of a line that arrives whole
  always_comb begin
    if (queue_count != 2'd0) begin
      offer_data = queue_data[queue_head];
      offer_last = queue_last[queue_head];
      offer_err  = queue_err[queue_head];
      offer_set  = queue_set[queue_head];
      offer_way  = queue_way[queue_head];
    end else begin
      offer_data = beat0_data;
      offer_last = 1'b0;
      offer_err  = load_err;
      offer_set  = load_set;
      offer_way  = load_way;
    end
  end

  assign offer_whole = ((queue_count != 2'd0) | load0) & (offer_last | queue_count[1] | load1);
  assign open        = ~rdata_valid | rdata_ready;
  assign advance     = open & offer_whole;
  assign taken       = rdata_valid & rdata_ready;

  always_ff @(posedge clk_datapath) begin
    for (int i = 0; i < QUEUE_PLACES; i++) begin
      if ((load0 | load1) && (queue_tail == 2'(i))) begin
        queue_data[i] <= load0 ? beat0_data : beat1_data;
        queue_last[i] <= ~load0;
        queue_err[i]  <= load_err;
        queue_set[i]  <= load_set;
        queue_way[i]  <= load_way;
      end
      if (load0 && load1 && (second_place == 2'(i))) begin
        queue_data[i] <= beat1_data;
        queue_last[i] <= 1'b1;
        queue_err[i]  <= load_err;
        queue_set[i]  <= load_set;
        queue_way[i]  <= load_way;
      end
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (!resetn) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      rdata_valid <= 1'b0;
      rdata_last  <= 1'b0;
      rdata_err   <= 1'b0;
      rdata_set   <= '0;
      rdata_way   <= '0;
      beat_taken  <= 1'b0;
      line_taken  <= 1'b0;
    end else begin
      beat_taken <= taken;
      line_taken <= taken & rdata_last;
      if (load0 && load1) begin
        queue_tail <= place_after(second_place);
      end else if (load0 || load1) begin
        queue_tail <= second_place;
      end
      if (advance) begin
        queue_head <= place_after(queue_head);
      end
      queue_count <= queue_count + {1'b0, load0} + {1'b0, load1} - {1'b0, advance};
      if (open) begin
        rdata_valid <= offer_whole;
      end
      if (advance) begin
        rdata_last <= offer_last;
        rdata_err  <= offer_err;
        rdata_set  <= offer_set;
        rdata_way  <= offer_way;
      end
    end
  end

  always_ff @(posedge clk_datapath) begin
    if (advance) begin
      rdata_data <= offer_data;
    end
  end

  // ==========================================================================
  // Result message registers
  // ==========================================================================

  always_ff @(posedge clk_datapath) begin
    if (!resetn) begin
      snp_valid <= 1'b0;
      snp_kind  <= '0;
      snp_addr  <= '0;
      snp_way   <= '0;
    end else begin
      snp_valid <= msg_valid;
      if (msg_valid) begin
        snp_kind <= msg_kind;
        snp_addr <= msg_addr;
        snp_way  <= msg_way;
      end
    end
  end

  // ==========================================================================
  // Busy flag for the datapath clock gate
  // ==========================================================================

  // Registered a cycle ahead from the events that fill the port, so that
  // the gate enable starts at a flop. It stays set one cycle longer than
  // the port holds anything.
  logic busy_now;

  assign busy_now = front_valid | (|slot_valid) | wbeat_valid | rdata_valid | (queue_count != 2'd0) |
                    beat_taken | line_taken | snp_valid;

  always_ff @(posedge clk_free) begin
    if (!resetn) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_now | accept | (wdata_valid & wdata_ready) | load0 | load1 | msg_valid;
    end
  end

endmodule
