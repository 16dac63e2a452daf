// ----------------------------------------------------------------------------
// snoop_slice.sv
// Duplicate tags and next state of one core
// ----------------------------------------------------------------------------

module snoop_slice
  import davao_scu_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic        clk,
  input  logic        resetn,

  input  logic        read_enable,
  input  logic        s0_cleanup,
  input  logic [1:0]  s0_core,
  input  logic [1:0]  s0_op,
  input  logic [33:0] s0_addr,
  input  logic [1:0]  s0_way,

  input  logic [3:0]  hit_all,
  output logic        hit,

  input  logic        sweep_valid,
  input  logic [6:0]  sweep_set,

  output logic        s2_hit,
  output logic [1:0]  s2_hit_way,
  output logic        s2_hit_exclusive
);

  localparam logic [1:0] SLICE = 2'(CORE);

  logic [63:0]      read_data0;
  logic [63:0]      read_data1;
  logic [3:0][31:0] raw_word;

  logic             s1_active;
  logic             s1_cleanup;
  logic [1:0]       s1_core;
  logic [1:0]       s1_op;
  logic [33:0]      s1_addr;
  logic [1:0]       s1_way;
  logic [6:0]       s1_set;
  logic [26:0]      s1_tag;
  logic             active;
  logic             requester;
  logic             others_hit;

  logic             last_valid;
  logic [6:0]       last_set;
  logic [3:0]       last_state_write;
  logic [3:0][1:0]  last_state;
  logic             last_tag_write;
  logic [1:0]       last_tag_way;
  logic [26:0]      last_tag;
  logic             bypass;
  logic             bypass_tag_equal;
  logic             last_update;

  logic [3:0][1:0]  way_state;
  logic [3:0]       tag_equal;
  logic [3:0]       way_match;
  logic [1:0]       match_way;

  logic [3:0]       state_write;
  logic [3:0][1:0]  new_state;
  logic             tag_write;

  logic             write_any;
  logic [6:0]       write_set;
  logic [3:0][31:0] write_word;
  logic [3:0][31:0] write_word_mask;

  // --------------------------------------------------------------------------
  // S1 broadcast
  // --------------------------------------------------------------------------

  // Each slice keeps its own copy beside its macros. A gated edge leaves the
  // copy unchanged, but the edge after an active cycle is always open, so a
  // stale copy is never active.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      s1_active <= 1'b0;
    end else begin
      s1_active <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      s1_cleanup <= s0_cleanup;
      s1_core    <= s0_core;
      s1_op      <= s0_op;
      s1_addr    <= s0_addr;
      s1_way     <= s0_way;
    end
  end

  assign s1_set    = s1_addr[6:0];
  assign s1_tag    = s1_addr[33:7];
  assign requester = (s1_core == SLICE);
  assign active    = s1_active;

  // --------------------------------------------------------------------------
  // Tag macros
  // --------------------------------------------------------------------------

  dtag_ram u_dtag_ram0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_set     (s0_addr[6:0]),
    .read_data    (read_data0),
    .write_enable (write_any & (sweep_valid | (|state_write[1:0]))),
    .write_set    (write_set),
    .write_data   ({write_word[1], write_word[0]}),
    .write_mask   ({write_word_mask[1], write_word_mask[0]})
  );

  dtag_ram u_dtag_ram1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_set     (s0_addr[6:0]),
    .read_data    (read_data1),
    .write_enable (write_any & (sweep_valid | (|state_write[3:2]))),
    .write_set    (write_set),
    .write_data   ({write_word[3], write_word[2]}),
    .write_mask   ({write_word_mask[3], write_word_mask[2]})
  );

  assign raw_word[0] = read_data0[31:0];
  assign raw_word[1] = read_data0[63:32];
  assign raw_word[2] = read_data1[31:0];
  assign raw_word[3] = read_data1[63:32];

  // --------------------------------------------------------------------------
  // Bypass and compare
  // --------------------------------------------------------------------------

  // The macro read of a set written at the same edge returns the old word,
  // so the last write is forwarded under its mask. Forwarding an older write
  // is harmless, since the macro then holds the same bits. The set and tag
  // of the broadcast are compared with the write record in S0, against the
  // record that will stand in S1, so S1 compares only the macro words.
  assign last_update = sweep_valid | active;

  always_ff @(posedge clk) begin
    if (!resetn) begin
      bypass           <= 1'b0;
      bypass_tag_equal <= 1'b0;
    end else if (last_update) begin
      bypass           <= (write_set == s0_addr[6:0]);
      bypass_tag_equal <= (s1_tag == s0_addr[33:7]);
    end else begin
      bypass           <= last_valid & (last_set == s0_addr[6:0]);
      bypass_tag_equal <= (last_tag == s0_addr[33:7]);
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_state[w] = raw_word[w][28:27];
      tag_equal[w] = (raw_word[w][26:0] == s1_tag);
      if (bypass && last_state_write[w]) begin
        way_state[w] = last_state[w];
      end
      if (bypass && last_tag_write && (last_tag_way == 2'(w))) begin
        tag_equal[w] = bypass_tag_equal;
      end
      way_match[w] = (way_state[w] != STATE_INVALID) & tag_equal[w];
    end
  end

  always_comb begin
    match_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_match[w]) begin
        match_way = 2'(w);
      end
    end
  end

  // Hit exchange
  assign hit        = active & (|way_match);
  assign others_hit = |(hit_all & ~(4'b0001 << s1_core));

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  always_comb begin
    state_write = 4'b0000;
    new_state   = '0;
    tag_write   = 1'b0;
    if (active && requester) begin
      if (s1_cleanup) begin
        state_write[s1_way] = way_match[s1_way];
      end else if (s1_op == OP_EVICT) begin
        state_write[s1_way] = 1'b1;
      end else begin
        state_write[s1_way] = 1'b1;
        tag_write           = 1'b1;
        if ((s1_op == OP_READ_SHARED) && others_hit) begin
          new_state[s1_way] = STATE_SHARED;
        end else begin
          new_state[s1_way] = STATE_EXCLUSIVE;
        end
      end
    end else if (active) begin
      for (int w = 0; w < 4; w++) begin
        if (s1_op == OP_READ_SHARED) begin
          state_write[w] = way_match[w] & (way_state[w] == STATE_EXCLUSIVE);
          new_state[w]   = STATE_SHARED;
        end else begin
          state_write[w] = way_match[w];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Masked write
  // --------------------------------------------------------------------------

  assign write_any = sweep_valid | (|state_write);
  assign write_set = sweep_valid ? sweep_set : s1_set;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_word[w]      = {3'b000, new_state[w], s1_tag};
      write_word_mask[w] = '0;
      if (sweep_valid) begin
        write_word[w]      = '0;
        write_word_mask[w] = '1;
      end else if (tag_write && (s1_way == 2'(w))) begin
        write_word_mask[w] = '1;
      end else if (state_write[w]) begin
        write_word_mask[w][28:27] = 2'b11;
      end
    end
  end

  // Last write record, taken in every active cycle so that its enable does
  // not wait for the compare. A record with no write bits forwards nothing.
  always_ff @(posedge clk) begin
    if (!resetn) begin
      last_valid       <= 1'b0;
      last_set         <= '0;
      last_state_write <= '0;
      last_state       <= '0;
      last_tag_write   <= 1'b0;
      last_tag_way     <= '0;
      last_tag         <= '0;
    end else if (last_update) begin
      last_valid       <= 1'b1;
      last_set         <= write_set;
      last_state_write <= sweep_valid ? 4'b1111 : state_write;
      last_state       <= sweep_valid ? '0 : new_state;
      last_tag_write   <= ~sweep_valid & tag_write;
      last_tag_way     <= s1_way;
      last_tag         <= s1_tag;
    end
  end

  // --------------------------------------------------------------------------
  // S2 result
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!resetn) begin
      s2_hit           <= 1'b0;
      s2_hit_way       <= '0;
      s2_hit_exclusive <= 1'b0;
    end else begin
      s2_hit           <= hit;
      s2_hit_way       <= match_way;
      s2_hit_exclusive <= (way_state[match_way] == STATE_EXCLUSIVE);
    end
  end

endmodule
