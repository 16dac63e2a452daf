// ----------------------------------------------------------------------------
// ahb_regs.sv
// AHB-Lite registers, slot table shadow and handshakes
// ----------------------------------------------------------------------------

module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [5:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic [31:0]  shadow_table,
  output logic         commit_request,
  input  logic         commit_accept,
  input  logic         commit_refuse,
  output logic         snapshot_request,
  input  logic         snapshot_done,
  input  logic [255:0] snapshot_counters,
  input  logic         snapshot_write_error,
  input  logic [33:0]  snapshot_error_address,
  input  logic         bclk_ready
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [3:0]  CTRL         = 4'h0;
  localparam logic [3:0]  STATUS       = 4'h1;
  localparam logic [3:0]  SLOT_SHADOW  = 4'h2;
  localparam logic [3:0]  SLOT_ACTIVE  = 4'h3;
  localparam logic [3:0]  WERR_ADDR_LO = 4'h4;
  localparam logic [3:0]  WERR_ADDR_HI = 4'h5;
  localparam logic [3:0]  UNUSED_6     = 4'h6;
  localparam logic [3:0]  UNUSED_7     = 4'h7;

  localparam logic [31:0] RESET_TABLE  = 32'hE4E4_E4E4;

  localparam logic [1:0]  NONSEQ       = 2'd2;
  localparam logic [1:0]  SEQ          = 2'd3;

  // --------------------------------------------------------------------------
  // Synchronizers from bclk
  // --------------------------------------------------------------------------

  logic commit_accepted;
  logic commit_refuse_sync;
  logic commit_done_sync;
  logic snapshot_done_sync;
  logic bclk_ready_sync;

  sync_cell u_sync_commit_accept (
    .clk (hclk),
    .d   (commit_accept),
    .q   (commit_accepted)
  );

  sync_cell u_sync_commit_refuse (
    .clk (hclk),
    .d   (commit_refuse),
    .q   (commit_refuse_sync)
  );

  sync_cell u_sync_snapshot_done (
    .clk (hclk),
    .d   (snapshot_done),
    .q   (snapshot_done_sync)
  );

  sync_cell u_sync_bclk_ready (
    .clk (hclk),
    .d   (bclk_ready),
    .q   (bclk_ready_sync)
  );

  // At most one of the two commit levels is high
  assign commit_done_sync = commit_accepted | commit_refuse_sync;

  // --------------------------------------------------------------------------
  // Data phase state
  // --------------------------------------------------------------------------

  logic        data_valid;
  logic        data_write;
  logic [3:0]  data_word;

  logic        ctrl_write;
  logic        status_write;
  logic        shadow_write;

  assign ctrl_write   = data_valid & data_write & (data_word == CTRL);
  assign status_write = data_valid & data_write & (data_word == STATUS);
  assign shadow_write = data_valid & data_write & (data_word == SLOT_SHADOW);

  // --------------------------------------------------------------------------
  // Commit and snapshot handshakes
  // --------------------------------------------------------------------------

  logic commit_pending;
  logic commit_start;
  logic commit_answer;
  logic commit_request_next;
  logic commit_pending_next;

  logic snapshot_pending;
  logic snapshot_start;
  logic snapshot_answer;
  logic snapshot_request_next;
  logic snapshot_pending_next;

  // A done still high from a handshake cut by an hclk reset blocks a new
  // start, so that it is never taken as the answer to the new request.
  assign commit_start          = ctrl_write & ahb_hwdata[0] & ~commit_pending & ~commit_done_sync;
  assign commit_answer         = commit_request & commit_done_sync & bclk_ready_sync;
  assign commit_request_next   = bclk_ready_sync & (commit_start | (commit_request & ~commit_done_sync));
  assign commit_pending_next   = bclk_ready_sync & (commit_request_next | commit_done_sync);

  assign snapshot_start        = ctrl_write & ahb_hwdata[1] & ~snapshot_pending & ~snapshot_done_sync;
  assign snapshot_answer       = snapshot_request & snapshot_done_sync & bclk_ready_sync;
  assign snapshot_request_next = bclk_ready_sync & (snapshot_start | (snapshot_request & ~snapshot_done_sync));
  assign snapshot_pending_next = bclk_ready_sync & (snapshot_request_next | snapshot_done_sync);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_request   <= 1'b0;
      commit_pending   <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_pending <= 1'b0;
    end else begin
      commit_request   <= commit_request_next;
      commit_pending   <= commit_pending_next;
      snapshot_request <= snapshot_request_next;
      snapshot_pending <= snapshot_pending_next;
    end
  end

  // --------------------------------------------------------------------------
  // Address phase decode
  // --------------------------------------------------------------------------

  logic       transfer_taken;
  logic [3:0] address_word;
  logic       address_aligned;
  logic       address_listed;
  logic       bclk_register;
  logic       read_only;
  logic       snapshot_register;
  logic       transfer_error;

  assign transfer_taken  = ahb_hsel & ahb_hready & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ));
  assign address_word    = ahb_haddr[5:2];
  assign address_aligned = (ahb_haddr[1:0] == 2'b00);

  always_comb begin
    address_listed    = address_aligned;
    bclk_register     = 1'b1;
    read_only         = 1'b1;
    snapshot_register = 1'b1;
    case (address_word)
      CTRL: begin
        read_only         = 1'b0;
        snapshot_register = 1'b0;
      end
      STATUS, SLOT_SHADOW: begin
        bclk_register     = 1'b0;
        read_only         = 1'b0;
        snapshot_register = 1'b0;
      end
      SLOT_ACTIVE: begin
        snapshot_register = 1'b0;
      end
      UNUSED_6, UNUSED_7: begin
        address_listed    = 1'b0;
      end
      default: begin
      end
    endcase
  end

  // Pending flags are judged as they stand once the transfer in its data
  // phase has completed. A shadow write right behind a CTRL.COMMIT write
  // therefore gets ERROR and the shadow never changes under a request.
  assign transfer_error = ~address_listed
                        | (ahb_hsize != 3'd2)
                        | (bclk_register & ~bclk_ready_sync)
                        | (read_only & ahb_hwrite)
                        | (snapshot_register & snapshot_pending_next)
                        | ((address_word == SLOT_SHADOW) & ahb_hwrite & commit_pending_next);

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Two-cycle ERROR, ready low in reset
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b0;
      data_valid    <= 1'b0;
      data_write    <= 1'b0;
      data_word     <= '0;
    end else begin
      if (!ahb_hreadyout && ahb_hresp) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
        data_valid    <= 1'b0;
      end else if (transfer_taken && transfer_error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
        data_valid    <= 1'b0;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
        data_valid    <= transfer_taken;
      end
      if (transfer_taken) begin
        data_write <= ahb_hwrite;
        data_word  <= address_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot tables and status
  // --------------------------------------------------------------------------

  logic [31:0] active_table;
  logic        commit_refused;

  // Shadow, reset to the reset table
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      shadow_table <= RESET_TABLE;
    end else if (shadow_write) begin
      shadow_table <= ahb_hwdata;
    end
  end

  // The active table follows the bclk domain, not the hclk reset, because an
  // hclk reset leaves the table in use unchanged.
  always_ff @(posedge hclk) begin
    if (!bclk_ready_sync) begin
      active_table <= RESET_TABLE;
    end else if (commit_answer && commit_accepted) begin
      active_table <= shadow_table;
    end
  end

  // Refusal, write 1 to clear
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      commit_refused <= 1'b0;
    end else if (commit_answer && commit_refuse_sync) begin
      commit_refused <= 1'b1;
    end else if (status_write && ahb_hwdata[2]) begin
      commit_refused <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Snapshot copies
  // --------------------------------------------------------------------------

  // The copies are cleared with the bclk domain as well, because a snapshot
  // cut by a bclk reset can be taken while the bank is being cleared.
  logic [7:0][31:0] counter_copy;
  logic             write_error_copy;
  logic [33:0]      error_address_copy;

  always_ff @(posedge hclk) begin
    if (!hresetn || !bclk_ready_sync) begin
      counter_copy       <= '0;
      write_error_copy   <= 1'b0;
      error_address_copy <= '0;
    end else if (snapshot_answer) begin
      counter_copy       <= snapshot_counters;
      write_error_copy   <= snapshot_write_error;
      error_address_copy <= snapshot_error_address;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] error_address_low;
  logic [31:0] error_address_high;
  logic [2:0]  counter_index;

  assign status_word        = {27'd0, bclk_ready_sync, write_error_copy, commit_refused, snapshot_pending, commit_pending};
  assign error_address_low  = error_address_copy[31:0];
  assign error_address_high = {30'd0, error_address_copy[33:32]};
  assign counter_index      = data_word[2:0];

  // CTRL reads as zero
  always_comb begin
    case (data_word)
      STATUS:       ahb_hrdata = status_word;
      SLOT_SHADOW:  ahb_hrdata = shadow_table;
      SLOT_ACTIVE:  ahb_hrdata = active_table;
      WERR_ADDR_LO: ahb_hrdata = error_address_low;
      WERR_ADDR_HI: ahb_hrdata = error_address_high;
      CTRL, UNUSED_6, UNUSED_7: ahb_hrdata = 32'd0;
      default:      ahb_hrdata = counter_copy[counter_index];
    endcase
  end

endmodule
