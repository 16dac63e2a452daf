// ----------------------------------------------------------------------------
// line_buffer.sv
// Entry state, writeback match and beat scheduling
// ----------------------------------------------------------------------------

module line_buffer
  import davao_scu_pkg::*;
(
  input  logic             clk,
  input  logic             resetn,

  input  logic [3:0]       grant_fill,
  input  logic [3:0]       grant_writeback,
  output logic [3:0]       fill_available,
  output logic [3:0]       writeback_available,
  output logic [3:0][3:0]  fill_next,
  output logic [3:0][3:0]  writeback_next,

  output logic [3:0]       cleanup_valid,
  output logic [3:0][5:0]  cleanup_entry,
  output logic [3:0][33:0] cleanup_addr,
  output logic [3:0][1:0]  cleanup_way,
  input  logic [3:0]       cleanup_grant,

  input  logic             s1_valid,
  input  logic             s1_cleanup,
  input  logic [1:0]       s1_op,
  input  logic [33:0]      s1_addr,
  input  logic [1:0]       s1_way,
  input  logic [5:0]       s1_entry,
  output logic             s2_buffer_hit,
  output logic [5:0]       s2_buffer_entry,

  input  logic             decision_valid,
  input  logic             decision_release,
  input  logic [2:0]       decision_action,
  input  logic [5:0]       decision_entry,
  input  logic [1:0]       decision_supplier,
  input  logic             decision_use_buffer,
  input  logic [5:0]       decision_buffer_entry,

  input  logic [3:0]       enter_valid,
  input  logic [3:0][33:0] enter_addr,
  output logic [3:0]       inflight_hit,
  output logic [3:0][5:0]  inflight_entry,
  output logic [63:0]      inflight_ended,

  input  logic [3:0]       wbeat_valid,
  input  logic [3:0]       wbeat_last,
  input  logic [3:0]       wbeat_dirty,
  output logic [3:0]       wbeat_taken,

  output logic [3:0]       load0,
  output logic [3:0]       load1,
  output logic [3:0]       load_err,
  output logic [3:0][6:0]  load_set,
  output logic [3:0][1:0]  load_way,
  input  logic [3:0]       beat_taken,
  input  logic [3:0]       line_taken,

  input  logic             ar_free,
  output logic             ar_load,
  output logic [5:0]       ar_id,
  output logic [33:0]      ar_addr,
  input  logic             aw_free,
  output logic             aw_load,
  output logic [5:0]       aw_id,
  output logic [33:0]      aw_addr,
  input  logic             aw_accepted,
  input  logic [5:0]       aw_accepted_id,
  input  logic             edge_valid,
  input  logic [5:0]       edge_id,
  input  logic             edge_last,
  input  logic             r_valid,
  input  logic [5:0]       r_id,
  input  logic             r_last,
  input  logic             r_err,
  input  logic             hold_valid,
  input  logic [5:0]       hold_id,
  input  logic             hold_err,
  output logic             w_load0,
  output logic             w_load1,
  input  logic             w_beat_sent,
  input  logic             b_valid,
  input  logic [5:0]       b_id,
  input  logic             b_err,
  output logic             write_error_event,
  output logic [33:0]      write_error_address,

  output logic             direct,
  output logic             ram0_from_memory,
  output logic             ram1_from_memory,
  output logic [3:0]       wbeat_pick,
  input  logic [255:0]     ram0_write_data,
  input  logic [255:0]     ram1_write_data,
  output logic [255:0]     ram0_read_data,
  output logic [255:0]     ram1_read_data,

  output logic             busy
);

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [2:0] first_of_8(input logic [7:0] request);
    logic [2:0] index;
    index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (request[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // Lowest request, in two levels of eight to keep the depth down
  function automatic logic [5:0] first_of_64(input logic [63:0] request);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |request[8 * g +: 8];
    end
    group = first_of_8(group_any);
    return {group, first_of_8(request[8 * group +: 8])};
  endfunction

  // One-hot of an entry number, through two 3-bit predecodes
  function automatic logic [63:0] decode_entry(input logic [5:0] index);
    logic [7:0]  high;
    logic [7:0]  low;
    logic [63:0] onehot;
    high = 8'b0000_0001 << index[5:3];
    low  = 8'b0000_0001 << index[2:0];
    for (int i = 0; i < 64; i++) begin
      onehot[i] = high[i / 8] & low[i % 8];
    end
    return onehot;
  endfunction

  // Index of the only set bit
  function automatic logic [5:0] onehot_index(input logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | (onehot[i] ? 6'(i) : 6'd0);
    end
    return index;
  endfunction

  function automatic logic [3:0] first_of_16(input logic [15:0] request);
    logic [3:0] group_any;
    logic [1:0] group;
    logic [3:0] member;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |request[4 * g +: 4];
    end
    group  = 2'(first_of_8({4'b0000, group_any}));
    member = request[4 * group +: 4];
    return {group, 2'(first_of_8({4'b0000, member}))};
  endfunction

  // One-hot of the first request at or after the one-hot start, in rotation
  function automatic logic [3:0] rotate_first(input logic [3:0] request, input logic [3:0] start);
    logic [3:0] picked;
    for (int c = 0; c < 4; c++) begin
      logic clear;
      clear     = 1'b1;
      picked[c] = start[c];
      for (int d = 1; d < 4; d++) begin
        clear     = clear & ~request[(c + 4 - d) % 4];
        picked[c] = picked[c] | (start[(c + 4 - d) % 4] & clear);
      end
      picked[c] = picked[c] & request[c];
    end
    return picked;
  endfunction

  function automatic logic [1:0] index_of_4(input logic [3:0] onehot);
    logic [1:0] index;
    index = '0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // Table lookups in place of compares and subtractions, which synthesis
  // would map to adder chains
  localparam logic [15:0] WRITEBACK_KINDS = 16'((1 << WB_ENTRIES) - 1);

  function automatic logic is_writeback(input logic [3:0] index);
    return WRITEBACK_KINDS[index];
  endfunction

  // ==========================================================================
  // Entry registers
  // ==========================================================================

  logic [63:0][2:0]  txn;
  logic [63:0][33:0] entry_addr;
  logic [63:0][1:0]  entry_way;
  logic [63:0]       read_shared;
  logic [63:0][5:0]  data_entry;
  logic [63:0]       beat0_in;
  logic [63:0]       beat1_in;
  logic [63:0]       line_err;
  logic [63:0]       wb_valid;
  logic [63:0]       write_needed;
  logic [63:0]       pinned;
  logic [63:0]       data_pending;
  logic [63:0]       flight;
  logic [63:0]       linked;
  logic [63:0][5:0]  successor;
  logic [63:0]       retiring;
  logic [63:0]       write_wait;
  logic [63:0][1:0]  write_count;

  logic [63:0][2:0]  txn_next;
  logic [63:0][5:0]  data_entry_next;
  logic [63:0]       beat0_in_next;
  logic [63:0]       beat1_in_next;
  logic [63:0]       line_err_next;
  logic [63:0]       wb_valid_next;
  logic [63:0]       write_needed_next;
  logic [63:0]       pinned_next;
  logic [63:0]       data_pending_next;
  logic [63:0]       flight_next;
  logic [63:0]       linked_next;
  logic [63:0][5:0]  successor_next;
  logic [63:0]       retiring_next;
  logic [63:0]       write_wait_next;
  logic [63:0][1:0]  write_count_next;
  logic [63:0]       busy_stay;
  logic [63:0]       inflight_end;

  // ==========================================================================
  // Writeback match (S1)
  // ==========================================================================

  logic [63:0] buffer_match;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      buffer_match[e] = s1_valid & wb_valid[e] & (entry_addr[e] == s1_addr);
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      s2_buffer_hit   <= 1'b0;
      s2_buffer_entry <= '0;
    end else begin
      s2_buffer_hit   <= |buffer_match;
      s2_buffer_entry <= onehot_index(buffer_match);
    end
  end

  // ==========================================================================
  // Lines in flight, compared with requests entering the queues
  // ==========================================================================

  // A line has at most one transaction in flight. One that ends in this
  // cycle no longer blocks. The entry granted in the last cycle is compared
  // by its S1 address, since its entry address is written at the end of S1.
  logic [63:0] s1_allocate;

  assign s1_allocate = (s1_valid & ~s1_cleanup) ? decode_entry(s1_entry) : '0;

  // The result is registered here, beside the entry addresses, and the core
  // port applies it in the cycle after.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      inflight_hit   <= '0;
      inflight_entry <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        logic [63:0] match;
        for (int e = 0; e < 64; e++) begin
          match[e] = enter_valid[j] & flight[e] & ~inflight_end[e] &
                     (s1_allocate[e] ? (s1_addr == enter_addr[j]) : (entry_addr[e] == enter_addr[j]));
        end
        inflight_hit[j]   <= |match;
        inflight_entry[j] <= onehot_index(match);
      end
    end
  end

  // ==========================================================================
  // Fill entry addresses, read by AR and the clean-up requests
  // ==========================================================================

  localparam int FILL_BITS = $clog2(FILL_ENTRIES);
  localparam int FILL_SLOTS = 4 << FILL_BITS;

  function automatic logic [FILL_BITS-1:0] fill_member(input logic [3:0] index);
    logic [FILL_BITS-1:0] member;
    member = '0;
    for (int k = 0; k < FILL_ENTRIES; k++) begin
      if (index == 4'(WB_ENTRIES + k)) begin
        member = FILL_BITS'(k);
      end
    end
    return member;
  endfunction

  function automatic logic [FILL_BITS+1:0] fill_slot(input logic [5:0] entry);
    return {entry[5:4], fill_member(entry[3:0])};
  endfunction

  logic [FILL_SLOTS-1:0][33:0] fill_addr;
  logic [FILL_SLOTS-1:0][1:0]  fill_way;

  always_comb begin
    for (int i = 0; i < FILL_SLOTS; i++) begin
      fill_addr[i] = '0;
      fill_way[i]  = '0;
    end
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < FILL_ENTRIES; k++) begin
        fill_addr[(c << FILL_BITS) + k] = entry_addr[16 * c + WB_ENTRIES + k];
        fill_way[(c << FILL_BITS) + k]  = entry_way[16 * c + WB_ENTRIES + k];
      end
    end
  end

  // ==========================================================================
  // Memory read beats
  // ==========================================================================

  logic       r_beat1;
  logic       pair;
  logic [1:0] direct_core;
  logic [6:0]  direct_set;
  logic [1:0]  direct_way;
  logic       land_hold;
  logic       land_r1;

  assign r_beat1     = r_valid & r_last;
  assign direct_core = hold_id[5:4];
  assign direct_set  = fill_addr[fill_slot(hold_id)][6:0];
  assign direct_way  = fill_way[fill_slot(hold_id)];

  // Places in each core's read-data stage, counted as beats read for it and
  // not yet seen taken. A registered take frees its place in the same cycle,
  // so that rdata_ready itself never reaches a macro. A core has at most
  // three lines in its stage, and stage_entry keeps them in order for the
  // release of their entries.
  localparam logic [2:0] STAGE_BEATS = 3'd4;
  localparam int         STAGE_LINES = 3;

  logic [3:0][2:0]                  stage_held;
  logic [3:0]                       stage_room;
  logic [3:0]                       stage_pair_room;
  logic [3:0][STAGE_LINES-1:0]      stage_valid;
  logic [3:0][STAGE_LINES-1:0][5:0] stage_entry;
  logic [3:0][STAGE_LINES-1:0][5:0] stage_source;
  logic [3:0][STAGE_LINES-1:0]      stage_valid_shifted;
  logic [3:0][STAGE_LINES-1:0][5:0] stage_entry_shifted;
  logic [3:0][STAGE_LINES-1:0][5:0] stage_source_shifted;
  logic [3:0][STAGE_LINES-1:0]      stage_place;
  logic [3:0][5:0]                  stage_new_entry;
  logic [3:0][5:0]                  stage_new_source;
  logic [3:0]                       deliver_beat1_pending;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      stage_room[c]      = (stage_held[c] != STAGE_BEATS) | beat_taken[c];
      stage_pair_room[c] = (stage_held[c] < 3'd3) | ((stage_held[c] == 3'd3) & beat_taken[c]);
    end
  end

  // A memory line goes straight to its core when both beats are known, the
  // core's read-data stage has two places and no delivery there waits for
  // its beat 1. The pair is seen one register earlier, so the decision is a
  // flop, and delivery reads wait in that cycle to keep both beat buses free
  // for it.
  logic [1:0] pair_core;
  logic       pair_core_busy;

  assign pair           = edge_valid & edge_last & r_valid & ~r_last & (edge_id == r_id);
  assign pair_core      = r_id[5:4];
  assign pair_core_busy = deliver_beat1_pending[pair_core] | ~stage_pair_room[pair_core] |
                          (direct & (direct_core == pair_core));

  always_ff @(posedge clk) begin
    if (!resetn) begin
      direct <= 1'b0;
    end else begin
      direct <= pair & ~pair_core_busy;
    end
  end

  assign land_hold = hold_valid & ~direct;
  assign land_r1   = r_beat1 & ~direct;

  // ==========================================================================
  // Write-data expectations, one queue per supplying core
  // ==========================================================================

  // The queues shift toward place 0, so that every head is a register
  logic [3:0][EXPECT_DEPTH-1:0]      expect_valid;
  logic [3:0][EXPECT_DEPTH-1:0][5:0] expect_entry;
  logic [3:0][EXPECT_DEPTH-1:0]      expect_valid_shifted;
  logic [3:0][EXPECT_DEPTH-1:0][5:0] expect_entry_shifted;
  logic [3:0][EXPECT_DEPTH-1:0]      expect_place;
  logic [3:0]                        expect_push;
  logic [3:0]                        expect_pop;
  logic [3:0][5:0]                   expect_txn;
  logic [3:0][5:0]                   expect_target;
  logic [3:0]                        expect_some;
  logic [3:0]                        dirty_beat0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      expect_some[c]   = expect_valid[c][0];
      expect_txn[c]    = expect_entry[c][0];
      expect_target[c] = data_entry[expect_txn[c]];
      expect_push[c]   = decision_valid & (decision_supplier == 2'(c)) &
                         ((decision_action == ACTION_SUPPLY) | (decision_action == ACTION_EVICT));

      expect_valid_shifted[c] = expect_pop[c] ? (expect_valid[c] >> 1) : expect_valid[c];
      expect_entry_shifted[c] = expect_entry[c] >> 6;
      expect_place[c]         = expect_push[c] ?
                                (~expect_valid_shifted[c] & {expect_valid_shifted[c][EXPECT_DEPTH-2:0], 1'b1}) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < EXPECT_DEPTH; i++) begin
        if (expect_place[c][i]) begin
          expect_entry[c][i] <= decision_entry;
        end else if (expect_pop[c]) begin
          expect_entry[c][i] <= expect_entry_shifted[c][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      expect_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        expect_valid[c] <= expect_valid_shifted[c] | expect_place[c];
      end
    end
  end

  // ==========================================================================
  // AR queue, in the order of the broadcasts
  // ==========================================================================

  logic [AR_DEPTH-1:0]      ar_valid;
  logic [AR_DEPTH-1:0][5:0] ar_queue;
  logic [AR_DEPTH-1:0]      ar_valid_shifted;
  logic [AR_DEPTH-1:0][5:0] ar_queue_shifted;
  logic [AR_DEPTH-1:0]      ar_place;
  logic                     ar_push;
  logic                     ar_pending;

  assign ar_push          = decision_valid & (decision_action == ACTION_MEMORY);
  assign ar_pending       = ar_valid[0];
  assign ar_load          = ar_pending & ar_free;
  assign ar_id            = ar_queue[0];
  assign ar_addr          = fill_addr[fill_slot(ar_id)];
  assign ar_valid_shifted = ar_load ? (ar_valid >> 1) : ar_valid;
  assign ar_queue_shifted = ar_queue >> 6;
  assign ar_place         = ar_push ? (~ar_valid_shifted & {ar_valid_shifted[AR_DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < AR_DEPTH; i++) begin
      if (ar_place[i]) begin
        ar_queue[i] <= decision_entry;
      end else if (ar_load) begin
        ar_queue[i] <= ar_queue_shifted[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      ar_valid <= '0;
    end else begin
      ar_valid <= ar_valid_shifted | ar_place;
    end
  end

  // ==========================================================================
  // AW selection and W queue in AW order
  // ==========================================================================

  localparam int W_POINTER = $clog2(W_DEPTH);

  logic [63:0]             aw_candidate;
  logic [5:0]              aw_select;
  logic                    error_pending;
  logic [5:0]              error_entry;
  logic [W_DEPTH-1:0][5:0] w_queue;
  logic [W_POINTER-1:0]    w_head;
  logic [W_POINTER-1:0]    w_tail;
  logic [W_POINTER:0]      w_count;
  logic [W_POINTER:0]      w_ready;
  logic                    w_start;
  logic                    w_continue;
  logic                    w_room;
  logic [1:0]              w_held;
  logic [5:0]              w_entry;
  logic                    w_beat1_pending;
  logic                    grant0_w;
  logic                    grant1_w;

  // A write waits while a landing into its entry is under way, so that one
  // AW carries every line handed over before it, and while a line supplied
  // for a ReadShared may still replace the entry's data
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      aw_candidate[e] = write_needed[e] & ~data_pending[e] & ~write_wait[e] & ~(linked[e] & ~retiring[e]) &
                        (write_count[e] != 2'd3);
    end
  end

  // A write is picked in one cycle and loaded into AW in a later one, so
  // that the pick and the address select each have a cycle. The pick goes
  // round robin from the entry after the last one, so that busy low entries
  // cannot starve a waiting write. A write error takes the address select
  // for one cycle to read the failing line address.
  //
  // The entry state counts the write in the cycle after the pick, from the
  // registered choice. Nothing can pick the entry again in that cycle, since
  // AW is held, and no response or retirement can meet it there.
  logic [63:0] aw_above_last;
  logic [63:0] aw_after_last;
  logic [5:0]  aw_choice;
  logic        aw_pick;
  logic        aw_held;
  logic        aw_issued;

  assign aw_after_last = aw_candidate & aw_above_last;
  assign aw_choice     = (|aw_after_last) ? first_of_64(aw_after_last) : first_of_64(aw_candidate);
  assign aw_pick       = (|aw_candidate) & ~aw_held & (w_count != (W_POINTER + 1)'(W_DEPTH));
  assign aw_select     = error_pending ? error_entry : aw_id;
  assign aw_addr       = entry_addr[aw_select];
  assign aw_load       = aw_held & aw_free & ~error_pending;

  // A W beat is read only when the W stage of axi_manager has a place for
  // it. w_held counts the beats read and not yet seen on W. The registered
  // handshake frees its place in the same cycle, so that one beat is read a
  // cycle while wready stays 1, and wready itself never reaches a macro.
  localparam logic [1:0] W_STAGE_BEATS = 2'd3;

  assign w_room     = (w_held != W_STAGE_BEATS) | w_beat_sent;
  assign w_start    = ~w_beat1_pending & (w_ready != '0) & w_room;
  assign w_continue = w_beat1_pending & w_room;

  // W beats of a write start only after its AW handshake. w_count holds
  // the places taken at the pick, w_ready the entries accepted on AW.
  always_ff @(posedge clk) begin
    for (int i = 0; i < W_DEPTH; i++) begin
      if (aw_accepted && (32'(w_tail) == i)) begin
        w_queue[i] <= aw_accepted_id;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      aw_held       <= 1'b0;
      aw_issued     <= 1'b0;
      aw_id         <= '0;
      aw_above_last <= '1;
    end else begin
      aw_issued <= aw_pick;
      if (aw_pick) begin
        aw_held <= 1'b1;
        aw_id   <= aw_choice;
      end else if (aw_load) begin
        aw_held <= 1'b0;
      end
      if (aw_issued) begin
        for (int e = 0; e < 64; e++) begin
          aw_above_last[e] <= (6'(e) > aw_id);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      w_head  <= '0;
      w_tail  <= '0;
      w_count <= '0;
      w_ready <= '0;
      w_held  <= '0;
    end else begin
      if (aw_accepted) begin
        w_tail <= w_tail + 1'b1;
      end
      if (grant0_w) begin
        w_head <= w_head + 1'b1;
      end
      w_count <= w_count + {{W_POINTER{1'b0}}, aw_pick} - {{W_POINTER{1'b0}}, grant0_w};
      w_ready <= w_ready + {{W_POINTER{1'b0}}, aw_accepted} - {{W_POINTER{1'b0}}, grant0_w};
      w_held  <= w_held + {1'b0, grant0_w | grant1_w} - {1'b0, w_beat_sent};
    end
  end

  // ==========================================================================
  // Delivery candidates
  // ==========================================================================

  logic [3:0][5:0]  deliver_source;
  logic [3:0]       candidate_valid;
  logic [3:0][5:0]  candidate_entry;
  logic [3:0][5:0]  candidate_source;
  logic [3:0]       candidate_err;
  logic [3:0][6:0]  candidate_set;
  logic [3:0][1:0]  candidate_way;
  logic [3:0]       want_beat0;
  logic [3:0]       may_deliver;
  logic             suppress;

  // The candidate of each core is chosen from the registered states a cycle
  // ahead. An entry leaves READY only by its own delivery, which holds the
  // core's next delivery for at least the cycle of its beat-1 read, so a
  // candidate is never stale when it is used.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      candidate_valid  <= '0;
      candidate_entry  <= '0;
      candidate_source <= '0;
      candidate_err    <= '0;
      candidate_set    <= '0;
      candidate_way    <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] ready_entries;
        logic [5:0]  first_ready;
        for (int k = 0; k < 16; k++) begin
          ready_entries[k] = (k >= WB_ENTRIES) & (txn[16 * c + k] == TXN_READY);
        end
        first_ready         = {2'(c), first_of_16(ready_entries)};
        candidate_valid[c]  <= |ready_entries;
        candidate_entry[c]  <= first_ready;
        candidate_source[c] <= data_entry[first_ready];
        candidate_err[c]    <= line_err[first_ready];
        candidate_set[c]    <= entry_addr[first_ready][6:0];
        candidate_way[c]    <= entry_way[first_ready];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      may_deliver[c] = candidate_valid[c] & ~deliver_beat1_pending[c] & stage_room[c] &
                       ~(direct & (direct_core == 2'(c)));
      want_beat0[c]  = may_deliver[c] & ~data_pending[candidate_source[c]];
    end
  end

  assign suppress = pair;

  // ==========================================================================
  // Clean-up requests
  // ==========================================================================

  // Each core queues its failed fills in the order of their deliveries and
  // offers the oldest from a request register of its own, so that no core's
  // clean-ups wait for another core's. A request is loaded in the cycle
  // after the previous one's slot.
  logic [3:0][FILL_ENTRIES-1:0]                failed_valid;
  logic [3:0][FILL_ENTRIES-1:0][FILL_BITS-1:0] failed_member;
  logic [3:0][FILL_ENTRIES-1:0]                failed_valid_shifted;
  logic [3:0][FILL_ENTRIES-1:0][FILL_BITS-1:0] failed_member_shifted;
  logic [3:0][FILL_ENTRIES-1:0]                failed_place;
  logic [3:0]                                  failed_push;
  logic [3:0][FILL_BITS-1:0]                   failed_new;
  logic [3:0]                                  cleanup_load;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      failed_push[c]  = line_taken[c] & line_err[{2'(c), stage_entry[c][0][3:0]}];
      failed_new[c]   = fill_member(stage_entry[c][0][3:0]);
      cleanup_load[c] = ~cleanup_valid[c] & failed_valid[c][0];

      failed_valid_shifted[c]  = cleanup_load[c] ? (failed_valid[c] >> 1) : failed_valid[c];
      failed_member_shifted[c] = failed_member[c] >> FILL_BITS;
      failed_place[c]          = failed_push[c] ?
                                 (~failed_valid_shifted[c] & {failed_valid_shifted[c][FILL_ENTRIES-2:0], 1'b1}) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < FILL_ENTRIES; i++) begin
        if (failed_place[c][i]) begin
          failed_member[c][i] <= failed_new[c];
        end else if (cleanup_load[c]) begin
          failed_member[c][i] <= failed_member_shifted[c][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      failed_valid  <= '0;
      cleanup_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        failed_valid[c]  <= failed_valid_shifted[c] | failed_place[c];
        cleanup_valid[c] <= cleanup_valid[c] ? ~cleanup_grant[c] : failed_valid[c][0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (cleanup_load[c]) begin
        cleanup_entry[c] <= {2'(c), 4'(WB_ENTRIES) + 4'(failed_member[c][0])};
        cleanup_addr[c]  <= fill_addr[{2'(c), failed_member[c][0]}];
        cleanup_way[c]   <= fill_way[{2'(c), failed_member[c][0]}];
      end
    end
  end

  // ==========================================================================
  // Macro port arbitration
  // ==========================================================================

  logic [3:0] rotation;
  logic [1:0] wbeat_core;
  logic       prefer_read;

  logic [3:0] wdata_request;
  logic [3:0] deliver0_request;
  logic [3:0] deliver1_request;
  logic [3:0] wdata_pick;
  logic [3:0] deliver0_pick;
  logic [3:0] deliver1_pick;
  logic       ram0_free;
  logic       ram1_free;
  logic       read0_first;
  logic       read1_first;
  logic [3:0] grant0_wdata;
  logic [3:0] grant1_wdata;
  logic [3:0] grant0_deliver;
  logic [3:0] grant1_deliver;
  logic [3:0] drop_beat;

  logic       ram0_enable;
  logic       ram0_write;
  logic [5:0] ram0_address;
  logic       ram1_enable;
  logic       ram1_write;
  logic [5:0] ram1_address;

  // Memory landings and W come first on each macro. Write data and delivery
  // then take turns, and one core's write-data beat lands a cycle.
  assign ram0_free   = ~land_hold & ~w_start;
  assign ram1_free   = ~land_r1 & ~w_continue;
  // A read turn is kept for a candidate whose source still waits for its
  // line, which costs the write data one cycle and keeps the data_pending
  // lookup out of the write-data select
  assign read0_first = prefer_read & ~suppress & (|may_deliver);
  assign read1_first = prefer_read & (|deliver1_request);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      wdata_request[c]    = wbeat_valid[c] & expect_some[c] &
                            (wbeat_last[c] ? (ram1_free & ~read1_first) : (ram0_free & ~read0_first));
      deliver0_request[c] = want_beat0[c] & ~suppress;
      deliver1_request[c] = deliver_beat1_pending[c] & stage_room[c] & ~suppress;
      drop_beat[c]        = wbeat_valid[c] & ~expect_some[c];
    end
  end

  assign wdata_pick    = rotate_first(wdata_request, rotation);
  assign deliver0_pick = rotate_first(deliver0_request, rotation);
  assign deliver1_pick = rotate_first(deliver1_request, rotation);
  assign grant0_wdata  = wdata_pick & ~wbeat_last;
  assign grant1_wdata  = wdata_pick & wbeat_last;
  assign wbeat_core    = index_of_4(wdata_pick);
  assign wbeat_pick    = wdata_pick;

  assign grant0_w       = ~land_hold & w_start;
  assign grant1_w       = ~land_r1 & w_continue;
  assign grant0_deliver = (ram0_free & ~(|grant0_wdata)) ? deliver0_pick : 4'b0000;
  assign grant1_deliver = (ram1_free & ~(|grant1_wdata)) ? deliver1_pick : 4'b0000;

  assign wbeat_taken = wdata_pick | drop_beat;

  // Picks are one-hot, so the addresses are and-or selects
  logic [5:0] wdata_txn;
  logic [5:0] wdata_target;

  always_comb begin
    logic [5:0] deliver0_address;
    logic [5:0] deliver1_address;
    wdata_txn        = '0;
    wdata_target     = '0;
    deliver0_address = '0;
    deliver1_address = '0;
    for (int c = 0; c < 4; c++) begin
      wdata_txn        = wdata_txn | ({6{wdata_pick[c]}} & expect_txn[c]);
      wdata_target     = wdata_target | ({6{wdata_pick[c]}} & expect_target[c]);
      deliver0_address = deliver0_address | ({6{deliver0_pick[c]}} & candidate_source[c]);
      deliver1_address = deliver1_address | ({6{deliver1_pick[c]}} & deliver_source[c]);
    end

    ram0_from_memory = land_hold;
    ram0_enable      = land_hold | grant0_w | (|grant0_wdata) | (|grant0_deliver);
    ram0_write       = land_hold | (|grant0_wdata);
    if (land_hold) begin
      ram0_address = hold_id;
    end else if (grant0_w) begin
      ram0_address = w_queue[w_head];
    end else if (|grant0_wdata) begin
      ram0_address = wdata_target;
    end else begin
      ram0_address = deliver0_address;
    end

    ram1_from_memory = land_r1;
    ram1_enable      = land_r1 | grant1_w | (|grant1_wdata) | (|grant1_deliver);
    ram1_write       = land_r1 | (|grant1_wdata);
    if (land_r1) begin
      ram1_address = r_id;
    end else if (grant1_w) begin
      ram1_address = w_entry;
    end else if (|grant1_wdata) begin
      ram1_address = wdata_target;
    end else begin
      ram1_address = deliver1_address;
    end
  end

  lbuf_ram u_lbuf_ram0 (
    .clk          (clk),
    .enable       (ram0_enable),
    .write_enable (ram0_write),
    .address      (ram0_address),
    .write_data   (ram0_write_data),
    .read_data    (ram0_read_data)
  );

  lbuf_ram u_lbuf_ram1 (
    .clk          (clk),
    .enable       (ram1_enable),
    .write_enable (ram1_write),
    .address      (ram1_address),
    .write_data   (ram1_write_data),
    .read_data    (ram1_read_data)
  );

  // ==========================================================================
  // Write-data landing
  // ==========================================================================

  // The bookkeeping of a landed beat follows one cycle after its macro
  // write, out of the arbitration path. A core's next beat cannot land
  // before then, since its front register refills only in the cycle after.
  logic       landed1_valid;
  logic [1:0] landed1_core;
  logic [5:0] landed1_txn;
  logic [5:0] landed1_target;
  logic       land_done;
  logic [5:0] land_txn;
  logic [5:0] land_target;
  logic       land_dirty;
  logic       land_writeback;
  logic       land_dirty_share;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      landed1_valid  <= 1'b0;
      landed1_core   <= '0;
      landed1_txn    <= '0;
      landed1_target <= '0;
    end else begin
      landed1_valid  <= |grant1_wdata;
      landed1_core   <= wbeat_core;
      landed1_txn    <= wdata_txn;
      landed1_target <= wdata_target;
    end
  end

  assign land_done   = landed1_valid;
  assign land_txn    = landed1_txn;
  assign land_target = landed1_target;
  assign land_dirty  = dirty_beat0[landed1_core];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      expect_pop[c] = landed1_valid & (landed1_core == 2'(c));
    end
  end

  // An Evict fills its writeback entry, and dirty data supplied for a
  // ReadShared is also written to memory
  assign land_writeback   = is_writeback(land_txn[3:0]);
  assign land_dirty_share = read_shared[land_txn] & land_dirty;

  // Dirty data supplied for a ReadShared lands in the requester's fill
  // entry, which becomes the line's writeback entry. A writeback entry that
  // still writes the line retires: it no longer matches, stays busy until
  // its last response, and the fill entry's write waits for that response,
  // so that two IDs never write one line at once. The link from the old
  // entry to the fill is set at S2 and dropped when the supplied line lands
  // or the old entry is freed.
  // A linked entry that is not retiring is never an AW candidate, so no
  // write issues to it in the cycle of its link hit. Its writes left are
  // counted without the AW pick, which keeps the pick out of this path.
  logic [63:0] link_hit;
  logic [63:0] link_match;
  logic [63:0] writes_left;
  logic [63:0] hit_retire;
  logic        retire_wait;
  logic        retire_done;
  logic [63:0] hit_wait_done;

  always_comb begin
    retire_wait = 1'b0;
    for (int e = 0; e < 64; e++) begin
      link_hit[e]    = land_done & linked[e] & ~retiring[e] & (successor[e] == land_txn);
      link_match[e]  = link_hit[e] & wb_valid[e];
      writes_left[e] = (write_count[e] != 2'd0) & ~((write_count[e] == 2'd1) & b_valid & (b_id == 6'(e)));
      retire_wait    = retire_wait | (link_match[e] & (writes_left[e] | write_wait[e]));
    end
    hit_retire = (land_done & land_dirty_share) ? link_match : '0;
  end

  // A retiring entry is done once it has no write left and waits for no
  // older entry. One entry finishes a cycle, and a chain of retiring
  // entries of one line resolves from the oldest. The entry is chosen a
  // cycle ahead. A ready entry stays ready, since it takes no write and no
  // landing, and the one finishing now is left out of the next choice.
  logic [63:0] retire_ready;
  logic [5:0]  retire_entry;
  logic [63:0] hit_retire_done;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      retire_ready[e] = retiring[e] & ~write_wait[e] & (write_count[e] == 2'd0) & ~hit_retire_done[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      retire_done  <= 1'b0;
      retire_entry <= '0;
    end else begin
      retire_done  <= |retire_ready;
      retire_entry <= first_of_64(retire_ready);
    end
  end

  assign hit_retire_done = retire_done ? decode_entry(retire_entry) : '0;
  assign hit_wait_done   = retire_done ? decode_entry(successor[retire_entry]) : '0;


  // ==========================================================================
  // Next entry state
  // ==========================================================================

  // Every event names its entry once, as a one-hot vector
  logic [63:0] hit_issue;
  logic [63:0] hit_answer;
  logic [63:0] hit_matched;
  logic [63:0] hit_allocate;
  logic [63:0] hit_decision;
  logic [63:0] hit_pin;
  logic [63:0] hit_hold;
  logic [63:0] hit_r;
  logic [63:0] hit_direct;
  logic [63:0] hit_deliver;
  logic [63:0] hit_taken;
  logic [63:0] hit_unpin;
  logic [63:0] hit_land_target;
  logic [63:0] hit_land_txn;

  always_comb begin
    logic [63:0] hold_onehot;
    hold_onehot     = decode_entry(hold_id);
    hit_issue       = aw_issued ? decode_entry(aw_id) : '0;
    hit_answer      = b_valid ? decode_entry(b_id) : '0;
    hit_matched     = buffer_match | (s2_buffer_hit ? decode_entry(s2_buffer_entry) : '0);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 16; k++) begin
        hit_allocate[16 * c + k] = (k >= WB_ENTRIES) ? (grant_fill[c] & (fill_next[c] == 4'(k))) :
                                                      (grant_writeback[c] & (writeback_next[c] == 4'(k)));
      end
    end
    hit_decision    = decision_valid ? decode_entry(decision_entry) : '0;
    hit_pin         = (decision_valid & decision_use_buffer &
                       ((decision_action == ACTION_FROM_BUFFER) | (decision_action == ACTION_SUPPLY) |
                        (decision_action == ACTION_EVICT))) ? decode_entry(decision_buffer_entry) : '0;
    hit_hold        = land_hold ? hold_onehot : '0;
    hit_r           = land_r1 ? decode_entry(r_id) : '0;
    hit_direct      = direct ? hold_onehot : '0;
    hit_land_target = land_done ? decode_entry(land_target) : '0;
    hit_land_txn    = land_done ? decode_entry(land_txn) : '0;
    hit_deliver     = '0;
    hit_taken       = '0;
    hit_unpin       = '0;
    for (int c = 0; c < 4; c++) begin
      if (grant0_deliver[c]) begin
        hit_deliver = hit_deliver | decode_entry(candidate_entry[c]);
      end
      if (line_taken[c]) begin
        hit_taken = hit_taken | decode_entry(stage_entry[c][0]);
      end
      if (line_taken[c] && (stage_source[c][0] != stage_entry[c][0])) begin
        hit_unpin = hit_unpin | decode_entry(stage_source[c][0]);
      end
    end
  end

  // Writes issued and answered
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      write_count_next[e] = write_count[e] + {1'b0, hit_issue[e]} - {1'b0, hit_answer[e]};
    end
  end

  // Writeback entries kept after this cycle. An entry is released with its
  // last response unless a broadcast in S1 or S2 has just matched it. Only
  // registered flags decide, since every event that could keep an entry
  // needs a pin, a pending landing or a match first.
  logic [63:0] wb_kept;

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      wb_kept[e] = wb_valid[e] &
                   (write_needed[e] | pinned[e] | data_pending[e] | hit_matched[e] |
                    ((write_count[e] != 2'd0) & ~((write_count[e] == 2'd1) & hit_answer[e])));
    end
  end

  // Later statements win
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      txn_next[e]          = txn[e];
      data_entry_next[e]   = data_entry[e];
      beat0_in_next[e]     = beat0_in[e];
      beat1_in_next[e]     = beat1_in[e];
      line_err_next[e]     = line_err[e];
      wb_valid_next[e]     = wb_kept[e];
      write_needed_next[e] = write_needed[e];
      pinned_next[e]       = pinned[e];
      data_pending_next[e] = data_pending[e];
      flight_next[e]       = flight[e] & ~inflight_end[e];
      linked_next[e]       = linked[e];
      successor_next[e]    = successor[e];
      retiring_next[e]     = retiring[e];
      write_wait_next[e]   = write_wait[e];

      // Write issued
      if (hit_issue[e]) begin
        write_needed_next[e] = 1'b0;
      end

      // Broadcast outcome
      if (hit_decision[e]) begin
        case (decision_action)
          ACTION_MEMORY: begin
            txn_next[e] = TXN_MEMORY;
          end
          ACTION_FROM_BUFFER: begin
            txn_next[e]        = TXN_READY;
            data_entry_next[e] = decision_buffer_entry;
          end
          ACTION_SUPPLY: begin
            txn_next[e]          = TXN_LANDING;
            data_pending_next[e] = 1'b1;
          end
          ACTION_EVICT: begin
            txn_next[e] = TXN_LANDING;
            if (decision_use_buffer) begin
              data_entry_next[e] = decision_buffer_entry;
            end else begin
              data_pending_next[e] = 1'b1;
              wb_valid_next[e]     = 1'b1;
            end
          end
          default: begin
            txn_next[e] = TXN_FREE;
          end
        endcase
      end
      // A writeback entry that serves a fill is pinned until delivery, one
      // that takes an Evict's line waits for the data, and one whose line
      // is supplied for a ReadShared is linked to the requester's entry
      if (hit_pin[e] && (decision_action == ACTION_FROM_BUFFER)) begin
        pinned_next[e] = 1'b1;
      end
      if (hit_pin[e] && (decision_action == ACTION_EVICT)) begin
        data_pending_next[e] = 1'b1;
      end
      if (hit_pin[e] && (decision_action == ACTION_SUPPLY)) begin
        linked_next[e]    = 1'b1;
        successor_next[e] = decision_entry;
      end
      if (!wb_kept[e] && !retiring[e]) begin
        linked_next[e] = 1'b0;
      end

      // Retirement of the old writeback entry of a dirty shared line. The
      // link ends with the supplied line's landing in any case.
      if (link_hit[e]) begin
        linked_next[e] = 1'b0;
      end
      // A write not yet issued is dropped, since the fill entry writes newer
      // data after the issued ones
      if (hit_retire[e]) begin
        wb_valid_next[e]     = 1'b0;
        write_needed_next[e] = 1'b0;
        retiring_next[e]     = writes_left[e] | write_wait[e];
        linked_next[e]       = writes_left[e] | write_wait[e];
      end
      if (hit_retire_done[e]) begin
        retiring_next[e] = 1'b0;
        linked_next[e]   = 1'b0;
      end
      if (hit_wait_done[e]) begin
        write_wait_next[e] = 1'b0;
      end

      // Memory beats
      if (hit_hold[e]) begin
        beat0_in_next[e] = 1'b1;
        line_err_next[e] = line_err_next[e] | hold_err;
      end
      if (hit_r[e]) begin
        beat1_in_next[e] = 1'b1;
        line_err_next[e] = line_err_next[e] | r_err;
      end
      if (hit_direct[e]) begin
        txn_next[e]      = TXN_DELIVER;
        line_err_next[e] = hold_err | r_err;
      end
      if ((txn_next[e] == TXN_MEMORY) && beat0_in_next[e] && beat1_in_next[e]) begin
        txn_next[e] = TXN_READY;
      end

      // Delivery end
      if (hit_taken[e]) begin
        txn_next[e] = line_err[e] ? TXN_CLEANUP_WAIT : TXN_FREE;
      end
      if (hit_unpin[e]) begin
        pinned_next[e] = 1'b0;
      end

      // Supplied or evicted line complete
      if (hit_land_target[e]) begin
        data_pending_next[e] = 1'b0;
        if (land_writeback || land_dirty_share) begin
          wb_valid_next[e]     = 1'b1;
          write_needed_next[e] = 1'b1;
        end
        if (land_dirty_share && retire_wait) begin
          write_wait_next[e] = 1'b1;
        end
      end
      if (hit_land_txn[e]) begin
        txn_next[e] = land_writeback ? TXN_FREE : TXN_READY;
      end

      // Delivery start and grant. A delivery takes only a READY entry and a
      // grant only a free one, which no other event of this cycle touches,
      // so both come last, next to the register.
      if (hit_deliver[e]) begin
        txn_next[e] = TXN_DELIVER;
      end
      if (hit_allocate[e]) begin
        flight_next[e]     = 1'b1;
        linked_next[e]     = 1'b0;
        retiring_next[e]   = 1'b0;
        write_wait_next[e] = 1'b0;
        txn_next[e]        = TXN_GRANTED;
        data_entry_next[e] = 6'(e);
        beat0_in_next[e]   = 1'b0;
        beat1_in_next[e]   = 1'b0;
        line_err_next[e]   = 1'b0;
      end
    end
  end

  // Occupancy for the arbiter, from the shallow events only: outcomes in
  // S2, delivered lines and released writeback entries. Landings and
  // deliveries move entries between busy states, except that a landing that
  // frees an Evict reservation shows one cycle later. The grant of this
  // cycle is left out here and applied at the free-entry registers.
  always_comb begin
    for (int e = 0; e < 64; e++) begin
      busy_stay[e] = ((txn[e] != TXN_FREE) & ~(decision_release & hit_decision[e]) &
                      ~(hit_taken[e] & ~line_err[e])) | wb_kept[e] | (retiring[e] & ~hit_retire_done[e]);
    end
  end

  // Transactions that end in this cycle, and a registered copy for the
  // queued requests. An Evict ends with the landing record of its beat 1,
  // which comes from registers, one cycle after the macro write.
  assign inflight_end = flight & ((hit_taken & ~line_err) | (land_writeback ? hit_land_txn : '0) |
                                  (decision_release ? hit_decision : '0));

  always_ff @(posedge clk) begin
    if (!resetn) begin
      inflight_ended <= '0;
    end else begin
      inflight_ended <= inflight_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      txn          <= '0;
      data_entry   <= '0;
      beat0_in     <= '0;
      beat1_in     <= '0;
      line_err     <= '0;
      wb_valid     <= '0;
      write_needed <= '0;
      pinned       <= '0;
      data_pending <= '0;
      flight       <= '0;
      linked       <= '0;
      successor    <= '0;
      retiring     <= '0;
      write_wait   <= '0;
      write_count  <= '0;
    end else begin
      txn          <= txn_next;
      data_entry   <= data_entry_next;
      beat0_in     <= beat0_in_next;
      beat1_in     <= beat1_in_next;
      line_err     <= line_err_next;
      wb_valid     <= wb_valid_next;
      write_needed <= write_needed_next;
      pinned       <= pinned_next;
      data_pending <= data_pending_next;
      flight       <= flight_next;
      linked       <= linked_next;
      successor    <= successor_next;
      retiring     <= retiring_next;
      write_wait   <= write_wait_next;
      write_count  <= write_count_next;
    end
  end

  // Line address, way and kind, written in S1 from the registered grant,
  // so that the 64 entry registers do not load from the arbitration. The
  // line compare of entering requests covers the S1 entry separately.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (s1_allocate[e]) begin
        entry_addr[e]  <= s1_addr;
        entry_way[e]   <= s1_way;
        read_shared[e] <= (s1_op == OP_READ_SHARED);
      end
    end
  end

  // ==========================================================================
  // Free entries for the arbiter
  // ==========================================================================

  // A grant takes the entry named by fill_next or writeback_next, so both
  // the first free entry and the first one after it are ready, and the
  // grant only selects. The datapath enable covers a granted entry through
  // S1, so busy leaves the grant out.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      fill_available      <= '0;
      writeback_available <= '0;
      fill_next           <= '0;
      writeback_next      <= '0;
      busy                <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        logic [15:0] free_fill;
        logic [15:0] free_writeback;
        logic [15:0] other_fill;
        logic [15:0] other_writeback;
        for (int k = 0; k < 16; k++) begin
          free_fill[k]      = (k >= WB_ENTRIES) & ~busy_stay[16 * c + k];
          free_writeback[k] = (k < WB_ENTRIES) & ~busy_stay[16 * c + k];
        end
        other_fill      = free_fill & ~(16'd1 << fill_next[c]);
        other_writeback = free_writeback & ~(16'd1 << writeback_next[c]);
        if (grant_fill[c]) begin
          fill_available[c] <= |other_fill;
          fill_next[c]      <= first_of_16(other_fill);
        end else begin
          fill_available[c] <= |free_fill;
          fill_next[c]      <= first_of_16(free_fill);
        end
        if (grant_writeback[c]) begin
          writeback_available[c] <= |other_writeback;
          writeback_next[c]      <= first_of_16(other_writeback);
        end else begin
          writeback_available[c] <= |free_writeback;
          writeback_next[c]      <= first_of_16(free_writeback);
        end
      end
      busy <= (|busy_stay) | (b_valid & b_err) | error_pending;
    end
  end

  // ==========================================================================
  // Delivery and W engines
  // ==========================================================================

  logic [3:0]      deliver_load0;
  logic [3:0]      deliver_load1;
  logic [3:0]      deliver_err;
  logic [3:0][6:0] deliver_set;
  logic [3:0][1:0] deliver_way;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      stage_held            <= '0;
      deliver_source        <= '0;
      deliver_beat1_pending <= '0;
      deliver_load0         <= '0;
      deliver_load1         <= '0;
      deliver_err           <= '0;
      deliver_set           <= '0;
      deliver_way           <= '0;
      dirty_beat0           <= '0;
      w_entry               <= '0;
      w_beat1_pending       <= 1'b0;
      w_load0               <= 1'b0;
      w_load1               <= 1'b0;
      rotation              <= 4'b0001;
      prefer_read           <= 1'b0;
    end else begin
      rotation      <= {rotation[2:0], rotation[3]};
      prefer_read   <= ~prefer_read;
      deliver_load0 <= grant0_deliver;
      deliver_load1 <= grant1_deliver;
      w_load0       <= grant0_w;
      w_load1       <= grant1_w;
      for (int c = 0; c < 4; c++) begin
        logic direct_here;
        direct_here   = direct & (direct_core == 2'(c));
        stage_held[c] <= stage_held[c] + {2'b00, grant0_deliver[c] | grant1_deliver[c]} +
                         {1'b0, direct_here, 1'b0} - {2'b00, beat_taken[c]};
        if (grant0_wdata[c]) begin
          dirty_beat0[c] <= wbeat_dirty[c];
        end
        if (grant0_deliver[c]) begin
          deliver_source[c]        <= candidate_source[c];
          deliver_beat1_pending[c] <= 1'b1;
          deliver_err[c]           <= candidate_err[c];
          deliver_set[c]           <= candidate_set[c];
          deliver_way[c]           <= candidate_way[c];
        end
        if (grant1_deliver[c]) begin
          deliver_beat1_pending[c] <= 1'b0;
        end
      end
      if (grant0_w) begin
        w_entry         <= w_queue[w_head];
        w_beat1_pending <= 1'b1;
      end
      if (grant1_w) begin
        w_beat1_pending <= 1'b0;
      end
    end
  end

  // Lines in each core's read-data stage, oldest at place 0, which is the
  // line whose beat 1 line_taken reports
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic direct_here;
      direct_here             = direct & (direct_core == 2'(c));
      stage_new_entry[c]      = direct_here ? hold_id : candidate_entry[c];
      stage_new_source[c]     = direct_here ? hold_id : candidate_source[c];
      stage_valid_shifted[c]  = line_taken[c] ? (stage_valid[c] >> 1) : stage_valid[c];
      stage_entry_shifted[c]  = stage_entry[c] >> 6;
      stage_source_shifted[c] = stage_source[c] >> 6;
      stage_place[c]          = (grant0_deliver[c] | direct_here) ?
                                (~stage_valid_shifted[c] & {stage_valid_shifted[c][STAGE_LINES-2:0], 1'b1}) : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < STAGE_LINES; i++) begin
        if (stage_place[c][i]) begin
          stage_entry[c][i]  <= stage_new_entry[c];
          stage_source[c][i] <= stage_new_source[c];
        end else if (line_taken[c]) begin
          stage_entry[c][i]  <= stage_entry_shifted[c][i];
          stage_source[c][i] <= stage_source_shifted[c][i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      stage_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        stage_valid[c] <= stage_valid_shifted[c] | stage_place[c];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic direct_here;
      direct_here = direct & (direct_core == 2'(c));
      load0[c]    = deliver_load0[c] | direct_here;
      load1[c]    = deliver_load1[c] | direct_here;
      load_err[c] = direct_here ? (hold_err | r_err) : deliver_err[c];
      load_set[c] = direct_here ? direct_set : deliver_set[c];
      load_way[c] = direct_here ? direct_way : deliver_way[c];
    end
  end

  // ==========================================================================
  // Write responses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!resetn) begin
      error_pending       <= 1'b0;
      error_entry         <= '0;
      write_error_event   <= 1'b0;
      write_error_address <= '0;
    end else begin
      error_pending     <= b_valid & b_err;
      error_entry       <= b_id;
      write_error_event <= error_pending;
      if (error_pending) begin
        write_error_address <= aw_addr;
      end
    end
  end

endmodule
