// Unit testbench of the bank partition, behind its own root clock gate

module indri_bank_tb;
  import indri_pkg::*;

  // Clock, reset and the root clock gate. The enable register and the gate follow the
  // partition clocking rules, so a transfer that lands on a blocked edge is lost.
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  logic   gate_enable_q = 1'b1;
  logic   gate_open = 1'b1;
  logic   bank_clk;
  longint cycle = 0;
  int     errors = 0;

  logic switch_wake = 1'b0;
  logic engine_wake = 1'b0;

  // Bank ports
  logic [BANK_CHAINS-1:0] scan_out;
  logic                   req_valid = 1'b0;
  logic [BREQ_W-1:0]      req_data = '0;
  logic                   req_credit;
  logic                   msg_valid;
  logic [MSG_W-1:0]       msg_data;
  logic                   msg_taken = 1'b0;
  logic                   rec_valid;
  logic [BREC_W-1:0]      rec_data;
  logic                   rec_credit = 1'b0;
  logic                   cmd_valid = 1'b0;
  logic [BCMD_W-1:0]      cmd_data = '0;
  logic                   cmd_credit;
  logic                   pw_credit = 1'b0;
  logic                   ll_credit = 1'b0;
  logic                   tq_credit = 1'b0;
  logic                   err_inject = 1'b0;
  logic                   err_injected;
  logic                   busy;
  logic                   wake;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    gate_enable_q <= !rst_n || busy || switch_wake || engine_wake;
  end

  always @(negedge clk) begin
    gate_open <= gate_enable_q;
  end

  assign bank_clk = clk && gate_open;

  indri_bank dut (
    .dir_clk      (bank_clk),
    .dir_rst_n    (rst_n),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .msg_valid    (msg_valid),
    .msg_data     (msg_data),
    .msg_taken    (msg_taken),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .rec_credit   (rec_credit),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_credit   (cmd_credit),
    .pw_credit    (pw_credit),
    .ll_credit    (ll_credit),
    .tq_credit    (tq_credit),
    .err_inject   (err_inject),
    .err_injected (err_injected),
    .busy         (busy),
    .wake         (wake)
  );

  // Faults that the checks must catch: the write-buffer bypass taken away, the switch's
  // wake left out, a parity unlock that always writes, or an unknown control output
  // (four-state simulators only)
  string fault = "";

  initial begin
    if ($value$plusargs("fault=%s", fault)) begin
      $display("fault: %s", fault);
    end
    if (fault == "bypass") begin
      force dut.u_lookup.write_bypass_hit = 4'b0000;
    end
    if (fault == "unlock") begin
      force dut.u_update.write_command = dut.u_update.r_valid && dut.u_update.r_is_cmd;
    end
    if (fault == "unknown") begin
      wait (rst_n === 1'b1);
      force dut.wake = 1'bx;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Formats

  function automatic logic [LINE_W-1:0] make_line(input int tag, input int set);
    logic [LINE_W-1:0] line;
    line = '0;
    line[LINE_TAG_LO +: TAG_W] = TAG_W'(tag);
    line[LINE_SET_LO +: SET_W] = SET_W'(set);
    line[LINE_BANK_LO +: 2] = 2'd1;
    line[LINE_SLICE_LO +: 5] = 5'd19;
    return line;
  endfunction

  function automatic logic [BREQ_W-1:0] make_request(input int kind, input int src, input int txn, input logic [LINE_W-1:0] line);
    return {1'b0, line, 8'(txn), 8'(src), 3'(kind)};
  endfunction

  function automatic logic [ENTRY_W-1:0] with_parity(input logic [ENTRY_W-1:0] value, input logic bad);
    logic [ENTRY_W-1:0] result;
    result = value;
    result[ENT_PARITY] = 1'b0;
    result[ENT_PARITY] = (^result) ^ bad;
    return result;
  endfunction

  function automatic logic [ENTRY_W-1:0] make_entry(input int tag, input int state, input logic [31:0] pointers, input int count, input logic lock);
    logic [ENTRY_W-1:0] value;
    value = '0;
    value[ENT_TAG_LO +: TAG_W] = TAG_W'(tag);
    value[ENT_STATE_LO +: 3] = 3'(state);
    value[ENT_PTR_LO +: 32] = pointers;
    value[ENT_COUNT_LO +: 3] = 3'(count);
    value[ENT_LOCK] = lock;
    return value;
  endfunction

  // ---------------------------------------------------------------------------------------
  // Reference model: entries as stored in the SRAMs, pseudo-LRU, set locks and credits

  typedef struct packed {
    logic               has_msg;
    logic [MSG_W-1:0]   msg;
    logic               has_rec;
    logic [BREC_W-1:0]  rec;
  } outcome_t;

  logic [ENTRY_W-1:0] model_entry [SETS][WAYS];
  logic [6:0]         model_plru [SETS];
  logic               model_set_lock [SETS];
  int                 model_pw;
  int                 model_ll;
  int                 model_tq;
  longint             pw_pulses [$];
  longint             ll_pulses [$];
  longint             tq_pulses [$];
  bit                 model_inject = 0;
  int                 injections_expected = 0;
  logic [$bits(outcome_t)-1:0] expected [$];
  outcome_t           last_outcome;
  int                 msg_index = 0;
  int                 rec_index = 0;

  // Queues hold plain vectors, which every simulator takes; fields are read through a struct
  function automatic bit outcome_has_msg(input int index);
    outcome_t item;
    item = expected[index];
    return item.has_msg;
  endfunction

  function automatic bit outcome_has_rec(input int index);
    outcome_t item;
    item = expected[index];
    return item.has_rec;
  endfunction

  function automatic logic [MSG_W-1:0] outcome_msg(input int index);
    outcome_t item;
    item = expected[index];
    return item.msg;
  endfunction

  function automatic logic [BREC_W-1:0] outcome_rec(input int index);
    outcome_t item;
    item = expected[index];
    return item.rec;
  endfunction

  task automatic model_reset();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        model_entry[set][way] = '0;
      end
      model_plru[set] = '0;
      model_set_lock[set] = 1'b0;
    end
    model_pw = PW_BANK_SHARE;
    model_ll = LL_BANK_SHARE;
    model_tq = TQ_BANK_SHARE;
    pw_pulses.delete();
    ll_pulses.delete();
    tq_pulses.delete();
    expected.delete();
    msg_index = 0;
    rec_index = 0;
  endtask

  // A credit pulse driven in cycle p is registered at edge p+1 and counted at edge p+2
  task automatic model_credits(input longint now);
    while (pw_pulses.size() > 0 && pw_pulses[0] + 2 <= now) begin
      model_pw++;
      void'(pw_pulses.pop_front());
    end
    while (ll_pulses.size() > 0 && ll_pulses[0] + 2 <= now) begin
      model_ll++;
      void'(ll_pulses.pop_front());
    end
    while (tq_pulses.size() > 0 && tq_pulses[0] + 2 <= now) begin
      model_tq++;
      void'(tq_pulses.pop_front());
    end
  endtask

  function automatic logic [6:0] model_touch(input logic [6:0] tree, input int way);
    logic [6:0] next;
    next = tree;
    next[0] = (way < 4);
    next[1 + way / 4] = ((way / 2) % 2 == 0);
    next[3 + way / 2] = (way % 2 == 0);
    return next;
  endfunction

  function automatic int model_victim(input logic [6:0] tree, input logic [7:0] allowed);
    int  low;
    int  size;
    int  node;
    bit  upper;
    if (allowed == 0) begin
      return -1;
    end
    low = 0;
    size = 8;
    node = 0;
    while (size > 1) begin
      logic [7:0] lower_ways;
      logic [7:0] upper_ways;
      lower_ways = '0;
      upper_ways = '0;
      for (int way = 0; way < size / 2; way++) begin
        lower_ways[low + way] = 1'b1;
        upper_ways[low + size / 2 + way] = 1'b1;
      end
      upper = tree[node];
      if (upper && (allowed & upper_ways) == 0) begin
        upper = 0;
      end
      if (!upper && (allowed & lower_ways) == 0) begin
        upper = 1;
      end
      if (size == 8) begin
        node = upper ? 2 : 1;
      end else if (size == 4) begin
        node = 3 + (low + (upper ? 2 : 0)) / 2;
      end
      if (upper) begin
        low = low + size / 2;
      end
      size = size / 2;
    end
    return low;
  endfunction

  task automatic model_write(input int set, input int way, input logic [ENTRY_W-1:0] value);
    model_entry[set][way] = with_parity(value, model_inject);
    if (model_inject) begin
      model_inject = 0;
      injections_expected++;
    end
  endtask

  task automatic model_request(input logic [BREQ_W-1:0] request, input longint now);
    logic [2:0]         kind;
    logic [7:0]         src;
    logic [7:0]         txn;
    logic [LINE_W-1:0]  line;
    logic [TAG_W-1:0]   tag;
    int                 set;
    int                 hit;
    int                 bad;
    int                 free;
    outcome_t           result;
    logic [ENTRY_W-1:0] value;
    logic [2:0]         state;
    int                 count;
    int                 position;
    bit                 trap_ok;
    bit                 pw_ok;
    bit                 touch;
    int                 touch_way;

    kind = request[2:0];
    src = request[10:3];
    txn = request[18:11];
    line = request[56:19];
    tag = line[LINE_TAG_LO +: TAG_W];
    set = int'(line[LINE_SET_LO +: SET_W]);
    model_credits(now);
    trap_ok = (model_ll > 0) && (model_tq > 0);
    pw_ok = model_pw > 0;
    touch = 0;
    touch_way = 0;

    hit = -1;
    bad = -1;
    free = -1;
    for (int way = 0; way < WAYS; way++) begin
      logic [ENTRY_W-1:0] entry;
      logic [2:0]         entry_state;
      bit                 valid_state;
      entry = model_entry[set][way];
      entry_state = entry[ENT_STATE_LO +: 3];
      valid_state = (entry_state >= 1) && (entry_state <= 3);
      if (bad < 0 && (^entry)) begin
        bad = way;
      end
      if (hit < 0 && valid_state && entry[ENT_TAG_LO +: TAG_W] == tag) begin
        hit = way;
      end
      if (free < 0 && !valid_state && !entry[ENT_LOCK]) begin
        free = way;
      end
    end

    result = '0;
    result.has_msg = 1'b1;
    result.msg = {8'd0, line, txn, src, MSG_NACK};

    if (model_set_lock[set] || (hit >= 0 && model_entry[set][hit][ENT_LOCK]) || kind >= 4) begin
      // Nack, no change
    end else if (bad >= 0) begin
      if (trap_ok) begin
        model_ll--;
        model_tq--;
        model_set_lock[set] = 1'b1;
        result.has_rec = 1'b1;
        result.rec = {3'(bad), line, txn, src, REC_PARITY, model_entry[set][bad]};
      end
    end else if (hit >= 0) begin
      value = model_entry[set][hit];
      state = value[ENT_STATE_LO +: 3];
      count = int'(value[ENT_COUNT_LO +: 3]);
      position = -1;
      for (int pointer = PTRS - 1; pointer >= 0; pointer--) begin
        if (pointer < count && value[ENT_PTR_LO + pointer*PTR_W +: PTR_W] == src) begin
          position = pointer;
        end
      end
      touch = 1;
      touch_way = hit;
      if (state == ST_O && (kind == REQ_PUTS || kind == REQ_PUTM)) begin
        // PutAck and a report that takes a record credit only, entry unchanged
        if (model_tq > 0) begin
          model_tq--;
          result.msg[2:0] = MSG_PUT_ACK;
          result.has_rec = 1'b1;
          result.rec = {3'(hit), line, txn, src, REC_PUT_OWNED, with_parity(value, 1'b0)};
        end else begin
          touch = 0;
        end
      end else if (state == ST_O) begin
        if (trap_ok) begin
          model_ll--;
          model_tq--;
          result.has_msg = 1'b0;
          result.has_rec = 1'b1;
          result.rec = {3'(hit), line, txn, src, (kind == REQ_GETS) ? REC_READ_OVERFLOW : REC_WRITE_OWNED, with_parity(value, 1'b0)};
          value[ENT_LOCK] = 1'b1;
          model_write(set, hit, value);
        end else begin
          touch = 0;
        end
      end else if (kind == REQ_PUTS || kind == REQ_PUTM) begin
        result.msg[2:0] = MSG_PUT_ACK;
        if (position >= 0) begin
          for (int pointer = 0; pointer < PTRS; pointer++) begin
            if (pointer >= position) begin
              value[ENT_PTR_LO + pointer*PTR_W +: PTR_W] = (pointer + 1 < count) ? value[ENT_PTR_LO + (pointer+1)*PTR_W +: PTR_W] : 8'd0;
            end
          end
          value[ENT_COUNT_LO +: 3] = 3'(count - 1);
          if (count == 1) begin
            value[ENT_STATE_LO +: 3] = ST_I;
          end
          model_write(set, hit, value);
        end
      end else if (state == ST_M && position >= 0) begin
        result.msg[2:0] = MSG_GRANT_M;
      end else if (state == ST_S && kind == REQ_GETS && position >= 0) begin
        result.msg[2:0] = MSG_GRANT_S;
      end else if (state == ST_S && kind == REQ_GETS && count < 4) begin
        result.msg[2:0] = MSG_GRANT_S;
        value[ENT_PTR_LO + count*PTR_W +: PTR_W] = src;
        value[ENT_COUNT_LO +: 3] = 3'(count + 1);
        model_write(set, hit, value);
      end else if (state == ST_S && kind == REQ_GETS) begin
        if (trap_ok) begin
          model_ll--;
          model_tq--;
          result.has_msg = 1'b0;
          result.has_rec = 1'b1;
          result.rec = {3'(hit), line, txn, src, REC_READ_OVERFLOW, with_parity(value, 1'b0)};
          value[ENT_LOCK] = 1'b1;
          model_write(set, hit, value);
        end else begin
          touch = 0;
        end
      end else if (state == ST_S && kind == REQ_GETM && position == 0 && count == 1) begin
        result.msg[2:0] = MSG_GRANT_M;
        model_write(set, hit, make_entry(int'(tag), ST_M, {24'd0, src}, 1, 1'b0));
      end else begin
        // another owner, or other sharers to invalidate
        if (pw_ok) begin
          logic [ENTRY_W-1:0] prior;
          model_pw--;
          prior = value;
          prior[ENT_LOCK] = (kind == REQ_GETM);
          result.has_msg = 1'b0;
          result.has_rec = 1'b1;
          result.rec = {3'(hit), line, txn, src, REC_PENDING_WRITE, with_parity(prior, 1'b0)};
          value[ENT_LOCK] = 1'b1;
          model_write(set, hit, value);
        end else begin
          touch = 0;
        end
      end
    end else if (kind == REQ_PUTS || kind == REQ_PUTM) begin
      result.msg[2:0] = MSG_PUT_ACK;
    end else if (free >= 0) begin
      result.msg[2:0] = (kind == REQ_GETM) ? MSG_GRANT_M : MSG_GRANT_S;
      model_write(set, free, make_entry(int'(tag), (kind == REQ_GETM) ? ST_M : ST_S, {24'd0, src}, 1, 1'b0));
      touch = 1;
      touch_way = free;
    end else begin
      logic [7:0] allowed;
      int         victim;
      for (int way = 0; way < WAYS; way++) begin
        allowed[way] = !model_entry[set][way][ENT_LOCK];
      end
      victim = model_victim(model_plru[set], allowed);
      if (victim >= 0) begin
        logic [LINE_W-1:0] victim_line;
        value = model_entry[set][victim];
        victim_line = line;
        victim_line[LINE_TAG_LO +: TAG_W] = value[ENT_TAG_LO +: TAG_W];
        if (value[ENT_STATE_LO +: 3] == ST_O) begin
          if (trap_ok) begin
            model_ll--;
            model_tq--;
            result.has_rec = 1'b1;
            result.rec = {3'(victim), victim_line, txn, src, REC_VICTIM_OWNED, with_parity(value, 1'b0)};
            value[ENT_LOCK] = 1'b1;
            model_write(set, victim, value);
          end
        end else if (pw_ok) begin
          model_pw--;
          result.has_rec = 1'b1;
          result.rec = {3'(victim), victim_line, txn, src, REC_VICTIM_INV, with_parity(value, 1'b0)};
          value[ENT_LOCK] = 1'b1;
          model_write(set, victim, value);
        end
      end
    end

    if (touch) begin
      model_plru[set] = model_touch(model_plru[set], touch_way);
    end
    expected.push_back(result);
    last_outcome = result;
  endtask

  task automatic model_command(input logic [BCMD_W-1:0] command);
    int set;
    int way;
    set = int'(command[CMD_SET_LO +: SET_W]);
    way = int'(command[CMD_WAY_LO +: WAY_W]);
    // A parity unlock leaves a way alone that a completion has already rewritten
    if (command[CMD_OP_LO +: 2] == CMD_WRITE || (command[CMD_OP_LO +: 2] == CMD_WRITE_SET_UNLOCK && (^model_entry[set][way]))) begin
      model_write(set, way, command[CMD_ENTRY_LO +: ENTRY_W]);
    end
    if (command[CMD_OP_LO +: 2] == CMD_WRITE_SET_UNLOCK) begin
      model_set_lock[set] = 1'b0;
    end
  endtask

  // The model decides each item as the bank's U stage does, in the same order. The order
  // itself is checked: requests as sent, commands as sent.
  logic [BREQ_W-1:0] sent_requests [$];
  logic [BCMD_W-1:0] sent_commands [$];

  always @(posedge bank_clk) begin
    if (rst_n && dut.u_update.r_valid) begin
      if (dut.u_update.r_is_cmd) begin
        if (sent_commands.size() == 0 || sent_commands[0] != dut.u_update.r_payload) begin
          fail("command decided out of order");
        end else begin
          void'(sent_commands.pop_front());
        end
        model_command(dut.u_update.r_payload);
      end else begin
        if (sent_requests.size() == 0 || sent_requests[0] != dut.u_update.r_payload[BREQ_W-1:0]) begin
          fail("request decided out of order");
        end else begin
          void'(sent_requests.pop_front());
        end
        model_request(dut.u_update.r_payload[BREQ_W-1:0], cycle);
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Coverage of same-set spacings and bypass sources

  longint last_issue [SETS];
  int     spacing_seen [1:6];
  int     drain_after_read = 0;
  int     bypass_loop = 0;
  int     bypass_u = 0;
  int     bypass_write_buffer = 0;

  always @(posedge bank_clk) begin
    if (rst_n && !dut.u_lookup.clearing) begin
      if (dut.u_lookup.lookup) begin
        int set;
        longint distance;
        set = int'(dut.u_lookup.issue_set);
        distance = cycle - last_issue[set];
        if (distance >= 1 && distance <= 6) begin
          spacing_seen[distance]++;
        end
        last_issue[set] = cycle;
      end
      if (dut.u_lookup.write_drain && dut.u_lookup.s_valid_q && dut.u_lookup.write_head_set == dut.u_lookup.s_set_q) begin
        drain_after_read++;
      end
      if (dut.u_update.r_valid && (dut.u_update.take_way_q != 0)) begin
        bypass_loop++;
      end
      if (dut.u_lookup.s_valid_q && dut.u_lookup.u_same_set && dut.u_lookup.u_write) begin
        bypass_u++;
      end
      if (dut.u_lookup.s_valid_q && dut.u_lookup.write_bypass_hit != 0) begin
        bypass_write_buffer++;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Switch: sends requests with credits, wake high from the cycle prior to the cycle after

  typedef struct packed {
    logic [BREQ_W-1:0] data;
    longint            earliest;
  } pending_request_t;

  logic [$bits(pending_request_t)-1:0] request_queue [$];
  int               request_credits = 0;
  int               credit_returns = 0;
  longint           first_credit_cycle = -1;
  bit               request_planned = 0;
  logic [BREQ_W-1:0] planned_request;
  int               switch_wake_hold = 0;
  longint           last_send_cycle = 0;
  int               late_sends = 0;

  task automatic switch_cycle();
    pending_request_t head;
    req_valid = 1'b0;
    if (request_planned) begin
      req_valid = 1'b1;
      req_data = planned_request;
      sent_requests.push_back(planned_request);
      last_send_cycle = cycle;
      request_planned = 0;
    end
    if (req_credit) begin
      request_credits++;
      credit_returns++;
      if (first_credit_cycle < 0) begin
        first_credit_cycle = cycle;
      end
    end
    if (request_queue.size() > 0) begin
      head = request_queue[0];
    end
    if (request_queue.size() > 0 && request_credits > 0 && head.earliest <= cycle + 1) begin
      if (head.earliest < cycle + 1) begin
        late_sends++;
      end
      planned_request = head.data;
      void'(request_queue.pop_front());
      request_credits--;
      request_planned = 1;
      switch_wake_hold = 3;
    end
    switch_wake = (switch_wake_hold > 0) && (fault != "wake");
    if (switch_wake_hold > 0) begin
      switch_wake_hold--;
    end
  endtask

  task automatic send_request(input int kind, input int src, input int tag, input int set, input longint earliest = 0);
    pending_request_t item;
    item.data = make_request(kind, src, int'($urandom_range(0, 255)), make_line(tag, set));
    item.earliest = earliest;
    request_queue.push_back(item);
  endtask

  // ---------------------------------------------------------------------------------------
  // Merge: captures a message when it likes, then takes it in the next cycle

  int     merge_accept_percent = 100;
  bit     take_next = 0;
  bit     msg_held = 0;
  logic [MSG_W-1:0] msg_last;
  longint first_msg_cycle = -1;
  longint last_msg_cycle = 0;
  int     messages_seen = 0;

  task automatic merge_cycle();
    if (msg_held && !(msg_valid && msg_data == msg_last)) begin
      fail("message changed before it was taken");
    end
    msg_taken = take_next;
    take_next = 0;
    msg_held = 0;
    if (!msg_taken && msg_valid && int'($urandom_range(1, 100)) > merge_accept_percent) begin
      msg_held = 1;
      msg_last = msg_data;
    end else if (!msg_taken && msg_valid) begin
      take_next = 1;
      messages_seen++;
      if (first_msg_cycle < 0) begin
        first_msg_cycle = cycle;
      end
      last_msg_cycle = cycle;
      while (msg_index < expected.size() && !outcome_has_msg(msg_index)) begin
        msg_index++;
      end
      if (msg_index >= expected.size()) begin
        fail($sformatf("unexpected message %h", msg_data));
      end else begin
        if (outcome_msg(msg_index) != msg_data) begin
          fail($sformatf("message %h, expected %h (outcome %0d)", msg_data, outcome_msg(msg_index), msg_index));
        end
        msg_index++;
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Engine: record buffer, handler, completions and commands, table credits

  typedef struct packed {
    logic [BREC_W-1:0] data;
    longint            ready;
  } engine_record_t;

  typedef struct packed {
    logic [BCMD_W-1:0] data;
    logic [2:0]        kind;
  } engine_command_t;

  logic [$bits(engine_record_t)-1:0]  engine_records [$];
  logic [$bits(engine_command_t)-1:0] command_queue [$];
  longint          rec_credit_due [$];
  longint          pw_due [$];
  longint          ll_due [$];
  longint          tq_due [$];
  int              command_credits = BANK_CMD_CREDITS;
  bit              command_planned = 0;
  engine_command_t planned_command;
  int              engine_wake_hold = 0;
  bit              hold_rec_credit = 0;
  bit              hold_completion = 0;
  bit              hold_tq = 0;
  int              handler_delay_max = 4;
  int              records_seen = 0;
  int              records_held = 0;
  int              wake_history = 0;
  bit              parity_restore = 0;

  function automatic engine_command_t complete(input logic [BREC_W-1:0] record);
    engine_command_t     command;
    logic [2:0]          kind;
    logic [ENTRY_W-1:0]  entry;
    logic [LINE_W-1:0]   line;
    logic [7:0]          src;
    logic [WAY_W-1:0]    way;
    logic [ENTRY_W-1:0]  next;
    logic [1:0]          op;
    kind = record[REC_KIND_LO +: 3];
    entry = record[REC_ENTRY_LO +: ENTRY_W];
    line = record[REC_LINE_LO +: LINE_W];
    src = record[REC_SRC_LO +: 8];
    way = record[REC_WAY_LO +: WAY_W];
    op = CMD_WRITE;
    case (kind)
      REC_PENDING_WRITE: next = make_entry(int'(line[LINE_TAG_LO +: TAG_W]), entry[ENT_LOCK] ? ST_M : ST_S, {24'd0, src}, 1, 1'b0);
      REC_READ_OVERFLOW: next = make_entry(int'(entry[ENT_TAG_LO +: TAG_W]), ST_O, entry[ENT_PTR_LO +: 32], int'(entry[ENT_COUNT_LO +: 3]), 1'b0);
      REC_WRITE_OWNED: next = make_entry(int'(entry[ENT_TAG_LO +: TAG_W]), ST_M, {24'd0, src}, 1, 1'b0);
      REC_PARITY: begin
        next = parity_restore ? entry : '0;
        next[ENT_LOCK] = 1'b0;
        next[ENT_PARITY] = 1'b0;
        op = CMD_WRITE_SET_UNLOCK;
      end
      default: next = '0;
    endcase
    command.data = {op, way, line[LINE_SET_LO +: SET_W], next};
    command.kind = kind;
    return command;
  endfunction

  task automatic engine_cycle();
    logic [2:0]     kind;
    engine_record_t oldest;

    // Pulses to the bank, at most one of each kind a cycle
    rec_credit = 1'b0;
    pw_credit = 1'b0;
    ll_credit = 1'b0;
    tq_credit = 1'b0;
    if (!hold_rec_credit && rec_credit_due.size() > 0 && rec_credit_due[0] <= cycle) begin
      rec_credit = 1'b1;
      records_held--;
      void'(rec_credit_due.pop_front());
    end
    if (pw_due.size() > 0 && pw_due[0] <= cycle) begin
      pw_credit = 1'b1;
      pw_pulses.push_back(cycle);
      void'(pw_due.pop_front());
    end
    if (ll_due.size() > 0 && ll_due[0] <= cycle) begin
      ll_credit = 1'b1;
      ll_pulses.push_back(cycle);
      void'(ll_due.pop_front());
    end
    if (!hold_tq && tq_due.size() > 0 && tq_due[0] <= cycle) begin
      tq_credit = 1'b1;
      tq_pulses.push_back(cycle);
      void'(tq_due.pop_front());
    end

    // Record landing at the next edge
    if (rec_valid) begin
      engine_record_t item;
      records_seen++;
      records_held++;
      if (records_held > ENG_REC_CREDITS) begin
        fail("record sent without a record credit");
      end
      while (rec_index < expected.size() && !outcome_has_rec(rec_index)) begin
        rec_index++;
      end
      if (rec_index >= expected.size()) begin
        fail($sformatf("unexpected record %h", rec_data));
      end else begin
        if (outcome_rec(rec_index) != rec_data) begin
          fail($sformatf("record %h, expected %h (outcome %0d)", rec_data, outcome_rec(rec_index), rec_index));
        end
        for (int index = msg_index; index < rec_index; index++) begin
          if (outcome_has_msg(index)) begin
            fail("record sent ahead of an older message");
          end
        end
        rec_index++;
      end
      item.data = rec_data;
      item.ready = cycle + longint'($urandom_range(1, handler_delay_max));
      engine_records.push_back(item);
      rec_credit_due.push_back(cycle + longint'($urandom_range(1, 3)));
    end

    // Handler and completions, in record order
    if (engine_records.size() > 0) begin
      oldest = engine_records[0];
    end
    if (!hold_completion && engine_records.size() > 0 && oldest.ready <= cycle) begin
      if (oldest.data[REC_KIND_LO +: 3] == REC_PUT_OWNED) begin
        tq_due.push_back(cycle + longint'($urandom_range(2, 9)));
      end else begin
        command_queue.push_back(complete(oldest.data));
      end
      void'(engine_records.pop_front());
    end

    // Command sender: credits, and wake from the cycle prior to the cycle after
    cmd_valid = 1'b0;
    if (command_planned) begin
      cmd_valid = 1'b1;
      cmd_data = planned_command.data;
      sent_commands.push_back(planned_command.data);
      command_planned = 0;
      kind = planned_command.kind;
      if (kind == REC_PENDING_WRITE || kind == REC_VICTIM_INV) begin
        pw_due.push_back(cycle + longint'($urandom_range(1, 6)));
      end else begin
        ll_due.push_back(cycle + longint'($urandom_range(1, 6)));
        tq_due.push_back(cycle + longint'($urandom_range(2, 9)));
      end
    end
    if (cmd_credit) begin
      command_credits++;
    end
    if (command_queue.size() > 0 && command_credits > 0) begin
      planned_command = command_queue[0];
      void'(command_queue.pop_front());
      command_credits--;
      command_planned = 1;
      engine_wake_hold = 3;
    end
    engine_wake = (engine_wake_hold > 0);
    if (engine_wake_hold > 0) begin
      engine_wake_hold--;
    end
  endtask

  // ---------------------------------------------------------------------------------------
  // Cycle process: outputs of the cycle are sampled and inputs for the cycle are driven at
  // the falling edge, so the bank sees them at the next rising edge.

  int     injections_seen = 0;
  logic   wake_previous = 1'b0;
  logic   rec_previous = 1'b0;
  logic   wake_before_previous = 1'b0;
  int     busy_low_cycles = 0;
  logic   msg_previous = 1'b0;
  longint msg_rise_cycle = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      merge_cycle();
      engine_cycle();
      switch_cycle();

      // A record landing at edge L needs wake in cycles L-2, L-1 and L
      if (rec_previous && !(wake_before_previous && wake_previous && wake)) begin
        fail("wake missing around a record");
      end
      wake_before_previous = wake_previous;
      wake_previous = wake;
      rec_previous = rec_valid;

      if (err_injected) begin
        injections_seen++;
      end
      if (msg_valid && !msg_previous) begin
        msg_rise_cycle = cycle;
      end
      msg_previous = msg_valid;
      busy_low_cycles = busy ? 0 : busy_low_cycles + 1;
    end
  end

  // No transfer may reach the bank on an edge that its gate blocks
  always @(posedge clk) begin
    if (rst_n && !gate_open && (req_valid || cmd_valid || msg_taken || rec_credit || pw_credit || ll_credit || tq_credit)) begin
      fail("transfer on a blocked clock edge");
    end
    if (rst_n && ((^{msg_valid, rec_valid, req_credit, cmd_credit, err_injected, busy, wake, scan_out}) === 1'bx)) begin
      fail($sformatf("unknown control output %b %b", {msg_valid, rec_valid, req_credit, cmd_credit, err_injected, busy, wake}, scan_out));
    end
  end

  // ---------------------------------------------------------------------------------------
  // Test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit quiet();
    return request_queue.size() == 0 && !request_planned && sent_requests.size() == 0
        && (hold_completion || (engine_records.size() == 0 && command_queue.size() == 0 && !command_planned && sent_commands.size() == 0
                                && pw_due.size() == 0 && ll_due.size() == 0 && (hold_tq || tq_due.size() == 0)))
        && (hold_rec_credit || rec_credit_due.size() == 0)
        && rec_index_done() && msg_index_done();
  endfunction

  function automatic bit msg_index_done();
    for (int index = msg_index; index < expected.size(); index++) begin
      if (outcome_has_msg(index)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit rec_index_done();
    for (int index = rec_index; index < expected.size(); index++) begin
      if (outcome_has_rec(index)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_quiet(input string step);
    int     waited;
    longint start;
    waited = 0;
    start = cycle;
    while (!quiet() || waited < 4) begin
      @(negedge clk);
      if (quiet()) begin
        waited++;
      end else begin
        waited = 0;
      end
      if (cycle - start > 50000) begin
        fail($sformatf("%s: timeout, %0d requests, %0d records, %0d commands waiting", step, sent_requests.size(), engine_records.size(), command_queue.size()));
        $fatal(1, "stuck");
      end
    end
    wait_cycles(12);
    if (!quiet()) begin
      fail($sformatf("%s: not quiet", step));
    end
  endtask

  task automatic wait_settled(input string step);
    longint start;
    start = cycle;
    while (!quiet()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail($sformatf("%s: timeout, %0d requests and %0d commands undecided, outcomes %0d, next message %0d, next record %0d", step, sent_requests.size(), sent_commands.size(), expected.size(), msg_index, rec_index));
        $fatal(1, "stuck");
      end
    end
    wait_cycles(40);
  endtask

  // One request, checked against the table by hand as well as by the model
  task automatic expect_outcome(input string name, input int kind, input int src, input int tag, input int set, input int msg_type, input int rec_kind);
    send_request(kind, src, tag, set);
    wait_settled(name);
    if (msg_type < 0 && last_outcome.has_msg) begin
      fail($sformatf("%s: message type %0d, expected none", name, last_outcome.msg[2:0]));
    end
    if (msg_type >= 0 && (!last_outcome.has_msg || last_outcome.msg[2:0] != 3'(msg_type))) begin
      fail($sformatf("%s: message %0d/%0d, expected type %0d", name, last_outcome.has_msg, last_outcome.msg[2:0], msg_type));
    end
    if (rec_kind < 0 && last_outcome.has_rec) begin
      fail($sformatf("%s: record kind %0d, expected none", name, last_outcome.rec[REC_KIND_LO +: 3]));
    end
    if (rec_kind >= 0 && (!last_outcome.has_rec || last_outcome.rec[REC_KIND_LO +: 3] != 3'(rec_kind))) begin
      fail($sformatf("%s: record %0d/%0d, expected kind %0d", name, last_outcome.has_rec, last_outcome.rec[REC_KIND_LO +: 3], rec_kind));
    end
  endtask

  task automatic do_reset(input int length);
    rst_n = 1'b0;
    req_valid = 1'b0;
    cmd_valid = 1'b0;
    msg_taken = 1'b0;
    rec_credit = 1'b0;
    pw_credit = 1'b0;
    ll_credit = 1'b0;
    tq_credit = 1'b0;
    err_inject = 1'b0;
    switch_wake = 1'b0;
    engine_wake = 1'b0;
    request_queue.delete();
    sent_requests.delete();
    sent_commands.delete();
    engine_records.delete();
    command_queue.delete();
    rec_credit_due.delete();
    pw_due.delete();
    ll_due.delete();
    tq_due.delete();
    request_planned = 0;
    command_planned = 0;
    request_credits = 0;
    credit_returns = 0;
    command_credits = BANK_CMD_CREDITS;
    first_credit_cycle = -1;
    take_next = 0;
    msg_held = 0;
    records_held = 0;
    rec_previous = 1'b0;
    wake_previous = 1'b0;
    wake_before_previous = 1'b0;
    model_reset();
    for (int set = 0; set < SETS; set++) begin
      last_issue[set] = -100;
    end
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset: busy through the clear, then exactly four credits, one per cycle
  task automatic test_reset();
    longint release_cycle;
    do_reset(5);
    release_cycle = cycle;
    if (busy !== 1'b1) begin
      fail("busy low in reset");
    end
    while (cycle < release_cycle + CLEAR_CYCLES) begin
      @(negedge clk);
      if (busy !== 1'b1) begin
        fail("busy low during the clear");
      end
      if (req_credit === 1'b1 || msg_valid === 1'b1 || rec_valid === 1'b1 || cmd_credit === 1'b1) begin
        fail("output active during the clear");
      end
    end
    wait_cycles(20);
    if (credit_returns != BANK_REQ_CREDITS) begin
      fail($sformatf("%0d request credits after reset", credit_returns));
    end
    $display("reset: clear %0d cycles, first request credit %0d cycles after release", CLEAR_CYCLES, first_credit_cycle - release_cycle);
    wait_cycles(10);
    if (busy !== 1'b0) begin
      fail("busy high after the clear");
    end
  endtask

  // Latency: request on the bus in cycle 2 of the grant path, grant in the output register in cycle 7
  task automatic test_latency();
    wait_cycles(20);
    send_request(REQ_GETS, 3, 100, 0);
    wait_settled("latency");
    $display("FIGURE bank_grant_cycles %0d (request bus to output register, 5 is cycle 2 to cycle 7)", msg_rise_cycle - last_send_cycle);
    if (msg_rise_cycle - last_send_cycle != 5) begin
      fail($sformatf("grant left the bank %0d cycles after the request bus, expected 5", msg_rise_cycle - last_send_cycle));
    end
  endtask

  // The transaction tables, one row at a time, one group of rows per set
  task automatic test_table();
    // GetS on set 1
    expect_outcome("GetS miss", REQ_GETS, 1, 7, 1, MSG_GRANT_S, -1);
    expect_outcome("GetS sharer", REQ_GETS, 1, 7, 1, MSG_GRANT_S, -1);
    expect_outcome("GetS insert 2", REQ_GETS, 2, 7, 1, MSG_GRANT_S, -1);
    expect_outcome("GetS insert 3", REQ_GETS, 3, 7, 1, MSG_GRANT_S, -1);
    expect_outcome("GetS insert 4", REQ_GETS, 4, 7, 1, MSG_GRANT_S, -1);
    expect_outcome("GetS overflow", REQ_GETS, 5, 7, 1, -1, REC_READ_OVERFLOW);
    wait_quiet("overflow unlock");
    expect_outcome("GetS on O", REQ_GETS, 6, 7, 1, -1, REC_READ_OVERFLOW);
    wait_quiet("O unlock");
    expect_outcome("GetM on O", REQ_GETM, 6, 7, 1, -1, REC_WRITE_OWNED);
    wait_quiet("write owned unlock");
    expect_outcome("GetS owner", REQ_GETS, 6, 7, 1, MSG_GRANT_M, -1);
    expect_outcome("GetM owner", REQ_GETM, 6, 7, 1, MSG_GRANT_M, -1);
    expect_outcome("GetS other owner", REQ_GETS, 7, 7, 1, -1, REC_PENDING_WRITE);
    if (last_outcome.rec[REC_ENTRY_LO + ENT_LOCK] != 1'b0) begin
      fail("pending write of a GetS asks for GrantM");
    end
    wait_quiet("pending write");
    expect_outcome("GetM upgrade", REQ_GETM, 7, 7, 1, MSG_GRANT_M, -1);
    expect_outcome("PutM owner", REQ_PUTM, 7, 7, 1, MSG_PUT_ACK, -1);
    expect_outcome("PutS miss", REQ_PUTS, 8, 7, 1, MSG_PUT_ACK, -1);
    expect_outcome("reserved type", 5, 1, 7, 1, MSG_NACK, -1);

    // GetM on set 2
    expect_outcome("GetS B1", REQ_GETS, 1, 9, 2, MSG_GRANT_S, -1);
    expect_outcome("GetS B2", REQ_GETS, 2, 9, 2, MSG_GRANT_S, -1);
    expect_outcome("GetM sharer among others", REQ_GETM, 1, 9, 2, -1, REC_PENDING_WRITE);
    if (last_outcome.rec[REC_ENTRY_LO + ENT_LOCK] != 1'b1) begin
      fail("pending write of a GetM asks for GrantS");
    end
    wait_quiet("pending write");
    expect_outcome("GetM other owner", REQ_GETM, 3, 9, 2, -1, REC_PENDING_WRITE);
    wait_quiet("pending write");
    expect_outcome("PutS not listed", REQ_PUTS, 9, 9, 2, MSG_PUT_ACK, -1);
    expect_outcome("GetM miss", REQ_GETM, 4, 11, 2, MSG_GRANT_M, -1);
    expect_outcome("GetS C1", REQ_GETS, 1, 12, 2, MSG_GRANT_S, -1);
    expect_outcome("GetM not a sharer", REQ_GETM, 2, 12, 2, -1, REC_PENDING_WRITE);
    wait_quiet("pending write");

    // Put with packing on set 3
    expect_outcome("GetS D1", REQ_GETS, 1, 13, 3, MSG_GRANT_S, -1);
    expect_outcome("GetS D2", REQ_GETS, 2, 13, 3, MSG_GRANT_S, -1);
    expect_outcome("GetS D3", REQ_GETS, 3, 13, 3, MSG_GRANT_S, -1);
    expect_outcome("PutS middle", REQ_PUTS, 2, 13, 3, MSG_PUT_ACK, -1);
    expect_outcome("PutS first", REQ_PUTS, 1, 13, 3, MSG_PUT_ACK, -1);
    expect_outcome("GetM only sharer", REQ_GETM, 3, 13, 3, MSG_GRANT_M, -1);

    // Put to an O line on set 4
    for (int src = 1; src <= 5; src++) begin
      send_request(REQ_GETS, src, 14, 4);
    end
    wait_quiet("second overflow");
    expect_outcome("PutS on O line", REQ_PUTS, 1, 14, 4, MSG_PUT_ACK, REC_PUT_OWNED);
    expect_outcome("PutM on O line", REQ_PUTM, 7, 14, 4, MSG_PUT_ACK, REC_PUT_OWNED);
    expect_outcome("GetS on O line after its Put", REQ_GETS, 1, 14, 4, -1, REC_READ_OVERFLOW);
    wait_quiet("put owned reports");

    // Locked line on set 5
    expect_outcome("GetS E1", REQ_GETS, 1, 15, 5, MSG_GRANT_S, -1);
    expect_outcome("GetS E2", REQ_GETS, 2, 15, 5, MSG_GRANT_S, -1);
    hold_completion = 1;
    expect_outcome("GetM on shared", REQ_GETM, 9, 15, 5, -1, REC_PENDING_WRITE);
    expect_outcome("GetS on locked", REQ_GETS, 1, 15, 5, MSG_NACK, -1);
    expect_outcome("PutS on locked", REQ_PUTS, 1, 15, 5, MSG_NACK, -1);
    hold_completion = 0;
    wait_quiet("locked line released");
    expect_outcome("GetS after unlock", REQ_GETS, 1, 15, 5, -1, REC_PENDING_WRITE);
    wait_quiet("table");
  endtask

  // Victims on sets 30 to 32
  task automatic test_victims();
    for (int tag = 0; tag < 8; tag++) begin
      expect_outcome("fill", REQ_GETS, tag, 200 + tag, 30, MSG_GRANT_S, -1);
    end
    expect_outcome("touch", REQ_GETS, 1, 203, 30, MSG_GRANT_S, -1);
    expect_outcome("victim S", REQ_GETS, 9, 300, 30, MSG_NACK, REC_VICTIM_INV);
    wait_quiet("victim completion");
    expect_outcome("retry after victim", REQ_GETS, 9, 300, 30, MSG_GRANT_S, -1);
    expect_outcome("victim again", REQ_GETM, 9, 301, 30, MSG_NACK, REC_VICTIM_INV);
    wait_quiet("victim completion");

    // A set of O lines gives a victim owned trap
    for (int tag = 0; tag < 8; tag++) begin
      for (int src = 1; src <= 5; src++) begin
        send_request(REQ_GETS, src, 400 + tag, 31);
      end
    end
    wait_quiet("O lines");
    expect_outcome("victim O", REQ_GETS, 9, 500, 31, MSG_NACK, REC_VICTIM_OWNED);
    wait_quiet("victim owned unlock");
    expect_outcome("retry after victim O", REQ_GETS, 9, 500, 31, MSG_GRANT_S, -1);

    // All eight ways locked: Nack without record
    for (int tag = 0; tag < 8; tag++) begin
      expect_outcome("fill", REQ_GETS, 1, 600 + tag, 32, MSG_GRANT_S, -1);
    end
    hold_completion = 1;
    for (int tag = 0; tag < PW_BANK_SHARE; tag++) begin
      expect_outcome("lock by write", REQ_GETM, 2, 600 + tag, 32, -1, REC_PENDING_WRITE);
    end
    for (int tag = PW_BANK_SHARE; tag < 8; tag++) begin
      for (int src = 2; src <= 5; src++) begin
        send_request(REQ_GETS, src, 600 + tag, 32);
      end
    end
    wait_settled("lock by overflow");
    expect_outcome("no victim", REQ_GETS, 9, 700, 32, MSG_NACK, -1);
    hold_completion = 0;
    wait_quiet("victims");
  endtask

  // Table credits: a case without a credit is Nacked and changes nothing
  task automatic test_credits();
    hold_completion = 1;
    for (int tag = 0; tag < PW_BANK_SHARE + 1; tag++) begin
      expect_outcome("fill", REQ_GETM, 1, 800 + tag, 40, MSG_GRANT_M, -1);
    end
    for (int tag = 0; tag < PW_BANK_SHARE; tag++) begin
      expect_outcome("pending write", REQ_GETM, 2, 800 + tag, 40, -1, REC_PENDING_WRITE);
    end
    expect_outcome("no pending-write credit", REQ_GETM, 2, 800 + PW_BANK_SHARE, 40, MSG_NACK, -1);
    hold_completion = 0;
    wait_quiet("credits back");
    expect_outcome("credit returned", REQ_GETM, 3, 800 + PW_BANK_SHARE, 40, -1, REC_PENDING_WRITE);
    wait_quiet("pending write");

    // Lock indexes
    for (int src = 1; src <= 4; src++) begin
      send_request(REQ_GETS, src, 900, 41);
    end
    hold_completion = 1;
    expect_outcome("make O", REQ_GETS, 5, 900, 41, -1, REC_READ_OVERFLOW);
    hold_completion = 0;
    wait_quiet("O line");
    hold_completion = 1;
    for (int tag = 0; tag < LL_BANK_SHARE; tag++) begin
      for (int src = 1; src <= 4; src++) begin
        send_request(REQ_GETS, src, 910 + tag, 42);
      end
      expect_outcome("trap", REQ_GETS, 5, 910 + tag, 42, -1, REC_READ_OVERFLOW);
    end
    expect_outcome("no lock index", REQ_GETS, 6, 900, 41, MSG_NACK, -1);
    expect_outcome("put report needs no lock index", REQ_PUTS, 1, 900, 41, MSG_PUT_ACK, REC_PUT_OWNED);
    hold_completion = 0;
    wait_quiet("lock indexes back");

    // Trap records: lock indexes come back, trap credits do not
    hold_tq = 1;
    for (int trap = 0; trap < TQ_BANK_SHARE; trap++) begin
      expect_outcome("trap on O", REQ_GETS, 6, 900, 41, -1, REC_READ_OVERFLOW);
      wait_quiet("trap unlock");
    end
    expect_outcome("no trap credit", REQ_GETS, 6, 900, 41, MSG_NACK, -1);
    expect_outcome("no trap credit for a put report", REQ_PUTS, 2, 900, 41, MSG_NACK, -1);
    hold_tq = 0;
    wait_quiet("trap credits back");
    expect_outcome("trap credit returned", REQ_GETS, 6, 900, 41, -1, REC_READ_OVERFLOW);
    wait_quiet("credits");

    // Record credits held: records back up behind the merge, the bank stops taking requests
    hold_rec_credit = 1;
    for (int tag = 0; tag < 4; tag++) begin
      send_request(REQ_GETM, 1, 1000 + tag, 43);
      send_request(REQ_GETM, 2, 1000 + tag, 43);
    end
    wait_cycles(200);
    if (records_seen == 0) begin
      fail("no records");
    end
    hold_rec_credit = 0;
    wait_quiet("record credits");
  endtask

  // Parity: injection, trap, set lock and repair
  task automatic test_parity();
    err_inject = 1'b1;
    model_inject = 1;
    expect_outcome("injected write", REQ_GETS, 1, 1100, 50, MSG_GRANT_S, -1);
    wait_cycles(4);
    err_inject = 1'b0;
    wait_cycles(4);
    if (injections_seen != 1 || injections_expected != 1) begin
      fail($sformatf("%0d injections seen, %0d expected", injections_seen, injections_expected));
    end
    hold_completion = 1;
    expect_outcome("parity trap", REQ_GETS, 2, 1101, 50, MSG_NACK, REC_PARITY);
    expect_outcome("set locked", REQ_GETS, 3, 1102, 50, MSG_NACK, -1);
    expect_outcome("set locked hit", REQ_GETS, 3, 1100, 50, MSG_NACK, -1);
    expect_outcome("other set", REQ_GETS, 3, 1100, 51, MSG_GRANT_S, -1);
    hold_completion = 0;
    wait_quiet("set unlock");
    expect_outcome("after repair", REQ_GETS, 3, 1100, 50, MSG_GRANT_S, -1);

    // Injection caught by the request right behind, through the bypass
    for (int spacing = 0; spacing < 4; spacing++) begin
      longint start;
      err_inject = 1'b1;
      model_inject = 1;
      wait_cycles(4);
      start = cycle + 2;
      send_request(REQ_GETS, 4, 1200 + spacing, 52, start);
      send_request(REQ_GETS, 5, 1200 + spacing, 52, start + spacing);
      wait_settled("injection in the bypass");
      err_inject = 1'b0;
      wait_quiet("bypass repair");
    end
    if (injections_seen != injections_expected) begin
      fail($sformatf("%0d injections seen, %0d expected", injections_seen, injections_expected));
    end
  endtask

  // Parity trap on a way whose pending write completes before the handler's unlock. The
  // completion writes the new owner into the locked set, and the unlock that follows carries
  // the entry as the trap read it, which must not replace the owner.
  task automatic test_parity_race();
    logic [ENTRY_W-1:0] raw;
    int                 way;

    expect_outcome("sharer 1", REQ_GETS, 1, 1700, 53, MSG_GRANT_S, -1);
    expect_outcome("sharer 2", REQ_GETS, 2, 1700, 53, MSG_GRANT_S, -1);
    hold_completion = 1;
    err_inject = 1'b1;
    model_inject = 1;
    expect_outcome("write with injected lock", REQ_GETM, 3, 1700, 53, -1, REC_PENDING_WRITE);
    way = int'(last_outcome.rec[REC_WAY_LO +: WAY_W]);
    wait_cycles(4);
    err_inject = 1'b0;
    wait_cycles(4);
    if (injections_seen != injections_expected) begin
      fail($sformatf("%0d injections seen, %0d expected", injections_seen, injections_expected));
    end

    expect_outcome("parity trap on the locked way", REQ_GETS, 4, 1701, 53, MSG_NACK, REC_PARITY);
    raw = last_outcome.rec[REC_ENTRY_LO +: ENTRY_W];
    if (int'(last_outcome.rec[REC_WAY_LO +: WAY_W]) != way || raw[ENT_STATE_LO +: 3] != ST_S || !raw[ENT_LOCK]) begin
      fail($sformatf("parity record names way %0d with entry %h, expected the locked S entry in way %0d", last_outcome.rec[REC_WAY_LO +: WAY_W], raw, way));
    end

    // Completion first, then the unlock with the S entry restored from the record
    parity_restore = 1;
    hold_completion = 0;
    wait_quiet("completion and parity unlock");
    parity_restore = 0;
    if (model_entry[53][way][ENT_STATE_LO +: 3] != ST_M || model_entry[53][way][ENT_PTR_LO +: PTR_W] != 8'd3) begin
      fail("model lost the completed write");
    end
    expect_outcome("new owner kept", REQ_GETS, 3, 1700, 53, MSG_GRANT_M, -1);
    expect_outcome("set released", REQ_GETS, 5, 1702, 53, MSG_GRANT_S, -1);
  endtask

  // Same set at spacings 1 to 6 with other sets and drains in between (design review R5)
  task automatic test_spacing();
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int mask = 0; mask < (1 << (spacing - 1)); mask++) begin
        longint start;
        start = cycle + 4;
        send_request(REQ_GETS, 1 + mask % 7, 1300 + spacing, 60, start);
        for (int gap = 1; gap < spacing; gap++) begin
          if (mask[gap - 1]) begin
            send_request(REQ_GETS, gap, 1400 + gap, 61, start + gap);
          end
        end
        send_request(REQ_GETM, 20 + mask % 5, 1300 + spacing, 60, start + spacing);
        wait_settled("spacing");
        wait_quiet("spacing completion");
      end
    end
  endtask

  // Throughput: one request every 4 cycles must never wait, then as fast as credits allow
  task automatic test_throughput();
    longint start;
    int     sent;
    merge_accept_percent = 100;
    for (int index = 0; index < 64; index++) begin
      send_request(REQ_GETS, 1, 1500 + index, 64 + index);
    end
    wait_quiet("warm up");
    late_sends = 0;
    start = cycle + 4;
    for (int index = 0; index < 256; index++) begin
      send_request(REQ_GETS, 2 + (index / 64) % 3, 1500 + index % 64, 64 + index % 64, start + 4 * index);
    end
    wait_quiet("one in four");
    $display("FIGURE bank_late_sends_at_one_in_four %0d", late_sends);
    if (late_sends != 0) begin
      fail("the bank did not keep up with one request every 4 cycles");
    end

    sent = messages_seen;
    start = cycle;
    for (int index = 0; index < 256; index++) begin
      send_request(REQ_GETS, 1, 1500 + index % 64, 64 + index % 64);
    end
    wait_quiet("saturation");
    $display("FIGURE bank_requests_per_cycle %0.3f (saturated, one message each)", real'(messages_seen - sent) / real'(last_msg_cycle - start));

    // Back to back to one set
    for (int burst = 0; burst < 16; burst++) begin
      start = cycle + 3;
      for (int index = 0; index < 4; index++) begin
        send_request((index == 3) ? REQ_GETM : REQ_GETS, 30 + index + burst, 1600 + burst % 3, 62, start);
      end
      wait_settled("burst");
      wait_quiet("burst completion");
    end
  endtask

  // Random traffic on a few sets, with a slow merge, slow handler and injections
  task automatic test_random(input int count);
    merge_accept_percent = 60;
    handler_delay_max = 30;
    for (int index = 0; index < count; index++) begin
      int kind;
      int roll;
      roll = int'($urandom_range(0, 99));
      if (roll < 45) begin
        kind = REQ_GETS;
      end else if (roll < 75) begin
        kind = REQ_GETM;
      end else if (roll < 87) begin
        kind = REQ_PUTS;
      end else if (roll < 98) begin
        kind = REQ_PUTM;
      end else begin
        kind = 4 + roll % 4;
      end
      send_request(kind, int'($urandom_range(0, 11)), int'($urandom_range(0, 11)), 20 + int'($urandom_range(0, 2)), cycle + longint'($urandom_range(0, 3)));
      if (index % 400 == 399 && index < count - 100) begin
        wait_settled("random");
        wait_quiet("random");
        err_inject = 1'b1;
        model_inject = 1;
        wait_cycles(3);
      end
      if (err_inject && !model_inject && injections_seen == injections_expected) begin
        err_inject = 1'b0;
      end
      if (request_queue.size() > 8) begin
        wait_cycles(int'($urandom_range(4, 12)));
      end
    end
    wait_settled("random");
    wait_quiet("random end");
    if (model_inject) begin
      fail("injection armed but never used");
    end
    err_inject = 1'b0;
    merge_accept_percent = 100;
    handler_delay_max = 4;
  endtask

  initial begin
    $display("step reset at cycle %0d", cycle);
    test_reset();
    $display("step latency at cycle %0d", cycle);
    test_latency();
    $display("step table at cycle %0d", cycle);
    test_table();
    $display("step victims at cycle %0d", cycle);
    test_victims();
    $display("step credits at cycle %0d", cycle);
    test_credits();
    $display("step parity at cycle %0d", cycle);
    test_parity();
    $display("step parity race at cycle %0d", cycle);
    test_parity_race();
    $display("step spacing at cycle %0d", cycle);
    test_spacing();
    $display("step throughput at cycle %0d", cycle);
    test_throughput();
    $display("step random at cycle %0d", cycle);
    test_random($test$plusargs("short") ? 3000 : 40000);

    wait_cycles(20);
    if (busy !== 1'b0) begin
      fail("busy high when idle");
    end
    if (request_credits != BANK_REQ_CREDITS || command_credits != BANK_CMD_CREDITS || records_held != 0) begin
      fail($sformatf("credits not home: %0d request, %0d command, %0d records held", request_credits, command_credits, records_held));
    end
    if (injections_seen != injections_expected) begin
      fail($sformatf("%0d injections seen, %0d expected", injections_seen, injections_expected));
    end
    $display("coverage: same-set spacing 1..6: %0d %0d %0d %0d %0d %0d", spacing_seen[1], spacing_seen[2], spacing_seen[3], spacing_seen[4], spacing_seen[5], spacing_seen[6]);
    $display("coverage: drain between read and R %0d, U loop %0d, R from U %0d, R from write buffer %0d", drain_after_read, bypass_loop, bypass_u, bypass_write_buffer);
    for (int distance = 1; distance <= 6; distance++) begin
      if (spacing_seen[distance] == 0) begin
        fail($sformatf("same-set spacing %0d never seen", distance));
      end
    end
    if (drain_after_read == 0 || bypass_loop == 0 || bypass_u == 0 || bypass_write_buffer == 0) begin
      fail("a bypass source was never used");
    end
    $display("requests %0d, messages %0d, records %0d, injections %0d, cycles %0d", expected.size(), messages_seen, records_seen, injections_seen, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
