// ----------------------------------------------------------------------------
// slot_arbiter.sv
// Slot frame, grant, sweep, commit and clock enables
// ----------------------------------------------------------------------------

module slot_arbiter
  import davao_scu_pkg::*;
(
  input  logic             clk,
  input  logic             resetn,

  input  logic [3:0]       head_ready,
  input  logic [3:0][1:0]  head_op,
  input  logic [3:0][33:0] head_addr,
  input  logic [3:0][1:0]  head_way,

  input  logic [3:0]       fill_available,
  input  logic [3:0]       writeback_available,
  input  logic [3:0][3:0]  fill_next,
  input  logic [3:0][3:0]  writeback_next,

  input  logic [3:0]       cleanup_valid,
  input  logic [3:0][5:0]  cleanup_entry,
  input  logic [3:0][33:0] cleanup_addr,
  input  logic [3:0][1:0]  cleanup_way,
  output logic [3:0]       cleanup_grant,

  output logic [3:0]       grant,
  output logic [3:0]       grant_fill,
  output logic [3:0]       grant_writeback,
  output logic             s0_cleanup,
  output logic [1:0]       s0_core,
  output logic [1:0]       s0_op,
  output logic [33:0]      s0_addr,
  output logic [1:0]       s0_way,
  output logic [5:0]       s0_entry,
  output logic [3:0]       s0_slice_read,

  output logic             s1_valid,
  output logic             s1_cleanup,
  output logic [1:0]       s1_core,
  output logic [1:0]       s1_op,
  output logic [33:0]      s1_addr,
  output logic [1:0]       s1_way,
  output logic [5:0]       s1_entry,

  output logic             sweep_valid,
  output logic [6:0]       sweep_set,
  output logic             bclk_ready,

  input  logic             commit_request,
  input  logic [31:0]      shadow_table,
  output logic             commit_accept,
  output logic             commit_refuse,

  input  logic             datapath_busy,
  output logic [3:0]       slice_enable,
  output logic             datapath_enable,

  output logic [3:0]       grant_event,
  output logic             fill_wait_event
);

  localparam logic [31:0] RESET_TABLE = 32'hE4E4_E4E4;

  logic [3:0]      slot;
  logic [31:0]     active_table;
  logic [31:0]     table_next;
  logic [3:0]      owner_onehot;
  logic [3:0]      slot_next;

  logic [3:0]      needs_fill;
  logic [3:0]      can_issue;
  logic [3:0]      pick;
  logic [3:0]      cleanup_pick;
  logic            cleanup_own;
  logic            cleanup_wins;
  logic            any_issue;
  logic [1:0]      cleanup_core;
  logic [5:0]      cleanup_pick_entry;
  logic [33:0]     cleanup_pick_addr;
  logic [1:0]      cleanup_pick_way;
  logic [1:0]      grant_core;
  logic            grant_any;
  logic            s0_valid;

  logic            s2_valid;
  logic            s3_valid;
  logic [3:0]      s1_slice;

  logic            sweep_active;

  // ==========================================================================
  // Slot counter and owner
  // ==========================================================================

  assign slot_next = slot + 4'd1;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      slot         <= '0;
      owner_onehot <= 4'b0001 << RESET_TABLE[1:0];
    end else begin
      slot         <= slot_next;
      owner_onehot <= 4'b0001 << table_next[2 * slot_next +: 2];
    end
  end

  // ==========================================================================
  // Grant
  // ==========================================================================

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      needs_fill[c] = (head_op[c] != OP_EVICT);
      can_issue[c]  = head_ready[c] & (needs_fill[c] ? fill_available[c] : writeback_available[c]);
    end
  end

  // A core is granted when it can issue and no core ahead of it in the
  // rotation that starts at the owner can
  function automatic logic [3:0] first_from_owner(input logic [3:0] request, input logic [3:0] owner);
    logic [3:0] picked;
    for (int c = 0; c < 4; c++) begin
      logic clear;
      clear     = 1'b1;
      picked[c] = owner[c];
      for (int d = 1; d < 4; d++) begin
        clear     = clear & ~request[(c + 4 - d) % 4];
        picked[c] = picked[c] | (owner[(c + 4 - d) % 4] & clear);
      end
      picked[c] = picked[c] & request[c];
    end
    return picked;
  endfunction

  assign pick = first_from_owner(can_issue, owner_onehot);

  // Each core offers its own clean-up, which takes a slot of that core or a
  // slot with no grant. The pick and the own-slot term come from registers
  // alone, which keeps the grant path as deep as with a single request.
  assign cleanup_pick  = first_from_owner(cleanup_valid, owner_onehot);
  assign cleanup_own   = |(cleanup_valid & owner_onehot);
  assign cleanup_wins  = cleanup_own | ((|cleanup_valid) & ~(|can_issue));
  assign cleanup_grant = cleanup_wins ? cleanup_pick : 4'b0000;

  always_comb begin
    cleanup_core       = 2'd0;
    cleanup_pick_entry = '0;
    cleanup_pick_addr  = '0;
    cleanup_pick_way   = '0;
    for (int c = 0; c < 4; c++) begin
      if (cleanup_pick[c]) begin
        cleanup_core = 2'(c);
      end
      cleanup_pick_entry = cleanup_pick_entry | ({6{cleanup_pick[c]}} & cleanup_entry[c]);
      cleanup_pick_addr  = cleanup_pick_addr | ({34{cleanup_pick[c]}} & cleanup_addr[c]);
      cleanup_pick_way   = cleanup_pick_way | ({2{cleanup_pick[c]}} & cleanup_way[c]);
    end
  end

  assign grant           = cleanup_wins ? 4'b0000 : pick;
  assign grant_any       = |grant;
  assign grant_fill      = grant & needs_fill;
  assign grant_writeback = grant & ~needs_fill;

  always_comb begin
    grant_core = 2'd0;
    for (int c = 0; c < 4; c++) begin
      if (grant[c]) begin
        grant_core = 2'(c);
      end
    end
  end

  // ==========================================================================
  // S0 broadcast
  // ==========================================================================

  always_comb begin
    s0_valid   = grant_any | cleanup_wins;
    s0_cleanup = cleanup_wins;
    s0_core    = cleanup_wins ? cleanup_core : grant_core;
    s0_op      = '0;
    s0_addr    = cleanup_wins ? cleanup_pick_addr : '0;
    s0_way     = cleanup_wins ? cleanup_pick_way : '0;
    s0_entry   = cleanup_wins ? cleanup_pick_entry : '0;
    for (int c = 0; c < 4; c++) begin
      s0_op    = s0_op | ({2{grant[c]}} & head_op[c]);
      s0_addr  = s0_addr | ({34{grant[c]}} & head_addr[c]);
      s0_way   = s0_way | ({2{grant[c]}} & head_way[c]);
      s0_entry = s0_entry | ({6{grant[c]}} & {2'(c), needs_fill[c] ? fill_next[c] : writeback_next[c]});
    end
  end

  // Evicts and clean-ups read only the requester's slice
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      s0_slice_read[k] = s0_valid & ((s0_core == 2'(k)) | (~s0_cleanup & (s0_op != OP_EVICT)));
    end
  end

  // ==========================================================================
  // S1 to S3
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!resetn) begin
      s1_valid   <= 1'b0;
      s1_cleanup <= 1'b0;
      s1_core    <= '0;
      s1_op      <= '0;
      s1_addr    <= '0;
      s1_way     <= '0;
      s1_entry   <= '0;
      s2_valid   <= 1'b0;
      s3_valid   <= 1'b0;
    end else begin
      s1_valid   <= s0_valid;
      s1_cleanup <= s0_cleanup;
      s1_core    <= s0_core;
      s1_op      <= s0_op;
      s1_addr    <= s0_addr;
      s1_way     <= s0_way;
      s1_entry   <= s0_entry;
      s2_valid   <= s1_valid;
      s3_valid   <= s2_valid;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      s1_slice[k] = s1_valid & ((s1_core == 2'(k)) | (~s1_cleanup & (s1_op != OP_EVICT)));
    end
  end

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!resetn) begin
      sweep_active <= 1'b1;
      sweep_set    <= '0;
      bclk_ready   <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_set <= sweep_set + 7'd1;
      end
      if (sweep_active && (sweep_set == 7'd127)) begin
        sweep_active <= 1'b0;
      end
      bclk_ready <= ~sweep_active;
    end
  end

  assign sweep_valid = sweep_active;

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  // The enables take any head that can issue in place of the grant itself,
  // to keep the rotation out of the path to the gates. An Evict therefore
  // opens every slice gate for its S0 edge, and the other slices stay idle.
  assign any_issue = |can_issue;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_enable[k] = any_issue | cleanup_valid[k] | s1_slice[k] |
                        sweep_active | ~resetn;
    end
  end

  assign datapath_enable = any_issue | (|cleanup_valid) | s1_valid | s2_valid | s3_valid | datapath_busy |
                           sweep_active | ~resetn;

  // ==========================================================================
  // Commit endpoint
  // ==========================================================================

  typedef enum logic [2:0] {
    COMMIT_IDLE,
    COMMIT_SETTLE,
    COMMIT_CHECK,
    COMMIT_WAIT,
    COMMIT_DONE
  } commit_state_t;

  commit_state_t commit_state;
  logic [31:0]   shadow_copy;
  logic [1:0]    settle_count;
  logic          rules_ok;
  logic          commit_ok;
  logic          frame_end;

  assign frame_end = (slot == 4'd15);

  // Rule check on the copy: every core owns a slot, and no core's first
  // slot in the new table comes after its last slot in the active table
  always_comb begin
    logic [3:0]      present;
    logic [3:0][3:0] first_new;
    logic [3:0][3:0] last_active;
    present     = '0;
    first_new   = '0;
    last_active = '0;
    for (int i = 15; i >= 0; i--) begin
      for (int c = 0; c < 4; c++) begin
        if (shadow_copy[2 * i +: 2] == 2'(c)) begin
          present[c]   = 1'b1;
          first_new[c] = 4'(i);
        end
      end
    end
    for (int i = 0; i < 16; i++) begin
      for (int c = 0; c < 4; c++) begin
        if (active_table[2 * i +: 2] == 2'(c)) begin
          last_active[c] = 4'(i);
        end
      end
    end
    rules_ok = &present;
    for (int c = 0; c < 4; c++) begin
      if (first_new[c] > last_active[c]) begin
        rules_ok = 1'b0;
      end
    end
  end

  // The copy is used only if the request stays high for three cycles after
  // it was taken, since an hclk reset changes the shadow and drops the
  // request at the same hclk edge. A request that falls before the answer
  // is abandoned, so that a late acknowledge cannot answer the next request.
  //
  // The result travels as the choice between two acknowledge levels, and
  // hclk reads no other bclk signal with it. A bclk reset can only lower the
  // level that is high, which drops the answer but never turns an accepted
  // commit into a refused one.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      commit_state  <= COMMIT_IDLE;
      shadow_copy   <= RESET_TABLE;
      settle_count  <= '0;
      commit_ok     <= 1'b0;
      commit_accept <= 1'b0;
      commit_refuse <= 1'b0;
    end else begin
      case (commit_state)
        COMMIT_IDLE: begin
          if (commit_request && bclk_ready) begin
            shadow_copy  <= shadow_table;
            settle_count <= '0;
            commit_state <= COMMIT_SETTLE;
          end
        end
        COMMIT_SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (!commit_request) begin
            commit_state <= COMMIT_IDLE;
          end else if (settle_count == 2'd2) begin
            commit_state <= COMMIT_CHECK;
          end
        end
        COMMIT_CHECK: begin
          commit_ok    <= rules_ok;
          commit_state <= commit_request ? COMMIT_WAIT : COMMIT_IDLE;
        end
        COMMIT_WAIT: begin
          if (!commit_request) begin
            commit_state <= COMMIT_IDLE;
          end else if (frame_end) begin
            commit_accept <= commit_ok;
            commit_refuse <= ~commit_ok;
            commit_state  <= COMMIT_DONE;
          end
        end
        default: begin
          if (!commit_request) begin
            commit_accept <= 1'b0;
            commit_refuse <= 1'b0;
            commit_state  <= COMMIT_IDLE;
          end
        end
      endcase
    end
  end

  // Active table, replaced at the edge that starts a frame
  always_comb begin
    table_next = active_table;
    if ((commit_state == COMMIT_WAIT) && frame_end && commit_ok && commit_request) begin
      table_next = shadow_copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!resetn) begin
      active_table <= RESET_TABLE;
    end else begin
      active_table <= table_next;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!resetn) begin
      grant_event     <= '0;
      fill_wait_event <= 1'b0;
    end else begin
      grant_event     <= grant;
      fill_wait_event <= |(head_ready & needs_fill & ~fill_available);
    end
  end

endmodule
