// Directory model and checks of the slice's transactions
class tb_scoreboard;

  // The scoreboard decides each bank's requests in arrival order, as the slice does, and
  // takes what it cannot know from the links (lock release, credit return, victim choice)
  // from the evidence that follows. Where timing leaves two outcomes open, both are
  // accepted and the model follows the one that was seen.

  longint now = 0;
  int errors = 0;
  int max_errors = 12;
  bit trace = 0;

  // Windows in dir_clk cycles. A line counts as possibly locked for lock_margin cycles after
  // the event that releases it, and a freed table entry is counted as possibly still in use
  // for credit_margin cycles, because neither the unlock nor the credit is seen on a port.
  int lock_margin = 96;
  int credit_margin = 32;
  int parity_wait = 600;

  // A victim's first Inv leaves between victim_lead cycles before and victim_window cycles
  // after the miss's Nack. Inside that window an Inv on a line of the set is taken as the
  // victim; outside it, as the work of a later decision. Where the miss may have found no
  // credit, the window is cut to the usual latency so that a later miss's victim is not taken.
  int victim_lead = 16;
  int victim_window = 200;
  int victim_window_optional = 24;
  int record_wait = 40000;
  int report_reply_wait = 2000;
  int decide_timeout = 40000;

  // Queues are grouped in keyed arrays, not in fixed arrays, because Verilator 5.046 loses
  // pushes to a queue that is an element of a fixed array in a class.

  // Requests
  tb_request requests[int];
  int outstanding[int];
  int bank_queue[int][$];
  int next_request_id = 0;

  // Directory state
  tb_entry entries[line_t];
  line_t set_lines[int][$];
  longint set_lock_end[1024];
  line_t mru_line[1024];
  bit mru_known[1024];
  longint last_reply_time[line_t];

  // Pending writes, tokens and locks
  tb_write writes[int];
  int next_write_id = 0;
  int line_write[line_t];
  typedef struct {
    int write_id;
    longint start_at;
    longint end_at;
  } token_use_t;
  token_use_t token_uses[int][$];
  int handler_expect[line_t][$];
  tb_lock locks[LOCKS];
  tb_lock unlock_queue[$];
  int handler_writes_open = 0;
  longint handler_frees[$];

  // Credits held by the banks
  int credit_taken[12];
  int credit_peak[12];
  int credit_freed[12];
  longint credit_recent[int][$];

  // Evidence not yet assigned to a decision
  int reply_pool_type[int];
  longint reply_pool_time[int];
  typedef struct {
    int dst;
    int token;
    longint at;
  } inv_seen_t;
  inv_seen_t inv_pool[line_t][$];
  inv_seen_t ack_log[$];
  typedef struct {
    logic [127:0] word;
    longint at;
    tb_lock lock;
  } record_seen_t;
  record_seen_t record_pool[$];

  // Put-owned records that the model has decided and the handler has not yet read, in
  // decision order for each bank. Such a record takes no lock, so its PutAck comes first.
  typedef struct {
    int request_id;
    logic [63:0] entry_word;
    tb_entry entry;
    int way;
  } report_t;
  report_t report_wait[int][$];
  int count_reports = 0;

  // Waits for the second half of a decision (victim or parity record)
  localparam int WAIT_NONE = 0;
  localparam int WAIT_VICTIM = 1;
  localparam int WAIT_PARITY = 2;
  int wait_kind[BANKS];
  int wait_request[BANKS];
  int wait_set[BANKS];
  bit wait_required[BANKS];
  longint wait_deadline[BANKS];
  bit wait_mru_check[BANKS];

  // Counts for the registers
  int count_requests = 0;
  int count_grants = 0;
  int count_nacks = 0;
  int count_traps = 0;
  int count_parity_traps = 0;
  int count_ack_errors = 0;
  int count_ack_stray = 0;
  int count_decided = 0;
  int count_writes = 0;
  int count_victims = 0;
  int count_credit_nacks = 0;
  int count_lock_nacks = 0;
  int last_parity_bank = -1;
  int last_parity_set = -1;
  int last_parity_way = -1;

  // Outcome of a request against the model
  localparam int OUT_REPLY = 0;
  localparam int OUT_WRITE = 1;
  localparam int OUT_TRAP = 2;
  localparam int OUT_NO_WAY = 3;
  localparam int OUT_REPORT = 4;

  function void fail(string text);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", now, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function string line_text(line_t line);
    return $sformatf("line %h (bank %0d set %0d)", line, line_bank(line), line_set(line));
  endfunction

  function string request_text(tb_request r);
    return $sformatf("request %0d %s src %0d txn %0d %s sent %0d", r.id, type_name(r.kind),
                     r.src, r.txn, line_text(r.line), r.sent);
  endfunction

  function new();
    reset_model();
  endfunction

  function void reset_model();
    requests.delete();
    outstanding.delete();
    bank_queue.delete();
    entries.delete();
    set_lines.delete();
    for (int s = 0; s < 1024; s++) begin
      set_lock_end[s] = -1;
      mru_known[s] = 0;
      mru_line[s] = '0;
    end
    last_reply_time.delete();
    writes.delete();
    line_write.delete();
    token_uses.delete();
    handler_expect.delete();
    foreach (locks[i]) locks[i] = null;
    unlock_queue.delete();
    handler_writes_open = 0;
    handler_frees.delete();
    credit_recent.delete();
    foreach (credit_taken[i]) begin
      credit_taken[i] = 0;
      credit_freed[i] = 0;
      credit_peak[i] = 0;
    end
    reply_pool_type.delete();
    reply_pool_time.delete();
    inv_pool.delete();
    ack_log.delete();
    record_pool.delete();
    report_wait.delete();
    foreach (wait_kind[b]) begin
      wait_kind[b] = WAIT_NONE;
      wait_request[b] = -1;
      wait_set[b] = 0;
      wait_required[b] = 0;
      wait_deadline[b] = 0;
      wait_mru_check[b] = 0;
    end
    count_requests = 0;
    count_grants = 0;
    count_nacks = 0;
    count_traps = 0;
    count_parity_traps = 0;
    count_ack_errors = 0;
    count_ack_stray = 0;
    count_reports = 0;
    last_parity_bank = -1;
    last_parity_set = -1;
    last_parity_way = -1;
  endfunction

  // Credits

  function void credit_take(int bank, int kind);
    int index;
    index = bank * 3 + kind;
    credit_taken[index]++;
    if (trace) $display("take cycle %0d bank %0d kind %0d -> %0d", now, bank, kind, credit_taken[index] - credit_freed[index]);
    if (credit_taken[index] - credit_freed[index] > credit_peak[index])
      credit_peak[index] = credit_taken[index] - credit_freed[index];
  endfunction

  function void credit_free(int bank, int kind, longint at);
    int index;
    index = bank * 3 + kind;
    credit_freed[index]++;
    if (trace) $display("free cycle %0d bank %0d kind %0d -> %0d", now, bank, kind, credit_taken[index] - credit_freed[index]);
    credit_recent[index].push_back(at);
    if (credit_recent[index].size() > 256) void'(credit_recent[index].pop_front());
    if (credit_freed[index] > credit_taken[index])
      fail($sformatf("bank %0d returned more table entries of kind %0d than it took", bank, kind));
  endfunction

  function int share_of(int kind);
    case (kind)
      CR_PW: return PW_SHARE;
      CR_LL: return LL_SHARE;
      default: return TQ_SHARE;
    endcase
  endfunction

  // Most entries that can still be in use at a decision after at sent
  function bit credit_maybe_short(int bank, int kind, longint sent);
    int index;
    int late;
    index = bank * 3 + kind;
    late = 0;
    foreach (credit_recent[index][i]) if (credit_recent[index][i] + credit_margin > sent) late++;
    return credit_taken[index] - (credit_freed[index] - late) >= share_of(kind);
  endfunction

  // Fewest entries in use at a decision seen before at seen. A record credit goes back
  // when the record leaves the queue for the handler port, but the model frees it when the
  // handler takes the second beat, so the one record held past the queue is allowed for.
  function bit credit_surely_short(int bank, int kind, longint seen);
    int index;
    int later;
    index = bank * 3 + kind;
    later = 0;
    foreach (credit_recent[index][i]) if (credit_recent[index][i] >= seen) later++;
    return credit_taken[index] - (credit_freed[index] - later) >= share_of(kind) + (kind == CR_TQ ? 1 : 0);
  endfunction

  // Lock windows

  // 0 unlocked, 1 possibly locked, 2 locked
  function int entry_lock(tb_entry e, longint sent);
    if (e == null) return 0;
    if (e.lock != LK_NONE) return 2;
    if (e.release_end > 0 && sent < e.release_end) return 1;
    return 0;
  endfunction

  function int set_lock(int set_key, longint sent);
    if (set_lock_end[set_key] == 0) return 2;
    if (set_lock_end[set_key] > 0 && sent < set_lock_end[set_key]) return 1;
    return 0;
  endfunction

  // Drops entries whose release has certainly landed before a request sent at at sent
  function void tidy_set(int set_key, longint sent);
    line_t keep[$];
    foreach (set_lines[set_key][i]) begin
      line_t line;
      tb_entry e;
      line = set_lines[set_key][i];
      e = entries[line];
      if (e.leaving && sent >= e.release_end) entries.delete(line);
      else keep.push_back(line);
    end
    set_lines[set_key] = keep;
    if (set_lock_end[set_key] > 0 && sent >= set_lock_end[set_key]) set_lock_end[set_key] = -1;
  endfunction

  function void remove_entry(line_t line);
    int set_key;
    line_t keep[$];
    set_key = line_set_key(line);
    foreach (set_lines[set_key][i]) if (set_lines[set_key][i] != line) keep.push_back(set_lines[set_key][i]);
    set_lines[set_key] = keep;
    entries.delete(line);
  endfunction

  function tb_entry add_entry(line_t line, int state, int core);
    tb_entry e;
    e = new(line);
    e.state = state;
    e.pointers.push_back(core);
    entries[line] = e;
    set_lines[line_set_key(line)].push_back(line);
    return e;
  endfunction

  // Checks a way reported by the slice and learns it
  function void learn_way(tb_entry e, int way, string where);
    int set_key;
    if (e.way >= 0) begin
      if (e.way != way) fail($sformatf("%s: %s reported in way %0d, earlier in way %0d", where,
                                       line_text(e.line), way, e.way));
      return;
    end
    set_key = line_set_key(e.line);
    foreach (set_lines[set_key][i]) begin
      tb_entry other;
      other = entries[set_lines[set_key][i]];
      if (other != e && !other.leaving && other.way == way)
        fail($sformatf("%s: %s reported in way %0d, which holds %s", where, line_text(e.line), way,
                       line_text(other.line)));
    end
    e.way = way;
  endfunction

  function void touch(int set_key, line_t line);
    mru_line[set_key] = line;
    mru_known[set_key] = 1;
  endfunction

  // Requests and evidence from the links

  function int note_request(int kind, int src, int txn, line_t line);
    tb_request r;
    int key;
    key = src * 256 + txn;
    if (outstanding.exists(key)) fail($sformatf("bench reused src %0d txn %0d", src, txn));
    r = new(next_request_id, kind, src, txn, line, now);
    next_request_id++;
    requests[r.id] = r;
    outstanding[key] = r.id;
    bank_queue[r.bank].push_back(r.id);
    count_requests++;
    return r.id;
  endfunction

  function void finish_request(tb_request r, int reply, longint at);
    if (trace) $display("reply cycle %0d: request %0d %s", at, r.id, reply < 0 ? "none" : msg_name(reply));
    r.phase = PH_DONE;
    r.reply = reply;
    r.reply_time = at;
    outstanding.delete(r.src * 256 + r.txn);
  endfunction

  function bit request_done(int id);
    if (!requests.exists(id)) return 1;
    return requests[id].phase == PH_DONE;
  endfunction

  function void note_message(int kind, int dst, int txn, line_t line, int token, longint at);
    if (kind == INV) begin
      note_inv(dst, line, token, at);
      return;
    end
    if (kind == GRANT_S || kind == GRANT_M) count_grants++;
    if (kind == NACK) count_nacks++;
    if (!outstanding.exists(dst * 256 + txn)) begin
      fail($sformatf("%s to core %0d txn %0d %s answers no outstanding request", msg_name(kind), dst,
                     txn, line_text(line)));
      return;
    end
    begin
      tb_request r;
      r = requests[outstanding[dst * 256 + txn]];
      if (r.line != line) begin
        fail($sformatf("%s for %s carries %s", msg_name(kind), request_text(r), line_text(line)));
        return;
      end
      if ((kind == GRANT_S || kind == GRANT_M) && (r.kind == PUTS || r.kind == PUTM))
        fail($sformatf("%s answers a Put: %s", msg_name(kind), request_text(r)));
      if (kind == PUT_ACK && r.kind != PUTS && r.kind != PUTM)
        fail($sformatf("PutAck answers %s", request_text(r)));
      case (r.phase)
        PH_QUEUED: begin
          reply_pool_type[dst * 256 + txn] = kind;
          reply_pool_time[dst * 256 + txn] = at;
        end
        PH_WAIT_WRITE: complete_write(r, kind, at);
        PH_WAIT_TRAP: complete_trap(r, kind, at);
        default: fail($sformatf("second reply %s to %s", msg_name(kind), request_text(r)));
      endcase
    end
    resolve();
  endfunction

  function void note_inv(int dst, line_t line, int token, longint at);
    inv_seen_t seen;
    seen.dst = dst;
    seen.token = token;
    seen.at = at;
    if (!claim_inv(seen, line)) inv_pool[line].push_back(seen);
    resolve();
  endfunction

  // Gives an Inv to the write that owns its line, if the model knows one
  function bit claim_inv(inv_seen_t seen, line_t line);
    tb_write w;
    if (line_write.exists(line)) begin
      w = writes[line_write[line]];
      if (w.invs_seen >= w.targets.size()) begin
        fail($sformatf("extra Inv to core %0d for %s, whose write sent all %0d", seen.dst,
                       line_text(line), w.targets.size()));
        return 1;
      end
      accept_inv(w, seen);
      return 1;
    end
    if (handler_expect.exists(line) && handler_expect[line].size() > 0) begin
      w = writes[handler_expect[line].pop_front()];
      accept_inv(w, seen);
      return 1;
    end
    if (entries.exists(line) && entries[line].lock == LK_TRAP) begin
      fail($sformatf("Inv to core %0d for trap-locked %s with no invalidate command", seen.dst,
                     line_text(line)));
      return 1;
    end
    return 0;
  endfunction

  function void accept_inv(tb_write w, inv_seen_t seen);
    int expected;
    if (trace) $display("inv cycle %0d: core %0d token %0d %s write %0d kind %0d", seen.at, seen.dst, seen.token,
                        line_text(w.line), w.id, w.kind);
    expected = w.targets[w.invs_seen];
    if (seen.dst != expected)
      fail($sformatf("Inv %0d of the write on %s went to core %0d, expected core %0d (pointer order)",
                     w.invs_seen, line_text(w.line), seen.dst, expected));
    if (w.invs_seen == 0 && w.kind == WR_HANDLER) begin
      int in_use;
      in_use = handler_writes_open;
      foreach (handler_frees[i]) if (handler_frees[i] >= seen.at) in_use++;
      if (in_use >= HANDLER_PW)
        fail($sformatf("handler Inv to core %0d sent while all %0d handler pending writes were busy", seen.dst, HANDLER_PW));
      handler_writes_open++;
    end
    if (w.invs_seen == 0) begin
      token_use_t span;
      foreach (token_uses[seen.token][k]) begin
        if (token_uses[seen.token][k].start_at <= seen.at &&
            (token_uses[seen.token][k].end_at < 0 || token_uses[seen.token][k].end_at >= seen.at))
          fail($sformatf("Inv token %0d for %s is still in use by the write that started at cycle %0d", seen.token,
                         line_text(w.line), token_uses[seen.token][k].start_at));
      end
      w.token = seen.token;
      w.first_inv = seen.at;
      span.write_id = w.id;
      span.start_at = seen.at;
      span.end_at = -1;
      token_uses[seen.token].push_back(span);
      if (token_uses[seen.token].size() > 8) void'(token_uses[seen.token].pop_front());
    end else if (seen.token != w.token) begin
      fail($sformatf("Inv token %0d for %s differs from the write's token %0d", seen.token,
                     line_text(w.line), w.token));
    end
    w.invs_seen++;
    w.awaiting_dst.push_back(seen.dst);
    w.awaiting_at.push_back(seen.at);
    claim_acks(w);
  endfunction

  // Acks are matched to writes by token, core and time, since the model may place a write
  // after its acks have been seen
  function void note_ack(int token, int src, longint at);
    inv_seen_t ack;
    if (trace) $display("ack cycle %0d: core %0d token %0d", at, src, token);
    ack.dst = src;
    ack.token = token;
    ack.at = at;
    ack_log.push_back(ack);
    if (token_uses.exists(token)) begin
      foreach (token_uses[token][i]) begin
        if (token_uses[token][i].end_at < 0 && writes.exists(token_uses[token][i].write_id))
          claim_acks(writes[token_uses[token][i].write_id]);
      end
    end
    if (ack_log.size() == 0 || ack_log[ack_log.size() - 1].at != at || ack_log[ack_log.size() - 1].token != token) return;
    foreach (inv_pool[line]) foreach (inv_pool[line][i])
      if (inv_pool[line][i].token == token && inv_pool[line][i].dst == src && inv_pool[line][i].at < at) return;
    void'(ack_log.pop_back());
    count_ack_stray++;
    if (token >= PENDING_WRITES) count_ack_errors++;
  endfunction

  function void claim_acks(tb_write w);
    int i;
    i = 0;
    while (i < w.awaiting_dst.size()) begin
      int found;
      found = -1;
      foreach (ack_log[k]) begin
        if (found < 0 && ack_log[k].token == w.token && ack_log[k].dst == w.awaiting_dst[i] && ack_log[k].at > w.awaiting_at[i])
          found = k;
      end
      if (found < 0) begin
        i++;
        continue;
      end
      w.acks_sent++;
      if (ack_log[found].at > w.last_ack) w.last_ack = ack_log[found].at;
      ack_log.delete(found);
      w.awaiting_dst.delete(i);
      w.awaiting_at.delete(i);
    end
    if (w.all_acked() && w.awaiting_dst.size() == 0) write_acked(w);
  endfunction

  function void write_acked(tb_write w);
    longint at;
    at = w.last_ack;
    foreach (token_uses[w.token][k]) begin
      if (token_uses[w.token][k].write_id == w.id) token_uses[w.token][k].end_at = at;
      else if (token_uses[w.token][k].start_at > w.first_inv && token_uses[w.token][k].start_at <= at)
        fail($sformatf("Inv token %0d reused at cycle %0d while the write on %s still waited for acks", w.token,
                       token_uses[w.token][k].start_at, line_text(w.line)));
    end
    case (w.kind)
      WR_REQUEST: begin
        credit_free(line_bank(w.line), CR_PW, at);
      end
      WR_VICTIM: begin
        tb_entry e;
        credit_free(line_bank(w.line), CR_PW, at);
        e = entries[w.line];
        e.lock = LK_NONE;
        e.leaving = 1;
        e.release_end = at + lock_margin;
        line_write.delete(w.line);
        mru_known[line_set_key(w.line)] = 0;
        writes.delete(w.id);
      end
      default: begin
        handler_writes_open--;
        handler_frees.push_back(at);
        if (handler_frees.size() > 64) void'(handler_frees.pop_front());
        writes.delete(w.id);
        if (locks[w.lock_index] != null) begin
          tb_lock lock;
          lock = locks[w.lock_index];
          lock.invalidates_acked++;
          lock.last_ack = at;
          drain_unlocks(at);
        end
      end
    endcase
  endfunction

  // Grant at the end of a pending write
  function void complete_write(tb_request r, int kind, longint at);
    tb_write w;
    tb_entry e;
    w = writes[r.write_id];
    if (kind != w.grant) begin
      fail($sformatf("%s for %s, whose pending write owes %s", msg_name(kind), request_text(r),
                     msg_name(w.grant)));
    end
    if (!w.all_acked() || w.last_ack >= at) begin
      fail($sformatf("%s for %s before all Invs were acked (%0d of %0d Invs seen, %0d acked)",
                     msg_name(kind), request_text(r), w.invs_seen, w.targets.size(), w.acks_sent));
    end
    e = entries[r.line];
    e.state = (w.grant == GRANT_M) ? ST_M : ST_S;
    e.pointers.delete();
    e.pointers.push_back(r.src);
    e.lock = LK_NONE;
    e.release_end = at + lock_margin;
    if (e.pending_parity_lock || e.bad_parity) e.rewritten = 1;
    e.bad_parity = 0;
    mru_known[line_set_key(r.line)] = 0;
    line_write.delete(r.line);
    writes.delete(w.id);
    finish_request(r, kind, at);
  endfunction

  // Reply given by the handler's unlock
  function void complete_trap(tb_request r, int kind, longint at);
    if (r.expected_reply < 0) begin
      fail($sformatf("%s for %s before the handler unlocked it", msg_name(kind), request_text(r)));
    end else if (kind != r.expected_reply) begin
      fail($sformatf("%s for %s, the handler's unlock asked for %s", msg_name(kind), request_text(r),
                     msg_name(r.expected_reply)));
    end
    finish_request(r, kind, at);
  endfunction

  function int record_bank(logic [127:0] word);
    return int'(word[84:83]);
  endfunction

  function void note_record(logic [127:0] word, longint at);
    record_seen_t seen;
    int index;
    int b;
    count_traps++;
    if (trace) $display("record cycle %0d: kind %0d src %0d txn %0d addr %h way %0d lock %0d entry %h", at, word[66:64],
                        word[74:67], word[82:75], word[115:83], word[118:116], word[123:119], word[63:0]);
    if (word[127:124] != 0) fail($sformatf("trap record reserved bits set: %h", word));
    if (word[66:64] > 4) fail($sformatf("trap record of kind %0d", word[66:64]));
    seen.word = word;
    seen.at = at;
    seen.lock = null;

    // While a bank owes put-owned records, its next record must be the oldest of them
    b = record_bank(word);
    if (report_wait.exists(b) && report_wait[b].size() > 0) begin
      if (report_matches(word, report_wait[b][0])) begin
        finish_report(report_wait[b].pop_front(), seen);
        resolve();
        return;
      end
      foreach (report_wait[b][k]) begin
        if (!report_matches(word, report_wait[b][k])) continue;
        fail($sformatf("put-owned record of %s reached the handler ahead of the one of %s in bank %0d",
                       request_text(requests[report_wait[b][k].request_id]),
                       request_text(requests[report_wait[b][0].request_id]), b));
        finish_report(report_wait[b][k], seen);
        report_wait[b].delete(k);
        resolve();
        return;
      end
      fail($sformatf("trap record %h of bank %0d reached the handler ahead of the put-owned record of %s", word, b,
                     request_text(requests[report_wait[b][0].request_id])));
    end

    // A put-owned record holds no lock index, so its lock field is zero
    if (word[66:64] == TRAP_PUT_OWNED) begin
      if (word[123:119] != 0) fail($sformatf("put-owned record %h carries lock index %0d", word, word[123:119]));
      record_pool.push_back(seen);
      resolve();
      return;
    end
    index = int'(word[123:119]);
    if (locks[index] != null) fail($sformatf("trap record names lock index %0d, which is held", index));

    // The handler may act on a record before the model has placed its decision, so the
    // lock is known from here on; its unlock takes effect in the model once it is placed
    seen.lock = new(index);
    seen.lock.kind = int'(word[66:64]);
    if (seen.lock.kind == TRAP_PARITY) seen.lock.line = {word[22:0], word[92:83], SLICE};
    else seen.lock.line = {word[115:83], SLICE};

    // A record has no slice bits, so a waiting request's line gives them
    if (seen.lock.kind <= TRAP_WRITE_OWNED && outstanding.exists(int'(word[74:67]) * 256 + int'(word[82:75]))) begin
      line_t asked;
      asked = requests[outstanding[int'(word[74:67]) * 256 + int'(word[82:75])]].line;
      if (asked[37:5] == word[115:83]) seen.lock.line = asked;
    end
    seen.lock.bank = line_bank(seen.lock.line);
    seen.lock.set_key = line_set_key(seen.lock.line);
    seen.lock.way = int'(word[118:116]);
    seen.lock.tag = line_tag(seen.lock.line);
    locks[index] = seen.lock;
    record_pool.push_back(seen);
    resolve();
  endfunction

  function int find_record(int bank, int kind_low, int kind_high, int src, int txn);
    foreach (record_pool[i]) begin
      logic [127:0] word;
      word = record_pool[i].word;
      if (record_bank(word) == bank && word[66:64] >= kind_low && word[66:64] <= kind_high &&
          word[74:67] == src[7:0] && word[82:75] == txn[7:0])
        return i;
    end
    return -1;
  endfunction

  // Takes a record from the pool for the decision that the model is placing. The model
  // places a bank's decisions in order, so an older record of the same bank that is still
  // in the pool belongs to a later decision and has overtaken this one.
  function record_seen_t take_record(int index, string where);
    record_seen_t seen;
    int b;
    seen = record_pool[index];
    b = record_bank(seen.word);
    for (int k = 0; k < index; k++)
      if (record_bank(record_pool[k].word) == b)
        fail($sformatf("%s: its record reached the handler after record %h of a later decision in bank %0d", where,
                       record_pool[k].word, b));
    record_pool.delete(index);
    return seen;
  endfunction

  // Put-owned reports

  function bit report_matches(logic [127:0] word, report_t item);
    tb_request r;
    r = requests[item.request_id];
    return word[66:64] == TRAP_PUT_OWNED && word[74:67] == r.src[7:0] && word[82:75] == r.txn[7:0] &&
           word[115:83] == r.line[37:5];
  endfunction

  function void finish_report(report_t item, record_seen_t seen);
    tb_request r;
    string where;
    r = requests[item.request_id];
    where = $sformatf("put-owned record for %s", request_text(r));
    if (seen.word[123:119] != 0) fail($sformatf("%s: lock field %0d, expected 0", where, seen.word[123:119]));
    if (seen.word[63:0] != item.entry_word)
      fail($sformatf("%s: entry %h, expected %h", where, seen.word[63:0], item.entry_word));
    if (item.way >= 0 && int'(seen.word[118:116]) != item.way)
      fail($sformatf("%s: way %0d, expected %0d", where, seen.word[118:116], item.way));
    else if (item.way < 0 && entries.exists(r.line) && entries[r.line] == item.entry)
      learn_way(item.entry, int'(seen.word[118:116]), where);
    credit_free(r.bank, CR_TQ, seen.at);
    count_reports++;
  endfunction

  // A Put to an O line was answered PutAck: its record is due, unless it has come already
  function void expect_report(tb_request r, tb_entry e);
    report_t item;
    int index;
    item.request_id = r.id;
    item.entry = e;
    item.entry_word = e.word(0);
    item.way = e.way;
    credit_take(r.bank, CR_TQ);
    index = -1;
    foreach (record_pool[i])
      if (index < 0 && record_bank(record_pool[i].word) == r.bank && report_matches(record_pool[i].word, item)) index = i;
    if (index >= 0) begin
      finish_report(item, take_record(index, $sformatf("put-owned record for %s", request_text(r))));
      return;
    end
    report_wait[r.bank].push_back(item);
  endfunction

  function void check_record(logic [127:0] word, int kind, tb_request r, tb_entry e,
                                       logic [63:0] entry_word, line_t addr_line);
    string where;
    where = $sformatf("trap record for %s", request_text(r));
    if (word[66:64] != kind) fail($sformatf("%s: kind %0d, expected %0d", where, word[66:64], kind));
    if (word[74:67] != r.src[7:0] || word[82:75] != r.txn[7:0]) fail($sformatf("%s: src %0d txn %0d", where, word[74:67], word[82:75]));
    if (word[115:83] != addr_line[37:5]) fail($sformatf("%s: addr %h, expected %h", where, word[115:83], addr_line[37:5]));
    if (word[63:0] != entry_word) fail($sformatf("%s: entry %h, expected %h", where, word[63:0], entry_word));
    learn_way(e, int'(word[118:116]), where);
  endfunction

  // The model learns of a trap from its record, which the handler has read by then, so the
  // record's queue entry is taken and returned at once, at the time of the read.
  function tb_lock take_lock(record_seen_t seen, tb_entry e, int request_id);
    tb_lock lock;
    longint read_at;
    lock = seen.lock;
    read_at = seen.at;
    if (lock.line != e.line) fail($sformatf("lock %0d names %s, the model's entry is %s", lock.index,
                                            line_text(lock.line), line_text(e.line)));
    lock.request_id = request_id;
    lock.resolved = 1;
    credit_take(lock.bank, CR_LL);
    credit_take(lock.bank, CR_TQ);
    credit_free(lock.bank, CR_TQ, read_at);
    return lock;
  endfunction

  // An unlock that took effect before the model placed its trap is applied now
  function void finish_lock(tb_lock lock);
    if (lock.applied) unlock(lock, lock.applied_word, lock.applied_at);
  endfunction

  // Handler commands as accepted on the port

  function void note_command(logic [63:0] word, longint at);
    int op;
    int index;
    tb_lock lock;
    op = int'(word[2:0]);
    index = int'(word[7:3]);
    if (trace) $display("command cycle %0d: op %0d lock %0d word %h", at, op, index, word);
    if (op > OP_WRITE_TAG || locks[index] == null) return;
    lock = locks[index];
    case (op)
      OP_INVALIDATE: begin
        tb_write w;
        w = new(next_write_id, WR_HANDLER, lock.line);
        next_write_id++;
        w.targets.push_back(int'(word[15:8]));
        w.lock_index = index;
        writes[w.id] = w;
        handler_expect[lock.line].push_back(w.id);
        lock.invalidates++;
      end
      OP_WRITE_TAG: begin
        lock.tag = word[30:8];
      end
      default: begin
        lock.unlock_word = word;
        lock.unlock_waiting = 1;
        unlock_queue.push_back(lock);
        drain_unlocks(at);
      end
    endcase
  endfunction

  // An unlock taken by the port waits in the slice for its lock's last ack, and the
  // commands behind it wait too, since commands take effect in the order given
  function void drain_unlocks(longint at);
    while (unlock_queue.size() > 0 && unlock_queue[0].invalidates_acked == unlock_queue[0].invalidates) begin
      tb_lock lock;
      lock = unlock_queue.pop_front();
      unlock(lock, lock.unlock_word, at);
    end
  endfunction

  function void unlock(tb_lock lock, logic [63:0] word, longint at);
    tb_entry e;
    line_t new_line;
    int state;
    int count;
    int reply;
    if (trace) $display("unlock cycle %0d: lock %0d %s", at, lock.index, line_text(lock.line));
    if (!lock.resolved) begin
      lock.applied = 1;
      lock.applied_word = word;
      lock.applied_at = at;
      if (locks[lock.index] == lock) locks[lock.index] = null;
      return;
    end
    reply = int'(word[9:8]);
    state = int'(word[12:10]);
    count = int'(word[47:45]);
    e = entries[lock.line];
    new_line = {lock.tag, lock.line[14:0]};
    if (new_line != lock.line) begin
      remove_entry(lock.line);
      if (entries.exists(new_line)) fail($sformatf("write tag moves a line onto %s", line_text(new_line)));
      e.line = new_line;
      entries[new_line] = e;
      set_lines[line_set_key(new_line)].push_back(new_line);
    end
    e.lock = LK_NONE;
    e.release_end = at + lock_margin;
    e.bad_parity = 0;

    // A parity unlock leaves a way that a completed write has rewritten as it is
    if (!(lock.kind == TRAP_PARITY && e.rewritten)) begin
      e.state = state;
      e.pointers.delete();
      for (int i = 0; i < count; i++) e.pointers.push_back(int'(word[13 + 8 * i +: 8]));
      if (state == ST_I) e.leaving = 1;
    end
    // A trap's unlock that writes a way whose parity record the engine still holds marks it,
    // so the parity unlock that follows leaves the entry as the trap's unlock wrote it
    e.rewritten = lock.kind != TRAP_PARITY && e.pending_parity_lock;
    mru_known[lock.set_key] = 0;
    if (lock.kind == TRAP_PARITY) set_lock_end[lock.set_key] = at + lock_margin;
    if (lock.request_id >= 0 && requests.exists(lock.request_id)) begin
      tb_request r;
      r = requests[lock.request_id];
      // Reply 0 and the reserved reply 3 both send Nack
      if (r.phase == PH_WAIT_TRAP) begin
        case (reply)
          REPLY_GRANT_S: r.expected_reply = GRANT_S;
          REPLY_GRANT_M: r.expected_reply = GRANT_M;
          default: r.expected_reply = NACK;
        endcase
      end
    end
    credit_free(lock.bank, CR_LL, at);
    if (locks[lock.index] == lock) locks[lock.index] = null;
  endfunction

  // Decisions

  function void resolve();
    bit progress;
    progress = 1;
    while (progress) begin
      progress = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (wait_kind[b] != WAIT_NONE) begin
          if (try_wait(b)) progress = 1;
        end else if (bank_queue[b].size() > 0) begin
          if (try_decide(b)) progress = 1;
        end
      end
    end
  endfunction

  function bit take_reply(tb_request r, output int kind, output longint at);
    int key;
    key = r.src * 256 + r.txn;
    if (!reply_pool_type.exists(key)) return 0;
    kind = reply_pool_type[key];
    at = reply_pool_time[key];
    reply_pool_type.delete(key);
    reply_pool_time.delete(key);
    return 1;
  endfunction

  function bit has_reply(tb_request r);
    return reply_pool_type.exists(r.src * 256 + r.txn);
  endfunction

  function void order_check(tb_request r, longint at, string what);
    if (last_reply_time.exists(r.line) && at <= last_reply_time[r.line])
      fail($sformatf("%s for %s at cycle %0d is not after the line's previous reply at %0d", what,
                     request_text(r), at, last_reply_time[r.line]));
    last_reply_time[r.line] = at;
  endfunction

  function void decided(tb_request r);
    void'(bank_queue[r.bank].pop_front());
    count_decided++;
    if (trace) $display("decided cycle %0d: %s phase %0d", now, request_text(r), r.phase);
  endfunction

  function void nacked(tb_request r, longint at);
    order_check(r, at, "Nack");
    decided(r);
    finish_request(r, NACK, at);
  endfunction

  // Case of a request in the transaction tables, with the line's entry as unlocked
  function void classify(tb_request r, tb_entry e, output int outcome, output int reply,
                                   output int trap_kind, output int grant);
    outcome = OUT_REPLY;
    reply = -1;
    trap_kind = -1;
    grant = -1;
    if (r.kind == PUTS || r.kind == PUTM) begin
      reply = PUT_ACK;
      if (e != null && e.state == ST_O) begin
        outcome = OUT_REPORT;
        trap_kind = TRAP_PUT_OWNED;
      end
      return;
    end
    if (e == null) begin
      reply = (r.kind == GETS) ? GRANT_S : GRANT_M;
      return;
    end
    case (e.state)
      ST_S: begin
        if (r.kind == GETS) begin
          reply = GRANT_S;
          if (!e.lists(r.src) && e.pointers.size() == 4) begin
            outcome = OUT_TRAP;
            trap_kind = TRAP_READ_OVERFLOW;
          end
        end else begin
          if (e.lists(r.src) && e.pointers.size() == 1) reply = GRANT_M;
          else begin
            outcome = OUT_WRITE;
            grant = GRANT_M;
          end
        end
      end
      ST_M: begin
        if (e.pointers[0] == r.src) reply = GRANT_M;
        else begin
          outcome = OUT_WRITE;
          grant = (r.kind == GETS) ? GRANT_S : GRANT_M;
        end
      end
      default: begin
        outcome = OUT_TRAP;
        trap_kind = (r.kind == GETS) ? TRAP_READ_OVERFLOW : TRAP_WRITE_OWNED;
      end
    endcase
  endfunction

  function bit try_decide(int b);
    tb_request r;
    tb_entry e;
    tb_entry view;
    int set_key;
    int set_state;
    int line_state;
    bit lock_maybe;
    int kind;
    longint at;
    int outcome;
    int reply;
    int trap_kind;
    int grant;
    int occupied_all;
    int occupied_sure;
    bit parity_bad;

    r = requests[bank_queue[b][0]];
    set_key = line_set_key(r.line);
    tidy_set(set_key, r.sent);
    e = entries.exists(r.line) ? entries[r.line] : null;
    set_state = set_lock(set_key, r.sent);
    line_state = entry_lock(e, r.sent);
    lock_maybe = set_state != 0 || line_state != 0;

    if (now - r.sent > decide_timeout) begin
      fail($sformatf("no decision seen for %s", request_text(r)));
      decided(r);
      finish_request(r, -1, now);
      return 1;
    end

    // Locked set or line, reserved type
    if (set_state == 2 || line_state == 2 || r.kind > PUTM) begin
      if (!take_reply(r, kind, at)) return 0;
      if (kind != NACK) fail($sformatf("%s for %s, which must be Nacked (%s)", msg_name(kind), request_text(r),
                                       r.kind > PUTM ? "reserved type" : "locked"));
      if (r.kind <= PUTM) count_lock_nacks++;
      if (set_state != 2 && line_state != 2) order_check(r, at, "Nack");
      decided(r);
      finish_request(r, NACK, at);
      return 1;
    end

    // Parity error in the set
    parity_bad = 0;
    foreach (set_lines[set_key][i]) if (entries[set_lines[set_key][i]].bad_parity) parity_bad = 1;
    if (parity_bad) begin
      if (!take_reply(r, kind, at)) return 0;
      if (kind != NACK) fail($sformatf("%s for %s, whose set has a parity error", msg_name(kind), request_text(r)));
      mark_parity_victim(set_key);
      decided(r);
      finish_request(r, NACK, at);
      wait_kind[b] = WAIT_PARITY;
      wait_request[b] = r.id;
      wait_set[b] = set_key;
      wait_required[b] = !lock_maybe && !credit_maybe_short(b, CR_LL, r.sent) && !credit_maybe_short(b, CR_TQ, r.sent);
      wait_deadline[b] = now + (wait_required[b] ? record_wait : parity_wait);
      mru_known[set_key] = 0;
      return 1;
    end

    // Transaction tables, with a leaving entry seen as gone
    view = (e != null && !e.leaving) ? e : null;
    classify(r, view, outcome, reply, trap_kind, grant);
    occupied_all = set_lines[set_key].size();
    occupied_sure = 0;
    foreach (set_lines[set_key][i]) if (!entries[set_lines[set_key][i]].leaving) occupied_sure++;
    if (view == null && (r.kind == GETS || r.kind == GETM) && occupied_sure >= WAYS) outcome = OUT_NO_WAY;

    // Evidence of a pending write
    // The Invs of a write come before its grant, so they decide when both are seen
    if (outcome == OUT_WRITE && inv_pool.exists(r.line) && inv_pool[r.line].size() > 0 &&
        !(has_reply(r) && reply_pool_type[r.src * 256 + r.txn] == NACK)) begin
      tb_write w;
      longint first;
      first = inv_pool[r.line][0].at;
      if (credit_surely_short(b, CR_PW, first))
        fail($sformatf("pending write for %s started with all %0d of its bank's entries busy", request_text(r), PW_SHARE));
      if (last_reply_time.exists(r.line) && first <= last_reply_time[r.line])
        fail($sformatf("first Inv for %s at %0d is not after the line's previous reply at %0d", request_text(r),
                       first, last_reply_time[r.line]));
      w = new(next_write_id, WR_REQUEST, r.line);
      next_write_id++;
      w.request_id = r.id;
      w.grant = grant;
      foreach (view.pointers[i]) if (view.pointers[i] != r.src) w.targets.push_back(view.pointers[i]);
      writes[w.id] = w;
      line_write[r.line] = w.id;
      credit_take(b, CR_PW);
      view.lock = LK_WRITE;
      touch(set_key, r.line);
      r.phase = PH_WAIT_WRITE;
      r.write_id = w.id;
      count_writes++;
      decided(r);
      while (inv_pool[r.line].size() > 0 && w.invs_seen < w.targets.size()) accept_inv(w, inv_pool[r.line].pop_front());
      if (take_reply(r, kind, at)) complete_write(r, kind, at);
      return 1;
    end

    // Evidence of a trap
    if (outcome == OUT_TRAP) begin
      int index;
      index = find_record(b, TRAP_READ_OVERFLOW, TRAP_WRITE_OWNED, r.src, r.txn);
      if (index >= 0) begin
        record_seen_t seen;
        tb_lock lock;
        seen = take_record(index, $sformatf("trap for %s", request_text(r)));
        if (credit_surely_short(b, CR_LL, seen.at) || credit_surely_short(b, CR_TQ, seen.at))
          fail($sformatf("trap for %s taken with no lock index or trap record credit", request_text(r)));
        check_record(seen.word, trap_kind, r, view, view.word(0), r.line);
        lock = take_lock(seen, view, r.id);
        view.lock = LK_TRAP;
        touch(set_key, r.line);
        r.phase = PH_WAIT_TRAP;
        r.lock_index = lock.index;
        decided(r);
        finish_lock(lock);
        if (r.phase == PH_WAIT_TRAP && take_reply(r, kind, at)) complete_trap(r, kind, at);
        return 1;
      end
    end

    // Put to an O line: PutAck at once and a put-owned record, with no lock
    if (outcome == OUT_REPORT && take_reply(r, kind, at)) begin
      if (kind == PUT_ACK) begin
        if (credit_surely_short(b, CR_TQ, at))
          fail($sformatf("PutAck for %s, a put-owned report, with all %0d of its bank's record credits in use",
                         request_text(r), TQ_SHARE));
        order_check(r, at, "PutAck");
        mru_known[set_key] = 0;
        decided(r);
        finish_request(r, PUT_ACK, at);
        expect_report(r, view);
        return 1;
      end
      if (kind == NACK) begin
        if (!lock_maybe && !credit_maybe_short(b, CR_TQ, r.sent))
          fail($sformatf("Nack for %s, expected PutAck and a put-owned record (bank records in use: %0d)",
                         request_text(r), credit_taken[b * 3 + CR_TQ] - credit_freed[b * 3 + CR_TQ]));
        else if (lock_maybe) count_lock_nacks++;
        else count_credit_nacks++;
        if (!lock_maybe) order_check(r, at, "Nack");
        decided(r);
        finish_request(r, NACK, at);
        return 1;
      end
      fail($sformatf("%s for %s, expected PutAck and a put-owned record", msg_name(kind), request_text(r)));
      decided(r);
      finish_request(r, kind, at);
      return 1;
    end

    if (take_reply(r, kind, at)) begin
      if (kind == NACK) begin
        bit allowed;
        allowed = lock_maybe;
        if (outcome == OUT_NO_WAY || (view == null && (r.kind == GETS || r.kind == GETM) && occupied_all >= WAYS))
          allowed = 1;
        if (outcome == OUT_WRITE && credit_maybe_short(b, CR_PW, r.sent)) allowed = 1;
        if (outcome == OUT_TRAP && (credit_maybe_short(b, CR_LL, r.sent) || credit_maybe_short(b, CR_TQ, r.sent)))
          allowed = 1;
        if (!allowed) begin
          string expected;
          expected = outcome == OUT_WRITE ? "a pending write" : outcome == OUT_TRAP ? "a trap" : msg_name(reply);
          fail($sformatf("Nack for %s, expected %s (bank entries in use: %0d writes, %0d locks, %0d records)",
                         request_text(r), expected, credit_taken[b * 3] - credit_freed[b * 3],
                         credit_taken[b * 3 + 1] - credit_freed[b * 3 + 1], credit_taken[b * 3 + 2] - credit_freed[b * 3 + 2]));
        end else if (!lock_maybe && (outcome == OUT_WRITE || outcome == OUT_TRAP)) begin
          count_credit_nacks++;
        end
        if (lock_maybe) count_lock_nacks++;
        if (view != null) mru_known[set_key] = 0;
        if (view == null && (r.kind == GETS || r.kind == GETM) && occupied_all >= WAYS)
        begin
          r.reply_time = at;
          start_victim_wait(b, r, set_key, lock_maybe);
        end
        if (!lock_maybe) order_check(r, at, "Nack");
        decided(r);
        finish_request(r, NACK, at);
        return 1;
      end
      if (outcome != OUT_REPLY) begin
        fail($sformatf("%s for %s, expected %s", msg_name(kind), request_text(r),
                       outcome == OUT_WRITE ? "a pending write" : outcome == OUT_TRAP ? "a trap" : "Nack (no free way)"));
        decided(r);
        finish_request(r, kind, at);
        return 1;
      end
      if (kind != reply) fail($sformatf("%s for %s, expected %s", msg_name(kind), request_text(r), msg_name(reply)));
      order_check(r, at, msg_name(kind));
      apply_reply(r, view, e, set_key);
      decided(r);
      finish_request(r, kind, at);
      return 1;
    end

    // Evidence that fits no outcome of this request
    if (outcome == OUT_REPORT) begin
      int index;
      index = find_record(b, TRAP_PUT_OWNED, TRAP_PUT_OWNED, r.src, r.txn);
      if (index >= 0 && now - record_pool[index].at > report_reply_wait) begin
        fail($sformatf("put-owned record for %s read at cycle %0d, and no PutAck %0d cycles later", request_text(r),
                       record_pool[index].at, report_reply_wait));
        record_pool.delete(index);
        decided(r);
        finish_request(r, -1, now);
        return 1;
      end
    end
    if (outcome != OUT_TRAP && outcome != OUT_REPORT &&
        find_record(b, TRAP_READ_OVERFLOW, TRAP_PUT_OWNED, r.src, r.txn) >= 0) begin
      fail($sformatf("trap record for %s, which must not trap", request_text(r)));
      record_pool.delete(find_record(b, TRAP_READ_OVERFLOW, TRAP_PUT_OWNED, r.src, r.txn));
    end
    if (outcome != OUT_WRITE && inv_pool.exists(r.line) && inv_pool[r.line].size() > 0) begin
      fail($sformatf("Inv to core %0d for the line of %s, which needs no invalidation", inv_pool[r.line][0].dst,
                     request_text(r)));
      inv_pool[r.line].delete();
    end
    return 0;
  endfunction

  // The lowest failing way is the one that the parity record will carry
  function void mark_parity_victim(int set_key);
    tb_entry bad;
    bad = null;
    foreach (set_lines[set_key][i]) begin
      tb_entry e;
      e = entries[set_lines[set_key][i]];
      if (e.bad_parity && (bad == null || (e.way >= 0 && (bad.way < 0 || e.way < bad.way)))) bad = e;
    end
    if (bad != null) begin
      bad.pending_parity_lock = 1;
      bad.rewritten = 0;
      bad.read_word = bad.word(bad.lock != LK_NONE);
    end
  endfunction

  function void apply_reply(tb_request r, tb_entry view, tb_entry e, int set_key);
    if (r.kind == PUTS || r.kind == PUTM) begin
      mru_known[set_key] = 0;
      if (view == null || !view.lists(r.src)) return;
      foreach (view.pointers[i]) begin
        if (view.pointers[i] == r.src) begin
          view.pointers.delete(i);
          break;
        end
      end
      if (view.pointers.size() == 0) remove_entry(r.line);
      return;
    end
    if (view == null) begin
      if (e != null) remove_entry(r.line);
      if (set_lines[set_key].size() >= WAYS) begin
        // The slice used a way whose release had landed; drop the oldest leaving entry
        line_t oldest;
        longint end_time;
        end_time = -1;
        foreach (set_lines[set_key][i]) begin
          tb_entry other;
          other = entries[set_lines[set_key][i]];
          if (other.leaving && (end_time < 0 || other.release_end < end_time)) begin
            end_time = other.release_end;
            oldest = other.line;
          end
        end
        if (end_time < 0) fail($sformatf("grant of a new entry for %s in a full set", request_text(r)));
        else remove_entry(oldest);
      end
      void'(add_entry(r.line, r.kind == GETS ? ST_S : ST_M, r.src));
      touch(set_key, r.line);
      return;
    end
    touch(set_key, r.line);
    if (r.kind == GETS && view.state == ST_S && !view.lists(r.src)) view.pointers.push_back(r.src);
    if (r.kind == GETM && view.state == ST_S) view.state = ST_M;
  endfunction

  // A miss found no free way: the slice may have chosen a victim
  function void start_victim_wait(int b, tb_request r, int set_key, bit uncertain);
    bit any_sure;
    bit credits_sure;
    bit all_unlocked;
    any_sure = 0;
    credits_sure = 1;
    all_unlocked = 1;
    foreach (set_lines[set_key][i]) begin
      tb_entry e;
      e = entries[set_lines[set_key][i]];
      if (e.leaving || e.lock != LK_NONE) begin
        all_unlocked = 0;
        continue;
      end
      if (e.release_end > 0 && r.sent < e.release_end) all_unlocked = 0;
      else any_sure = 1;
      if (e.state == ST_O) begin
        if (credit_maybe_short(b, CR_LL, r.sent) || credit_maybe_short(b, CR_TQ, r.sent)) credits_sure = 0;
      end else if (credit_maybe_short(b, CR_PW, r.sent)) credits_sure = 0;
    end
    wait_kind[b] = WAIT_VICTIM;
    wait_request[b] = r.id;
    wait_set[b] = set_key;
    wait_required[b] = any_sure && credits_sure && !uncertain;
    if (trace) $display("victim wait cycle %0d: request %0d set %0d required %0d (unlocked way %0d, credits %0d, set lock %0d)",
                        now, r.id, set_key >> 2, wait_required[b], any_sure, credits_sure, uncertain);
    wait_deadline[b] = r.reply_time + (wait_required[b] ? victim_window : victim_window_optional);
    wait_mru_check[b] = all_unlocked && mru_known[set_key] && set_lines[set_key].size() == WAYS;
    r.nack_for_victim = 1;
    count_victims++;
  endfunction

  function bit try_wait(int b);
    int set_key;
    tb_request r;
    set_key = wait_set[b];
    r = requests[wait_request[b]];
    if (wait_kind[b] == WAIT_VICTIM) begin
      foreach (set_lines[set_key][i]) begin
        tb_entry e;
        line_t line;
        line = set_lines[set_key][i];
        e = entries[line];
        if (e.leaving || e.lock != LK_NONE) continue;
        if (e.state != ST_O && inv_pool.exists(line) && inv_pool[line].size() > 0 &&
            inv_pool[line][0].at >= r.reply_time - victim_lead && inv_pool[line][0].at <= wait_deadline[b]) begin
          tb_write w;
          int later;
          later = later_claim(b, line);
          if (later == 1) return 0;
          if (later == 2) continue;
          if (credit_surely_short(b, CR_PW, inv_pool[line][0].at))
            fail($sformatf("victim %s invalidated with all %0d of its bank's pending writes busy", line_text(line), PW_SHARE));
          victim_mru(b, line);
          w = new(next_write_id, WR_VICTIM, line);
          next_write_id++;
          foreach (e.pointers[j]) w.targets.push_back(e.pointers[j]);
          writes[w.id] = w;
          line_write[line] = w.id;
          credit_take(b, CR_PW);
          e.lock = LK_VICTIM;
          mru_known[set_key] = 0;
          wait_kind[b] = WAIT_NONE;
          while (inv_pool[line].size() > 0 && w.invs_seen < w.targets.size()) accept_inv(w, inv_pool[line].pop_front());
          return 1;
        end
      end
      foreach (record_pool[k]) begin
        logic [127:0] word;
        word = record_pool[k].word;
        if (word[66:64] != TRAP_VICTIM_OWNED || word[74:67] != r.src[7:0] || word[82:75] != r.txn[7:0] ||
            record_bank(word) != b) continue;
        foreach (set_lines[set_key][i]) begin
          tb_entry e;
          line_t line;
          line = set_lines[set_key][i];
          e = entries[line];
          if (e.leaving || e.lock != LK_NONE || e.state != ST_O || line[37:5] != word[115:83]) continue;
          if (credit_surely_short(b, CR_LL, record_pool[k].at) || credit_surely_short(b, CR_TQ, record_pool[k].at))
            fail($sformatf("victim owned trap on %s with no lock index or trap record credit", line_text(line)));
          victim_mru(b, line);
          check_record(word, TRAP_VICTIM_OWNED, r, e, e.word(0), line);
          begin
            tb_lock lock;
            lock = take_lock(take_record(k, $sformatf("victim owned trap for %s", request_text(r))), e, -1);
            e.lock = LK_TRAP;
            finish_lock(lock);
          end
          mru_known[set_key] = 0;
          wait_kind[b] = WAIT_NONE;
          return 1;
        end
        fail($sformatf("victim owned record %h names no unlocked O line of set %0d", word, set_key >> 2));
        record_pool.delete(k);
        return 1;
      end
      // A victim in O shows only as a record, which waits for the handler to read it
      if (now > wait_deadline[b] && handler.events_quiet >= 32) begin
        if (wait_required[b]) fail($sformatf("no victim chosen after the Nack for %s", request_text(r)));
        wait_kind[b] = WAIT_NONE;
        return 1;
      end
      return 0;
    end

    // Parity record for the request that found the error
    begin
      int index;
      index = find_record(b, TRAP_PARITY, TRAP_PARITY, r.src, r.txn);
      if (index >= 0) begin
        record_seen_t seen;
        tb_entry bad;
        tb_lock lock;
        seen = take_record(index, $sformatf("parity trap for %s", request_text(r)));
        bad = null;
        foreach (set_lines[set_key][i]) if (entries[set_lines[set_key][i]].pending_parity_lock) bad = entries[set_lines[set_key][i]];
        if (bad == null) begin
          fail($sformatf("parity record for %s with no bad entry in the model", request_text(r)));
        end else begin
          if (bad.lock == LK_WRITE)
            fail($sformatf("parity record for %s sent before the pending write on %s completed", request_text(r),
                           line_text(bad.line)));
          if (bad.lock == LK_TRAP)
            fail($sformatf("parity record for %s sent while a trap still holds %s", request_text(r),
                           line_text(bad.line)));
          // A completion that reached the bank before the record reached the engine leaves the
          // record with the entry as read; one that the engine still held, with its own entry
          if (bad.rewritten && seen.word[63:0] == bad.read_word)
            check_record(seen.word, TRAP_PARITY, r, bad, bad.read_word, r.line);
          else
            check_record(seen.word, TRAP_PARITY, r, bad, bad.rewritten ? bad.word(0) : bad.read_word, r.line);
          lock = take_lock(seen, bad, -1);
          bad.lock = LK_TRAP;
          bad.pending_parity_lock = 0;
          set_lock_end[set_key] = 0;
          finish_lock(lock);
          count_parity_traps++;
          last_parity_bank = b;
          last_parity_set = set_key >> 2;
          last_parity_way = int'(seen.word[118:116]);
        end
        wait_kind[b] = WAIT_NONE;
        return 1;
      end
      if (now > wait_deadline[b]) begin
        if (wait_required[b]) fail($sformatf("no parity record after the Nack for %s", request_text(r)));
        wait_kind[b] = WAIT_NONE;
        return 1;
      end
      return 0;
    end
  endfunction

  // An Inv on a possible victim may instead start the write of a later request to that line.
  // The later request's reply tells them apart: a Nack fits the victim's lock, anything else
  // means the line was not locked. Returns 0 when the Inv can be the victim's, 1 while the
  // reply is still to come, 2 when it cannot.
  function int later_claim(int b, line_t line);
    foreach (bank_queue[b][i]) begin
      tb_request later;
      int key;
      later = requests[bank_queue[b][i]];
      if (later.line != line || later.kind > PUTM) continue;
      key = later.src * 256 + later.txn;
      if (!reply_pool_type.exists(key)) return (later.kind == PUTS || later.kind == PUTM) ? 0 : 1;
      return reply_pool_type[key] == NACK ? 0 : 2;
    end
    return 0;
  endfunction

  // With every way unlocked, a pseudo-LRU choice is never the most recently used way
  function void victim_mru(int b, line_t line);
    if (wait_mru_check[b] && mru_known[wait_set[b]] && mru_line[wait_set[b]] == line)
      fail($sformatf("victim %s is the most recently used way of its set", line_text(line)));
  endfunction

  // Marks the entry written by the next write-back as carrying inverted parity
  function void inject_parity(line_t line);
    if (!entries.exists(line)) begin
      fail($sformatf("bench injects parity on absent %s", line_text(line)));
      return;
    end
    entries[line].bad_parity = 1;
  endfunction

  // Once a cycle: deadlines and evidence nobody claimed
  function void step();
    resolve();
    foreach (inv_pool[line]) begin
      if (inv_pool[line].size() == 0) continue;
      if (now - inv_pool[line][0].at > decide_timeout) begin
        fail($sformatf("Inv to core %0d for %s belongs to no decision", inv_pool[line][0].dst, line_text(line)));
        inv_pool[line].delete();
      end
    end
    foreach (record_pool[i]) begin
      if (now - record_pool[i].at > decide_timeout) begin
        fail($sformatf("trap record %h belongs to no decision", record_pool[i].word));
        record_pool.delete(i);
        break;
      end
    end
  endfunction

  // Nothing outstanding in the model
  function bit quiet();
    foreach (wait_kind[b]) if (wait_kind[b] != WAIT_NONE || bank_queue[b].size() > 0) return 0;
    if (outstanding.size() > 0 || writes.size() > 0) return 0;
    foreach (locks[i]) if (locks[i] != null) return 0;
    if (record_pool.size() > 0 || reply_pool_type.size() > 0 || ack_log.size() > 0) return 0;
    foreach (report_wait[b]) if (report_wait[b].size() > 0) return 0;
    foreach (inv_pool[line]) if (inv_pool[line].size() > 0) return 0;
    return 1;
  endfunction

  function void report_open();
    foreach (outstanding[key]) fail($sformatf("no reply for %s", request_text(requests[outstanding[key]])));
    foreach (writes[id]) fail($sformatf("pending write on %s never finished (%0d of %0d Invs, %0d acks)",
                                        line_text(writes[id].line), writes[id].invs_seen,
                                        writes[id].targets.size(), writes[id].acks_sent));
    foreach (locks[i]) if (locks[i] != null) fail($sformatf("lock %0d on %s never unlocked", i, line_text(locks[i].line)));
    foreach (record_pool[i]) fail($sformatf("trap record %h belongs to no decision", record_pool[i].word));
    foreach (report_wait[b]) foreach (report_wait[b][i])
      fail($sformatf("no put-owned record for %s", request_text(requests[report_wait[b][i].request_id])));
    foreach (inv_pool[line]) if (inv_pool[line].size() > 0) fail($sformatf("Inv for %s belongs to no decision", line_text(line)));
  endfunction

  // Model queries for directed checks
  function int entry_state(line_t line);
    if (!entries.exists(line) || entries[line].leaving) return ST_I;
    return entries[line].state;
  endfunction

  function logic [31:0] entry_pointers(line_t line);
    if (!entries.exists(line) || entries[line].leaving) return '0;
    return entries[line].pointer_field();
  endfunction

  function int entry_count(line_t line);
    if (!entries.exists(line) || entries[line].leaving) return 0;
    return entries[line].pointers.size();
  endfunction

  function bit line_locked(line_t line);
    if (!entries.exists(line)) return 0;
    return entries[line].lock != LK_NONE;
  endfunction

endclass
