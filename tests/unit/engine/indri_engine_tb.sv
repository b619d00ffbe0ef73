// Unit testbench of the engine partition: bank, merge, core and handler models around
// one indri_engine, whose clock is gated the way the top gates it
module indri_engine_tb;

  import indri_pkg::*;

  localparam int Share = PW_BANK_SHARE;
  localparam int BankEntries = BANKS * Share;
  localparam int Tokens = BankEntries + PW_HANDLER_SHARE;
  localparam int Slots = 64;
  localparam int QueueDepth = 128;

  // Clock, reset and the partition's root gate
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic reset_request = 1'b1;
  logic dir_rst_n = 1'b0;
  logic enable_q = 1'b1;
  logic gate_open = 1'b1;
  logic engine_clk;
  logic [3:0] rec_wake;
  logic ack_wake;
  logic hcmd_wake;

  // Engine ports
  logic [ENGINE_CHAINS-1:0]  scan_out;
  logic [BANKS-1:0]          rec_valid = '0;
  logic [BANKS*BREC_W-1:0]   rec_data = '0;
  logic [BANKS-1:0]          rec_credit;
  logic [BANKS-1:0]          cmd_valid;
  logic [BCMD_W-1:0]         cmd_data_west;
  logic [BCMD_W-1:0]         cmd_data_east;
  logic [BANKS-1:0]          cmd_credit = '0;
  logic [BANKS-1:0]          pw_credit;
  logic [BANKS-1:0]          ll_credit;
  logic [BANKS-1:0]          tq_credit;
  logic                      msg_valid;
  logic [MSG_W-1:0]          msg_data;
  logic                      msg_credit = 1'b0;
  logic                      ack_valid = 1'b0;
  logic [ACK_LINK_W-1:0]     ack_data = '0;
  logic                      hcmd_valid = 1'b0;
  logic [HDL_W-1:0]          hcmd_data = '0;
  logic                      hcmd_credit;
  logic                      evt_valid;
  logic [HDL_W-1:0]          evt_data;
  logic                      evt_credit = 1'b0;
  logic                      busy;
  logic [BANKS-1:0]          wake;

  always @(posedge clk) begin
    dir_rst_n <= ~reset_request;
    enable_q <= ~dir_rst_n | busy | (|rec_wake) | ack_wake | hcmd_wake;
  end

  // Latch of the clock gate, transparent while the clock is low
  always @(negedge clk) begin
    gate_open <= enable_q;
  end

  assign engine_clk = clk & gate_open;

  indri_engine u_engine (
    .dir_clk     (engine_clk),
    .dir_rst_n   (dir_rst_n),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_credit  (rec_credit),
    .cmd_valid   (cmd_valid),
    .cmd_data_west (cmd_data_west),
    .cmd_data_east (cmd_data_east),
    .cmd_credit  (cmd_credit),
    .pw_credit   (pw_credit),
    .ll_credit   (ll_credit),
    .tq_credit   (tq_credit),
    .msg_valid   (msg_valid),
    .msg_data    (msg_data),
    .msg_credit  (msg_credit),
    .ack_valid   (ack_valid),
    .ack_data    (ack_data),
    .hcmd_valid  (hcmd_valid),
    .hcmd_data   (hcmd_data),
    .hcmd_credit (hcmd_credit),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_credit  (evt_credit),
    .busy        (busy),
    .wake        (wake)
  );

  // ---------------------------------------------------------------------------
  // Bench state

  int cycle = 0;
  int errors = 0;
  int seed = 1;
  int max_delay = 6;
  int messages_seen = 0;
  int commands_seen = 0;
  int records_seen = 0;
  int acks_sent = 0;
  int busy_idle_cycles = 0;
  int parity_on_trap_way = 0;

  // Credits held by the bank models, as the banks count them
  int rec_credits [BANKS];
  int pw_credits [BANKS];
  int ll_credits [BANKS];
  int tq_credits [BANKS];
  int pw_owed [BANKS];
  int ll_owed [BANKS];
  int tq_owed [BANKS];

  // Receivers of the engine's outputs
  int msg_held = 0;
  int evt_held = 0;
  int cmd_held [BANKS];
  int return_due [6*16];
  int hcmd_credits = 2;

  // Record send queues, one per bank
  logic [BREC_W-1:0] send_record [BANKS*QueueDepth];
  int                send_parity_pw [BANKS*QueueDepth];
  int send_head [BANKS];
  int send_tail [BANKS];
  logic [BANKS-1:0]  rec_intend = '0;
  logic [BREC_W-1:0] rec_intend_data [BANKS];
  int                rec_intend_pw [BANKS];
  logic [BANKS-1:0]  rec_valid_d = '0;

  // Pending writes in flight
  logic pw_used [Slots];
  int   pw_bank [Slots];
  logic pw_victim [Slots];
  logic pw_getm [Slots];
  logic [7:0] pw_src [Slots];
  logic [7:0] pw_txn [Slots];
  logic [LINE_W-1:0] pw_line [Slots];
  int   pw_way [Slots];
  int   pw_invs [Slots];
  logic [7:0] pw_target [Slots*4];
  int   pw_seen [Slots];
  int   pw_token [Slots];
  int   pw_acks [Slots];
  logic pw_grant_seen [Slots];
  int   pw_grant_cycle [Slots];
  logic pw_hold [Slots];
  int   pw_hold_until [Slots];
  logic pw_stall [Slots];

  // Acks waiting in the core models
  logic ack_used [256];
  int   ack_token [256];
  int   ack_due [256];
  int   ack_pw [256];
  int   ack_lock [256];
  logic ack_intend = 1'b0;
  int   ack_planned = -1;
  logic ack_valid_d = 1'b0;
  logic hold_handler_acks = 1'b0;
  logic [Tokens-1:0] token_busy = '0;

  // Trap records expected, per bank in order
  logic [ENTRY_W-1:0] trap_entry [BANKS*QueueDepth];
  int   trap_kind [BANKS*QueueDepth];
  logic [7:0] trap_src [BANKS*QueueDepth];
  logic [7:0] trap_txn [BANKS*QueueDepth];
  logic [32:0] trap_addr [BANKS*QueueDepth];
  int   trap_way [BANKS*QueueDepth];
  logic [4:0] trap_slice [BANKS*QueueDepth];
  int   trap_wait_pw [BANKS*QueueDepth];
  int trap_head [BANKS];
  int trap_tail [BANKS];
  logic evt_low_seen = 1'b0;
  logic [63:0] evt_low = '0;

  // Locks as the handler sees them
  logic lock_held [32];
  int   lock_kind [32];
  logic [TAG_W-1:0] lock_tag [32];
  logic [7:0] lock_set [32];
  int   lock_way [32];
  logic [7:0] lock_src [32];
  logic [7:0] lock_txn [32];
  logic [4:0] lock_slice [32];
  int   lock_invs [32];
  int   lock_acks [32];
  logic lock_unlocking [32];
  logic lock_predicted [32];
  int   lock_reply [32];
  logic [ENTRY_W-1:0] lock_new_entry [32];
  logic lock_reply_seen [32];
  int   lock_reply_cycle [32];
  int   last_lock [BANKS];
  int   records_read [BANKS];
  int   read_mark [BANKS];
  logic handler_auto = 1'b1;

  // Handler Invs expected, in command order
  int   hinv_lock [QueueDepth];
  logic [7:0] hinv_core [QueueDepth];
  logic [LINE_W-1:0] hinv_line [QueueDepth];
  int hinv_head = 0;
  int hinv_tail = 0;

  // Handler command queue
  logic [63:0] hq_data [256];
  int hq_head = 0;
  int hq_tail = 0;
  logic hcmd_intend = 1'b0;
  logic [63:0] hcmd_intend_data = '0;
  logic hcmd_valid_d = 1'b0;
  logic hold_events = 1'b0;

  // Ways in use per bank and set, sets locked by parity records
  logic way_busy [BANKS*256*8];
  logic set_parity [BANKS*256];

  // Clock-gate checks
  logic [BANKS-1:0] wake_prev = '0;
  logic [BANKS-1:0] landed_prev = '0;
  logic after_reset = 1'b0;

  // Random traffic
  logic random_on = 1'b0;
  int   random_rate = 30;

  assign rec_wake = rec_intend | rec_valid | rec_valid_d;
  assign ack_wake = ack_intend | ack_valid | ack_valid_d;
  assign hcmd_wake = hcmd_intend | hcmd_valid | hcmd_valid_d;

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic int random_below(input int limit);
    return (limit <= 1) ? 0 : int'($urandom % limit);
  endfunction

  function automatic logic [ENTRY_W-1:0] make_entry(
    input logic [TAG_W-1:0] tag,
    input logic [2:0]       state,
    input logic [31:0]      pointers,
    input logic [2:0]       count,
    input logic             lock,
    input logic             spare
  );
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    entry[ENT_TAG_LO +: TAG_W] = tag;
    entry[ENT_STATE_LO +: 3] = state;
    entry[ENT_PTR_LO +: 32] = pointers;
    entry[ENT_COUNT_LO +: 3] = count;
    entry[ENT_LOCK] = lock;
    entry[ENT_SPARE] = spare;
    entry[ENT_PARITY] = ^entry;
    return entry;
  endfunction

  function automatic logic [LINE_W-1:0] make_line(
    input logic [TAG_W-1:0] tag,
    input logic [7:0]       set,
    input int               bank,
    input logic [4:0]       slice
  );
    return {tag, set, 2'(bank), slice};
  endfunction

  function automatic logic [BREC_W-1:0] make_record(
    input logic [ENTRY_W-1:0] entry,
    input int                 kind,
    input logic [7:0]         src,
    input logic [7:0]         txn,
    input logic [LINE_W-1:0]  line,
    input int                 way
  );
    logic [BREC_W-1:0] record;
    record = '0;
    record[REC_ENTRY_LO +: ENTRY_W] = entry;
    record[REC_KIND_LO +: 3] = 3'(kind);
    record[REC_SRC_LO +: 8] = src;
    record[REC_TXN_LO +: 8] = txn;
    record[REC_LINE_LO +: LINE_W] = line;
    record[REC_WAY_LO +: 3] = 3'(way);
    return record;
  endfunction

  function automatic logic [ENTRY_W-1:0] completion_entry(input int id);
    if (pw_victim[id]) begin
      return '0;
    end
    return make_entry(pw_line[id][LINE_TAG_LO +: TAG_W], pw_getm[id] ? 3'd2 : 3'd1,
                      {24'd0, pw_src[id]}, 3'd1, 1'b0, 1'b0);
  endfunction

  function automatic logic [LINE_W-1:0] lock_line(input int lock);
    return make_line(lock_tag[lock], lock_set[lock], lock / 8, lock_slice[lock]);
  endfunction

  // Only read overflow and write owned locks answer a waiting request. Reply 3
  // is reserved and, like reply 0, gives Nack.
  function automatic logic lock_answers(input int lock);
    return lock_kind[lock] <= 1;
  endfunction

  function automatic int reply_message(input int reply);
    return (reply == 1) ? 0 : (reply == 2) ? 1 : 3;
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  function automatic int free_pw_slot();
    for (int id = 0; id < Slots; id++) begin
      if (!pw_used[id]) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int free_ack_slot();
    for (int slot = 0; slot < 256; slot++) begin
      if (!ack_used[slot]) begin
        return slot;
      end
    end
    return -1;
  endfunction

  task automatic schedule_return(input int channel, input int delay);
    for (int slot = 0; slot < 16; slot++) begin
      if (return_due[channel*16 + slot] < 0) begin
        return_due[channel*16 + slot] = cycle + delay;
        return;
      end
    end
    fail($sformatf("credit return channel %0d overflow", channel));
  endtask

  function automatic logic take_return(input int channel);
    for (int slot = 0; slot < 16; slot++) begin
      if (return_due[channel*16 + slot] >= 0 && return_due[channel*16 + slot] <= cycle) begin
        return_due[channel*16 + slot] = -1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus: records, pending writes and traps

  task automatic push_record(input int bank, input logic [BREC_W-1:0] record, input int parity_pw);
    send_record[bank*QueueDepth + send_tail[bank] % QueueDepth] = record;
    send_parity_pw[bank*QueueDepth + send_tail[bank] % QueueDepth] = parity_pw;
    send_tail[bank]++;
  endtask

  // Pending write (kind 5) or victim invalidation (kind 6); returns the bench slot
  task automatic send_pending_write(
    input  int               bank,
    input  logic             victim,
    input  logic             getm,
    input  logic [7:0]       src,
    input  logic [7:0]       txn,
    input  logic [TAG_W-1:0] tag,
    input  logic [7:0]       set,
    input  int               way,
    input  logic [2:0]       state,
    input  logic [31:0]      pointers,
    input  logic [2:0]       count,
    output int               id
  );
    logic [ENTRY_W-1:0] entry;
    logic [LINE_W-1:0] line;
    id = free_pw_slot();
    if (id < 0 || pw_credits[bank] == 0) begin
      fail("pending write sent without a slot or credit");
      return;
    end
    pw_credits[bank]--;
    line = make_line(tag, set, bank, 5'd17);
    entry = make_entry(tag, state, pointers, count, victim ? 1'b0 : getm, 1'b0);
    pw_used[id] = 1'b1;
    pw_bank[id] = bank;
    pw_victim[id] = victim;
    pw_getm[id] = getm;
    pw_src[id] = src;
    pw_txn[id] = txn;
    pw_line[id] = line;
    pw_way[id] = way;
    pw_invs[id] = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot < int'(count) && (victim || pointers[slot*8 +: 8] != src)) begin
        pw_target[id*4 + pw_invs[id]] = pointers[slot*8 +: 8];
        pw_invs[id]++;
      end
    end
    pw_seen[id] = 0;
    pw_token[id] = -1;
    pw_acks[id] = 0;
    pw_grant_seen[id] = 1'b0;
    pw_hold[id] = 1'b0;
    pw_hold_until[id] = 0;
    pw_stall[id] = 1'b0;
    way_busy[(bank*256 + int'(set))*8 + way] = 1'b1;
    push_record(bank, make_record(entry, victim ? 6 : 5, src, txn, line, way), -1);
  endtask

  // Trap of kind 0 to 4. For kind 4 the record waits for the pending write
  // on the same way, when there is one whose last ack is still held. Kind 2
  // is a put owned report, which takes a record credit and no lock.
  task automatic send_trap(
    input int               bank,
    input int               kind,
    input logic [7:0]       src,
    input logic [7:0]       txn,
    input logic [TAG_W-1:0] tag,
    input logic [7:0]       set,
    input int               way,
    input logic [ENTRY_W-1:0] entry
  );
    int slot;
    int wait_pw;
    logic [LINE_W-1:0] line;
    if ((kind != 2 && ll_credits[bank] == 0) || tq_credits[bank] == 0) begin
      fail("trap sent without credits");
      return;
    end
    if (kind != 2) begin
      ll_credits[bank]--;
    end
    tq_credits[bank]--;
    line = make_line(tag, set, bank, 5'(bank * 7 + kind));
    wait_pw = -1;
    if (kind == 2) begin
      // no lock
    end else if (kind == 4) begin
      set_parity[bank*256 + int'(set)] = 1'b1;
      for (int id = 0; id < Slots; id++) begin
        if (pw_used[id] && pw_bank[id] == bank && pw_line[id][LINE_SET_LO +: 8] == set && pw_way[id] == way) begin
          wait_pw = id;
          pw_hold[id] = 1'b1;
          pw_hold_until[id] = 1 << 30;
        end
      end
    end else begin
      way_busy[(bank*256 + int'(set))*8 + way] = 1'b1;
    end
    slot = bank*QueueDepth + trap_tail[bank] % QueueDepth;
    trap_entry[slot] = entry;
    trap_kind[slot] = kind;
    trap_src[slot] = src;
    trap_txn[slot] = txn;
    trap_addr[slot] = (kind == 3) ? {entry[ENT_TAG_LO +: TAG_W], set, 2'(bank)} : line[LINE_W-1:5];
    trap_way[slot] = way;
    trap_slice[slot] = line[4:0];
    trap_wait_pw[slot] = wait_pw;
    trap_tail[bank]++;
    push_record(bank, make_record(entry, kind, src, txn, line, way), wait_pw);
  endtask

  // Handler commands
  task automatic push_command(input logic [63:0] command);
    hq_data[hq_tail % 256] = command;
    hq_tail++;
  endtask

  function automatic logic [63:0] invalidate_command(input int lock, input logic [7:0] core);
    return {48'd0, core, 5'(lock), 3'd0};
  endfunction

  function automatic logic [63:0] unlock_command(
    input int          lock,
    input int          reply,
    input logic [2:0]  state,
    input logic [31:0] pointers,
    input logic [2:0]  count,
    input logic        spare
  );
    logic [63:0] command;
    command = '0;
    command[2:0] = 3'd1;
    command[7:3] = 5'(lock);
    command[9:8] = 2'(reply);
    command[12:10] = state;
    command[44:13] = pointers;
    command[47:45] = count;
    command[48] = spare;
    return command;
  endfunction

  function automatic logic [63:0] write_tag_command(input int lock, input logic [TAG_W-1:0] tag);
    return {33'd0, tag, 5'(lock), 3'd2};
  endfunction

  // The handler's answer to a trap record
  task automatic plan_handler(input int lock);
    int invalidates;
    int reply;
    logic [2:0] state;
    logic [31:0] pointers;
    logic [2:0] count;
    invalidates = random_below(4);
    for (int index = 0; index < invalidates; index++) begin
      push_command(invalidate_command(lock, 8'(random_below(128))));
    end
    if (random_below(4) == 0 || lock_kind[lock] == 4) begin
      push_command(write_tag_command(lock, 23'($urandom)));
    end
    if (random_below(6) == 0) begin
      push_command({56'd0, 5'(random_below(32)), 3'(3 + random_below(5))});
    end
    case (lock_kind[lock])
      0: reply = 1;
      1: reply = 2;
      default: reply = random_below(4);
    endcase
    if (lock_kind[lock] <= 1 && random_below(8) == 0) begin
      reply = 3 * random_below(2);
    end
    if (reply == 2) begin
      state = 3'd2;
      pointers = {24'd0, lock_src[lock]};
      count = 3'd1;
    end else if (random_below(2) == 0) begin
      state = 3'd0;
      pointers = '0;
      count = 3'd0;
    end else begin
      state = 3'd3;
      pointers = $urandom;
      count = 3'd4;
    end
    push_command(unlock_command(lock, reply, state, pointers, count, 1'b0));
  endtask

  // What a command sent now will do when it reaches the head
  task automatic command_sent(input logic [63:0] command);
    int lock;
    logic [ENTRY_W-1:0] entry;
    lock = int'(command[7:3]);
    if (!lock_held[lock] || lock_unlocking[lock]) begin
      return;
    end
    case (command[2:0])
      3'd0: begin
        hinv_lock[hinv_tail % QueueDepth] = lock;
        hinv_core[hinv_tail % QueueDepth] = command[15:8];
        hinv_line[hinv_tail % QueueDepth] = lock_line(lock);
        hinv_tail++;
        lock_invs[lock]++;
      end
      3'd1: begin
        entry = make_entry(lock_tag[lock], command[12:10], command[44:13], command[47:45], 1'b0, command[48]);
        lock_unlocking[lock] = 1'b1;
        lock_reply[lock] = int'(command[9:8]);
        lock_new_entry[lock] = entry;
        lock_reply_seen[lock] = 1'b0;
      end
      3'd2: begin
        lock_tag[lock] = command[30:8];
      end
      default: begin
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Checks of what the engine sends

  task automatic schedule_ack(input int token, input int id, input int lock);
    int slot;
    slot = free_ack_slot();
    if (slot < 0) begin
      fail("ack table full");
      return;
    end
    ack_used[slot] = 1'b1;
    ack_token[slot] = token;
    ack_due[slot] = cycle + 1 + random_below(4 * max_delay);
    ack_pw[slot] = id;
    ack_lock[slot] = lock;
  endtask

  task automatic check_message(input logic [MSG_W-1:0] message);
    int kind;
    logic [7:0] dst;
    logic [7:0] txn;
    logic [LINE_W-1:0] line;
    int token;
    int found;
    kind = int'(message[MSG_TYPE_LO +: 3]);
    dst = message[MSG_DST_LO +: 8];
    txn = message[MSG_TXN_LO +: 8];
    line = message[MSG_LINE_LO +: LINE_W];
    token = int'(message[MSG_TOKEN_LO +: 8]);
    messages_seen++;
    found = -1;

    if (kind == 2 && token < BankEntries) begin
      for (int id = 0; id < Slots; id++) begin
        if (pw_used[id] && pw_line[id] == line && pw_seen[id] < pw_invs[id]) begin
          found = id;
        end
      end
      if (found < 0) begin
        fail($sformatf("Inv for no pending write, line %h token %0d", line, token));
        return;
      end
      if (token / Share != pw_bank[found]) begin
        fail($sformatf("Inv token %0d outside bank %0d's group", token, pw_bank[found]));
      end
      if (pw_token[found] < 0) begin
        if (token_busy[token]) begin
          fail($sformatf("token %0d given to two pending writes", token));
        end
        pw_token[found] = token;
        token_busy[token] = 1'b1;
      end else if (pw_token[found] != token) begin
        fail("Invs of one pending write carry different tokens");
      end
      if (dst != pw_target[found*4 + pw_seen[found]] || txn != 0) begin
        fail($sformatf("Inv %0d of line %h to core %0d, expected %0d", pw_seen[found], line, dst,
                       pw_target[found*4 + pw_seen[found]]));
      end
      pw_seen[found]++;
      schedule_ack(token, found, -1);
    end else if (kind == 2) begin
      if (hinv_head == hinv_tail) begin
        fail("handler Inv with none expected");
        return;
      end
      found = hinv_lock[hinv_head % QueueDepth];
      if (token >= Tokens || token < BankEntries || token_busy[token]) begin
        fail($sformatf("handler Inv with token %0d", token));
      end
      if (dst != hinv_core[hinv_head % QueueDepth] || line != hinv_line[hinv_head % QueueDepth] || txn != 0) begin
        fail($sformatf("handler Inv to %0d line %h, expected %0d line %h", dst, line,
                       hinv_core[hinv_head % QueueDepth], hinv_line[hinv_head % QueueDepth]));
      end
      hinv_head++;
      if (token < Tokens) begin
        token_busy[token] = 1'b1;
      end
      schedule_ack(token, -1, found);
    end else if (kind == 0 || kind == 1 || kind == 3) begin
      for (int id = 0; id < Slots; id++) begin
        if (pw_used[id] && !pw_victim[id] && !pw_grant_seen[id] && pw_src[id] == dst && pw_txn[id] == txn
            && pw_line[id] == line) begin
          found = id;
        end
      end
      if (found >= 0) begin
        if (kind != (pw_getm[found] ? 1 : 0)) begin
          fail($sformatf("grant type %0d for a pending write with GetM %0d", kind, pw_getm[found]));
        end
        if (pw_acks[found] != pw_invs[found] || pw_seen[found] != pw_invs[found]) begin
          fail($sformatf("grant to %0d after %0d of %0d acks", dst, pw_acks[found], pw_invs[found]));
        end
        pw_grant_seen[found] = 1'b1;
        pw_grant_cycle[found] = cycle;
        return;
      end
      for (int lock = 0; lock < 32; lock++) begin
        if (lock_held[lock] && lock_unlocking[lock] && !lock_reply_seen[lock] && lock_answers(lock)
            && lock_src[lock] == dst && lock_txn[lock] == txn) begin
          found = lock;
        end
      end
      if (found < 0) begin
        fail($sformatf("message type %0d to %0d txn %0d with none expected", kind, dst, txn));
        return;
      end
      if (kind != reply_message(lock_reply[found]) || line != lock_line(found) || token != 0) begin
        fail($sformatf("unlock reply of lock %0d: type %0d line %h, expected reply %0d line %h", found, kind,
                       line, lock_reply[found], lock_line(found)));
      end
      if (lock_acks[found] != lock_invs[found]) begin
        fail($sformatf("unlock reply of lock %0d after %0d of %0d acks", found, lock_acks[found], lock_invs[found]));
      end
      lock_reply_seen[found] = 1'b1;
      lock_reply_cycle[found] = cycle;
    end else begin
      fail($sformatf("message type %0d from the engine", kind));
    end
  endtask

  task automatic check_command(input int bank, input logic [BCMD_W-1:0] command);
    logic [ENTRY_W-1:0] entry;
    logic [7:0] set;
    int way;
    int operation;
    int found;
    entry = command[CMD_ENTRY_LO +: ENTRY_W];
    set = command[CMD_SET_LO +: 8];
    way = int'(command[CMD_WAY_LO +: 3]);
    operation = int'(command[CMD_OP_LO +: 2]);
    commands_seen++;
    found = -1;
    for (int id = 0; id < Slots; id++) begin
      if (pw_used[id] && pw_bank[id] == bank && pw_line[id][LINE_SET_LO +: 8] == set && pw_way[id] == way) begin
        found = id;
      end
    end
    if (found >= 0) begin
      if (pw_acks[found] != pw_invs[found]) begin
        fail($sformatf("state write of a pending write after %0d of %0d acks", pw_acks[found], pw_invs[found]));
      end
      if (operation != CMD_WRITE || entry !== completion_entry(found)) begin
        fail($sformatf("completion of bank %0d set %0d way %0d: op %0d entry %h, expected %h", bank, set, way,
                       operation, entry, completion_entry(found)));
      end
      if (!pw_victim[found] && (!pw_grant_seen[found] || pw_grant_cycle[found] != cycle)) begin
        fail("grant and state write of one completion not sent together");
      end
      for (int bank_index = 0; bank_index < BANKS; bank_index++) begin
        for (int position = trap_head[bank_index]; position < trap_tail[bank_index]; position++) begin
          if (trap_wait_pw[bank_index*QueueDepth + position % QueueDepth] == found) begin
            trap_entry[bank_index*QueueDepth + position % QueueDepth] = completion_entry(found);
            trap_wait_pw[bank_index*QueueDepth + position % QueueDepth] = -2;
          end
        end
      end
      if (pw_token[found] >= 0) begin
        token_busy[pw_token[found]] = 1'b0;
      end
      way_busy[(bank*256 + int'(set))*8 + way] = 1'b0;
      pw_used[found] = 1'b0;
      pw_owed[bank]++;
      return;
    end
    for (int lock = 0; lock < 32; lock++) begin
      if (lock_held[lock] && lock_unlocking[lock] && lock / 8 == bank && lock_set[lock] == set
          && lock_way[lock] == way) begin
        found = lock;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected command to bank %0d set %0d way %0d", bank, set, way));
      return;
    end
    if (lock_acks[found] != lock_invs[found]) begin
      fail($sformatf("unlock of lock %0d after %0d of %0d acks", found, lock_acks[found], lock_invs[found]));
    end
    if (lock_predicted[found]) begin
      fail($sformatf("unlock of lock %0d before its record was read", found));
    end
    if (operation != ((lock_kind[found] == 4) ? CMD_WRITE_SET_UNLOCK : CMD_WRITE)
        || entry !== lock_new_entry[found]) begin
      fail($sformatf("unlock of lock %0d: op %0d entry %h, expected %h", found, operation, entry,
                     lock_new_entry[found]));
    end
    if (lock_answers(found) && (!lock_reply_seen[found] || lock_reply_cycle[found] != cycle)) begin
      fail("unlock reply and state write not sent together");
    end
    if (lock_kind[found] == 4) begin
      set_parity[bank*256 + int'(set)] = 1'b0;
    end else begin
      way_busy[(bank*256 + int'(set))*8 + way] = 1'b0;
    end
    lock_held[found] = 1'b0;
    ll_owed[bank]++;
  endtask

  task automatic check_trap_record(input logic [127:0] record);
    int lock;
    int bank;
    int slot;
    lock = int'(record[TRAP_LOCK_LO +: 5]);
    bank = int'(record[TRAP_ADDR_LO +: 2]);
    records_seen++;
    if (trap_head[bank] == trap_tail[bank]) begin
      fail($sformatf("trap record from bank %0d with none expected", bank));
      return;
    end
    slot = bank*QueueDepth + trap_head[bank] % QueueDepth;
    if (trap_wait_pw[slot] >= 0) begin
      fail("parity record left before the pending write on its way completed");
    end
    if (trap_kind[slot] == 4) begin
      for (int index = bank * 8; index < bank * 8 + 8; index++) begin
        if (lock_held[index] && !lock_predicted[index] && lock_kind[index] != 4
            && lock_set[index] == trap_addr[slot][9:2] && lock_way[index] == trap_way[slot]) begin
          fail($sformatf("parity record left while lock %0d held its way", index));
        end
      end
    end
    if (record[REC_ENTRY_LO +: ENTRY_W] !== trap_entry[slot]
        || record[REC_KIND_LO +: 3] != 3'(trap_kind[slot])
        || record[REC_SRC_LO +: 8] != trap_src[slot]
        || record[REC_TXN_LO +: 8] != trap_txn[slot]
        || record[TRAP_ADDR_LO +: 33] != trap_addr[slot]
        || record[TRAP_WAY_LO +: 3] != 3'(trap_way[slot])
        || record[127:124] != 4'd0) begin
      fail($sformatf("trap record %h, expected entry %h kind %0d addr %h way %0d", record, trap_entry[slot],
                     trap_kind[slot], trap_addr[slot], trap_way[slot]));
    end
    if (trap_kind[slot] == 2) begin
      if (lock != 0) begin
        fail($sformatf("put owned record with lock field %0d", lock));
      end
      trap_head[bank]++;
      records_read[bank]++;
      tq_owed[bank]++;
      return;
    end
    if (lock / 8 != bank) begin
      fail($sformatf("lock index %0d for a record of bank %0d", lock, bank));
    end
    if (lock_predicted[lock]) begin
      lock_predicted[lock] = 1'b0;
      trap_head[bank]++;
      records_read[bank]++;
      tq_owed[bank]++;
      return;
    end
    if (lock_held[lock]) begin
      fail($sformatf("lock index %0d given twice", lock));
    end
    trap_head[bank]++;
    lock_held[lock] = 1'b1;
    lock_kind[lock] = trap_kind[slot];
    lock_tag[lock] = record[REC_ENTRY_LO + ENT_TAG_LO +: TAG_W];
    lock_set[lock] = record[TRAP_ADDR_LO + 2 +: 8];
    lock_way[lock] = trap_way[slot];
    lock_src[lock] = trap_src[slot];
    lock_txn[lock] = trap_txn[slot];
    lock_slice[lock] = trap_slice[slot];
    lock_invs[lock] = 0;
    lock_acks[lock] = 0;
    lock_unlocking[lock] = 1'b0;
    last_lock[bank] = lock;
    records_read[bank]++;
    tq_owed[bank]++;
    if (handler_auto) begin
      plan_handler(lock);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Models, all on the free-running clock

  task automatic receive_outputs();
    logic [BANKS-1:0] landed;

    // Trap records first: an unlock may leave in the cycle its record does
    if (evt_valid) begin
      evt_held++;
      if (evt_held > ENG_EVT_CREDITS) begin
        fail("event buffer overflow");
      end
      schedule_return(1, random_below(max_delay));
      if (!evt_low_seen) begin
        evt_low = evt_data;
        evt_low_seen = 1'b1;
      end else begin
        evt_low_seen = 1'b0;
        check_trap_record({evt_data, evt_low});
      end
    end

    if (msg_valid) begin
      msg_held++;
      if (msg_held > ENG_MSG_CREDITS) begin
        fail("message buffer overflow");
      end
      schedule_return(0, random_below(max_delay));
      check_message(msg_data);
    end

    for (int bank = 0; bank < BANKS; bank++) begin
      if (cmd_valid[bank]) begin
        cmd_held[bank]++;
        if (cmd_held[bank] > BANK_CMD_CREDITS) begin
          fail($sformatf("bank %0d command queue overflow", bank));
        end
        schedule_return(2 + bank, random_below(max_delay));
        check_command(bank, bank % 2 == 0 ? cmd_data_west : cmd_data_east);
        if (cmd_data_west !== cmd_data_east) begin
          fail($sformatf("bank %0d command copies differ", bank));
        end
      end
      if (pw_credit[bank]) begin
        pw_credits[bank]++;
        if (pw_owed[bank] == 0) begin
          fail($sformatf("pending-write credit to bank %0d with none owed", bank));
        end
        pw_owed[bank]--;
      end
      if (ll_credit[bank]) begin
        ll_credits[bank]++;
        if (ll_owed[bank] == 0) begin
          fail($sformatf("lock credit to bank %0d with none owed", bank));
        end
        ll_owed[bank]--;
      end
      if (tq_credit[bank]) begin
        tq_credits[bank]++;
        if (tq_owed[bank] == 0) begin
          fail($sformatf("trap credit to bank %0d with none owed", bank));
        end
        tq_owed[bank]--;
      end
      if (rec_credit[bank]) begin
        rec_credits[bank]++;
        if (rec_credits[bank] > ENG_REC_CREDITS) begin
          fail($sformatf("record credit overflow at bank %0d", bank));
        end
      end
    end

    if (hcmd_credit) begin
      hcmd_credits++;
      if (hcmd_credits > ENG_HCMD_CREDITS) begin
        fail("handler command credit overflow");
      end
    end

    // Every transfer to a bank lands inside a wake window of three cycles
    landed = cmd_valid | pw_credit | ll_credit | tq_credit;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (after_reset && landed[bank] && !(wake[bank] && wake_prev[bank])) begin
        fail($sformatf("transfer to bank %0d without wake in the two cycles before it lands", bank));
      end
      if (after_reset && landed_prev[bank] && !wake[bank]) begin
        fail($sformatf("transfer to bank %0d without wake in its landing cycle", bank));
      end
    end
    wake_prev = wake;
    landed_prev = landed;
  endtask

  task automatic drive_inputs();
    int choice;
    int slot;
    logic returned;

    // Buffers of the receivers drain and return credits
    returned = take_return(0);
    msg_credit <= returned;
    msg_held -= int'(returned);
    returned = !hold_events && take_return(1);
    evt_credit <= returned;
    evt_held -= int'(returned);
    for (int bank = 0; bank < BANKS; bank++) begin
      returned = take_return(2 + bank);
      cmd_credit[bank] <= returned;
      cmd_held[bank] -= int'(returned);
    end

    // Records, decided one cycle before they are driven
    rec_valid_d <= rec_valid;
    for (int bank = 0; bank < BANKS; bank++) begin
      rec_valid[bank] <= rec_intend[bank];
      if (rec_intend[bank]) begin
        rec_data[bank*BREC_W +: BREC_W] <= rec_intend_data[bank];
        if (rec_intend_pw[bank] >= 0) begin
          pw_hold_until[rec_intend_pw[bank]] = cycle + 3;
        end
      end
      rec_intend[bank] <= 1'b0;
      if (send_head[bank] != send_tail[bank] && rec_credits[bank] > 0 && random_below(4) != 0) begin
        rec_credits[bank]--;
        rec_intend[bank] <= 1'b1;
        rec_intend_data[bank] = send_record[bank*QueueDepth + send_head[bank] % QueueDepth];
        rec_intend_pw[bank] = send_parity_pw[bank*QueueDepth + send_head[bank] % QueueDepth];
        send_head[bank]++;
      end
    end

    // Acks, any due one, in any order
    ack_valid_d <= ack_valid;
    ack_valid <= ack_planned >= 0;
    if (ack_planned >= 0) begin
      slot = ack_planned;
      ack_data <= {8'd0, 8'(random_below(128)), 8'(ack_token[slot])};
      acks_sent++;
      if (ack_pw[slot] >= 0) begin
        pw_acks[ack_pw[slot]]++;
      end
      if (ack_lock[slot] >= 0) begin
        lock_acks[ack_lock[slot]]++;
        token_busy[ack_token[slot]] = 1'b0;
      end
      ack_used[slot] = 1'b0;
      ack_planned = -1;
    end
    choice = random_below(256);
    for (int offset = 0; offset < 256; offset++) begin
      slot = (choice + offset) % 256;
      if (ack_ready(slot)) begin
        ack_planned = slot;
        ack_due[slot] = 1 << 30;
        break;
      end
    end
    ack_intend <= ack_planned >= 0;

    // Handler commands
    hcmd_valid_d <= hcmd_valid;
    hcmd_valid <= hcmd_intend;
    if (hcmd_intend) begin
      hcmd_data <= hcmd_intend_data;
      command_sent(hcmd_intend_data);
    end
    hcmd_intend <= 1'b0;
    if (hq_head != hq_tail && hcmd_credits > 0 && random_below(3) != 0) begin
      hcmd_credits--;
      hcmd_intend <= 1'b1;
      hcmd_intend_data = hq_data[hq_head % 256];
      hq_head++;
    end
  endtask

  // An ack may go when it is due and not held back by the test
  function automatic logic ack_ready(input int slot);
    int id;
    if (!ack_used[slot] || ack_due[slot] > cycle) begin
      return 1'b0;
    end
    if (ack_lock[slot] >= 0 && hold_handler_acks) begin
      return 1'b0;
    end
    id = ack_pw[slot];
    if (id >= 0 && pw_stall[id]) begin
      return 1'b0;
    end
    if (id >= 0 && pw_hold[id] && cycle < pw_hold_until[id] && pw_acks[id] + 1 >= pw_invs[id]) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Random traffic from the bank models
  task automatic random_traffic();
    int kind;
    int way;
    int id;
    logic [7:0] set;
    logic [7:0] src;
    logic [TAG_W-1:0] tag;
    logic [31:0] pointers;
    logic [2:0] count;
    logic [ENTRY_W-1:0] entry;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (random_below(100) >= random_rate || send_tail[bank] - send_head[bank] > 3) begin
        continue;
      end
      kind = random_below(10);
      set = 8'(random_below(6));
      way = random_below(8);
      src = 8'(random_below(128));
      tag = 23'($urandom);
      pointers = $urandom & 32'h7f7f7f7f;
      count = 3'(1 + random_below(4));
      if (set_parity[bank*256 + int'(set)]) begin
        continue;
      end
      if (kind == 9) begin
        // Parity record. On a pending write's way it needs a last ack that the bench can still
        // hold, while on a trap's way the engine holds it until the handler's unlock.
        id = -1;
        for (int index = 0; index < Slots; index++) begin
          if (pw_used[index] && pw_bank[index] == bank && pw_line[index][LINE_SET_LO +: 8] == set
              && pw_way[index] == way) begin
            id = index;
          end
        end
        if ((id >= 0 && pw_acks[id] + 1 >= pw_invs[id]) || ll_credits[bank] == 0 || tq_credits[bank] == 0) begin
          continue;
        end
        if (id < 0 && way_busy[(bank*256 + int'(set))*8 + way]) begin
          parity_on_trap_way++;
        end
        send_trap(bank, 4, src, 8'($urandom), tag, set, way, $urandom ^ {$urandom, 32'd0});
        continue;
      end
      if (way_busy[(bank*256 + int'(set))*8 + way]) begin
        continue;
      end
      if (kind < 5) begin
        if (pw_credits[bank] == 0 || free_pw_slot() < 0) begin
          continue;
        end
        send_pending_write(bank, 1'b0, random_below(2) == 1, src, 8'($urandom), tag, set, way,
                           (random_below(2) == 1) ? 3'd1 : 3'd2,
                           (random_below(4) == 0) ? {pointers[31:8], src} : pointers, count, id);
      end else if (kind < 7) begin
        if (pw_credits[bank] == 0 || free_pw_slot() < 0) begin
          continue;
        end
        send_pending_write(bank, 1'b1, 1'b0, src, 8'($urandom), tag, set, way, 3'd1, pointers, count, id);
      end else begin
        if (ll_credits[bank] == 0 || tq_credits[bank] == 0) begin
          continue;
        end
        kind = random_below(4);
        entry = make_entry((kind == 3) ? 23'($urandom) : tag, 3'd3, pointers, 3'd4, 1'b1, 1'b0);
        send_trap(bank, kind, src, 8'($urandom), tag, set, way, entry);
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!reset_request) begin
      // Transfers must not land on an edge that the gate blocks
      if (!gate_open && ((|rec_valid) || ack_valid || hcmd_valid || msg_credit || (|cmd_credit) || evt_credit)) begin
        fail("transfer to the engine on a gated edge");
      end
      if (after_reset && ($isunknown(msg_valid) || $isunknown(cmd_valid) || $isunknown(pw_credit)
          || $isunknown(ll_credit) || $isunknown(tq_credit) || $isunknown(rec_credit) || $isunknown(hcmd_credit)
          || $isunknown(evt_valid) || $isunknown(busy) || $isunknown(wake) || $isunknown(scan_out))) begin
        fail("control output unknown after reset");
      end
      receive_outputs();
      if (random_on) begin
        random_traffic();
      end
      drive_inputs();
      after_reset <= dir_rst_n;
      busy_idle_cycles = busy ? 0 : busy_idle_cycles + 1;
    end else begin
      after_reset <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Test sequence

  task automatic clear_models();
    for (int bank = 0; bank < BANKS; bank++) begin
      rec_credits[bank] = ENG_REC_CREDITS;
      pw_credits[bank] = PW_BANK_SHARE;
      ll_credits[bank] = LL_BANK_SHARE;
      tq_credits[bank] = TQ_BANK_SHARE;
      pw_owed[bank] = 0;
      ll_owed[bank] = 0;
      tq_owed[bank] = 0;
      cmd_held[bank] = 0;
      send_head[bank] = 0;
      send_tail[bank] = 0;
      trap_head[bank] = 0;
      trap_tail[bank] = 0;
      last_lock[bank] = -1;
      records_read[bank] = 0;
      rec_intend_pw[bank] = -1;
    end
    for (int index = 0; index < 6*16; index++) begin
      return_due[index] = -1;
    end
    for (int id = 0; id < Slots; id++) begin
      pw_used[id] = 1'b0;
    end
    for (int slot = 0; slot < 256; slot++) begin
      ack_used[slot] = 1'b0;
    end
    ack_planned = -1;
    for (int lock = 0; lock < 32; lock++) begin
      lock_held[lock] = 1'b0;
      lock_unlocking[lock] = 1'b0;
      lock_predicted[lock] = 1'b0;
    end
    for (int index = 0; index < BANKS*256*8; index++) begin
      way_busy[index] = 1'b0;
    end
    for (int index = 0; index < BANKS*256; index++) begin
      set_parity[index] = 1'b0;
    end
    token_busy = '0;
    msg_held = 0;
    evt_held = 0;
    hcmd_credits = ENG_HCMD_CREDITS;
    hq_head = 0;
    hq_tail = 0;
    hinv_head = 0;
    hinv_tail = 0;
    evt_low_seen = 1'b0;
    hold_handler_acks = 1'b0;
    hold_events = 1'b0;
  endtask

  task automatic reset_engine(input int length);
    @(negedge clk);
    reset_request = 1'b1;
    rec_intend = '0;
    ack_intend = 1'b0;
    hcmd_intend = 1'b0;
    rec_valid = '0;
    ack_valid = 1'b0;
    hcmd_valid = 1'b0;
    msg_credit = 1'b0;
    cmd_credit = '0;
    evt_credit = 1'b0;
    clear_models();
    repeat (length) @(negedge clk);
    if (busy !== 1'b1) begin
      fail("busy low during reset");
    end
    reset_request = 1'b0;

    // The reset input rises at the next edge and the engine's own reset one edge later,
    // so busy must stay high in both of the next two cycles
    @(negedge clk);
    if (busy !== 1'b1) begin
      fail("busy low in the first cycle after reset");
    end
    fork
      begin
        @(negedge clk);
        if (busy !== 1'b1) begin
          fail("busy low in the last cycle of the engine's own reset");
        end
      end
    join_none
  endtask

  function automatic logic settled();
    if (hq_head != hq_tail || hcmd_intend || hinv_head != hinv_tail || hcmd_credits != ENG_HCMD_CREDITS
        || ack_planned >= 0) begin
      return 1'b0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (send_head[bank] != send_tail[bank] || trap_head[bank] != trap_tail[bank] || rec_intend[bank]
          || rec_credits[bank] != ENG_REC_CREDITS || pw_credits[bank] != PW_BANK_SHARE
          || ll_credits[bank] != LL_BANK_SHARE || tq_credits[bank] != TQ_BANK_SHARE || cmd_held[bank] != 0) begin
        return 1'b0;
      end
    end
    for (int id = 0; id < Slots; id++) begin
      if (pw_used[id]) begin
        return 1'b0;
      end
    end
    for (int lock = 0; lock < 32; lock++) begin
      if (lock_held[lock]) begin
        return 1'b0;
      end
    end
    for (int slot = 0; slot < 256; slot++) begin
      if (ack_used[slot]) begin
        return 1'b0;
      end
    end
    return msg_held == 0 && evt_held == 0;
  endfunction

  // Wait until every transaction has finished and the engine has gone idle
  task automatic drain(input string name, input int limit);
    int waited;
    waited = 0;
    while (!(settled() && busy_idle_cycles > 4 && wake == '0)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s did not drain within %0d cycles", name, limit));
        report_state();
        return;
      end
    end
    $display("cycle %0d: %s done", cycle, name);
  endtask

  task automatic report_state();
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("  bank %0d: queued %0d traps due %0d rec %0d pw %0d ll %0d tq %0d cmd %0d", bank,
               send_tail[bank] - send_head[bank], trap_tail[bank] - trap_head[bank], rec_credits[bank],
               pw_credits[bank], ll_credits[bank], tq_credits[bank], cmd_held[bank]);
    end
    for (int id = 0; id < Slots; id++) begin
      if (pw_used[id]) begin
        $display("  pending write %0d: bank %0d line %h invs %0d/%0d acks %0d token %0d", id, pw_bank[id],
                 pw_line[id], pw_seen[id], pw_invs[id], pw_acks[id], pw_token[id]);
      end
    end
    for (int lock = 0; lock < 32; lock++) begin
      if (lock_held[lock]) begin
        $display("  lock %0d: kind %0d invs %0d acks %0d unlocking %0d", lock, lock_kind[lock], lock_invs[lock],
                 lock_acks[lock], lock_unlocking[lock]);
      end
    end
    $display("  handler queue %0d, credits %0d, Invs due %0d, busy %0d", hq_tail - hq_head, hcmd_credits,
             hinv_tail - hinv_head, busy);
  endtask

  task automatic mark_records();
    for (int bank = 0; bank < BANKS; bank++) begin
      read_mark[bank] = records_read[bank];
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_records(input int bank, input int count);
    int waited;
    waited = 0;
    while (records_read[bank] < read_mark[bank] + count) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("trap record %0d of bank %0d never arrived", count, bank));
        return;
      end
    end
  endtask

  // Directed cases
  task automatic test_pending_writes();
    int id;
    // GetM to S with three other sharers, then GetS to M owned by another core
    send_pending_write(0, 1'b0, 1'b1, 8'd20, 8'd1, 23'h12345, 8'd3, 5, 3'd1, {8'd40, 8'd20, 8'd9, 8'd3}, 3'd4, id);
    send_pending_write(1, 1'b0, 1'b0, 8'd21, 8'd2, 23'h00777, 8'd3, 1, 3'd2, {24'd0, 8'd7}, 3'd1, id);
    // Victims with two sharers and with one owner
    send_pending_write(2, 1'b1, 1'b0, 8'd22, 8'd3, 23'h7fffff, 8'd200, 7, 3'd1, {16'd0, 8'd2, 8'd1}, 3'd2, id);
    send_pending_write(3, 1'b1, 1'b0, 8'd23, 8'd4, 23'h1, 8'd255, 0, 3'd2, {24'd0, 8'd127}, 3'd1, id);
    // GetM by the only sharer needs no Inv
    send_pending_write(0, 1'b0, 1'b1, 8'd50, 8'd5, 23'h2222, 8'd9, 2, 3'd1, {24'd0, 8'd50}, 3'd1, id);
    drain("pending writes", 1000);
  endtask

  task automatic test_handler_unlock();
    int lock;
    // Write owned: three handler invalidates whose acks are held past the unlock
    handler_auto = 1'b0;
    hold_handler_acks = 1'b1;
    mark_records();
    send_trap(1, 1, 8'd33, 8'd9, 23'h0abcde, 8'd44, 3,
              make_entry(23'h0abcde, 3'd3, 32'h01020304, 3'd4, 1'b1, 1'b0));
    wait_records(1, 1);
    lock = last_lock[1];
    push_command(invalidate_command(lock, 8'd1));
    push_command(invalidate_command(lock, 8'd2));
    push_command(invalidate_command(lock, 8'd3));
    push_command(unlock_command(lock, 2, 3'd2, {24'd0, 8'd33}, 3'd1, 1'b0));
    wait_cycles(60);
    if (!lock_held[lock] || lock_reply_seen[lock]) begin
      fail("unlock took effect before the handler's acks");
    end
    hold_handler_acks = 1'b0;
    drain("unlock held for acks", 1000);

    // The other trap kinds, with the lock's tag rewritten once
    mark_records();
    send_trap(0, 0, 8'd60, 8'd10, 23'h111, 8'd1, 0, make_entry(23'h111, 3'd1, 32'h05060708, 3'd4, 1'b1, 1'b0));
    send_trap(2, 2, 8'd61, 8'd11, 23'h222, 8'd2, 1, make_entry(23'h222, 3'd3, 32'h0, 3'd4, 1'b1, 1'b0));
    send_trap(3, 3, 8'd62, 8'd12, 23'h333, 8'd3, 2, make_entry(23'h4444, 3'd3, 32'h0, 3'd4, 1'b0, 1'b0));
    wait_records(0, 1);
    wait_records(2, 1);
    wait_records(3, 1);
    push_command(write_tag_command(last_lock[0], 23'h5a5a5));
    push_command(invalidate_command(last_lock[0], 8'd77));
    push_command(unlock_command(last_lock[0], 1, 3'd1, {16'd0, 8'd9, 8'd60}, 3'd2, 1'b0));
    push_command(unlock_command(last_lock[3], 0, 3'd0, 32'd0, 3'd0, 1'b1));
    drain("trap kinds", 1000);
    handler_auto = 1'b1;
  endtask

  task automatic test_unlock_before_read();
    int lock;
    int commands_before;
    // Lock indexes go lowest first, so the handler can name the lock of a
    // record that it has not read. The unlock then waits for the read-out,
    // which is stopped by a first record whose beats hold both event credits.
    handler_auto = 1'b0;
    hold_events = 1'b1;
    mark_records();
    send_trap(2, 3, 8'd71, 8'd31, 23'h7007, 8'd98, 5, make_entry(23'h7117, 3'd3, 32'h0, 3'd4, 1'b0, 1'b0));
    wait_records(2, 1);
    lock = 3 * 8;
    send_trap(3, 0, 8'd70, 8'd30, 23'h600d, 8'd99, 6, make_entry(23'h600d, 3'd1, 32'h01020304, 3'd4, 1'b1, 1'b0));
    lock_held[lock] = 1'b1;
    lock_predicted[lock] = 1'b1;
    lock_kind[lock] = 0;
    lock_tag[lock] = 23'h600d;
    lock_set[lock] = 8'd99;
    lock_way[lock] = 6;
    lock_src[lock] = 8'd70;
    lock_txn[lock] = 8'd30;
    lock_slice[lock] = 5'(3 * 7);
    lock_invs[lock] = 0;
    lock_acks[lock] = 0;
    lock_unlocking[lock] = 1'b0;
    while (send_head[3] != send_tail[3]) begin
      @(negedge clk);
    end
    wait_cycles(10);
    push_command(invalidate_command(lock, 8'd9));
    push_command(unlock_command(lock, 1, 3'd1, {16'd0, 8'd9, 8'd70}, 3'd2, 1'b0));
    commands_before = commands_seen;
    wait_cycles(80);
    if (commands_seen != commands_before || !lock_held[lock]) begin
      fail("unlock took effect before its record was read");
    end
    hold_events = 1'b0;
    push_command(unlock_command(last_lock[2], 0, 3'd0, 32'd0, 3'd0, 1'b0));
    drain("unlock before read-out", 1000);
    handler_auto = 1'b1;
  endtask

  task automatic test_no_effect();
    // Reserved opcodes, free lock indexes and acks to free tokens change nothing
    for (int opcode = 3; opcode < 8; opcode++) begin
      push_command({56'd0, 5'(opcode * 3), 3'(opcode)});
    end
    push_command(invalidate_command(5, 8'd1));
    push_command(unlock_command(17, 2, 3'd2, 32'd1, 3'd1, 1'b0));
    push_command(write_tag_command(30, 23'h1));
    for (int token = 0; token < 256; token += 7) begin
      schedule_ack(token, -1, -1);
    end
    drain("commands without effect", 1000);
  endtask

  task automatic test_parity_hold();
    int id;
    int read_before;
    // Parity record on the way of a running pending write, sent right behind it
    send_pending_write(1, 1'b0, 1'b1, 8'd5, 8'd20, 23'h0f0f0, 8'd5, 2, 3'd1, {8'd0, 8'd8, 8'd7, 8'd6}, 3'd3, id);
    pw_stall[id] = 1'b1;
    read_before = records_read[1];
    mark_records();
    send_trap(1, 4, 8'd99, 8'd21, 23'h0f0f0, 8'd5, 2, 64'hdead_beef_0123_4567);
    wait_cycles(80);
    if (records_read[1] != read_before) begin
      fail("parity record left while its pending write was running");
    end
    pw_stall[id] = 1'b0;
    wait_records(1, 1);
    // Victim on one bank, parity on another way of the same set, which needs no hold
    send_pending_write(2, 1'b1, 1'b0, 8'd5, 8'd22, 23'h0e0e0, 8'd6, 4, 3'd1, {16'd0, 8'd12, 8'd11}, 3'd2, id);
    pw_stall[id] = 1'b1;
    read_before = records_read[2];
    wait_cycles(4);
    send_trap(2, 4, 8'd98, 8'd23, 23'h0e0e1, 8'd7, 4, 64'h0123_4567_89ab_cdef);
    send_trap(2, 4, 8'd97, 8'd24, 23'h0e0e0, 8'd6, 4, 64'h1111_2222_3333_4444);
    wait_cycles(60);
    if (records_read[2] != read_before + 1) begin
      fail("second parity record left while its victim invalidation was running");
    end
    pw_stall[id] = 1'b0;
    drain("parity hold", 2000);
  endtask

  // Lock of the given bank and kind, as the handler has read it
  function automatic int held_lock(input int bank, input int kind);
    for (int lock = bank * 8; lock < bank * 8 + 8; lock++) begin
      if (lock_held[lock] && lock_kind[lock] == kind) begin
        return lock;
      end
    end
    return -1;
  endfunction

  task automatic test_parity_lock_hold();
    int lock;
    logic [ENTRY_W-1:0] entry;
    // Read overflow on bank 1, set 5, way 2, then a parity record for that way,
    // then a write owned trap of bank 2. The parity record must wait for the
    // read overflow's unlock, and bank 2's record must pass it.
    handler_auto = 1'b0;
    mark_records();
    entry = make_entry(23'h0d0d0, 3'd1, 32'h04030201, 3'd4, 1'b1, 1'b0);
    send_trap(1, 0, 8'd5, 8'd40, 23'h0d0d0, 8'd5, 2, entry);
    wait_records(1, 1);
    lock = last_lock[1];
    send_trap(1, 4, 8'd6, 8'd41, 23'h0c0c0, 8'd5, 2, entry ^ (64'd1 << ENT_PARITY));
    send_trap(2, 1, 8'd7, 8'd42, 23'h0b0b0, 8'd5, 2, make_entry(23'h0b0b0, 3'd3, 32'h0, 3'd4, 1'b1, 1'b0));
    wait_records(2, 1);
    wait_cycles(80);
    if (records_read[1] != read_mark[1] + 1) begin
      fail("parity record left while a read overflow held its way");
    end
    push_command(unlock_command(lock, 1, 3'd3, 32'h04030201, 3'd4, 1'b0));
    wait_records(1, 2);
    push_command(unlock_command(last_lock[1], 0, 3'd1, 32'h04030201, 3'd4, 1'b0));
    push_command(unlock_command(last_lock[2], 2, 3'd2, {24'd0, 8'd7}, 3'd1, 1'b0));
    drain("parity record held for a trap lock", 2000);

    // The same with the parity record sent right behind the read overflow, so
    // that it reaches the head in the cycle after the lock is taken
    mark_records();
    entry = make_entry(23'h0d0d1, 3'd1, 32'h04030201, 3'd4, 1'b1, 1'b0);
    send_trap(1, 0, 8'd11, 8'd46, 23'h0d0d1, 8'd11, 3, entry);
    send_trap(1, 4, 8'd12, 8'd47, 23'h0c0c1, 8'd11, 3, entry ^ (64'd1 << ENT_PARITY));
    wait_records(1, 1);
    lock = last_lock[1];
    wait_cycles(80);
    if (records_read[1] != read_mark[1] + 1) begin
      fail("parity record right behind a read overflow left while the lock held its way");
    end
    push_command(unlock_command(lock, 1, 3'd3, 32'h04030201, 3'd4, 1'b0));
    wait_records(1, 2);
    push_command(unlock_command(last_lock[1], 0, 3'd1, 32'h04030201, 3'd4, 1'b0));
    drain("parity record right behind a trap lock", 2000);

    // A victim owned lock holds no parity record of another way or another set
    mark_records();
    send_trap(1, 3, 8'd8, 8'd43, 23'h0a0a0, 8'd9, 6, make_entry(23'h0a0a7, 3'd3, 32'h0, 3'd4, 1'b0, 1'b0));
    wait_records(1, 1);
    lock = last_lock[1];
    send_trap(1, 4, 8'd9, 8'd44, 23'h0a0a1, 8'd9, 1, 64'h0123_4567_89ab_cdef);
    send_trap(1, 4, 8'd10, 8'd45, 23'h0a0a2, 8'd10, 6, 64'h1111_2222_3333_4444);
    wait_records(1, 3);
    for (int index = 8; index < 16; index++) begin
      if (lock_held[index] && lock_kind[index] == 4) begin
        push_command(unlock_command(index, 0, 3'd0, 32'd0, 3'd0, 1'b0));
      end
    end
    push_command(unlock_command(lock, 0, 3'd0, 32'd0, 3'd0, 1'b0));
    drain("parity records beside a victim owned lock", 2000);
    handler_auto = 1'b1;
  endtask

  task automatic test_unlock_replies();
    // A read overflow, write owned, victim owned and parity lock of bank 0 and a
    // put owned report. Unlock 0 with reply 3 is a stale answer to the report,
    // and it must give the read overflow's request Nack. Reply 0 also gives
    // Nack, and the victim owned and parity unlocks reply to nothing.
    handler_auto = 1'b0;
    mark_records();
    send_trap(0, 0, 8'd20, 8'd50, 23'h0a0a1, 8'd12, 1, make_entry(23'h0a0a1, 3'd3, 32'h0, 3'd4, 1'b1, 1'b0));
    send_trap(0, 1, 8'd25, 8'd51, 23'h0a0a2, 8'd13, 2, make_entry(23'h0a0a2, 3'd3, 32'h0, 3'd4, 1'b1, 1'b0));
    send_trap(0, 3, 8'd26, 8'd52, 23'h0a0a3, 8'd14, 3, make_entry(23'h0b0b3, 3'd3, 32'h0, 3'd4, 1'b0, 1'b0));
    send_trap(0, 4, 8'd27, 8'd53, 23'h0a0a4, 8'd15, 4, 64'h5555_aaaa_5555_aaaa);
    send_trap(0, 2, 8'd22, 8'd54, 23'h0a0a5, 8'd16, 5, make_entry(23'h0a0a5, 3'd3, 32'h0, 3'd4, 1'b0, 1'b0));
    wait_records(0, 5);
    if (held_lock(0, 0) != 0) begin
      fail($sformatf("read overflow took lock %0d, expected 0", held_lock(0, 0)));
    end
    push_command(unlock_command(held_lock(0, 0), 3, 3'd1, {16'd0, 8'd21, 8'd22}, 3'd2, 1'b0));
    push_command(unlock_command(held_lock(0, 1), 0, 3'd3, 32'h01020304, 3'd4, 1'b0));
    push_command(unlock_command(held_lock(0, 3), 2, 3'd0, 32'd0, 3'd0, 1'b0));
    push_command(unlock_command(held_lock(0, 4), 1, 3'd1, 32'h0000_0009, 3'd1, 1'b0));
    drain("unlock replies", 2000);
    handler_auto = 1'b1;
  endtask

  task automatic test_tables_full();
    int id;
    int lock;
    // Every pending-write and lock credit of every bank taken, trap read-out stopped
    hold_events = 1'b1;
    mark_records();
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < PW_BANK_SHARE; index++) begin
        send_pending_write(bank, index % 3 == 0, index % 2 == 0, 8'(index), 8'(bank*16 + index),
                           23'(bank*100 + index), 8'(10 + index), 1, 3'd1, 32'h01020304 + 32'(index), 3'd4, id);
        pw_stall[id] = 1'b1;
      end
      for (int index = 0; index < LL_BANK_SHARE; index++) begin
        send_trap(bank, (index % 4 == 2) ? 3 : index % 4, 8'(index), 8'(bank*16 + 8 + index), 23'(bank*200 + index),
                  8'(20 + index), 3, make_entry(23'(bank*200 + index), 3'd3, 32'h0, 3'd4, 1'b1, 1'b0));
      end
    end
    wait_cycles(200);
    for (int id_index = 0; id_index < Slots; id_index++) begin
      pw_stall[id_index] = 1'b0;
    end
    handler_auto = 1'b0;
    hold_events = 1'b0;
    wait_records(0, 8);
    wait_records(1, 8);
    wait_records(2, 8);
    wait_records(3, 8);
    // Ten invalidates on one lock with acks held: four leave, and the fifth waits
    // for a free entry with the sixth behind it
    hold_handler_acks = 1'b1;
    lock = last_lock[2];
    for (int index = 0; index < 10; index++) begin
      push_command(invalidate_command(lock, 8'(index)));
    end
    wait_cycles(100);
    if (hinv_tail - hinv_head != 2 || hcmd_credits != 0) begin
      fail($sformatf("handler entries: %0d Invs still due and %0d credits, expected 2 and 0",
                     hinv_tail - hinv_head, hcmd_credits));
    end
    hold_handler_acks = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < LL_BANK_SHARE; index++) begin
        push_command(unlock_command(bank * 8 + index, 0, 3'd0, 32'd0, 3'd0, 1'b0));
      end
    end
    drain("tables full", 4000);
    handler_auto = 1'b1;
  endtask

  task automatic test_queue_full();
    // Every record credit of every bank taken with the read-out stopped: 8
    // locking traps and 24 put owned reports a bank fill all 128 rows
    handler_auto = 1'b0;
    hold_events = 1'b1;
    mark_records();
    for (int index = 0; index < TQ_BANK_SHARE; index++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (index % 4 == 0) begin
          send_trap(bank, index % 8 == 0 ? 0 : 1, 8'(index), 8'(bank*32 + index), 23'(bank*300 + index),
                    8'(60 + index), 2, make_entry(23'(bank*300 + index), 3'd3, 32'h0, 3'd4, 1'b1, 1'b0));
        end else begin
          send_trap(bank, 2, 8'(index), 8'(bank*32 + index), 23'(bank*300 + index), 8'(60 + index), 4,
                    make_entry(23'(bank*300 + index), 3'd3, 32'h0, 3'd4, 1'b0, 1'b0));
        end
      end
    end
    wait_cycles(400);
    for (int bank = 0; bank < BANKS; bank++) begin
      // Only the record whose beats hold the two event credits has left
      if (tq_credits[bank] != records_read[bank] - read_mark[bank] || ll_credits[bank] != 0) begin
        fail($sformatf("bank %0d holds %0d record and %0d lock credits after %0d reads", bank,
                       tq_credits[bank], ll_credits[bank], records_read[bank] - read_mark[bank]));
      end
    end
    hold_events = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      wait_records(bank, TQ_BANK_SHARE);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < LL_BANK_SHARE; index++) begin
        push_command(unlock_command(bank * 8 + index, 0, 3'd0, 32'd0, 3'd0, 1'b0));
      end
    end
    drain("trap queue full", 4000);
    handler_auto = 1'b1;
  endtask

  task automatic test_random(input int cycles, input int delay);
    max_delay = delay;
    random_on = 1'b1;
    wait_cycles(cycles);
    random_on = 1'b0;
    drain("random traffic", 20000);
    max_delay = 6;
  endtask

  task automatic test_reset(input int length, input logic in_traffic);
    int id;
    int slot;
    // Reset in mid-traffic or from idle. A record and an ack to the token that
    // the record will take land on the first edge after the engine's own reset,
    // so the ack finds the entry free and must be dropped.
    if (in_traffic) begin
      max_delay = 20;
      random_on = 1'b1;
      wait_cycles(300);
      random_on = 1'b0;
    end
    reset_engine(length);
    send_pending_write(0, 1'b0, 1'b1, 8'd1, 8'd2, 23'h3, 8'd4, 5, 3'd1, {16'd0, 8'd6, 8'd7}, 3'd2, id);
    rec_credits[0]--;
    rec_intend[0] = 1'b1;
    rec_intend_data[0] = send_record[send_head[0]];
    rec_intend_pw[0] = -1;
    send_head[0]++;
    slot = free_ack_slot();
    ack_used[slot] = 1'b1;
    ack_token[slot] = 0;
    ack_pw[slot] = -1;
    ack_lock[slot] = -1;
    ack_planned = slot;
    ack_intend = 1'b1;
    max_delay = 6;
    drain($sformatf("reset of %0d cycles", length), 2000);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("engine unit test, seed %0d, %0d pending-write entries", seed, PW_ENTRIES);
    void'($urandom(seed));
    clear_models();
    reset_engine(4);
    wait_cycles(2);

    test_pending_writes();
    test_handler_unlock();
    test_unlock_before_read();
    test_no_effect();
    test_parity_hold();
    test_parity_lock_hold();
    test_unlock_replies();
    test_tables_full();
    test_queue_full();
    test_random(3000, 3);
    test_random(3000, 30);
    test_reset(3, 1'b1);
    test_reset(29, 1'b1);
    test_reset(3, 1'b0);
    test_random(2000, 10);

    $display("FIGURE engine_messages %0d", messages_seen);
    $display("FIGURE engine_commands %0d", commands_seen);
    $display("FIGURE engine_trap_records %0d", records_seen);
    $display("FIGURE engine_acks %0d", acks_sent);
    $display("FIGURE engine_parity_on_trap_way %0d", parity_on_trap_way);
    if (errors == 0) begin
      $display("PASS indri_engine unit test");
      $finish;
    end else begin
      $fatal(1, "FAIL indri_engine unit test: %0d errors", errors);
    end
  end

  // A test that hangs fails
  initial begin
    #4000000;
    $fatal(1, "FAIL indri_engine unit test: time limit");
  end

endmodule
