// Link partners: request sender, message receiver and ack sender
class tb_links;

  // Values for the next cycle, put on the ports by the top
  logic        req_valid_next = 0;
  logic [79:0] req_data_next = '0;
  logic        msg_credit_next = 0;
  logic        ack_valid_next = 0;
  logic [23:0] ack_data_next = '0;

  random_source random = new(1);

  // Request sender
  typedef struct {
    int kind;
    int src;
    int txn;
    line_t line;
    int handle;
  } send_t;
  send_t send_queue[$];
  int credits = 0;
  int credits_seen = 0;
  longint first_credit = -1;
  bit sending = 1;
  int sent_count = 0;
  longint last_sent = -1;
  bit record_sends = 0;
  longint send_cycles[$];

  // Message receiver
  int buffered = 0;
  int stall_percent = 0;
  int stall_burst = 0;
  int stall_left = 0;
  int messages = 0;

  // Ack sender
  typedef struct {
    longint due;
    int token;
    int src;
    line_t line;
  } ack_t;
  ack_t ack_queue[$];
  int acks_sent = 0;

  function void reset_links();
    send_queue.delete();
    ack_queue.delete();
    credits = 0;
    credits_seen = 0;
    first_credit = -1;
    buffered = 0;
    stall_left = 0;
    req_valid_next = 0;
    req_data_next = '0;
    msg_credit_next = 0;
    ack_valid_next = 0;
    ack_data_next = '0;
  endfunction

  function void queue_request(int kind, int src, int txn, line_t line, int handle);
    send_t item;
    item.kind = kind;
    item.src = src;
    item.txn = txn;
    item.line = line;
    item.handle = handle;
    send_queue.push_back(item);
  endfunction

  function void queue_ack(longint due, int token, int src, line_t line);
    ack_t item;
    int place;
    item.due = due;
    item.token = token;
    item.src = src;
    item.line = line;
    place = ack_queue.size();
    while (place > 0 && ack_queue[place - 1].due > due) place--;
    ack_queue.insert(place, item);
  endfunction

  // Ports seen at this edge, as they were in the cycle that just ended
  function void sample(longint cycle, logic req_credit, logic msg_valid, logic [79:0] msg_data);
    if (req_credit) begin
      credits++;
      credits_seen++;
      if (first_credit < 0) first_credit = cycle - 1;
      if (credits > REQ_CREDITS) sb.fail($sformatf("request credit count reached %0d", credits));
    end
    if (msg_valid) begin
      int kind;
      int dst;
      int txn;
      line_t line;
      int token;
      kind = int'(msg_data[2:0]);
      dst = int'(msg_data[10:3]);
      txn = int'(msg_data[18:11]);
      line = msg_data[56:19];
      token = int'(msg_data[64:57]);
      messages++;
      buffered++;
      if (buffered > MSG_CREDITS) sb.fail("message sent with no credit");
      if (kind > PUT_ACK) sb.fail($sformatf("message of type %0d", kind));
      if (msg_data[79:65] != 0) sb.fail($sformatf("message bits [79:65] set: %h", msg_data));
      if (kind != INV && token != 0) sb.fail($sformatf("%s carries token %0d", msg_name(kind), token));
      if (kind == INV && txn != 0) sb.fail($sformatf("Inv carries txn %0d", txn));
      cores.on_message(kind, dst, txn, line, token, cycle - 1);
      sb.note_message(kind, dst, txn, line, token, cycle - 1);
    end
  endfunction

  // Drives for the cycle that starts at this edge
  function void drive(longint cycle);
    req_valid_next = 0;
    req_data_next = '0;
    if (sending && credits > 0 && send_queue.size() > 0) begin
      send_t item;
      int id;
      item = send_queue.pop_front();
      credits--;
      req_valid_next = 1;
      req_data_next = pack_request(item.kind, item.src, item.txn, item.line);
      req_data_next[79:57] = 23'(random.next());
      id = sb.note_request(item.kind, item.src, item.txn, item.line);
      cores.on_sent(item.handle, id, cycle);
      sent_count++;
      last_sent = cycle;
      if (record_sends) send_cycles.push_back(cycle);
    end

    msg_credit_next = 0;
    if (stall_left > 0) begin
      stall_left--;
    end else if (buffered > 0) begin
      if (stall_percent > 0 && random.chance(stall_percent)) begin
        stall_left = random.range(0, stall_burst);
      end else begin
        msg_credit_next = 1;
        buffered--;
      end
    end

    ack_valid_next = 0;
    ack_data_next = '0;
    if (ack_queue.size() > 0 && ack_queue[0].due <= cycle) begin
      ack_t item;
      item = ack_queue.pop_front();
      ack_valid_next = 1;
      ack_data_next[7:0] = item.token[7:0];
      ack_data_next[15:8] = item.src[7:0];
      ack_data_next[23:16] = 8'(random.next());
      acks_sent++;
      cores.on_ack_sent(item.src, item.line, cycle);
      sb.note_ack(item.token, item.src, cycle);
    end
  endfunction

  function bit idle();
    return send_queue.size() == 0 && ack_queue.size() == 0;
  endfunction

endclass
