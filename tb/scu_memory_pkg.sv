// ----------------------------------------------------------------------------
// scu_memory_pkg.sv
// AXI4 memory model with latency, reordering and errors
// ----------------------------------------------------------------------------

package scu_memory_pkg;

  import scu_tb_pkg::*;
  import scu_reference_pkg::*;

  // Block outputs on AXI4
  typedef struct {
    bit         arvalid;
    bit [5:0]   arid;
    bit [39:0]  araddr;
    bit [7:0]   arlen;
    bit [2:0]   arsize;
    bit [1:0]   arburst;
    bit         rready;
    bit         awvalid;
    bit [5:0]   awid;
    bit [39:0]  awaddr;
    bit [7:0]   awlen;
    bit [2:0]   awsize;
    bit [1:0]   awburst;
    bit         wvalid;
    beat_t      wdata;
    bit [31:0]  wstrb;
    bit         wlast;
    bit         bready;
  } manager_side_t;

  // Memory outputs
  typedef struct {
    bit         arready;
    bit         rvalid;
    bit [5:0]   rid;
    beat_t      rdata;
    bit [1:0]   rresp;
    bit         rlast;
    bit         awready;
    bit         wready;
    bit         bvalid;
    bit [5:0]   bid;
    bit [1:0]   bresp;
  } memory_side_t;

  localparam int ORDER_OLDEST = 0;
  localparam int ORDER_NEWEST = 1;
  localparam int ORDER_RANDOM = 2;

  class memory_read;
    bit [5:0]   id;
    line_t      line;
    line_data_t data;
    bit [1:0]   resp [2];
    longint     due;
    longint     issued;
    int         sent;
  endclass

  class memory_write;
    bit [5:0]   id;
    line_t      line;
    line_data_t data;
    int         beats;
    bit [1:0]   resp;
    longint     due;
  endclass

  class axi_memory;
    coherence_reference reference;
    random_source       random;

    line_data_t image [line_t];

    // settings
    int  read_latency      = 40;
    int  latency_spread    = 0;
    int  read_order        = ORDER_OLDEST;
    bit  interleave        = 0;
    int  r_gap_percent     = 0;
    int  ar_ready_percent  = 100;
    int  aw_ready_percent  = 100;
    int  w_ready_percent   = 100;
    int  write_delay_min   = 1;
    int  write_delay_max   = 1;
    int  write_order       = ORDER_OLDEST;
    int  b_gap_percent     = 0;

    // errors on the next read (beat mask) and write (response)
    bit [1:0] read_poison  [line_t];
    bit [1:0] write_poison [line_t];

    // lines whose read data and write responses wait until the test releases
    // them, and the cycle of each line's latest B handshake
    bit       read_held    [line_t];
    bit       answer_held  [line_t];
    longint   answered_at  [line_t];

    memory_read  reads [$];
    memory_read  current;
    int          current_beat;
    memory_write awaiting_data [$];
    memory_write answering [$];
    memory_write current_write;
    beat_t       early_beats [$];
    bit          early_last [$];

    memory_side_t drive;
    manager_side_t last_seen;
    bit          last_ar_stall;
    bit          last_aw_stall;
    bit          last_w_stall;

    // AR handshakes still to check
    line_t       ar_line [$];
    bit [5:0]    ar_id [$];
    longint      ar_cycle [$];

    // throughput window
    bit          measuring;
    longint      first_beat = -1;
    longint      last_beat  = -1;
    longint      beats;
    longint      read_beats;
    longint      write_beats;
    longint      read_errors_sent;
    longint      write_errors_sent;

    function new(coherence_reference reference, bit [63:0] seed);
      this.reference    = reference;
      random            = new(seed);
      measuring         = 0;
      beats             = 0;
      read_beats        = 0;
      write_beats       = 0;
      read_errors_sent  = 0;
      write_errors_sent = 0;
      clear();
    endfunction

    // Reset with the bclk domain
    function void clear();
      reads.delete();
      current = null;
      current_beat = 0;
      awaiting_data.delete();
      answering.delete();
      current_write = null;
      early_beats.delete();
      early_last.delete();
      ar_line.delete();
      ar_id.delete();
      ar_cycle.delete();
      drive = '{default: '0};
      last_seen = '{default: '0};
      last_ar_stall = 0;
      last_aw_stall = 0;
      last_w_stall  = 0;
    endfunction

    function line_data_t content(line_t line);
      if (image.exists(line))
        return image[line];
      return initial_data(line);
    endfunction

    function bit idle();
      return reads.size() == 0 && current == null && awaiting_data.size() == 0 &&
             answering.size() == 0 && current_write == null && early_beats.size() == 0;
    endfunction

    // A write of the line with all its data, waiting for its response
    function bit answer_due(line_t line);
      foreach (answering[index])
        if (answering[index].line == line)
          return 1;
      return 0;
    endfunction

    function bit line_busy(line_t line);
      foreach (awaiting_data[index])
        if (awaiting_data[index].line == line)
          return 1;
      foreach (answering[index])
        if (answering[index].line == line)
          return 1;
      if (current_write != null && current_write.line == line)
        return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle
    // ------------------------------------------------------------------------

    function void choose();
      choose_read();
      choose_write_answer();
      drive.arready = random.chance(ar_ready_percent);
      drive.awready = random.chance(aw_ready_percent);
      drive.wready  = random.chance(w_ready_percent);
    endfunction

    function void handshakes(manager_side_t seen);
      check_stable(seen);
      check_constants(seen);
      if (seen.arvalid && drive.arready)
        take_read_address(seen);
      if (drive.rvalid && seen.rready)
        read_beat_taken();
      if (seen.awvalid && drive.awready)
        take_write_address(seen);
      if (seen.wvalid && drive.wready)
        take_write_beat(seen);
      if (drive.bvalid && seen.bready)
        write_answer_taken();

      last_seen     = seen;
      last_ar_stall = seen.arvalid && !drive.arready;
      last_aw_stall = seen.awvalid && !drive.awready;
      last_w_stall  = seen.wvalid && !drive.wready;
    endfunction

    // Burst constants in every cycle
    function void check_constants(manager_side_t seen);
      if (seen.arlen != 8'd1 || seen.arsize != 3'd5 || seen.arburst != 2'd1 ||
          seen.awlen != 8'd1 || seen.awsize != 3'd5 || seen.awburst != 2'd1 || seen.wstrb != '1)
        fail($sformatf("AXI4 constants change: arlen %0d arsize %0d arburst %0d awlen %0d awsize %0d awburst %0d wstrb %08h",
                       seen.arlen, seen.arsize, seen.arburst, seen.awlen, seen.awsize, seen.awburst, seen.wstrb));
    endfunction

    // Payload held while waiting
    function void check_stable(manager_side_t seen);
      if (last_ar_stall && (!seen.arvalid || seen.arid != last_seen.arid || seen.araddr != last_seen.araddr))
        fail("AR changed or dropped while waiting for arready");
      if (last_aw_stall && (!seen.awvalid || seen.awid != last_seen.awid || seen.awaddr != last_seen.awaddr))
        fail("AW changed or dropped while waiting for awready");
      if (last_w_stall && (!seen.wvalid || seen.wdata != last_seen.wdata || seen.wlast != last_seen.wlast))
        fail("W changed or dropped while waiting for wready");
    endfunction

    // ------------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------------

    function void take_read_address(manager_side_t seen);
      memory_read item;
      line_t line = seen.araddr[39:6];
      if (seen.arlen != 8'd1 || seen.arsize != 3'd5 || seen.arburst != 2'd1 || seen.araddr[5:0] != 0)
        fail($sformatf("AR of %010h has len %0d size %0d burst %0d", seen.araddr, seen.arlen,
                       seen.arsize, seen.arburst));
      foreach (reads[index])
        if (reads[index].id == seen.arid)
          fail($sformatf("AR ID %0d reused before its data returned", seen.arid));
      if (current != null && current.id == seen.arid)
        fail($sformatf("AR ID %0d reused before its data returned", seen.arid));
      if (line_busy(line))
        fail($sformatf("AR of line %09h while a write of the line is unanswered", line));

      item = new();
      item.id     = seen.arid;
      item.line   = line;
      item.data   = content(line);
      item.issued = cycle;
      item.due    = cycle + read_latency + random.below(latency_spread + 1);
      item.resp[0] = RESP_OKAY;
      item.resp[1] = RESP_OKAY;
      if (read_poison.exists(line)) begin
        bit [1:0] error = random.chance(50) ? RESP_SLVERR : RESP_DECERR;
        if (read_poison[line][0])
          item.resp[0] = error;
        if (read_poison[line][1])
          item.resp[1] = error;
        read_poison.delete(line);
      end
      reads.push_back(item);
      if (verbose)
        $display("TRACE cycle %0d: AR ID %0d line %09h", cycle, seen.arid, line);
      reference.read_issued(line);
      ar_line.push_back(line);
      ar_id.push_back(seen.arid);
      ar_cycle.push_back(cycle);
    endfunction

    function void choose_read();
      int chosen = -1;
      if (drive.rvalid)
        return;
      if (current != null && !interleave) begin
        present_beat();
        return;
      end
      if (r_gap_percent > 0 && random.chance(r_gap_percent))
        return;
      if (current != null) begin
        // open burst competes when interleaving
        if (random.chance(50)) begin
          present_beat();
          return;
        end
      end
      foreach (reads[index]) begin
        if (reads[index].due > cycle || read_held.exists(reads[index].line))
          continue;
        if (chosen < 0)
          chosen = index;
        else if (read_order == ORDER_NEWEST)
          chosen = index;
        else if (read_order == ORDER_RANDOM && random.chance(50))
          chosen = index;
      end
      if (chosen < 0) begin
        if (current != null)
          present_beat();
        return;
      end
      if (current != null)
        reads.push_back(current);
      current = reads[chosen];
      reads.delete(chosen);
      present_beat();
    endfunction

    function void present_beat();
      drive.rvalid = 1;
      drive.rid    = current.id;
      drive.rdata  = current.data[current.sent*256 +: 256];
      drive.rresp  = current.resp[current.sent];
      drive.rlast  = current.sent == 1;
    endfunction

    function void read_beat_taken();
      count_beat();
      read_beats++;
      if (current.resp[current.sent] != RESP_OKAY)
        read_errors_sent++;
      current.sent++;
      drive.rvalid = 0;
      if (verbose)
        $display("TRACE cycle %0d: R ID %0d line %09h beat %0d", cycle, current.id, current.line, current.sent - 1);
      if (current.sent == 2) begin
        reference.read_answered(current.line, current.resp[0] != RESP_OKAY || current.resp[1] != RESP_OKAY);
        current = null;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    function void take_write_address(manager_side_t seen);
      memory_write item;
      line_t line = seen.awaddr[39:6];
      if (seen.awlen != 8'd1 || seen.awsize != 3'd5 || seen.awburst != 2'd1 || seen.awaddr[5:0] != 0)
        fail($sformatf("AW of %010h has len %0d size %0d burst %0d", seen.awaddr, seen.awlen,
                       seen.awsize, seen.awburst));
      // DR-3: one writeback entry per line, so a second write of a line keeps its ID
      foreach (awaiting_data[index])
        if (awaiting_data[index].line == line && awaiting_data[index].id != seen.awid)
          fail($sformatf("AW of line %09h with ID %0d while ID %0d still writes it", line, seen.awid,
                         awaiting_data[index].id));
      foreach (answering[index])
        if (answering[index].line == line && answering[index].id != seen.awid)
          fail($sformatf("AW of line %09h with ID %0d while ID %0d still writes it", line, seen.awid,
                         answering[index].id));
      if (current_write != null && current_write.line == line && current_write.id != seen.awid)
        fail($sformatf("AW of line %09h with ID %0d while ID %0d still writes it", line, seen.awid,
                       current_write.id));

      item = new();
      item.id    = seen.awid;
      item.line  = line;
      item.resp  = RESP_OKAY;
      if (write_poison.exists(line)) begin
        item.resp = write_poison[line];
        write_poison.delete(line);
      end
      awaiting_data.push_back(item);
      if (verbose)
        $display("TRACE cycle %0d: AW ID %0d line %09h", cycle, seen.awid, line);
      reference.write_address(line, seen.awid);
      while (early_beats.size() > 0 && awaiting_data.size() > 0)
        place_beat(early_beats.pop_front(), early_last.pop_front());
    endfunction

    function void take_write_beat(manager_side_t seen);
      count_beat();
      write_beats++;
      if (seen.wstrb != '1)
        fail($sformatf("W beat with strobes %08h", seen.wstrb));
      if (awaiting_data.size() == 0 || early_beats.size() > 0) begin
        early_beats.push_back(seen.wdata);
        early_last.push_back(seen.wlast);
      end
      else
        place_beat(seen.wdata, seen.wlast);
    endfunction

    function void place_beat(beat_t data, bit last);
      memory_write item = awaiting_data[0];
      if (last != (item.beats == 1))
        fail($sformatf("W beat %0d of line %09h has wlast %0d", item.beats, item.line, last));
      item.data[item.beats*256 +: 256] = data;
      item.beats++;
      if (item.beats == 2) begin
        void'(awaiting_data.pop_front());
        item.due = cycle + random.range(write_delay_min, write_delay_max);
        answering.push_back(item);
        reference.write_done(item.line, item.data);
      end
    endfunction

    function void choose_write_answer();
      int chosen = -1;
      if (drive.bvalid)
        return;
      if (b_gap_percent > 0 && random.chance(b_gap_percent))
        return;
      foreach (answering[index]) begin
        bit oldest_of_id = 1;
        if (answering[index].due > cycle || answer_held.exists(answering[index].line))
          continue;
        // same ID in order
        for (int earlier = 0; earlier < index; earlier++)
          if (answering[earlier].id == answering[index].id)
            oldest_of_id = 0;
        if (!oldest_of_id)
          continue;
        if (chosen < 0)
          chosen = index;
        else if (write_order == ORDER_NEWEST)
          chosen = index;
        else if (write_order == ORDER_RANDOM && random.chance(50))
          chosen = index;
      end
      if (chosen < 0)
        return;
      current_write = answering[chosen];
      answering.delete(chosen);
      drive.bvalid = 1;
      drive.bid    = current_write.id;
      drive.bresp  = current_write.resp;
    endfunction

    function void write_answer_taken();
      // Data is written at the answer, so same-line writes answered out of
      // order leave the older data behind.
      image[current_write.line] = current_write.data;
      if (verbose)
        $display("TRACE cycle %0d: B ID %0d line %09h resp %0d", cycle, current_write.id, current_write.line,
                 current_write.resp);
      if (current_write.resp != RESP_OKAY)
        write_errors_sent++;
      answered_at[current_write.line] = cycle;
      reference.write_response(current_write.id, current_write.line);
      current_write = null;
      drive.bvalid = 0;
    endfunction

    function void count_beat();
      if (!measuring)
        return;
      beats++;
      if (first_beat < 0)
        first_beat = cycle;
      last_beat = cycle;
    endfunction

    function real megabytes_per_second(real period_ns);
      if (first_beat < 0)
        return 0.0;
      return real'(beats) * 32.0 * 1000.0 / (real'(last_beat - first_beat + 1) * period_ns);
    endfunction
  endclass

endpackage
