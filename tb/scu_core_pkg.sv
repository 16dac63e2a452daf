// ----------------------------------------------------------------------------
// scu_core_pkg.sv
// L1 data cache model of one core
// ----------------------------------------------------------------------------

package scu_core_pkg;

  import scu_tb_pkg::*;
  import scu_reference_pkg::*;

  // Block outputs to one core
  typedef struct {
    bit        req_ready;
    bit        wdata_ready;
    bit        rdata_valid;
    beat_t     rdata_data;
    bit        rdata_last;
    bit        rdata_err;
    bit [6:0]  rdata_set;
    bit [1:0]  rdata_way;
    bit        snp_valid;
    bit [2:0]  snp_kind;
    line_t     snp_addr;
    bit [1:0]  snp_way;
  } block_side_t;

  // Core inputs to the block
  typedef struct {
    bit        req_valid;
    bit [1:0]  req_op;
    line_t     req_addr;
    bit [1:0]  req_way;
    bit        wdata_valid;
    beat_t     wdata_data;
    bit        wdata_last;
    bit        wdata_dirty;
    bit        rdata_ready;
  } core_side_t;

  localparam int DO_LOAD  = 0;
  localparam int DO_STORE = 1;
  localparam int DO_FLUSH = 2;
  localparam int DO_EVICT = 3;

  typedef struct {
    int    action;
    line_t line;
    int    way;
  } operation_t;

  typedef struct {
    line_t      line;
    line_data_t data;
    bit         dirty;
    bit [2:0]   kind;
    request     evict;
  } write_line_t;

  class core_model;
    int                 id;
    coherence_reference reference;
    random_source       random;

    // L1 contents
    bit [1:0]   state     [SETS][WAYS];
    line_t      line_of   [SETS][WAYS];
    line_data_t data      [SETS][WAYS];
    int         way_users [SETS][WAYS];
    int         next_victim [SETS];

    // requests
    request     to_send [$];
    request     issued [$];
    request     by_line [line_t];
    request     fill_of [SETS*WAYS];

    // write data
    write_line_t lines_to_write [$];
    int          write_beat;

    // read data
    bit         in_line;
    bit [6:0]   line_set;
    bit [1:0]   line_way;
    beat_t      first_beat;
    bit         first_err;
    bit         beat0_taken_last;
    block_side_t previous;
    bit         previous_stalled;

    // work
    operation_t operations [$];
    int         flush_set;

    // pace set by the test
    int  rdata_ready_percent = 100;
    bit  ready_after_wdata   = 0;
    bit  hold_wdata          = 0;
    int  wdata_gap_percent   = 0;
    int  request_gap_percent = 0;
    int  max_outstanding     = 12;

    core_side_t drive;

    // counts
    longint loads;
    longint stores;
    longint fills;
    longint failed_fills;
    longint supplies;
    longint evicts;
    longint last_progress;

    function new(int id, coherence_reference reference, bit [63:0] seed);
      this.id        = id;
      this.reference = reference;
      random        = new(seed);
      loads         = 0;
      stores        = 0;
      fills         = 0;
      failed_fills  = 0;
      supplies      = 0;
      evicts        = 0;
      last_progress = 0;
      reset();
    endfunction

    // Reset with the bclk domain
    function void reset();
      foreach (state[set, way]) begin
        state[set][way]     = ST_I;
        line_of[set][way]   = '0;
        data[set][way]      = '0;
        way_users[set][way] = 0;
      end
      foreach (next_victim[set])
        next_victim[set] = 0;
      foreach (fill_of[index])
        fill_of[index] = null;
      to_send.delete();
      issued.delete();
      by_line.delete();
      lines_to_write.delete();
      write_beat       = 0;
      in_line          = 0;
      beat0_taken_last = 0;
      previous         = '{default: '0};
      previous_stalled = 0;
      operations.delete();
      flush_set        = 0;
      drive            = '{default: '0};
    endfunction

    function string name();
      return $sformatf("core %0d", id);
    endfunction

    function bit idle();
      return operations.size() == 0 && to_send.size() == 0 && issued.size() == 0 &&
             by_line.size() == 0 && lines_to_write.size() == 0 && !in_line;
    endfunction

    function int find(line_t line);
      bit [6:0] set = set_of(line);
      for (int way = 0; way < WAYS; way++)
        if (state[set][way] != ST_I && line_of[set][way] == line)
          return way;
      return -1;
    endfunction

    // ------------------------------------------------------------------------
    // Work given by the test
    // ------------------------------------------------------------------------

    function void load(line_t line, int way = -1);
      operations.push_back('{DO_LOAD, line, way});
    endfunction

    function void store(line_t line, int way = -1);
      operations.push_back('{DO_STORE, line, way});
    endfunction

    function void flush();
      operations.push_back('{DO_FLUSH, '0, -1});
    endfunction

    // Evict of one line if it is Modified
    function void evict(line_t line);
      operations.push_back('{DO_EVICT, line, -1});
    endfunction

    // ------------------------------------------------------------------------
    // Inputs of this cycle, from state before its outputs
    // ------------------------------------------------------------------------

    function void choose();
      // request held until taken
      if (!drive.req_valid && to_send.size() > 0 && !random.chance(request_gap_percent)) begin
        drive.req_valid = 1;
        drive.req_op    = to_send[0].op;
        drive.req_addr  = to_send[0].line;
        drive.req_way   = to_send[0].way;
      end

      // write data, beat 0 first
      if (!drive.wdata_valid && lines_to_write.size() > 0 && (write_beat == 1 || !hold_wdata) &&
          (write_beat == 1 || !random.chance(wdata_gap_percent))) begin
        drive.wdata_valid = 1;
        drive.wdata_data  = lines_to_write[0].data[write_beat*256 +: 256];
        drive.wdata_last  = write_beat == 1;
        drive.wdata_dirty = lines_to_write[0].dirty;
      end

      // read-data ready
      if (ready_after_wdata)
        drive.rdata_ready = lines_to_write.size() == 0;
      else
        drive.rdata_ready = random.chance(rdata_ready_percent);
    endfunction

    // ------------------------------------------------------------------------
    // Handshakes of this cycle
    // ------------------------------------------------------------------------

    function void handshakes(block_side_t seen);
      if (drive.req_valid && seen.req_ready) begin
        request item = to_send.pop_front();
        reference.accepted(item);
        issued.push_back(item);
        if (verbose)
          $display("TRACE cycle %0d: accepted %s", cycle, item.describe());
        drive.req_valid = 0;
        last_progress = cycle;
      end

      if (drive.wdata_valid && seen.wdata_ready) begin
        drive.wdata_valid = 0;
        write_beat++;
        last_progress = cycle;
        if (write_beat == 2) begin
          write_line_t sent = lines_to_write.pop_front();
          write_beat = 0;
          if (verbose)
            $display("TRACE cycle %0d: %s sent line %09h for %s dirty %0d", cycle, name(), sent.line,
                     kind_name(sent.kind), sent.dirty);
          reference.line_written(id, sent.kind, sent.line, sent.data, sent.dirty, sent.evict);
        end
      end

      read_data(seen);
    endfunction

    function void read_data(block_side_t seen);
      bit taken = seen.rdata_valid && drive.rdata_ready;
      if (verbose && taken)
        $display("TRACE cycle %0d: %s takes rdata set %0d way %0d last %0d err %0d", cycle, name(), seen.rdata_set,
                 seen.rdata_way, seen.rdata_last, seen.rdata_err);

      if (previous_stalled &&
          (!seen.rdata_valid || seen.rdata_data != previous.rdata_data || seen.rdata_last != previous.rdata_last ||
           seen.rdata_err != previous.rdata_err || seen.rdata_set != previous.rdata_set ||
           seen.rdata_way != previous.rdata_way))
        fail($sformatf("%s rdata beat changed or dropped while waiting for rdata_ready", name()));

      // beat 1 follows beat 0 at once while rdata_ready stays 1
      if (beat0_taken_last && drive.rdata_ready &&
          !(seen.rdata_valid && seen.rdata_last && seen.rdata_set == line_set && seen.rdata_way == line_way))
        fail($sformatf("%s beat 1 of set %0d way %0d does not follow beat 0 at once", name(), line_set, line_way));

      // beats of one line are never separated by a beat of another line
      if (seen.rdata_valid && !previous_stalled && seen.rdata_last != in_line)
        fail($sformatf("%s rdata beat with last %0d for set %0d way %0d %s", name(), seen.rdata_last,
                       seen.rdata_set, seen.rdata_way, in_line ? "inside a line" : "with no line open"));
      if (in_line && seen.rdata_valid && (seen.rdata_set != line_set || seen.rdata_way != line_way))
        fail($sformatf("%s rdata beat of set %0d way %0d inside the line of set %0d way %0d", name(),
                       seen.rdata_set, seen.rdata_way, line_set, line_way));

      if (seen.rdata_valid && !seen.rdata_last && !in_line && !previous_stalled) begin
        request item = fill_of[seen.rdata_set*WAYS + seen.rdata_way];
        if (item == null || !item.fill || item.granted < 0)
          fail($sformatf("%s rdata for set %0d way %0d before any fill result", name(), seen.rdata_set,
                         seen.rdata_way));
        // DR-21: a memory line starts only when both AXI4 beats are known
        else if (reference.read_open.exists(item.line))
          fail($sformatf("%s line %09h starts on rdata before both AXI4 beats arrived", name(), item.line));
        if (item != null)
          item.rdata_at = cycle;
      end

      previous         = seen;
      previous_stalled = seen.rdata_valid && !drive.rdata_ready;
      beat0_taken_last = 0;
      if (!taken)
        return;
      last_progress = cycle;

      if (!seen.rdata_last) begin
        if (in_line)
          fail($sformatf("%s second beat 0 in line of set %0d way %0d", name(), line_set, line_way));
        in_line          = 1;
        line_set         = seen.rdata_set;
        line_way         = seen.rdata_way;
        first_beat       = seen.rdata_data;
        first_err        = seen.rdata_err;
        beat0_taken_last = 1;
        return;
      end

      if (!in_line) begin
        fail($sformatf("%s beat 1 of set %0d way %0d without beat 0", name(), seen.rdata_set, seen.rdata_way));
        return;
      end
      in_line = 0;
      if (seen.rdata_set != line_set || seen.rdata_way != line_way)
        fail($sformatf("%s line of set %0d way %0d ends with a beat of set %0d way %0d", name(), line_set,
                       line_way, seen.rdata_set, seen.rdata_way));
      if (seen.rdata_err != first_err)
        fail($sformatf("%s rdata_err %0d on beat 0 and %0d on beat 1", name(), first_err, seen.rdata_err));
      install(line_set, line_way, {seen.rdata_data, first_beat}, first_err | seen.rdata_err);
    endfunction

    function void install(bit [6:0] set, bit [1:0] way, line_data_t value, bit error);
      request item = fill_of[set*WAYS + way];
      bit     expect_error;
      if (item == null || !item.fill || item.granted < 0) begin
        fail($sformatf("%s fill line for set %0d way %0d that it is not waiting for", name(), set, way));
        return;
      end
      expect_error = reference.read_failed.exists(item.line);
      if (error != expect_error)
        fail($sformatf("%s fill of %09h has rdata_err %0d, memory answered %s", name(), item.line, error,
                       expect_error ? "with an error" : "OKAY"));
      fill_of[set*WAYS + way] = null;
      reference.delivered(item, error);
      retire(item);

      if (error) begin
        failed_fills++;
        item.store_pending = 0;
        return;
      end
      if (value != reference.value(item.line))
        fail($sformatf("%s fill of %09h way %0d has %s, latest is %s", name(), item.line, way, short_data(value),
                       short_data(reference.value(item.line))));
      fills++;
      state[set][way]   = item.kind == FILL_S ? ST_S : ST_E;
      line_of[set][way] = item.line;
      data[set][way]    = value;
      if (item.store_pending) begin
        item.store_pending = 0;
        write(set, way);
      end
    endfunction

    function void retire(request item);
      by_line.delete(item.line);
      way_users[set_of(item.line)][item.way]--;
    endfunction

    function void write(bit [6:0] set, bit [1:0] way);
      data[set][way]  = reference.store(line_of[set][way]);
      state[set][way] = ST_M;
      stores++;
    endfunction

    // ------------------------------------------------------------------------
    // Result messages
    // ------------------------------------------------------------------------

    // Message of this cycle, matched to its broadcast
    function void message(block_side_t seen, request broadcast);
      bit [6:0] set;
      int       way;
      if (!seen.snp_valid)
        return;
      last_progress = cycle;
      if (verbose)
        $display("TRACE cycle %0d: %s gets %s %09h way %0d", cycle, name(), kind_name(seen.snp_kind), seen.snp_addr,
                 seen.snp_way);
      set = set_of(seen.snp_addr);
      way = seen.snp_way;

      if (seen.snp_kind <= EVICT_DROP) begin
        request item;
        if (issued.size() == 0) begin
          fail($sformatf("%s gets %s with no request outstanding", name(), kind_name(seen.snp_kind)));
          return;
        end
        item = issued.pop_front();
        if (item != broadcast || item.line != seen.snp_addr || item.way != seen.snp_way) begin
          fail($sformatf("%s gets %s %09h way %0d, its oldest request is %s", name(), kind_name(seen.snp_kind),
                         seen.snp_addr, seen.snp_way, item.describe()));
          return;
        end
        case (seen.snp_kind)
          FILL_S, FILL_E: begin
            // victim dropped
            if (state[set][way] != ST_I && line_of[set][way] == item.line)
              fail($sformatf("%s gets %s for %09h, which it still holds", name(), kind_name(seen.snp_kind),
                             item.line));
            if (state[set][way] == ST_M)
              fail($sformatf("%s drops a Modified line %09h for a fill", name(), line_of[set][way]));
            state[set][way] = ST_I;
            if (item.op == OP_UPGRADE)
              fill_of[set*WAYS + way] = item;
          end
          UPGRADE_DONE: begin
            if (state[set][way] != ST_S || line_of[set][way] != item.line)
              fail($sformatf("%s gets UPGRADE_DONE for %09h, which it does not hold Shared", name(), item.line));
            else begin
              state[set][way] = ST_E;
              if (item.store_pending) begin
                item.store_pending = 0;
                write(set, way);
              end
            end
            fill_of[set*WAYS + way] = null;
            retire(item);
          end
          EVICT_ACK: begin
            if (state[set][way] == ST_I || line_of[set][way] != item.line)
              fail($sformatf("%s gets EVICT_ACK for %09h, which it does not hold", name(), item.line));
            else begin
              lines_to_write.push_back('{item.line, data[set][way], state[set][way] == ST_M, EVICT_ACK, item});
              state[set][way] = ST_I;
              evicts++;
            end
            retire(item);
          end
          default: begin
            if (state[set][way] != ST_I && line_of[set][way] == item.line)
              fail($sformatf("%s gets EVICT_DROP for %09h, which it still holds", name(), item.line));
            retire(item);
          end
        endcase
        return;
      end

      // snoops of a held line
      if (state[set][way] == ST_I || line_of[set][way] != seen.snp_addr) begin
        fail($sformatf("%s gets %s for %09h way %0d, which it does not hold", name(), kind_name(seen.snp_kind),
                       seen.snp_addr, way));
        return;
      end
      case (seen.snp_kind)
        SNOOP_INV: begin
          if (state[set][way] != ST_S)
            fail($sformatf("%s gets SNOOP_INV for %09h held %s", name(), seen.snp_addr,
                           state[set][way] == ST_M ? "Modified" : "Exclusive"));
          state[set][way] = ST_I;
        end
        default: begin
          if (data[set][way] != reference.value(seen.snp_addr))
            fail($sformatf("bench: %s holds %09h with stale data", name(), seen.snp_addr));
          lines_to_write.push_back('{seen.snp_addr, data[set][way], state[set][way] == ST_M, seen.snp_kind, null});
          state[set][way] = seen.snp_kind == SNOOP_SUPPLY_INV ? ST_I : ST_S;
          supplies++;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Loads and stores
    // ------------------------------------------------------------------------

    function void work();
      operation_t next;
      if (operations.size() == 0)
        return;
      next = operations[0];
      if (next.action == DO_FLUSH) begin
        if (flush_step())
          void'(operations.pop_front());
        return;
      end
      if (next.action == DO_EVICT) begin
        if (evict_step(next.line))
          void'(operations.pop_front());
        return;
      end
      if (perform(next))
        void'(operations.pop_front());
    endfunction

    function bit perform(operation_t next);
      bit [6:0] set = set_of(next.line);
      int       hit = find(next.line);
      int       way;

      if (by_line.exists(next.line)) begin
        // loads of a line still held
        if (next.action == DO_LOAD && hit >= 0) begin
          check_load(set, hit);
          return 1;
        end
        return 0;
      end

      if (hit >= 0) begin
        if (next.action == DO_LOAD) begin
          check_load(set, hit);
          return 1;
        end
        // victim of a pending miss: loads only
        if (way_users[set][hit] > 0)
          return 0;
        if (state[set][hit] != ST_S) begin
          write(set, hit);
          return 1;
        end
        if (!room(1))
          return 0;
        begin
          request item = make(OP_UPGRADE, next.line, hit);
          item.store_pending = 1;
          fill_of[set*WAYS + hit] = item;
        end
        return 1;
      end

      // miss into a way with nothing outstanding
      way = next.way;
      if (way < 0)
        way = pick_way(set);
      if (way < 0 || way_users[set][way] > 0 || !room(2))
        return 0;
      if (state[set][way] == ST_M) begin
        void'(make(OP_EVICT, line_of[set][way], 2'(way)));
      end
      begin
        request item = make(next.action == DO_LOAD ? OP_READ_SHARED : OP_READ_UNIQUE, next.line, 2'(way));
        fill_of[set*WAYS + way] = item;
        if (next.action == DO_STORE)
          item.store_pending = 1;
      end
      return 1;
    endfunction

    function bit room(int count);
      return by_line.size() + count <= max_outstanding;
    endfunction

    function int pick_way(bit [6:0] set);
      for (int way = 0; way < WAYS; way++)
        if (state[set][way] == ST_I && way_users[set][way] == 0)
          return way;
      for (int step = 0; step < WAYS; step++) begin
        int way = (next_victim[set] + step) % WAYS;
        if (way_users[set][way] == 0) begin
          next_victim[set] = (way + 1) % WAYS;
          return way;
        end
      end
      return -1;
    endfunction

    function request make(bit [1:0] op, line_t line, bit [1:0] way);
      request item = new(id, op, line, way);
      to_send.push_back(item);
      by_line[line] = item;
      way_users[set_of(line)][way]++;
      return item;
    endfunction

    function void check_load(bit [6:0] set, int way);
      loads++;
      if (data[set][way] != reference.value(line_of[set][way]))
        fail($sformatf("%s load of %09h sees %s, latest is %s", name(), line_of[set][way],
                       short_data(data[set][way]), short_data(reference.value(line_of[set][way]))));
    endfunction

    // Evict of every Modified line, one set per call
    function bit flush_step();
      for (int way = 0; way < WAYS; way++) begin
        if (state[flush_set][way] != ST_M)
          continue;
        if (way_users[flush_set][way] > 0 || by_line.exists(line_of[flush_set][way]) || !room(1))
          return 0;
        void'(make(OP_EVICT, line_of[flush_set][way], 2'(way)));
      end
      flush_set++;
      if (flush_set == SETS) begin
        flush_set = 0;
        return 1;
      end
      return 0;
    endfunction

    function bit evict_step(line_t line);
      bit [6:0] set = set_of(line);
      int       way = find(line);
      if (way < 0 || state[set][way] != ST_M)
        return 1;
      if (way_users[set][way] > 0 || by_line.exists(line) || !room(1))
        return 0;
      void'(make(OP_EVICT, line, 2'(way)));
      return 1;
    endfunction

    function int modified_lines();
      int count = 0;
      foreach (state[set, way])
        if (state[set][way] == ST_M)
          count++;
      return count;
    endfunction
  endclass

endpackage
