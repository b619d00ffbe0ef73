// Model of the 128 cores: requests, retries, Inv answers and the coherence check
class tb_cores;

  random_source random = new(2);

  // A core's work on one line, from its first send to the final reply
  typedef struct {
    int core;
    int kind;
    line_t line;
    int txn;
    int tries;
    int nacks;
    int reply;
    longint first_sent;
    longint last_sent;
    longint reply_time;
    bit done;
    bit retry;
    int request_id;
  } operation_t;
  operation_t operations[int];
  int next_operation = 0;
  int operation_of_txn[int];

  // What each core holds: 0 I, 1 S, 2 M, keyed by core and line
  int hold[longint];
  int busy[longint];
  int acks_due[longint];
  int holders[line_t];
  longint last_ack_time[line_t];
  int owners[line_t];

  // Nacked operations waiting to be sent again
  typedef struct {
    longint due;
    int operation;
  } retry_t;
  retry_t retry_queue[$];

  // Inv answers
  int ack_min = 1;
  int ack_max = 12;
  int ack_long_percent = 0;
  int ack_long_min = 200;
  int ack_long_max = 900;
  bit ack_hold[CORES];
  int backoff_min = 4;
  int backoff_max = 40;
  int max_nacks = 400;

  // Invs in arrival order, for directed checks
  typedef struct {
    int dst;
    line_t line;
    longint at;
  } inv_log_t;
  inv_log_t inv_log[$];
  bit log_invs = 0;

  int next_txn[CORES];
  int txn_busy[int];
  int grants = 0;
  int nacks = 0;
  int invs = 0;
  int open_operations = 0;

  function longint key_of(int core, line_t line);
    return {core[7:0], line};
  endfunction

  function new();
    reset_cores();
  endfunction

  function void reset_cores();
    operations.delete();
    operation_of_txn.delete();
    hold.delete();
    busy.delete();
    acks_due.delete();
    holders.delete();
    owners.delete();
    last_ack_time.delete();
    retry_queue.delete();
    txn_busy.delete();
    inv_log.delete();
    foreach (next_txn[c]) next_txn[c] = 0;
    foreach (ack_hold[c]) ack_hold[c] = 0;
    open_operations = 0;
  endfunction

  function int hold_of(int core, line_t line);
    longint key;
    key = key_of(core, line);
    return hold.exists(key) ? hold[key] : 0;
  endfunction

  function bit can_issue(int core, line_t line);
    longint key;
    key = key_of(core, line);
    if (busy.exists(key) && busy[key] >= 0) return 0;
    if (acks_due.exists(key) && acks_due[key] > 0) return 0;
    return 1;
  endfunction

  function int new_txn(int core);
    for (int i = 0; i < 256; i++) begin
      int txn;
      txn = (next_txn[core] + i) % 256;
      if (!txn_busy.exists(core * 256 + txn)) begin
        next_txn[core] = txn + 1;
        txn_busy[core * 256 + txn] = 1;
        return txn;
      end
    end
    sb.fail($sformatf("core %0d has no free txn", core));
    return 0;
  endfunction

  function void set_hold(int core, line_t line, int value);
    longint key;
    int old;
    key = key_of(core, line);
    old = hold.exists(key) ? hold[key] : 0;
    if (old == value) return;
    if (!holders.exists(line)) holders[line] = 0;
    if (!owners.exists(line)) owners[line] = 0;
    if (old != 0) holders[line]--;
    if (old == 2) owners[line]--;
    if (value != 0) holders[line]++;
    if (value == 2) owners[line]++;
    if (value == 0) hold.delete(key);
    else hold[key] = value;
  endfunction

  // Starts an operation; a Put drops the line as it is sent
  function int issue(int core, int kind, line_t line, bit retry = 1);
    operation_t op;
    longint key;
    key = key_of(core, line);
    if (!can_issue(core, line) && kind <= PUTM)
      sb.fail($sformatf("bench: core %0d may not send %s for %h now", core, type_name(kind), line));
    op.core = core;
    op.kind = kind;
    op.line = line;
    op.txn = new_txn(core);
    op.tries = 1;
    op.nacks = 0;
    op.reply = -1;
    op.first_sent = -1;
    op.last_sent = -1;
    op.reply_time = -1;
    op.done = 0;
    op.retry = retry;
    op.request_id = -1;
    operations[next_operation] = op;
    operation_of_txn[core * 256 + op.txn] = next_operation;
    if (kind <= PUTM) busy[key] = next_operation;
    open_operations++;
    links.queue_request(kind, core, op.txn, line, next_operation);
    next_operation++;
    return next_operation - 1;
  endfunction

  function void on_sent(int handle, int request_id, longint cycle);
    if (!operations.exists(handle)) return;
    operations[handle].request_id = request_id;
    operations[handle].last_sent = cycle;
    if (operations[handle].first_sent < 0) operations[handle].first_sent = cycle;
    if (operations[handle].kind == PUTS || operations[handle].kind == PUTM)
      set_hold(operations[handle].core, operations[handle].line, 0);
  endfunction

  function void on_message(int kind, int dst, int txn, line_t line, int token, longint cycle);
    int handle;
    longint key;
    key = key_of(dst, line);
    if (kind == INV) begin
      longint due;
      invs++;
      if (log_invs) begin
        inv_log_t item;
        item.dst = dst;
        item.line = line;
        item.at = cycle;
        inv_log.push_back(item);
      end
      if (!acks_due.exists(key)) acks_due[key] = 0;
      acks_due[key]++;
      if (ack_long_percent > 0 && random.chance(ack_long_percent)) due = cycle + 1 + random.range(ack_long_min, ack_long_max);
      else due = cycle + 1 + random.range(ack_min, ack_max);
      if (ack_hold[dst]) due = 64'h7FFF_FFFF_FFFF;
      links.queue_ack(due, token, dst, line);
      return;
    end
    if (!operation_of_txn.exists(dst * 256 + txn)) return;
    handle = operation_of_txn[dst * 256 + txn];
    operation_of_txn.delete(dst * 256 + txn);
    txn_busy.delete(dst * 256 + txn);
    if (operations[handle].line != line) return;
    if (kind == NACK) begin
      retry_t item;
      nacks++;
      operations[handle].nacks++;
      if (operations[handle].nacks > max_nacks)
        sb.fail($sformatf("core %0d: %s for %h Nacked %0d times", dst, type_name(operations[handle].kind),
                                     line, operations[handle].nacks));
      if (operations[handle].retry) begin
        item.due = cycle + 1 + random.range(backoff_min, backoff_max);
        item.operation = handle;
        retry_queue.push_back(item);
        return;
      end
    end
    if (kind == GRANT_S || kind == GRANT_M) begin
      grants++;
      if (acks_due.exists(key) && acks_due[key] > 0)
        sb.fail($sformatf("%s to core %0d for %h while its ack for an Inv of that line is unsent",
                                     msg_name(kind), dst, line));
      if (kind == GRANT_M && holders.exists(line) && holders[line] - (hold_of(dst, line) != 0) > 0)
        sb.fail($sformatf("GrantM to core %0d for %h while %0d other cores still hold it", dst, line,
                                     holders[line] - (hold_of(dst, line) != 0)));
      if (kind == GRANT_S && owners.exists(line) && owners[line] - (hold_of(dst, line) == 2) > 0)
        sb.fail($sformatf("GrantS to core %0d for %h while another core holds it in M", dst, line));
      set_hold(dst, line, kind == GRANT_M ? 2 : 1);
    end
    operations[handle].done = 1;
    operations[handle].reply = kind;
    operations[handle].reply_time = cycle;
    open_operations--;
    if (busy.exists(key) && busy[key] == handle) busy.delete(key);
  endfunction

  function void on_ack_sent(int core, line_t line, longint cycle);
    longint key;
    key = key_of(core, line);
    if (!acks_due.exists(key) || acks_due[key] == 0) return;
    acks_due[key]--;
    last_ack_time[line] = cycle;
    if (acks_due[key] == 0) begin
      acks_due.delete(key);
      set_hold(core, line, 0);
    end
  endfunction

  // Sends again the Nacked operations whose back-off has passed
  function void tick(longint cycle);
    int count;
    count = retry_queue.size();
    for (int i = 0; i < count; i++) begin
      retry_t item;
      int handle;
      longint key;
      item = retry_queue.pop_front();
      handle = item.operation;
      key = key_of(operations[handle].core, operations[handle].line);
      if (item.due > cycle || (acks_due.exists(key) && acks_due[key] > 0)) begin
        retry_queue.push_back(item);
        continue;
      end
      operations[handle].txn = new_txn(operations[handle].core);
      operations[handle].tries++;
      operation_of_txn[operations[handle].core * 256 + operations[handle].txn] = handle;
      links.queue_request(operations[handle].kind, operations[handle].core, operations[handle].txn,
                                     operations[handle].line, handle);
    end
  endfunction

  // Releases acks held for a core, due now
  function void release_acks(int core, longint cycle);
    ack_hold[core] = 0;
    foreach (links.ack_queue[i]) begin
      if (links.ack_queue[i].src == core && links.ack_queue[i].due == 64'h7FFF_FFFF_FFFF)
        links.ack_queue[i].due = cycle + 1 + random.range(ack_min, ack_max);
    end
    links.ack_queue.sort(item) with (item.due);
  endfunction

  function bit done(int handle);
    return operations[handle].done;
  endfunction

  function bit idle();
    return open_operations == 0 && retry_queue.size() == 0;
  endfunction

endclass
