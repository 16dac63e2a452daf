// ----------------------------------------------------------------------------
// scu_tb_pkg.sv
// Testbench constants, random numbers and failure reports
// ----------------------------------------------------------------------------

package scu_tb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int CORES            = 4;
  localparam int SETS             = 128;
  localparam int WAYS             = 4;
  localparam int WB_ENTRIES       = 8;
  localparam int ENTRIES_PER_CORE = 16;
  localparam int FILL_ENTRIES     = ENTRIES_PER_CORE - WB_ENTRIES;
  localparam int QUEUE_DEPTH      = 4;
  localparam int FRAME            = 16;

  typedef bit [33:0]  line_t;
  typedef bit [255:0] beat_t;
  typedef bit [511:0] line_data_t;

  // --------------------------------------------------------------------------
  // Encodings
  // --------------------------------------------------------------------------

  localparam bit [1:0] OP_READ_SHARED = 2'd0;
  localparam bit [1:0] OP_READ_UNIQUE = 2'd1;
  localparam bit [1:0] OP_UPGRADE     = 2'd2;
  localparam bit [1:0] OP_EVICT       = 2'd3;

  localparam bit [2:0] FILL_S             = 3'd0;
  localparam bit [2:0] FILL_E             = 3'd1;
  localparam bit [2:0] UPGRADE_DONE       = 3'd2;
  localparam bit [2:0] EVICT_ACK          = 3'd3;
  localparam bit [2:0] EVICT_DROP         = 3'd4;
  localparam bit [2:0] SNOOP_INV          = 3'd5;
  localparam bit [2:0] SNOOP_SUPPLY_INV   = 3'd6;
  localparam bit [2:0] SNOOP_SUPPLY_SHARE = 3'd7;

  localparam bit [1:0] ST_I = 2'd0;
  localparam bit [1:0] ST_S = 2'd1;
  localparam bit [1:0] ST_E = 2'd2;
  localparam bit [1:0] ST_M = 2'd3;

  localparam bit [1:0] RESP_OKAY   = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // --------------------------------------------------------------------------
  // Run state and failure reports
  // --------------------------------------------------------------------------

  longint cycle       = 0;
  int     fail_count  = 0;
  bit     verbose     = 0;

  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_READ_SHARED: return "ReadShared";
      OP_READ_UNIQUE: return "ReadUnique";
      OP_UPGRADE:     return "Upgrade";
      default:        return "Evict";
    endcase
  endfunction

  function automatic string kind_name(bit [2:0] kind);
    case (kind)
      FILL_S:             return "FILL_S";
      FILL_E:             return "FILL_E";
      UPGRADE_DONE:       return "UPGRADE_DONE";
      EVICT_ACK:          return "EVICT_ACK";
      EVICT_DROP:         return "EVICT_DROP";
      SNOOP_INV:          return "SNOOP_INV";
      SNOOP_SUPPLY_INV:   return "SNOOP_SUPPLY_INV";
      default:            return "SNOOP_SUPPLY_SHARE";
    endcase
  endfunction

  function automatic bit [6:0] set_of(line_t line);
    return line[6:0];
  endfunction

  // --------------------------------------------------------------------------
  // Data patterns
  // --------------------------------------------------------------------------

  function automatic bit [63:0] mix64(bit [63:0] value);
    bit [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  function automatic line_data_t pattern(bit [63:0] key);
    line_data_t data;
    for (int word = 0; word < 8; word++)
      data[word*64 +: 64] = mix64({key[59:0], 4'(word)});
    return data;
  endfunction

  // Unwritten memory
  function automatic line_data_t initial_data(line_t line);
    return pattern({30'h2AC5_0F1E, line});
  endfunction

  // Unique store value
  function automatic line_data_t store_data(longint number);
    return pattern({2'b10, 62'(number)});
  endfunction

  function automatic string short_data(line_data_t data);
    return $sformatf("%016h..%016h", data[511:448], data[63:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that runs repeat whatever the simulator's seed
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix64(seed);
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
