// ----------------------------------------------------------------------------
// davao_scu_pkg.sv
// Sizes and encodings shared by Davao-SCU units
// ----------------------------------------------------------------------------

package davao_scu_pkg;

  // ==========================================================================
  // Sizing
  // ==========================================================================

  parameter int WB_ENTRIES = 8;

  localparam int FILL_ENTRIES = 16 - WB_ENTRIES;

  // Lines a core can owe on wdata: supplies into the other cores' fill
  // entries and its own Evicts
  localparam int EXPECT_DEPTH = 3 * FILL_ENTRIES + WB_ENTRIES;
  localparam int AR_DEPTH     = 4 * FILL_ENTRIES;
  localparam int W_DEPTH      = 8;

  // ==========================================================================
  // Request operations
  // ==========================================================================

  localparam logic [1:0] OP_READ_SHARED = 2'd0;
  localparam logic [1:0] OP_READ_UNIQUE = 2'd1;
  localparam logic [1:0] OP_UPGRADE     = 2'd2;
  localparam logic [1:0] OP_EVICT       = 2'd3;

  // ==========================================================================
  // Result message kinds
  // ==========================================================================

  localparam logic [2:0] KIND_FILL_S             = 3'd0;
  localparam logic [2:0] KIND_FILL_E             = 3'd1;
  localparam logic [2:0] KIND_UPGRADE_DONE       = 3'd2;
  localparam logic [2:0] KIND_EVICT_ACK          = 3'd3;
  localparam logic [2:0] KIND_EVICT_DROP         = 3'd4;
  localparam logic [2:0] KIND_SNOOP_INV          = 3'd5;
  localparam logic [2:0] KIND_SNOOP_SUPPLY_INV   = 3'd6;
  localparam logic [2:0] KIND_SNOOP_SUPPLY_SHARE = 3'd7;

  // ==========================================================================
  // Duplicate-tag states
  // ==========================================================================

  localparam logic [1:0] STATE_INVALID   = 2'd0;
  localparam logic [1:0] STATE_SHARED    = 2'd1;
  localparam logic [1:0] STATE_EXCLUSIVE = 2'd2;

  // ==========================================================================
  // Line-buffer transaction states
  // ==========================================================================

  localparam logic [2:0] TXN_FREE          = 3'd0;
  localparam logic [2:0] TXN_GRANTED       = 3'd1;
  localparam logic [2:0] TXN_MEMORY        = 3'd2;
  localparam logic [2:0] TXN_LANDING       = 3'd3;
  localparam logic [2:0] TXN_READY         = 3'd4;
  localparam logic [2:0] TXN_DELIVER       = 3'd5;
  localparam logic [2:0] TXN_CLEANUP_WAIT  = 3'd6;

  // ==========================================================================
  // Broadcast outcomes passed from snoop_collect to line_buffer
  // ==========================================================================

  localparam logic [2:0] ACTION_RELEASE      = 3'd0;
  localparam logic [2:0] ACTION_MEMORY       = 3'd1;
  localparam logic [2:0] ACTION_FROM_BUFFER  = 3'd2;
  localparam logic [2:0] ACTION_SUPPLY       = 3'd3;
  localparam logic [2:0] ACTION_EVICT        = 3'd4;
  localparam logic [2:0] ACTION_CLEANUP_DONE = 3'd5;

endpackage
