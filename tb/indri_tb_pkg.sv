// Testbench fields, random source and the models of the slice's link partners
`timescale 1ns/1ps
package indri_tb_pkg;

  // Request and message types as seen on the links
  localparam int GETS = 0;
  localparam int GETM = 1;
  localparam int PUTS = 2;
  localparam int PUTM = 3;

  localparam int GRANT_S = 0;
  localparam int GRANT_M = 1;
  localparam int INV = 2;
  localparam int NACK = 3;
  localparam int PUT_ACK = 4;

  // Ack tokens that ACK_ERRORS counts: those of no pending-write entry at all
  localparam int PENDING_WRITES = indri_pkg::PW_ENTRIES;

  // Directory states
  localparam int ST_I = 0;
  localparam int ST_S = 1;
  localparam int ST_M = 2;
  localparam int ST_O = 3;

  // Trap record kinds
  localparam int TRAP_READ_OVERFLOW = 0;
  localparam int TRAP_WRITE_OWNED = 1;
  localparam int TRAP_PUT_OWNED = 2;
  localparam int TRAP_VICTIM_OWNED = 3;
  localparam int TRAP_PARITY = 4;

  // Handler opcodes and unlock replies
  localparam int OP_INVALIDATE = 0;
  localparam int OP_UNLOCK = 1;
  localparam int OP_WRITE_TAG = 2;
  localparam int REPLY_NACK = 0;
  localparam int REPLY_GRANT_S = 1;
  localparam int REPLY_GRANT_M = 2;
  localparam int REPLY_RESERVED = 3;

  // Sizes and table shares
  localparam int CORES = 128;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int BANKS = 4;
  localparam int REQ_CREDITS = 8;
  localparam int MSG_CREDITS = 8;

  // Table shares follow the sizing parameter PW_ENTRIES of the design package
  localparam int PW_SHARE = indri_pkg::PW_BANK_SHARE;
  localparam int LL_SHARE = indri_pkg::LL_BANK_SHARE;
  localparam int TQ_SHARE = indri_pkg::TQ_BANK_SHARE;
  localparam int HANDLER_PW = indri_pkg::PW_HANDLER_SHARE;
  localparam int LOCKS = 32;
  localparam int CLEAR_CYCLES = 256;
  localparam int GRANT_LATENCY = 9;

  // Credit kinds held by a bank
  localparam int CR_PW = 0;
  localparam int CR_LL = 1;
  localparam int CR_TQ = 2;

  // Register offsets
  localparam logic [31:0] REG_ID = 32'h000;
  localparam logic [31:0] REG_STATUS = 32'h004;
  localparam logic [31:0] REG_ERR_INJECT = 32'h008;
  localparam logic [31:0] REG_ERR_LOG = 32'h00C;
  localparam logic [31:0] REG_REQUESTS = 32'h010;
  localparam logic [31:0] REG_GRANTS = 32'h014;
  localparam logic [31:0] REG_NACKS = 32'h018;
  localparam logic [31:0] REG_TRAPS = 32'h01C;
  localparam logic [31:0] REG_ACK_ERRORS = 32'h020;
  localparam logic [31:0] REG_REGION = 32'h100;
  localparam logic [31:0] ID_VALUE = 32'h1D1D_0001;

  // Every request of this slice carries the same slice number
  localparam logic [4:0] SLICE = 5'd13;

  typedef logic [37:0] line_t;

  function automatic line_t make_line(int bank, int set, logic [22:0] tag);
    return {tag, set[7:0], bank[1:0], SLICE};
  endfunction

  function automatic int line_bank(line_t line);
    return int'(line[6:5]);
  endfunction

  function automatic int line_set(line_t line);
    return int'(line[14:7]);
  endfunction

  function automatic logic [22:0] line_tag(line_t line);
    return line[37:15];
  endfunction

  // Set and bank as one index, 0 to 1023
  function automatic int line_set_key(line_t line);
    return int'(line[14:5]);
  endfunction

  function automatic logic [79:0] pack_request(int kind, int src, int txn, line_t line);
    logic [79:0] word;
    word = '0;
    word[2:0] = kind[2:0];
    word[10:3] = src[7:0];
    word[18:11] = txn[7:0];
    word[56:19] = line;
    return word;
  endfunction

  // Directory entry
  function automatic logic [63:0] pack_entry(logic [22:0] tag, int state, logic [31:0] pointers,
                                             int count, bit lock, bit spare);
    logic [63:0] entry;
    entry = '0;
    entry[22:0] = tag;
    entry[25:23] = state[2:0];
    entry[57:26] = pointers;
    entry[60:58] = count[2:0];
    entry[61] = lock;
    entry[63] = spare;
    entry[62] = ^entry;
    return entry;
  endfunction

  // Pseudo-LRU tree of a set, as the reference model keeps it
  function automatic logic [6:0] tree_touch(logic [6:0] tree, int way);
    int node;
    node = 0;
    for (int level = 2; level >= 0; level--) begin
      bit right;
      right = way[level];
      tree[node] = !right;
      node = 2 * node + 1 + int'(right);
    end
    return tree;
  endfunction

  function automatic int tree_victim(logic [6:0] tree, logic [7:0] unlocked);
    int node;
    int low;
    int size;
    if (unlocked == '0) return -1;
    node = 0;
    low = 0;
    size = 8;
    while (size > 1) begin
      int half;
      bit right;
      half = size / 2;
      right = tree[node];
      if (((unlocked >> (low + int'(right) * half)) & ((8'd1 << half) - 8'd1)) == '0) right = !right;
      low += int'(right) * half;
      node = 2 * node + 1 + int'(right);
      size = half;
    end
    return low;
  endfunction

  function automatic string type_name(int kind);
    case (kind)
      0: return "GetS";
      1: return "GetM";
      2: return "PutS";
      3: return "PutM";
      default: return $sformatf("reserved%0d", kind);
    endcase
  endfunction

  function automatic string msg_name(int kind);
    case (kind)
      0: return "GrantS";
      1: return "GrantM";
      2: return "Inv";
      3: return "Nack";
      4: return "PutAck";
      default: return $sformatf("type%0d", kind);
    endcase
  endfunction

  // Xorshift generator, so that a seed gives the same run on every simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678_9ABC_DEF1;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    // True with the given chance in percent
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // One request on the link, from send to its reply
  localparam int PH_QUEUED = 0;
  localparam int PH_WAIT_WRITE = 1;
  localparam int PH_WAIT_TRAP = 2;
  localparam int PH_DONE = 3;

  class tb_request;
    int id;
    int kind;
    int src;
    int txn;
    line_t line;
    int bank;
    longint sent;
    int phase;
    int reply;
    longint reply_time;
    int expected_reply;
    int lock_index;
    int write_id;
    bit nack_for_victim;

    function new(int id, int kind, int src, int txn, line_t line, longint sent);
      this.id = id;
      this.kind = kind;
      this.src = src;
      this.txn = txn;
      this.line = line;
      this.bank = line_bank(line);
      this.sent = sent;
      phase = PH_QUEUED;
      reply = -1;
      reply_time = -1;
      expected_reply = -1;
      lock_index = -1;
      write_id = -1;
      nack_for_victim = 0;
    endfunction
  endclass

  // Lock holders of a directory entry
  localparam int LK_NONE = 0;
  localparam int LK_WRITE = 1;
  localparam int LK_VICTIM = 2;
  localparam int LK_TRAP = 3;

  // One directory entry of the model, keyed by its line
  class tb_entry;
    line_t line;
    int state;
    int pointers[$];
    int way;
    int lock;
    longint release_end;
    bit leaving;
    bit bad_parity;
    bit pending_parity_lock;
    bit rewritten;
    logic [63:0] read_word;

    function new(line_t line);
      this.line = line;
      state = ST_I;
      way = -1;
      lock = LK_NONE;
      release_end = -1;
      leaving = 0;
      bad_parity = 0;
      pending_parity_lock = 0;
      rewritten = 0;
      read_word = '0;
    endfunction

    function logic [31:0] pointer_field();
      logic [31:0] field;
      field = '0;
      foreach (pointers[i]) field[8*i +: 8] = pointers[i][7:0];
      return field;
    endfunction

    function bit lists(int core);
      foreach (pointers[i]) if (pointers[i] == core) return 1;
      return 0;
    endfunction

    function logic [63:0] word(bit lock_bit);
      logic [63:0] value;
      value = pack_entry(line_tag(line), state, pointer_field(), pointers.size(), lock_bit, 0);
      if (bad_parity) value[62] = ~value[62];
      return value;
    endfunction
  endclass

  // A pending write, started by a request, a victim or a handler invalidate
  localparam int WR_REQUEST = 0;
  localparam int WR_VICTIM = 1;
  localparam int WR_HANDLER = 2;

  class tb_write;
    int id;
    int kind;
    line_t line;
    int request_id;
    int grant;
    int targets[$];
    int awaiting_dst[$];
    longint awaiting_at[$];
    int invs_seen;
    int acks_sent;
    int token;
    longint last_ack;
    longint first_inv;
    int lock_index;

    function new(int id, int kind, line_t line);
      this.id = id;
      this.kind = kind;
      this.line = line;
      request_id = -1;
      grant = -1;
      invs_seen = 0;
      acks_sent = 0;
      token = -1;
      last_ack = -1;
      first_inv = -1;
      lock_index = -1;
    endfunction

    function bit all_acked();
      return invs_seen == targets.size() && acks_sent == targets.size();
    endfunction
  endclass

  // A lock index held by a trap
  class tb_lock;
    int index;
    int kind;
    line_t line;
    int bank;
    int set_key;
    int way;
    int request_id;
    logic [22:0] tag;
    int invalidates;
    int invalidates_acked;
    longint last_ack;
    bit unlock_waiting;
    logic [63:0] unlock_word;
    bit resolved;
    bit applied;
    logic [63:0] applied_word;
    longint applied_at;

    function new(int index);
      this.index = index;
      request_id = -1;
      way = -1;
      invalidates = 0;
      invalidates_acked = 0;
      last_ack = -1;
      unlock_waiting = 0;
      unlock_word = '0;
      resolved = 0;
      applied = 0;
      applied_word = '0;
      applied_at = -1;
    endfunction
  endclass

  // The bench's models, one of each, made by the top at time 0
  typedef class tb_scoreboard;
  typedef class tb_links;
  typedef class tb_cores;
  typedef class tb_handler;
  tb_scoreboard sb;
  tb_links links;
  tb_cores cores;
  tb_handler handler;

  `include "indri_tb_scoreboard.svh"
  `include "indri_tb_links.svh"
  `include "indri_tb_cores.svh"
  `include "indri_tb_handler.svh"

endpackage
