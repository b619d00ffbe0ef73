// Model of the overflow handler: reads trap records, keeps the full sharer lists
class tb_handler;

  logic        cmd_valid_next = 0;
  logic [63:0] cmd_data_next = '0;
  logic        evt_ready_next = 0;

  random_source random = new(3);

  // Port behaviour
  int evt_ready_percent = 100;
  int command_gap_max = 2;
  int think_min = 2;
  int think_max = 20;
  int unlock_wait = 0;
  int keep_shared_percent = 0;
  bit hold_records = 0;

  // Parity records left unanswered, so that their set locks stay, while other traps are answered
  bit park_parity = 0;

  // Read overflow and write owned records left unanswered until release_parked, while the
  // records behind them are answered
  bit park_waiting = 0;

  // Reply fields of the unlocks of victim owned and parity locks, which send no message
  int victim_reply = REPLY_NACK;
  int parity_reply = REPLY_NACK;

  // Event beats taken while evt_ready_percent holds the port off
  int beats_to_take = 0;

  // Event beats
  bit have_low = 0;
  logic [63:0] low_beat = '0;
  bit last_valid = 0;
  logic [63:0] last_data = '0;
  bit last_ready = 0;
  int events_quiet = 0;

  typedef struct {
    logic [127:0] word;
    longint at;
  } record_t;
  record_t records[$];
  record_t seen_records[$];
  record_t parked[$];

  // Commands in order, each with the earliest cycle at which it may be offered
  typedef struct {
    logic [63:0] word;
    longint not_before;
  } command_t;
  command_t commands[$];
  bit offering = 0;
  longint gap_until = 0;
  int commands_accepted = 0;
  longint last_accept = -1;

  // Software sharer lists of lines in state O
  int software[line_t][$];

  // Tag that the handler writes back after a parity trap, if the test sets one
  bit repair_tag_set = 0;
  bit parity_write_tag = 0;
  logic [22:0] repair_tag = '0;

  // Write tags with the line's own tag ahead of each read overflow unlock
  int rewrite_tags = 0;

  function void reset_handler();
    have_low = 0;
    last_valid = 0;
    last_ready = 0;
    records.delete();
    parked.delete();
    commands.delete();
    software.delete();
    offering = 0;
    cmd_valid_next = 0;
    cmd_data_next = '0;
    evt_ready_next = 0;
  endfunction

  function logic [63:0] make_unlock(int index, int reply, int state, int pointers[$]);
    logic [63:0] word;
    word = '0;
    word[2:0] = OP_UNLOCK;
    word[7:3] = index[4:0];
    word[9:8] = reply[1:0];
    word[12:10] = state[2:0];
    foreach (pointers[i]) if (i < 4) word[13 + 8 * i +: 8] = pointers[i][7:0];
    word[47:45] = (pointers.size() > 4) ? 3'd4 : 3'(pointers.size());
    return word;
  endfunction

  function logic [63:0] make_invalidate(int index, int core);
    logic [63:0] word;
    word = '0;
    word[2:0] = OP_INVALIDATE;
    word[7:3] = index[4:0];
    word[15:8] = core[7:0];
    return word;
  endfunction

  function logic [63:0] make_write_tag(int index, logic [22:0] tag);
    logic [63:0] word;
    word = '0;
    word[2:0] = OP_WRITE_TAG;
    word[7:3] = index[4:0];
    word[30:8] = tag;
    return word;
  endfunction

  function void push_command(logic [63:0] word, longint not_before);
    command_t item;
    item.word = word;
    item.not_before = not_before;
    commands.push_back(item);
  endfunction

  // Port samples of the cycle that just ended
  function void sample(longint cycle, logic hdl_cmd_ready, logic hdl_evt_valid, logic [63:0] hdl_evt_data);
    if (last_valid && !last_ready && (!hdl_evt_valid || hdl_evt_data != last_data))
      sb.fail("handler event dropped or changed while waiting for ready");
    if (hdl_evt_valid && evt_ready_next) begin
      if (beats_to_take > 0) beats_to_take--;
      if (!have_low) begin
        low_beat = hdl_evt_data;
        have_low = 1;
      end else begin
        record_t item;
        item.word = {hdl_evt_data, low_beat};
        item.at = cycle - 1;
        have_low = 0;
        records.push_back(item);
        seen_records.push_back(item);
        sb.note_record(item.word, cycle - 1);
      end
    end
    if (hdl_evt_valid) events_quiet = 0;
    else if (events_quiet < 1000) events_quiet++;
    last_valid = hdl_evt_valid;
    last_data = hdl_evt_data;
    last_ready = evt_ready_next;

    if (offering && hdl_cmd_ready) begin
      sb.note_command(cmd_data_next, cycle - 1);
      void'(commands.pop_front());
      offering = 0;
      commands_accepted++;
      last_accept = cycle - 1;
      gap_until = cycle + random.range(0, command_gap_max);
    end
  endfunction

  function void drive(longint cycle);
    evt_ready_next = beats_to_take > 0 || evt_ready_percent >= 100 || random.chance(evt_ready_percent);
    if (park_parity && records.size() > 0 && records[0].word[66:64] == TRAP_PARITY) parked.push_back(records.pop_front());
    if (park_waiting && records.size() > 0 && records[0].word[66:64] <= TRAP_WRITE_OWNED)
      parked.push_back(records.pop_front());
    if (!hold_records && records.size() > 0 && records[0].at + random.range(think_min, think_max) <= cycle) begin
      plan(records.pop_front().word, cycle);
    end
    if (!offering && commands.size() > 0 && cycle >= gap_until && cycle >= commands[0].not_before) offering = 1;
    cmd_valid_next = offering;
    cmd_data_next = offering ? commands[0].word : '0;
  endfunction

  function void release_parked();
    while (parked.size() > 0) records.push_front(parked.pop_back());
  endfunction

  function bit listed(int list[$], int core);
    foreach (list[i]) if (list[i] == core) return 1;
    return 0;
  endfunction

  function void remove_core(ref int list[$], input int core);
    foreach (list[i]) if (list[i] == core) begin
      list.delete(i);
      return;
    end
  endfunction

  // The handler's answer to one record
  function void plan(logic [127:0] word, longint cycle);
    int kind;
    int index;
    int src;
    int state;
    int count;
    int pointers[$];
    int list[$];
    line_t line;
    longint unlock_at;
    kind = int'(word[66:64]);
    index = int'(word[123:119]);
    src = int'(word[74:67]);
    line = {word[115:83], SLICE};
    state = int'(word[25:23]);
    count = int'(word[60:58]);
    for (int i = 0; i < count && i < 4; i++) pointers.push_back(int'(word[26 + 8 * i +: 8]));
    unlock_at = cycle + unlock_wait;
    if (software.exists(line)) list = software[line];
    if (kind == TRAP_READ_OVERFLOW)
      for (int i = 0; i < rewrite_tags; i++) push_command(make_write_tag(index, word[22:0]), cycle);
    case (kind)
      TRAP_READ_OVERFLOW: begin
        if (state == ST_S && keep_shared_percent > 0 && random.chance(keep_shared_percent)) begin
          int dropped;
          dropped = pointers[random.range(0, pointers.size() - 1)];
          push_command(make_invalidate(index, dropped), cycle);
          remove_core(pointers, dropped);
          pointers.push_back(src);
          push_command(make_unlock(index, REPLY_GRANT_S, ST_S, pointers), unlock_at);
        end else begin
          if (state == ST_S) list = pointers;
          if (!listed(list, src)) list.push_back(src);
          software[line] = list;
          push_command(make_unlock(index, REPLY_GRANT_S, ST_O, pointers), unlock_at);
        end
      end
      TRAP_WRITE_OWNED: begin
        int single[$];
        foreach (list[i]) if (list[i] != src) push_command(make_invalidate(index, list[i]), cycle);
        software.delete(line);
        single.push_back(src);
        push_command(make_unlock(index, REPLY_GRANT_M, ST_M, single), unlock_at);
      end
      // The line stays O with no lock, so only the list changes
      TRAP_PUT_OWNED: begin
        remove_core(list, src);
        if (list.size() == 0) software.delete(line);
        else software[line] = list;
      end
      TRAP_VICTIM_OWNED: begin
        int none[$];
        foreach (list[i]) push_command(make_invalidate(index, list[i]), cycle);
        software.delete(line);
        push_command(make_unlock(index, victim_reply, ST_I, none), unlock_at);
      end
      default: begin
        if (repair_tag_set) push_command(make_write_tag(index, repair_tag), cycle);
        else if (parity_write_tag) push_command(make_write_tag(index, word[22:0]), cycle);
        push_command(make_unlock(index, parity_reply, state, pointers), unlock_at);
      end
    endcase
  endfunction

  function bit idle();
    return records.size() == 0 && commands.size() == 0 && !offering && !have_low;
  endfunction

endclass
