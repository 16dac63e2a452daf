// ----------------------------------------------------------------------------
// scu_reference_pkg.sv
// Coherence reference model, scoreboard and arbiter checks
// ----------------------------------------------------------------------------

package scu_reference_pkg;

  import scu_tb_pkg::*;

  // --------------------------------------------------------------------------
  // One coherent request, from the core model to its end
  // --------------------------------------------------------------------------

  class request;
    int       core;
    bit [1:0] op;
    line_t    line;
    bit [1:0] way;
    longint   accepted  = -1;
    longint   granted   = -1;
    longint   held      = -1;
    longint   ended     = -1;
    longint   rdata_at  = -1;
    bit [2:0] kind;
    bit       fill;
    bit       cache_supply;
    int       supplier  = -1;
    bit       error;
    bit       ar_seen;
    bit       store_pending;
    request   previous;

    function new(int core, bit [1:0] op, line_t line, bit [1:0] way);
      this.core   = core;
      this.op     = op;
      this.line   = line;
      this.way    = way;
    endfunction

    function string describe();
      return $sformatf("core %0d %s line %09h way %0d", core, op_name(op), line, way);
    endfunction
  endclass

  // No port shows when an ended transaction frees its line for the arbiter,
  // nor when an answered write frees an entry that a broadcast of its line
  // may still match, and inputs are registered first, so a head is taken as
  // issuable only these many cycles later.
  localparam int END_MARGIN    = 3;
  localparam int ANSWER_MARGIN = 8;
  localparam int STEADY        = 3;

  // First slot in which a freed line-buffer entry can be granted again,
  // counted from the cycle of the event at the ports that frees it
  // (Davao-SCU interface, section 2.7): beat 1 of a line taken on rdata,
  // the slot of an Upgrade answered UPGRADE_DONE, and the B handshake of an
  // entry's last write, two cycles later when the entry was retiring.
  localparam int FILL_REUSE    = 2;
  localparam int UPGRADE_REUSE = 3;
  localparam int WRITE_REUSE   = 2;
  localparam int RETIRE_REUSE  = 4;


  // --------------------------------------------------------------------------
  // Reference model
  // --------------------------------------------------------------------------

  class coherence_reference;

    // latest data per line
    line_data_t latest [line_t];
    longint     stores;

    // duplicate tags (E stands for E or M)
    line_t      tag_line  [CORES][SETS][WAYS];
    bit [1:0]   tag_state [CORES][SETS][WAYS];

    // requests accepted and not yet granted
    request     queued [CORES][$];
    // latest grant per line
    request     last_grant [line_t];
    // fills and Evicts that may hold entries
    request     fill_holders [CORES][$];
    request     evict_holders [CORES][$];
    // grant per slot cycle
    request     grant_at [longint];
    bit         broadcast_at [longint];

    // AXI4 reads and written data
    bit         read_open  [line_t];
    bit         read_failed [line_t];
    longint     read_done  [line_t];
    line_data_t written [line_t][$];

    // Writebacks not yet answered, per line. Each keeps one entry, whose ID
    // the first AW shows, and two writebacks share one write when the second
    // arrives before the AW.
    bit         writebacks [line_t];
    int         writeback_entry [line_t];
    int         writeback_owner [line_t];
    int         writeback_alternate [line_t];
    int         writeback_newer [line_t][$];
    longint     writeback_arrival [line_t];
    longint     write_issued [line_t][$];
    longint     entry_freed [int];
    request     entry_serving [int];
    int         entry_of_line [line_t];

    // clean-up broadcasts still due
    longint     cleanup_ready [$];

    // event counts since the bclk reset
    longint     granted_count [CORES];
    longint     supply_count;
    longint     read_bursts;
    longint     write_bursts;

    longint     broadcasts;

    function new();
      stores     = 0;
      broadcasts = 0;
      reset();
    endfunction

    function void reset();
      latest.delete();
      foreach (tag_state[core, set, way]) begin
        tag_state[core][set][way] = ST_I;
        tag_line[core][set][way]  = '0;
      end
      for (int core = 0; core < CORES; core++) begin
        queued[core].delete();
        fill_holders[core].delete();
        evict_holders[core].delete();
        granted_count[core] = 0;
      end
      last_grant.delete();
      grant_at.delete();
      broadcast_at.delete();
      read_open.delete();
      read_failed.delete();
      read_done.delete();
      written.delete();
      writebacks.delete();
      writeback_entry.delete();
      writeback_owner.delete();
      writeback_alternate.delete();
      writeback_newer.delete();
      writeback_arrival.delete();
      write_issued.delete();
      entry_freed.delete();
      entry_serving.delete();
      entry_of_line.delete();
      cleanup_ready.delete();
      supply_count = 0;
      read_bursts  = 0;
      write_bursts = 0;
      broadcasts   = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Latest data
    // ------------------------------------------------------------------------

    function line_data_t value(line_t line);
      if (latest.exists(line))
        return latest[line];
      return initial_data(line);
    endfunction

    function line_data_t store(line_t line);
      stores++;
      latest[line] = store_data(stores);
      return latest[line];
    endfunction

    // ------------------------------------------------------------------------
    // Request channel
    // ------------------------------------------------------------------------

    function void accepted(request item);
      request head;
      item.accepted = cycle;
      queued[item.core].push_back(item);
      // held on entry
      if (last_grant.exists(item.line) && last_grant[item.line].ended < 0)
        item.held = cycle;
    endfunction

    // A request that entered within two cycles of the end of its line's
    // transaction may or may not have been held, so its place is left open.
    function void end_transaction(request item, longint last);
      item.ended = last;
      for (int core = 0; core < CORES; core++)
        foreach (queued[core][index]) begin
          request other = queued[core][index];
          if (other.line == item.line && other.granted < 0 && other.held >= 0 && other.held == other.accepted &&
              other.held >= last - 2)
            other.held = -1;
        end
    endfunction

    function bit transaction_over(request item, longint at);
      return item.ended >= 0 && item.ended < at;
    endfunction

    // ------------------------------------------------------------------------
    // One cycle of result messages
    // ------------------------------------------------------------------------

    // Messages of one cycle against the duplicate tags
    function request result_cycle(bit valid [CORES], bit [2:0] kind [CORES],
                                  line_t addr [CORES], bit [1:0] way [CORES]);
      int       requester = -1;
      request   item;
      longint   slot = cycle - 3;
      bit       expect_valid [CORES];
      bit [2:0] expect_kind  [CORES];
      bit [1:0] expect_way   [CORES];

      for (int core = 0; core < CORES; core++) begin
        if (valid[core] && kind[core] <= EVICT_DROP) begin
          if (requester >= 0)
            fail($sformatf("requester messages to cores %0d and %0d in one cycle", requester, core));
          else
            requester = core;
        end
      end

      if (requester < 0) begin
        for (int core = 0; core < CORES; core++)
          if (valid[core])
            fail($sformatf("core %0d gets %s %09h with no requester message in the cycle",
                           core, kind_name(kind[core]), addr[core]));
        broadcast_at[slot] = 0;
        return null;
      end

      // oldest waiting request of the requester
      item = null;
      foreach (queued[requester][index])
        if (queued[requester][index].granted < 0) begin
          item = queued[requester][index];
          break;
        end
      if (item == null) begin
        fail($sformatf("core %0d gets %s %09h but has no request waiting",
                       requester, kind_name(kind[requester]), addr[requester]));
        return null;
      end

      item.granted = slot;
      broadcasts++;
      broadcast_at[slot] = 1;
      grant_at[slot] = item;
      granted_count[requester]++;

      if (slot < item.accepted + 2)
        fail($sformatf("%s accepted in cycle %0d has its slot in cycle %0d, before the second cycle after",
                       item.describe(), item.accepted, slot));

      // DR-16: two transactions on one line are never in flight together
      if (last_grant.exists(item.line)) begin
        request earlier = last_grant[item.line];
        if (earlier.ended < 0 || earlier.ended >= slot)
          fail($sformatf("%s granted in cycle %0d while %s granted in cycle %0d is in flight",
                         item.describe(), slot, earlier.describe(), earlier.granted));
        earlier.previous = null;
        item.previous    = earlier;
      end
      last_grant[item.line] = item;

      // entry just answered may still match
      if (entry_of_line.exists(item.line)) begin
        int entry = entry_of_line[item.line];
        if (entry_freed.exists(entry) && entry_freed[entry] + ANSWER_MARGIN > slot)
          entry_serving[entry] = item;
      end

      predict(item, expect_valid, expect_kind, expect_way);

      for (int core = 0; core < CORES; core++) begin
        if (valid[core] != expect_valid[core] ||
            (valid[core] && (kind[core] != expect_kind[core] || addr[core] != item.line ||
                             way[core] != expect_way[core])))
          fail($sformatf("broadcast of %s: core %0d expects %s, sees %s",
                         item.describe(), core,
                         expect_valid[core] ? $sformatf("%s %09h way %0d", kind_name(expect_kind[core]),
                                                        item.line, expect_way[core]) : "no message",
                         valid[core] ? $sformatf("%s %09h way %0d", kind_name(kind[core]),
                                                 addr[core], way[core]) : "no message"));
      end

      // Ended is the last cycle in flight. An Upgrade frees its line in its
      // result cycle, and an Evict with nothing to send may end at its slot.
      if (item.fill)
        fill_holders[requester].push_back(item);
      else if (item.op == OP_UPGRADE) begin
        end_transaction(item, cycle - 1);
        fill_holders[requester].push_back(item);
      end
      else if (item.op == OP_EVICT) begin
        evict_holders[requester].push_back(item);
        if (item.kind == EVICT_DROP)
          end_transaction(item, slot);
      end
      if (verbose)
        $display("TRACE cycle %0d: slot %0d %s -> %s", cycle, slot, item.describe(), kind_name(item.kind));

      mark_held(item);
      check_hold_order(item);
      return item;
    endfunction

    // Outcome of a broadcast
    function void predict(request item, output bit expect_valid [CORES],
                          output bit [2:0] expect_kind [CORES], output bit [1:0] expect_way [CORES]);
      bit [6:0] set = set_of(item.line);
      int       hold_way [CORES];
      int       exclusive_holder = -1;
      int       lowest_shared    = -1;
      bit       requester_holds;

      for (int core = 0; core < CORES; core++) begin
        expect_valid[core] = 0;
        expect_kind[core]  = 0;
        expect_way[core]   = 0;
        hold_way[core]     = -1;
        for (int way = 0; way < WAYS; way++)
          if (tag_state[core][set][way] != ST_I && tag_line[core][set][way] == item.line) begin
            if (hold_way[core] >= 0)
              fail($sformatf("bench: core %0d tags hold line %09h twice", core, item.line));
            hold_way[core] = way;
          end
      end

      for (int core = 0; core < CORES; core++) begin
        if (core == item.core || hold_way[core] < 0)
          continue;
        if (tag_state[core][set][hold_way[core]] == ST_E) begin
          if (exclusive_holder >= 0)
            fail($sformatf("bench: line %09h exclusive in cores %0d and %0d", item.line, exclusive_holder, core));
          exclusive_holder = core;
        end
        else if (lowest_shared < 0)
          lowest_shared = core;
      end

      requester_holds = hold_way[item.core] == int'(item.way);
      if ((item.op == OP_READ_SHARED || item.op == OP_READ_UNIQUE) && hold_way[item.core] >= 0)
        fail($sformatf("bench: %s while its tags hold the line", item.describe()));

      expect_valid[item.core] = 1;
      expect_way[item.core]   = item.way;

      if (item.op == OP_EVICT) begin
        item.fill = 0;
        if (requester_holds) begin
          item.kind = EVICT_ACK;
          tag_state[item.core][set][item.way] = ST_I;
        end
        else
          item.kind = EVICT_DROP;
        expect_kind[item.core] = item.kind;
        return;
      end

      if (item.op == OP_UPGRADE && requester_holds) begin
        item.fill = 0;
        item.kind = UPGRADE_DONE;
        for (int core = 0; core < CORES; core++)
          if (core != item.core && hold_way[core] >= 0) begin
            expect_valid[core] = 1;
            expect_kind[core]  = SNOOP_INV;
            expect_way[core]   = hold_way[core];
            tag_state[core][set][hold_way[core]] = ST_I;
          end
        tag_state[item.core][set][item.way] = ST_E;
        expect_kind[item.core] = item.kind;
        return;
      end

      item.fill      = 1;

      if (item.op == OP_READ_SHARED) begin
        int supplier = exclusive_holder >= 0 ? exclusive_holder : lowest_shared;
        if (supplier >= 0) begin
          expect_valid[supplier] = 1;
          expect_kind[supplier]  = SNOOP_SUPPLY_SHARE;
          expect_way[supplier]   = hold_way[supplier];
          tag_state[supplier][set][hold_way[supplier]] = ST_S;
          item.cache_supply = 1;
          item.supplier     = supplier;
          item.kind         = FILL_S;
        end
        else
          item.kind = FILL_E;
      end
      else begin
        int supplier = exclusive_holder >= 0 ? exclusive_holder : lowest_shared;
        for (int core = 0; core < CORES; core++)
          if (core != item.core && hold_way[core] >= 0) begin
            expect_valid[core] = 1;
            expect_kind[core]  = core == supplier ? SNOOP_SUPPLY_INV : SNOOP_INV;
            expect_way[core]   = hold_way[core];
            tag_state[core][set][hold_way[core]] = ST_I;
          end
        if (supplier >= 0) begin
          item.cache_supply = 1;
          item.supplier     = supplier;
        end
        item.kind = FILL_E;
      end

      if (item.cache_supply)
        supply_count++;
      expect_kind[item.core] = item.kind;
      tag_line[item.core][set][item.way]  = item.line;
      tag_state[item.core][set][item.way] = item.kind == FILL_S ? ST_S : ST_E;
    endfunction

    // ------------------------------------------------------------------------
    // Held requests
    // ------------------------------------------------------------------------

    // Held by a grant
    function void mark_held(request item);
      for (int core = 0; core < CORES; core++)
        foreach (queued[core][index]) begin
          request other = queued[core][index];
          if (other == item || other.granted >= 0 || other.line != item.line || other.held >= 0)
            continue;
          other.held = other.accepted > item.granted ? other.accepted : item.granted;
        end
    endfunction

    // DR-7: held requests of one line are granted in the order held. Requests
    // held within two cycles of each other count as held together. The order
    // binds a request only while it heads its queue with a free entry, since
    // two queues holding two lines in opposite orders would deadlock otherwise.
    function void check_hold_order(request item);
      if (item.held < 0)
        return;
      for (int core = 0; core < CORES; core++)
        foreach (queued[core][index]) begin
          request other = queued[core][index];
          if (other == item || other.granted >= 0 || other.line != item.line || other.held < 0)
            continue;
          if (other.held + 3 <= item.held && heads_queue(other, item.granted) &&
              other.accepted + 3 <= item.granted &&
              (other.op == OP_EVICT ? writeback_busy(core, item.granted) <= WB_ENTRIES - 2
                                    : fill_busy(core, item.granted) < FILL_ENTRIES))
            fail($sformatf("%s held since cycle %0d is granted in cycle %0d before %s held since cycle %0d",
                           item.describe(), item.held, item.granted, other.describe(), other.held));
        end
    endfunction

    // Queue head in cycle at, some cycles after its predecessor's grant
    function bit heads_queue(request item, longint at);
      foreach (queued[item.core][index]) begin
        request earlier = queued[item.core][index];
        if (earlier == item)
          return 1;
        if (earlier.granted < 0 || earlier.granted + END_MARGIN + 1 > at)
          return 0;
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Data movement
    // ------------------------------------------------------------------------

    // Beat 1 of a fill taken
    function void delivered(request item, bit error);
      end_transaction(item, cycle);
      item.error = error;
      if (error) begin
        bit [6:0] set = set_of(item.line);
        // DR-18: the clean-up clears the way only while it holds the line
        if (tag_line[item.core][set][item.way] == item.line)
          tag_state[item.core][set][item.way] = ST_I;
        cleanup_ready.push_back(cycle + 1);
      end
      if (read_failed.exists(item.line))
        read_failed.delete(item.line);
    endfunction

    // Line sent on wdata
    function void line_written(int core, bit [2:0] kind, line_t line, line_data_t data, bit dirty,
                               request evict);
      if (kind == EVICT_ACK || (kind == SNOOP_SUPPLY_SHARE && dirty)) begin
        // Evict to a writeback entry, dirty ReadShared data to the
        // requester's fill entry, unless the line has an entry
        int owner = kind == EVICT_ACK ? ENTRIES_PER_CORE * core :
                    last_grant.exists(line) ? ENTRIES_PER_CORE * last_grant[line].core + WB_ENTRIES : 0;
        written[line].push_back(data);
        if (written[line].size() > 8)
          void'(written[line].pop_front());
        // a newer writeback may wait in its own entry until the line's write ends
        if (writebacks.exists(line))
          writeback_newer[line].push_back(owner);
        else begin
          writebacks[line]      = 1;
          writeback_entry[line] = -1;
          writeback_newer[line].delete();
          writeback_owner[line] = owner;
          // old entry if the broadcast came just after its answer
          writeback_alternate[line] = -1;
          if (entry_of_line.exists(line) && last_grant.exists(line) &&
              entry_freed[entry_of_line[line]] + ANSWER_MARGIN > last_grant[line].granted)
            writeback_alternate[line] = entry_of_line[line];
        end
        writeback_arrival[line] = cycle;
      end
      if (kind == EVICT_ACK && evict != null)
        end_transaction(evict, cycle);
    endfunction

    // AR taken
    function void read_issued(line_t line);
      read_open[line] = 1;
      read_bursts++;
    endfunction

    function void read_answered(line_t line, bit error);
      read_open.delete(line);
      read_done[line] = cycle;
      if (error)
        read_failed[line] = 1;
    endfunction

    // DR-4: every AR must serve a granted fill of its line that no cache answers
    function void check_read(line_t line, bit [5:0] id, longint issued);
      request item;
      if (!last_grant.exists(line)) begin
        fail($sformatf("AR of line %09h (ID %0d) in cycle %0d, which no request asked for", line, id, issued));
        return;
      end
      item = last_grant[line];
      if (!item.fill || item.granted > issued || (item.ended >= 0 && item.ended < issued)) begin
        fail($sformatf("AR of line %09h (ID %0d) in cycle %0d outside any fill of the line", line, id, issued));
        return;
      end
      if (item.cache_supply)
        fail($sformatf("AR of line %09h for %s, which core %0d supplies", line, item.describe(), item.supplier));
      if (item.ar_seen)
        fail($sformatf("second AR of line %09h for %s", line, item.describe()));
      if (id < ENTRIES_PER_CORE * item.core + WB_ENTRIES || id >= ENTRIES_PER_CORE * (item.core + 1))
        fail($sformatf("AR of line %09h for core %0d has ID %0d, not one of its fill entries", line, item.core, id));
      item.ar_seen = 1;
    endfunction

    // Each beat of a write must come from a writeback of the line. A burst may
    // mix two writebacks when the later one overwrites the entry during the
    // earlier write, which is harmless because the later one is written again.
    function void write_done(line_t line, line_data_t data);
      bit found [2] = '{0, 0};
      write_bursts++;
      if (written.exists(line))
        foreach (written[line][index])
          for (int beat = 0; beat < 2; beat++)
            if (written[line][index][beat*256 +: 256] == data[beat*256 +: 256])
              found[beat] = 1;
      if (!found[0] || !found[1])
        fail($sformatf("AXI4 write of line %09h with data %s, which no writeback carried", line, short_data(data)));
    endfunction

    // ------------------------------------------------------------------------
    // Entry occupancy, from above
    // ------------------------------------------------------------------------

    function void write_address(line_t line, bit [5:0] id);
      if (!writebacks.exists(line)) begin
        writebacks[line]          = 1;
        writeback_owner[line]     = id;
        writeback_alternate[line] = -1;
        writeback_arrival[line]   = -1;
        writeback_entry[line]     = id;
        writeback_newer[line].delete();
      end
      else if (writeback_entry[line] < 0)
        writeback_entry[line] = id;
      else if (writeback_newer[line].size() > 0) begin
        writeback_newer[line].delete();
        writeback_entry[line] = id;
      end
      write_issued[line].push_back(cycle);
    endfunction

    // Free once a write issued after the last writeback is answered
    function void write_response(bit [5:0] id, line_t line);
      longint issued = -1;
      if (write_issued.exists(line) && write_issued[line].size() > 0)
        issued = write_issued[line].pop_front();
      if (writebacks.exists(line) && issued >= writeback_arrival[line] &&
          !(write_issued.exists(line) && write_issued[line].size() > 0)) begin
        writebacks.delete(line);
        writeback_entry.delete(line);
        writeback_owner.delete(line);
        writeback_alternate.delete(line);
        writeback_newer.delete(line);
        writeback_arrival.delete(line);
      end
      entry_freed[id]     = cycle;
      entry_of_line[line] = id;
      // fill granted while the entry matched
      if (last_grant.exists(line) && last_grant[line].ended < 0)
        entry_serving[id] = last_grant[line];
      else if (entry_serving.exists(id))
        entry_serving.delete(id);
    endfunction

    function bit entry_free_by(longint end_cycle, longint at);
      return end_cycle >= 0 && end_cycle + END_MARGIN <= at;
    endfunction

    // First slot that can take the fill entry of a fill or an Upgrade again,
    // or -1 while it is not known. A failed fill keeps its entry until its
    // clean-up, which no port shows, so its slot is a lower bound.
    function longint fill_reuse(request item);
      if (!item.fill && item.op == OP_UPGRADE && item.granted >= 0)
        return item.granted + UPGRADE_REUSE;
      if (item.ended < 0)
        return -1;
      return item.ended + FILL_REUSE;
    endfunction

    // First slot that can take a writeback entry again after the B handshake
    // of its last write in cycle answered
    function longint answer_reuse(longint answered, bit retiring);
      return answered + (retiring ? RETIRE_REUSE : WRITE_REUSE);
    endfunction

    // Fill entries of a core that no grant in slot at may take
    function int fill_taken(int core, longint at);
      int taken = 0;
      foreach (fill_holders[core][index]) begin
        request item = fill_holders[core][index];
        longint reuse = fill_reuse(item);
        if (item.granted >= 0 && item.granted < at && (reuse < 0 || reuse > at))
          taken++;
      end
      return taken;
    endfunction

    // Entries held by writebacks in a range
    function int entries_writing(int first, int count, longint at);
      int busy = 0;
      bit held [int];
      foreach (writebacks[line]) begin
        int entry = writeback_entry[line];
        if (entry >= first && entry < first + count && !held.exists(entry)) begin
          held[entry] = 1;
          busy++;
        end
      end
      // no AW yet: owner's kind or the old entry
      foreach (writebacks[line]) begin
        int alternate = writeback_alternate[line];
        foreach (writeback_newer[line][index])
          if (writeback_newer[line][index] >= first && writeback_newer[line][index] < first + count)
            busy++;
        if (writeback_entry[line] >= 0)
          continue;
        if (writeback_owner[line] >= first && writeback_owner[line] < first + count)
          busy++;
        if (alternate >= first && alternate < first + count && !held.exists(alternate)) begin
          held[alternate] = 1;
          busy++;
        end
      end
      for (int entry = first; entry < first + count; entry++) begin
        if (held.exists(entry))
          continue;
        if (entry_freed.exists(entry) && entry_freed[entry] + ANSWER_MARGIN > at)
          busy++;
        else if (entry_serving.exists(entry) &&
                 (entry_serving[entry].ended < 0 || entry_serving[entry].ended + ANSWER_MARGIN > at))
          busy++;
      end
      return busy;
    endfunction

    // Writeback activity in a core's entries, which makes its occupancy uncertain
    function bit writes_near(int core, longint at);
      int first = ENTRIES_PER_CORE * core;
      int last  = first + ENTRIES_PER_CORE - 1;
      foreach (writebacks[line]) begin
        if ((writeback_entry[line] >= first && writeback_entry[line] <= last) ||
            (writeback_owner[line] >= first && writeback_owner[line] <= last) ||
            (writeback_alternate[line] >= first && writeback_alternate[line] <= last))
          return 1;
        foreach (writeback_newer[line][index])
          if (writeback_newer[line][index] >= first && writeback_newer[line][index] <= last)
            return 1;
      end
      for (int entry = first; entry <= last; entry++)
        if (entry_freed.exists(entry) && entry_freed[entry] + 64 > at)
          return 1;
      return 0;
    endfunction

    // Fill entries in use
    function int fill_busy(int core, longint at);
      int busy = 0;
      // a failed fill may keep its entry until its clean-up
      foreach (fill_holders[core][index]) begin
        request item = fill_holders[core][index];
        longint reuse = fill_reuse(item);
        if (item.error)
          reuse = item.ended + FRAME + 8 + END_MARGIN;
        if (item.granted < at && (reuse < 0 || reuse > at))
          busy++;
      end
      return busy + entries_writing(ENTRIES_PER_CORE * core + WB_ENTRIES, FILL_ENTRIES, at);
    endfunction

    // Writeback entries in use
    function int writeback_busy(int core, longint at);
      int busy = 0;
      foreach (evict_holders[core][index]) begin
        request item = evict_holders[core][index];
        if (item.granted < at && item.kind == EVICT_ACK && !entry_free_by(item.ended, at))
          busy++;
      end
      return busy + entries_writing(ENTRIES_PER_CORE * core, WB_ENTRIES, at);
    endfunction

    // Old requests
    function void prune(longint at);
      for (int core = 0; core < CORES; core++) begin
        while (queued[core].size() > 0 && queued[core][0].granted >= 0 && queued[core][0].granted + 40 < at)
          void'(queued[core].pop_front());
        while (fill_holders[core].size() > 0 && fill_holders[core][0].ended >= 0 &&
               fill_holders[core][0].ended + 40 < at)
          void'(fill_holders[core].pop_front());
        while (evict_holders[core].size() > 0 && evict_holders[core][0].ended >= 0 &&
               evict_holders[core][0].ended + 40 < at)
          void'(evict_holders[core].pop_front());
      end
      if (grant_at.exists(at - 64))
        grant_at.delete(at - 64);
      if (broadcast_at.exists(at - 64))
        broadcast_at.delete(at - 64);
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Slot arbiter check
  // --------------------------------------------------------------------------

  typedef bit [1:0] slot_table_t [FRAME];

  class arbiter_check;
    coherence_reference reference;

    slot_table_t active_table;
    slot_table_t next_table;
    longint      window_from = -1;
    longint      window_to   = -1;
    bit [FRAME-1:0] phases;
    int          waiting [CORES];
    request      steady_head [CORES];
    int          steady_run [CORES];
    longint      checked_cycles;
    longint      grant_checks;
    bit          enabled = 1;

    function new(coherence_reference reference);
      this.reference = reference;
      checked_cycles = 0;
      grant_checks   = 0;
      reset();
    endfunction

    function void reset();
      for (int slot = 0; slot < FRAME; slot++) begin
        active_table[slot] = 2'(slot % CORES);
        next_table[slot]   = 2'(slot % CORES);
      end
      window_from = -1;
      window_to   = -1;
      phases      = '1;
      for (int core = 0; core < CORES; core++) begin
        waiting[core]     = 0;
        steady_head[core] = null;
        steady_run[core]  = 0;
      end
    endfunction

    // Commit window
    function void commit_started(slot_table_t table_value);
      next_table  = table_value;
      window_from = cycle;
      window_to   = -1;
    endfunction

    function void commit_answered(bit applied);
      if (applied) begin
        window_to = cycle;
      end
      else begin
        next_table  = active_table;
        window_from = -1;
      end
    endfunction

    // Head surely issuable in cycle at
    function bit sure(int core, longint at, output request head);
      request previous = null;
      head = null;
      foreach (reference.queued[core][index]) begin
        request item = reference.queued[core][index];
        if (item.granted >= 0 && item.granted < at) begin
          previous = item;
          continue;
        end
        if (item.accepted <= at)
          head = item;
        break;
      end
      if (head == null)
        return 0;
      if (head.accepted + 3 > at)
        return 0;
      if (previous != null && previous.granted + 2 > at)
        return 0;

      // line free and uncontended
      for (int other = 0; other < CORES; other++) begin
        if (other == core)
          continue;
        foreach (reference.queued[other][index]) begin
          request item = reference.queued[other][index];
          if (item.line == head.line && item.accepted <= at && (item.granted < 0 || item.granted >= at))
            return 0;
        end
      end
      // An Evict ends when its line reaches the entry, which no port shows,
      // so a line after an EVICT_ACK is never sure. An EVICT_DROP may last
      // until its result.
      if (reference.last_grant.exists(head.line)) begin
        request last = reference.last_grant[head.line];
        while (last != null && last.granted >= at)
          last = last.previous;
        if (last != null) begin
          longint settled = last.kind == EVICT_DROP ? last.granted + 3 : last.ended;
          if (last.error || last.kind == EVICT_ACK || last.ended < 0 || settled + END_MARGIN > at)
            return 0;
        end
      end

      // free entry
      if (head.op == OP_EVICT)
        return reference.writeback_busy(core, at) <= WB_ENTRIES - 2;
      return reference.fill_busy(core, at) < FILL_ENTRIES;
    endfunction

    // DR-6 and DR-8: slot three cycles back, once its broadcast is known
    function void check_slot(longint at);
      bit     can [CORES];
      bit     firm [CORES];
      request head [CORES];
      request granted;
      int     winner = -1;
      bit     any_sure = 0;
      bit [FRAME-1:0] kept = '0;

      if (!enabled || at < 0 || !reference.broadcast_at.exists(at))
        return;
      checked_cycles++;
      if (reference.grant_at.exists(at)) begin
        granted = reference.grant_at[at];
        winner  = granted.core;
      end

      // A head counts for the grant order once it has been issuable for
      // STEADY cycles, or a frame while writebacks use its core's entries,
      // which absorbs releases that take longer than the bench assumes.
      for (int core = 0; core < CORES; core++) begin
        can[core] = sure(core, at, head[core]);
        if (can[core] && head[core] == steady_head[core])
          steady_run[core]++;
        else begin
          steady_head[core] = can[core] ? head[core] : null;
          steady_run[core]  = can[core] ? 1 : 0;
        end
        firm[core] = steady_run[core] >= (reference.writes_near(core, at) ? FRAME : STEADY);
        any_sure |= firm[core];
      end

      if (winner >= 0 && head[winner] != granted && head[winner] != null && head[winner].granted != at)
        fail($sformatf("core %0d granted %s ahead of its older %s", winner, granted.describe(),
                       head[winner].describe()));

      // A clean-up takes a slot without a grant within about a frame of its
      // read error, so one empty slot is excused per error while it is due.
      while (reference.cleanup_ready.size() > 0 && reference.cleanup_ready[0] + FRAME + 8 < at)
        void'(reference.cleanup_ready.pop_front());

      if (winner < 0 && any_sure) begin
        if (reference.cleanup_ready.size() > 0 && reference.cleanup_ready[0] <= at)
          void'(reference.cleanup_ready.pop_front());
        else
          for (int core = 0; core < CORES; core++)
            if (firm[core]) begin
              fail($sformatf("no grant in cycle %0d although %s can issue", at, head[core].describe()));
              dump(can, at);
            end
      end
      else if (winner >= 0) begin
        grant_checks++;
        for (int phase = 0; phase < FRAME; phase++) begin
          int slot = int'((at + phase) % FRAME);
          if (!phases[phase])
            continue;
          if (fits(active_table[slot], winner, firm))
            kept[phase] = 1;
          else if (window_from >= 0 && at >= window_from && fits(next_table[slot], winner, firm))
            kept[phase] = 1;
        end
        if (kept == 0) begin
          string heads = "";
          for (int core = 0; core < CORES; core++)
            if (firm[core])
              heads = {heads, $sformatf("; %s can issue", head[core].describe())};
          fail($sformatf("grant of %s in cycle %0d fits no slot of the active table (phases %04h)%s",
                         granted.describe(), at, phases, heads));
          dump(can, at);
          phases = '1;
        end
        else
          phases = kept;
      end

      // new table in use
      if (window_to >= 0 && at > window_to + 4) begin
        active_table = next_table;
        window_from  = -1;
        window_to    = -1;
      end

      // frame bound
      for (int core = 0; core < CORES; core++) begin
        if (can[core] && winner != core) begin
          waiting[core]++;
          if (waiting[core] >= FRAME + cleanups_pending(at))
            fail($sformatf("%s waits %0d cycles for a grant although it can issue",
                           head[core].describe(), waiting[core]));
        end
        else
          waiting[core] = 0;
      end
    endfunction

    function void dump(bit can [CORES], longint at);
      if (!verbose)
        return;
      for (int core = 0; core < CORES; core++)
        if (can[core]) begin
          $display("  core %0d fill entries busy %0d, writeback entries busy %0d", core,
                   reference.fill_busy(core, at), reference.writeback_busy(core, at));
          foreach (reference.fill_holders[core][index]) begin
            request item = reference.fill_holders[core][index];
            if (item.ended < 0 || item.ended + END_MARGIN > at || (item.error && item.ended + FRAME + 8 > at))
              $display("  fill holder %s granted %0d ended %0d error %0d", item.describe(), item.granted,
                       item.ended, item.error);
          end
          foreach (reference.writebacks[line])
            $display("  writeback of %09h since cycle %0d, entry %0d, owner %0d, %0d newer, old %0d", line,
                     reference.writeback_arrival[line], reference.writeback_entry[line],
                     reference.writeback_owner[line], reference.writeback_newer[line].size(),
                     reference.writeback_alternate[line]);
          foreach (reference.entry_freed[entry])
            if (reference.entry_freed[entry] + 40 > at)
              $display("  entry %0d freed in cycle %0d", entry, reference.entry_freed[entry]);
        end
    endfunction

    function int cleanups_pending(longint at);
      int count = 0;
      foreach (reference.cleanup_ready[index])
        if (reference.cleanup_ready[index] <= at)
          count++;
      return count;
    endfunction

    // Owner first, then rotation
    function bit fits(bit [1:0] owner, int winner, bit can [CORES]);
      for (int step = 0; step < CORES; step++) begin
        int core = (int'(owner) + step) % CORES;
        if (core == winner)
          return 1;
        if (can[core])
          return 0;
      end
      return 0;
    endfunction
  endclass

endpackage
