// ----------------------------------------------------------------------------
// snoop_collect.sv
// Response priority and result messages of a broadcast
// ----------------------------------------------------------------------------

module snoop_collect
  import davao_scu_pkg::*;
(
  input  logic            clk,
  input  logic            resetn,

  input  logic            s1_valid,
  input  logic            s1_cleanup,
  input  logic [1:0]      s1_core,
  input  logic [1:0]      s1_op,
  input  logic [33:0]     s1_addr,
  input  logic [1:0]      s1_way,
  input  logic [5:0]      s1_entry,

  input  logic [3:0]      slice_hit,
  input  logic [3:0][1:0] slice_hit_way,
  input  logic [3:0]      slice_hit_exclusive,
  input  logic            buffer_hit,
  input  logic [5:0]      buffer_entry,

  output logic [3:0]      msg_valid,
  output logic [3:0][2:0] msg_kind,
  output logic [3:0][1:0] msg_way,
  output logic [33:0]     msg_addr,

  output logic            decision_valid,
  output logic            decision_release,
  output logic [2:0]      decision_action,
  output logic [5:0]      decision_entry,
  output logic [1:0]      decision_supplier,
  output logic            decision_use_buffer,
  output logic [5:0]      decision_buffer_entry,
  output logic            supply_event
);

  logic        s2_valid;
  logic        s2_cleanup;
  logic [1:0]  s2_core;
  logic [1:0]  s2_op;
  logic [33:0] s2_addr;
  logic [1:0]  s2_way;
  logic [5:0]  s2_entry;
  logic [3:0]  s2_requester;
  logic        s2_release;
  logic        s2_release_hit;
  logic        s2_release_miss;

  logic [3:0]  requester;
  logic [3:0]  other_hit;
  logic [3:0]  other_exclusive;
  logic        requester_hit;
  logic        any_other;
  logic [1:0]  supplier;
  logic [3:0]  supplier_onehot;
  logic        upgrade_done;
  logic        read_unique;

  // ==========================================================================
  // S2 registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!resetn) begin
      s2_valid        <= 1'b0;
      s2_cleanup      <= 1'b0;
      s2_core         <= '0;
      s2_op           <= '0;
      s2_addr         <= '0;
      s2_way          <= '0;
      s2_entry        <= '0;
      s2_requester    <= '0;
      s2_release      <= 1'b0;
      s2_release_hit  <= 1'b0;
      s2_release_miss <= 1'b0;
    end else begin
      s2_valid        <= s1_valid;
      s2_cleanup      <= s1_cleanup;
      s2_core         <= s1_core;
      s2_op           <= s1_op;
      s2_addr         <= s1_addr;
      s2_way          <= s1_way;
      s2_entry        <= s1_entry;
      s2_requester    <= 4'b0001 << s1_core;
      s2_release      <= s1_valid & s1_cleanup;
      s2_release_hit  <= s1_valid & ~s1_cleanup & (s1_op == OP_UPGRADE);
      s2_release_miss <= s1_valid & ~s1_cleanup & (s1_op == OP_EVICT);
    end
  end

  // ==========================================================================
  // Response priority
  // ==========================================================================

  assign requester       = s2_requester;
  assign other_hit       = slice_hit & ~requester;
  assign other_exclusive = other_hit & slice_hit_exclusive;
  assign requester_hit   = |(slice_hit & requester);
  assign any_other       = |other_hit;

  // An E holder supplies first, else the lowest-numbered S holder
  always_comb begin
    supplier = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (other_hit[k]) begin
        supplier = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (other_exclusive[k]) begin
        supplier = 2'(k);
      end
    end
  end

  assign supplier_onehot = any_other ? (4'b0001 << supplier) : 4'b0000;

  // An Upgrade that lost its line is handled as a ReadUnique
  assign upgrade_done = (s2_op == OP_UPGRADE) & requester_hit;
  assign read_unique  = (s2_op == OP_READ_UNIQUE) | ((s2_op == OP_UPGRADE) & ~requester_hit);

  // ==========================================================================
  // Result messages
  // ==========================================================================

  always_comb begin
    msg_valid = 4'b0000;
    msg_kind  = '0;
    for (int k = 0; k < 4; k++) begin
      msg_way[k] = requester[k] ? s2_way : slice_hit_way[k];
      if (s2_valid && !s2_cleanup) begin
        if (requester[k]) begin
          msg_valid[k] = 1'b1;
          if (s2_op == OP_EVICT) begin
            msg_kind[k] = requester_hit ? KIND_EVICT_ACK : KIND_EVICT_DROP;
          end else if (upgrade_done) begin
            msg_kind[k] = KIND_UPGRADE_DONE;
          end else if ((s2_op == OP_READ_SHARED) && any_other) begin
            msg_kind[k] = KIND_FILL_S;
          end else begin
            msg_kind[k] = KIND_FILL_E;
          end
        end else if (s2_op == OP_READ_SHARED) begin
          msg_valid[k] = supplier_onehot[k];
          msg_kind[k]  = KIND_SNOOP_SUPPLY_SHARE;
        end else if (upgrade_done) begin
          msg_valid[k] = other_hit[k];
          msg_kind[k]  = KIND_SNOOP_INV;
        end else if (read_unique) begin
          msg_valid[k] = other_hit[k];
          msg_kind[k]  = supplier_onehot[k] ? KIND_SNOOP_SUPPLY_INV : KIND_SNOOP_INV;
        end
      end
    end
  end

  assign msg_addr = s2_addr;

  // ==========================================================================
  // Data movement
  // ==========================================================================

  always_comb begin
    decision_action     = ACTION_RELEASE;
    decision_supplier   = supplier;
    decision_use_buffer = 1'b0;
    if (s2_cleanup) begin
      decision_action = ACTION_CLEANUP_DONE;
    end else if (s2_op == OP_EVICT) begin
      decision_supplier   = s2_core;
      decision_use_buffer = buffer_hit;
      if (requester_hit) begin
        decision_action = ACTION_EVICT;
      end
    end else if (!upgrade_done) begin
      if (any_other) begin
        decision_action     = ACTION_SUPPLY;
        decision_use_buffer = buffer_hit & (s2_op == OP_READ_SHARED);
      end else if (buffer_hit) begin
        decision_action     = ACTION_FROM_BUFFER;
        decision_use_buffer = 1'b1;
      end else begin
        decision_action = ACTION_MEMORY;
      end
    end
  end

  // Outcomes that end the transaction at once, decoded in S1 for either
  // value of the requester's hit
  assign decision_release      = s2_release | (requester_hit ? s2_release_hit : s2_release_miss);
  assign decision_valid        = s2_valid;
  assign decision_entry        = s2_entry;
  assign decision_buffer_entry = buffer_entry;
  assign supply_event          = s2_valid & ~s2_cleanup & (decision_action == ACTION_SUPPLY);

endmodule
