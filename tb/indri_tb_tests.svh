// Runs of the testbench, one task each, included in indri_tb

  // Sustained workload: one request a cycle over the four banks, then an idle stretch
  task automatic test_workload();
    int latency;
    int count;
    line_t line;
    real rate;
    real busy_start;
    real idle_start;
    start_up();

    line = make_line(0, 17, 23'h01234);
    check_latency(3, GETS, line, "isolated GetS on I", latency);
    $display("FIGURE grant_latency_cycles %0d", latency);
    perform_quiet(3, PUTS, line);
    line = make_line(1, 18, 23'h04321);
    check_latency(4, GETM, line, "isolated GetM on I", latency);
    perform_quiet(4, PUTM, line);
    wait_quiet(2000, "after the latency checks");

    build_pool(96, 96, 2, CORES);
    busy_start = $realtime;
    links.record_sends = 1;
    generator_target = 4000;
    generator_issued = 0;
    generator_get_m = 40;
    generator = GEN_WORKLOAD;
    while (generator_issued < generator_target) @(tick_done);
    generator = GEN_NONE;
    wait_quiet(5000, "end of the workload");
    links.record_sends = 0;

    count = links.send_cycles.size();
    rate = 0.0;
    if (count > 1000) rate = real'(count - 401) / real'(links.send_cycles[count - 201] - links.send_cycles[200]);
    $display("FIGURE requests_per_cycle %0.4f", rate);
    check(rate >= 0.99, $sformatf("workload accepted %0.4f requests a cycle, below one a cycle", rate));
    check(sb.count_nacks == 0 && sb.count_writes == 0 && sb.count_traps == 0,
          "workload needed a Nack, a pending write or a trap");

    idle_start = $realtime;
    wait_cycles(1500);
    $display("FIGURE workload_start_ns %0.1f", busy_start);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    check_registers("after the workload");
  endtask

  // Directed vectors from the reference model, then latency, order and register checks
  logic [191:0] vectors[0:255];

  task automatic run_vector(input logic [191:0] vector, input int index);
    int kind;
    int src;
    line_t line;
    int handle;
    int inv_mark;
    int record_mark;
    int inv_count;
    string where;
    kind = int'(vector[6:4]);
    src = int'(vector[14:7]);
    line = vector[52:15];
    inv_count = int'(vector[59:56]);
    where = $sformatf("vector %0d (%s from core %0d)", index, type_name(kind), src);
    inv_mark = cores.inv_log.size();
    record_mark = handler.seen_records.size();
    run_operation(src, kind, line, handle);
    if (inv_count > 0 || vector[60] || vector[166]) settle(where);
    else wait_quiet(4000, where);

    if (cores.operations[handle].reply != int'(vector[55:53]))
      fail($sformatf("%s: reply %s, expected %s", where, msg_name(cores.operations[handle].reply),
                     msg_name(int'(vector[55:53]))));
    if (cores.inv_log.size() - inv_mark != inv_count) begin
      fail($sformatf("%s: %0d Invs, expected %0d", where, cores.inv_log.size() - inv_mark, inv_count));
    end else begin
      for (int i = 0; i < inv_count; i++) begin
        int dst;
        line_t inv_line;
        dst = cores.inv_log[inv_mark + i].dst;
        inv_line = cores.inv_log[inv_mark + i].line;
        if (dst != int'(vector[64 + 8 * i +: 8]))
          fail($sformatf("%s: Inv %0d to core %0d, expected core %0d", where, i, dst, vector[64 + 8 * i +: 8]));
        if (!vector[166] && inv_line != line) fail($sformatf("%s: Inv for %h", where, inv_line));
        if (vector[166] && (inv_line == line || line_set_key(inv_line) != line_set_key(line)))
          fail($sformatf("%s: victim Inv for %h, not another line of the set", where, inv_line));
      end
    end
    if (vector[60]) begin
      if (handler.seen_records.size() <= record_mark)
        fail($sformatf("%s: no trap record", where));
      else if (handler.seen_records[record_mark].word[66:64] != vector[63:61])
        fail($sformatf("%s: trap kind %0d, expected %0d", where, handler.seen_records[record_mark].word[66:64],
                       vector[63:61]));
    end else if (handler.seen_records.size() != record_mark) begin
      fail($sformatf("%s: unexpected trap record", where));
    end
    if (sb.entry_state(line) != int'(vector[130:128]) || sb.entry_count(line) != int'(vector[133:131]) ||
        sb.entry_pointers(line) != vector[165:134])
      fail($sformatf("%s: model entry state %0d count %0d pointers %h, vectors say %0d %0d %h", where,
                     sb.entry_state(line), sb.entry_count(line), sb.entry_pointers(line), vector[130:128],
                     vector[133:131], vector[165:134]));
  endtask

  task automatic test_directed();
    int count;
    int latency;
    int first;
    int second;
    int third;
    int a;
    int c;
    int d;
    line_t line;
    logic [31:0] value;
    int response;
    start_up();

    // Every row of the transaction tables
    foreach (vectors[i]) vectors[i] = '0;
    $readmemh("tests/cases/directed_tables.hex", vectors);
    cores.log_invs = 1;
    count = 0;
    while (count < 256 && vectors[count][3:0] == 4'd1) begin
      run_vector(vectors[count], count);
      count++;
    end
    check(count >= 70, $sformatf("only %0d directed vectors read", count));
    $display("directed vectors: %0d", count);

    // Request to grant with no invalidation
    line = make_line(2, 200, 23'h00777);
    check_latency(90, GETS, line, "GetS on I", latency);
    check_latency(91, GETS, line, "GetS on S with a free pointer", latency);
    check_latency(91, GETS, line, "GetS on S by a sharer", latency);
    line = make_line(3, 201, 23'h00778);
    check_latency(92, GETM, line, "GetM on I", latency);
    check_latency(92, GETM, line, "GetM on M by the owner", latency);

    // Replies about one line leave in decision order: GrantS, GrantS, Inv, Inv, GrantM
    settle("before the order check");
    line = make_line(1, 202, 23'h00779);
    cores.inv_log.delete();
    first = cores.issue(93, GETS, line, 0);
    wait_cycles(1);
    second = cores.issue(94, GETS, line, 0);
    wait_cycles(1);
    third = cores.issue(95, GETM, line, 0);
    while (!cores.done(first) || !cores.done(second) || !cores.done(third)) @(tick_done);
    check(cores.operations[second].last_sent == cores.operations[first].last_sent + 1 &&
          cores.operations[third].last_sent == cores.operations[second].last_sent + 1,
          "order check requests were not sent in consecutive cycles");
    check(cores.operations[first].reply == GRANT_S && cores.operations[second].reply == GRANT_S &&
          cores.operations[third].reply == GRANT_M, "order check replies");
    check(cores.inv_log.size() == 2, $sformatf("order check: %0d Invs", cores.inv_log.size()));
    if (cores.inv_log.size() == 2) begin
      check(cores.inv_log[0].dst == 93 && cores.inv_log[1].dst == 94, "order check: Inv order");
      check(cores.operations[first].reply_time < cores.operations[second].reply_time &&
            cores.operations[second].reply_time < cores.inv_log[0].at &&
            cores.inv_log[1].at < cores.operations[third].reply_time,
            "order check: messages about one line left out of decision order");
    end
    settle("after the order check");

    // A Put that meets a pending write: Nack, retried after the writer evicts the line
    a = 100;
    c = 101;
    d = 102;
    line = make_line(1, 203, 23'h0077A);
    perform_quiet(a, GETS, line);
    cores.ack_hold[a] = 1;
    first = cores.issue(c, GETM, line, 1);
    wait_cycles(1);
    second = cores.issue(a, PUTS, line, 0);
    while (!cores.done(second)) @(tick_done);
    check(cores.operations[second].reply == NACK, "PutS behind a pending write was not Nacked");
    cores.release_acks(a, cycle);
    while (!cores.done(first)) @(tick_done);
    perform_quiet(c, PUTM, line);
    expect_operation(a, PUTS, line, PUT_ACK, "retried PutS after the eviction");
    perform_quiet(a, GETS, line);
    perform_quiet(d, GETM, line);
    check(cores.hold_of(a, line) == 0, "live sharer lost: GetM granted without invalidating it");
    perform_quiet(d, PUTM, line);
    settle("second review sequence");

    // The same, with the retried PutS before the eviction
    line = make_line(1, 204, 23'h0077B);
    perform_quiet(a, GETS, line);
    cores.ack_hold[a] = 1;
    first = cores.issue(c, GETM, line, 1);
    wait_cycles(1);
    second = cores.issue(a, PUTS, line, 0);
    while (!cores.done(second)) @(tick_done);
    check(cores.operations[second].reply == NACK, "PutS behind a pending write was not Nacked");
    cores.release_acks(a, cycle);
    while (!cores.done(first)) @(tick_done);
    expect_operation(a, PUTS, line, PUT_ACK, "retried PutS while the writer holds the line");
    perform_quiet(a, GETS, line);
    perform_quiet(d, GETM, line);
    check(cores.hold_of(a, line) == 0 && cores.hold_of(c, line) == 0, "live sharer lost");
    settle("second review sequence, early retry");

    // Acks that name no waiting write, one beyond every table and one of an idle entry
    links.queue_ack(cycle + 1, 200, 7, '0);
    links.queue_ack(cycle + 2, 1, 7, '0);
    wait_cycles(30);
    check(sb.count_ack_stray == 2, "bench did not see its two stray acks");
    check(sb.count_ack_errors == 1, "bench did not count its out-of-range ack");

    // Register map
    u_ahb.expect_read(32'h040, 0, "unlisted address");
    u_ahb.expect_read(REG_REGION, 0, "REGION 0");
    u_ahb.expect_read(REG_REGION + 32'h3C, 0, "REGION 15");
    u_ahb.write_ok(32'h044, 32'hFFFF_FFFF);
    u_ahb.expect_read(32'h044, 0, "unlisted address after a write");
    u_ahb.write_ok(REG_REGION, 32'hFFFF_FFFF);
    u_ahb.expect_read(REG_REGION, 0, "REGION 0 after a write");
    u_ahb.write_ok(REG_REQUESTS, 32'h1234);
    u_ahb.write_ok(REG_ERR_INJECT, 32'h6);
    u_ahb.expect_read(REG_ERR_INJECT, 32'h6, "ERR_INJECT bank field");
    u_ahb.write_ok(REG_ERR_INJECT, 32'h0);
    u_ahb.expect_read(REG_ERR_INJECT, 32'h0, "ERR_INJECT cleared");
    u_ahb.transfer(0, REG_ID, '0, 1, 0, value, response);
    check(response == u_ahb.RESP_ERROR, "halfword read not answered with ERROR");
    u_ahb.transfer(1, REG_ERR_INJECT, 32'h7, 0, 0, value, response);
    check(response == u_ahb.RESP_ERROR, "byte write not answered with ERROR");
    u_ahb.expect_read(REG_ERR_INJECT, 32'h0, "ERR_INJECT after a byte write");
    u_ahb.expect_read(REG_ERR_LOG, 0, "ERR_LOG with no parity trap");
    check_registers("after the directed run");
  endtask

  // Overflow traps and the handler's round trip
  task automatic test_traps();
    line_t line;
    int handle;
    int messages;
    int records;
    start_up();

    // Read overflow from S, then from O
    line = make_line(2, 60, 23'h11111);
    for (int core = 10; core <= 15; core++) perform_quiet(core, GETS, line);
    check(sb.entry_state(line) == ST_O, "line not in O after the read overflow");

    // Write owned with the acks held past the unlock: the grant waits for them
    handler.unlock_wait = 0;
    cores.ack_min = 300;
    cores.ack_max = 600;
    perform(16, GETM, line, handle);
    check(cores.operations[handle].reply == GRANT_M, "write owned not granted M");
    check(cores.operations[handle].reply_time > cores.last_ack_time[line],
          "GrantM after a write owned trap left before the last ack");
    for (int core = 10; core <= 15; core++)
      check(cores.hold_of(core, line) == 0, $sformatf("core %0d still holds the line after GrantM", core));
    cores.ack_min = 1;
    cores.ack_max = 12;
    perform_quiet(16, PUTM, line);

    // Put owned: PutAck at once, the line stays O, and the handler drops the core from its
    // list, so the write owned trap that follows invalidates only the cores left
    line = make_line(0, 61, 23'h22222);
    for (int core = 20; core <= 24; core++) perform_quiet(core, GETS, line);
    expect_operation(22, PUTS, line, PUT_ACK, "PutS to an O line");
    settle("put owned");
    check(sb.entry_state(line) == ST_O && sb.entry_count(line) == 4, "put owned changed the entry");
    check_software(line, '{20, 21, 23, 24}, "after a put owned");
    expect_operation(23, PUTS, line, PUT_ACK, "second PutS to an O line");
    settle("second put owned");
    check_software(line, '{20, 21, 24}, "after a second put owned");
    cores.inv_log.delete();
    cores.log_invs = 1;
    perform_quiet(25, GETM, line);
    cores.log_invs = 0;
    check(cores.inv_log.size() == 3, $sformatf("write owned after two put owned sent %0d Invs, expected 3",
                                               cores.inv_log.size()));
    foreach (cores.inv_log[i])
      check(cores.inv_log[i].dst != 22 && cores.inv_log[i].dst != 23,
            $sformatf("write owned invalidated core %0d, whose put owned record the handler had read",
                      cores.inv_log[i].dst));
    perform_quiet(25, PUTM, line);

    // Overflow answered by invalidating one sharer and keeping S
    handler.keep_shared_percent = 100;
    line = make_line(3, 62, 23'h33333);
    for (int core = 30; core <= 34; core++) perform_quiet(core, GETS, line);
    handler.keep_shared_percent = 0;
    check(sb.entry_state(line) == ST_S && sb.entry_count(line) == 4, "overflow kept in S has the wrong entry");
    perform_quiet(35, GETM, line);
    perform_quiet(35, PUTM, line);

    // A set of eight O lines in every bank, so that every way's match is tried in state O
    for (int way = 0; way < 8; way++)
      for (int core = 0; core < 5; core++)
        for (int b = 0; b < BANKS; b++) void'(cores.issue(core + 8 * way, GETS, make_line(b, 230, 23'h55000 + way), 1));
    wait_quiet(30000, "O lines in every way");
    for (int way = 0; way < 8; way++)
      for (int b = 0; b < BANKS; b++) void'(cores.issue(100 + way, GETS, make_line(b, 230, 23'h55000 + way), 1));
    wait_quiet(30000, "read overflow in every way");
    for (int way = 0; way < 8; way++)
      for (int b = 0; b < BANKS; b++)
        check(sb.entry_state(make_line(b, 230, 23'h55000 + way)) == ST_O, "line of an all-O set left O");

    // A miss in each all-O set takes a victim owned trap. Its unlock carries reply 2, and
    // must still send no message.
    handler.victim_reply = REPLY_GRANT_M;
    for (int b = 0; b < BANKS; b++) void'(cores.issue(120, GETS, make_line(b, 230, 23'h55100), 1));
    wait_quiet(30000, "victim owned traps in the all-O sets");
    handler.victim_reply = REPLY_NACK;

    // Lines of other slice bits, which must come back unchanged in every message. Every
    // lock index of every bank is taken by a held overflow trap, each on a line of its own
    // slice bits, and each trap is answered by an invalidate and a grant.
    settle("before the slice bits");
    handler.keep_shared_percent = 100;
    handler.hold_records = 1;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < LL_SHARE; i++) begin
        line = make_line(b, 170 + i, 23'h66000 + i);
        line[4:0] = 5'(b * LL_SHARE + i);
        for (int core = 0; core < 4; core++) perform_quiet(64 + core, GETS, line);
      end
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < LL_SHARE; i++) begin
        line = make_line(b, 170 + i, 23'h66000 + i);
        line[4:0] = 5'(b * LL_SHARE + i);
        void'(cores.issue(68 + b, GETS, line, 1));
      end
    while (handler.records.size() < BANKS * LL_SHARE) @(tick_done);
    handler.hold_records = 0;
    wait_quiet(30000, "overflow traps on lines of other slices");
    handler.keep_shared_percent = 0;

    // Traps in three banks while the handler rewrites a held lock's tag, unchanged, in
    // nearly every cycle
    for (int b = 1; b < BANKS; b++)
      for (int i = 0; i < LL_SHARE; i++)
        for (int core = 0; core < 4; core++) perform_quiet(72 + core, GETS, make_line(b, 190 + i, 23'h67000 + i));
    line = make_line(0, 190, 23'h67100);
    for (int core = 0; core < 4; core++) perform_quiet(72 + core, GETS, line);
    settle("before the tag writes");
    handler.hold_records = 1;
    handler.command_gap_max = 0;
    void'(cores.issue(76, GETS, line, 1));
    while (handler.records.size() == 0) @(tick_done);
    for (int i = 0; i < 300; i++)
      handler.push_command(handler.make_write_tag(int'(handler.records[0].word[123:119]), line_tag(line)), cycle);
    wait_cycles(4);
    for (int b = 1; b < BANKS; b++)
      for (int i = 0; i < LL_SHARE; i++) void'(cores.issue(76 + b, GETS, make_line(b, 190 + i, 23'h67000 + i), 1));
    while (handler.records.size() < 1 + (BANKS - 1) * LL_SHARE) @(tick_done);
    handler.hold_records = 0;
    handler.command_gap_max = 2;
    wait_quiet(30000, "trap records during tag writes");

    // Commands with a reserved opcode or a free lock index do nothing
    settle("before the idle commands");
    messages = links.messages;
    handler.push_command(64'h0000_0000_0000_001D, cycle);
    handler.push_command(64'h0000_0000_0001_0539, cycle);
    handler.push_command(64'h0000_0000_0000_0548, cycle);
    handler.push_command(64'h0000_0000_0012_3412, cycle);
    wait_quiet(2000, "idle commands");
    wait_cycles(80);
    check(links.messages == messages, "a command with a free lock index or reserved opcode sent a message");

    // Four banks trap while the handler takes no beat, so the engine must stop once the
    // port's two entries hold the first record. Every record then arrives whole.
    settle("before the held records");
    for (int b = 0; b < BANKS; b++)
      for (int core = 0; core < 4; core++) perform_quiet(110 + core, GETS, make_line(b, 44, 23'h45000 + b));
    records = handler.seen_records.size();
    handler.evt_ready_percent = 0;
    for (int b = 0; b < BANKS; b++) void'(cores.issue(114 + b, GETS, make_line(b, 44, 23'h45000 + b), 1));
    wait_cycles(300);
    check(hdl_evt_valid, "no trap record waiting at the port");
    handler.evt_ready_percent = 100;
    wait_quiet(20000, "records held at the port");
    check(handler.seen_records.size() == records + BANKS,
          $sformatf("%0d records for %0d traps held at the port", handler.seen_records.size() - records, BANKS));
    for (int i = records; i < handler.seen_records.size(); i++) begin
      logic [127:0] word;
      int bank;
      word = handler.seen_records[i].word;
      bank = int'(word[84:83]);
      check(word[66:64] == TRAP_READ_OVERFLOW && word[74:67] == 8'(114 + bank) &&
            word[115:83] == make_line(bank, 44, 23'h45000 + 23'(bank)) >> 5,
            $sformatf("record %h after the held port is not the overflow of bank %0d", word, bank));
    end

    // Several banks trapping at once to a slow handler, acks delayed past the unlocks
    handler.evt_ready_percent = 25;
    handler.think_min = 20;
    handler.think_max = 200;
    handler.rewrite_tags = 1;
    cores.ack_long_percent = 50;
    for (int b = 0; b < BANKS; b++) begin
      line = make_line(b, 163 + 20 * b, 23'h44440 + b);
      for (int core = 40; core <= 44; core++) void'(cores.issue(core + 8 * b, GETS, line, 1));
    end
    wait_quiet(20000, "traps in four banks");
    for (int b = 0; b < BANKS; b++) begin
      line = make_line(b, 163 + 20 * b, 23'h44440 + b);
      void'(cores.issue(45 + 8 * b, GETS, line, 1));
      void'(cores.issue(46 + 8 * b, GETS, line, 1));
      void'(cores.issue(90 + b, GETM, line, 1));
    end
    wait_quiet(20000, "write owned in four banks");
    handler.evt_ready_percent = 100;
    handler.think_min = 2;
    handler.think_max = 20;
    handler.rewrite_tags = 0;
    cores.ack_long_percent = 0;
    settle("end of the traps");

    put_then_get();
    report_before_victim();
    stale_report_unlock();
    settle("reports ahead of later traps");
    check_registers("after the traps");
  endtask

  // Pending writes and victims
  task automatic test_writes();
    line_t line;
    line_t lines[8];
    int handle;
    int blocked;
    int writes_held;
    int burst[3];
    start_up();
    cores.ack_max = 40;

    // Pending write with one to four sharers, and the upgrade of a sharer
    for (int n = 1; n <= 4; n++) begin
      line = make_line(n - 1, 70 + n, 23'h50000 + n);
      for (int core = 0; core < n; core++) perform_quiet(10 * n + core, GETS, line);
      perform(10 * n + 5, GETM, line, handle);
      check(cores.operations[handle].reply == GRANT_M, "pending write not granted M");
      for (int core = 0; core < n; core++) perform_quiet(10 * n + core, GETS, line);
      perform_quiet(10 * n, GETM, line);
      check(sb.entry_state(line) == ST_M && sb.entry_count(line) == 1, "upgrade left the wrong entry");
    end

    // GetS to a line in M: the owner is invalidated, the reader gets S
    line = make_line(1, 75, 23'h50010);
    perform_quiet(60, GETM, line);
    perform(61, GETS, line, handle);
    check(cores.operations[handle].reply == GRANT_S && sb.entry_state(line) == ST_S && cores.hold_of(60, line) == 0,
          "GetS on M did not invalidate the owner");

    // Victims in S and in M. Each of eight sets a bank has a different way made the most
    // recently used, so that in one of them a pseudo-LRU that never saw the touches would
    // pick that way.
    for (int b = 0; b < BANKS; b++) begin
      for (int last = 0; last < 8; last++) begin
        for (int way = 0; way < 8; way++) perform_quiet(way, GETS, make_line(b, 90 + last, 23'h60000 + way));
        perform_quiet(last, GETS, make_line(b, 90 + last, 23'h60000 + last));
        perform(8, GETS, make_line(b, 90 + last, 23'h60100), handle);
        check(cores.operations[handle].nacks >= 1, "miss in a full set was not Nacked");
      end
    end
    for (int way = 0; way < 8; way++) perform_quiet(20 + way, GETM, make_line(2, 99, 23'h61000 + way));
    perform_quiet(20, GETM, make_line(2, 99, 23'h61000));
    perform(28, GETM, make_line(2, 99, 23'h61100), handle);
    check(cores.operations[handle].nacks >= 1, "miss in a full set was not Nacked");
    settle("victims in S and M");

    // Misses to three full sets of one bank in consecutive cycles. Each is Nacked and
    // invalidates its victim, and each retry finds the freed way.
    for (int s = 0; s < 3; s++)
      for (int way = 0; way < 8; way++) perform_quiet(30 + way, GETS, make_line(0, 110 + s, 23'h62000 + way));
    settle("full sets for the victim burst");
    cores.inv_log.delete();
    cores.log_invs = 1;
    for (int s = 0; s < 3; s++) begin
      burst[s] = cores.issue(40 + s, GETS, make_line(0, 110 + s, 23'h62100), 0);
      wait_cycles(1);
    end
    for (int s = 0; s < 3; s++) while (!cores.done(burst[s])) @(tick_done);
    check(cores.operations[burst[1]].last_sent == cores.operations[burst[0]].last_sent + 1 &&
          cores.operations[burst[2]].last_sent == cores.operations[burst[1]].last_sent + 1,
          "victim burst requests were not sent in consecutive cycles");
    for (int s = 0; s < 3; s++)
      check(cores.operations[burst[s]].reply == NACK, $sformatf("miss %0d of the victim burst was not Nacked", s));
    settle("victim burst");
    check(cores.inv_log.size() == 3, $sformatf("victim burst sent %0d Invs, expected 3", cores.inv_log.size()));
    foreach (cores.inv_log[i])
      check(line_bank(cores.inv_log[i].line) == 0 && line_set(cores.inv_log[i].line) >= 110 &&
            line_set(cores.inv_log[i].line) <= 112 && line_tag(cores.inv_log[i].line) != 23'h62100,
            "victim burst invalidated a line outside its full sets");
    cores.log_invs = 0;
    for (int s = 0; s < 3; s++)
      expect_operation(40 + s, GETS, make_line(0, 110 + s, 23'h62100), GRANT_S, "retry after the victim burst");
    settle("victim burst retries");

    // Victim in S when it is the only unlocked way and the most recently used one. One
    // pending-write credit is left for the victim itself.
    foreach (lines[i]) lines[i] = make_line(1, 76, 23'h68000 + i);
    writes_held = PW_SHARE < 6 ? PW_SHARE - 1 : 5;
    for (int i = 0; i < 8; i++) perform_quiet(40, GETS, lines[i]);
    for (int i = 0; i < 7 - writes_held; i++)
      for (int core = 41; core < 44; core++) perform_quiet(core, GETS, lines[i]);
    handler.hold_records = 1;
    for (int i = 0; i < 7 - writes_held; i++) void'(cores.issue(44, GETS, lines[i], 1));
    while (handler.records.size() < 7 - writes_held) @(tick_done);
    cores.ack_hold[40] = 1;
    for (int i = 7 - writes_held; i < 7; i++) void'(cores.issue(45 + i, GETM, lines[i], 1));
    while (links.ack_queue.size() < writes_held) @(tick_done);
    wait_cycles(20);
    perform_quiet(40, GETS, lines[7]);
    cores.inv_log.delete();
    cores.log_invs = 1;
    expect_operation(55, GETS, make_line(1, 76, 23'h68100), NACK, "miss with one unlocked way in S");
    wait_cycles(60);
    check(cores.inv_log.size() == 1 && cores.inv_log[0].line == lines[7],
          "victim was not the only unlocked way of the set");
    cores.log_invs = 0;
    handler.hold_records = 0;
    cores.release_acks(40, cycle);
    settle("victim in S with the other ways locked");
    perform_quiet(55, GETS, make_line(1, 76, 23'h68100));

    // Victim in O, chosen because every other way is locked: as many ways as the bank has
    // pending-write credits are locked by writes whose acks are held, the rest by traps
    // whose records the handler holds
    writes_held = PW_SHARE < 6 ? PW_SHARE : 6;
    foreach (lines[i]) lines[i] = make_line(3, 77, 23'h70000 + i);
    for (int core = 60; core <= 64; core++) perform_quiet(core, GETS, lines[0]);
    for (int i = 1; i < 8 - writes_held; i++)
      for (int core = 0; core < 4; core++) perform_quiet(100 + 4 * i + core, GETS, lines[i]);
    handler.hold_records = 1;
    for (int i = 1; i < 8 - writes_held; i++) void'(cores.issue(99 - i, GETS, lines[i], 1));
    while (handler.records.size() < 7 - writes_held) @(tick_done);
    for (int i = 8 - writes_held; i < 8; i++) perform_quiet(70, GETS, lines[i]);
    cores.ack_hold[70] = 1;
    for (int i = 8 - writes_held; i < 8; i++) void'(cores.issue(70 + i, GETM, lines[i], 1));
    while (links.ack_queue.size() < writes_held) @(tick_done);
    wait_cycles(20);

    // No pending-write credit left in bank 3: a seventh write is Nacked
    line = make_line(3, 78, 23'h70010);
    perform_quiet(79, GETS, line);
    expect_operation(78, GETM, line, NACK, "pending write with no credit");

    // The miss takes the O line as its victim, then a second miss finds all eight locked
    expect_operation(80, GETS, make_line(3, 77, 23'h70100), NACK, "miss with one unlocked way");
    while (handler.records.size() < 8 - writes_held) @(tick_done);
    check(handler.records[7 - writes_held].word[66:64] == TRAP_VICTIM_OWNED, "victim in O did not trap");
    expect_operation(81, GETS, make_line(3, 77, 23'h70101), NACK, "miss with every way locked");
    blocked = links.messages;
    wait_cycles(200);
    check(links.messages == blocked, "message sent for a miss with every way locked");

    handler.hold_records = 0;
    cores.release_acks(70, cycle);
    wait_quiet(20000, "release of the locked set");
    settle("release of the locked set");
    perform(80, GETS, make_line(3, 77, 23'h70100), handle);
    check(cores.operations[handle].nacks == 0, "retry after the O victim did not find the freed way");
    perform_quiet(81, GETS, make_line(3, 77, 23'h70101));
    perform_quiet(78, GETM, make_line(3, 78, 23'h70010));
    settle("locked set released");

    // A victim write sends no message, so it must complete while the message link is held
    // and a grant of another bank waits for it. Run once after a write in bank 2 and once
    // after one in bank 1, since the bank that completed last can decide which waiting
    // completion is tried first.
    victim_beside_held_grant(120, 2, 23'h72000);
    settle("victim beside a held grant after bank 2");
    victim_beside_held_grant(124, 1, 23'h74000);
    settle("end of the writes");
    check_registers("after the writes");
  endtask

  // Bank 2 has a grant and bank 3 a victim write, and both get their last ack after the
  // link has stopped. A write in last_bank completes just before.
  task automatic victim_beside_held_grant(input int set, input int last_bank, input logic [22:0] tag);
    line_t line;
    line_t written;
    line_t lines[8];
    int fillers[$];
    int victim_miss;
    int stalled_write;

    foreach (lines[i]) lines[i] = make_line(3, set, tag + i);
    for (int i = 0; i < 8; i++) perform_quiet(90 + i, GETS, lines[i]);
    line = make_line(2, set, tag + 23'h100);
    perform_quiet(98, GETS, line);
    for (int b = 0; b < 2; b++)
      for (int core = 0; core < 4; core++) perform_quiet(104 + core, GETS, make_line(b, set + 2, tag + 23'h200 + b));
    written = make_line(last_bank, set + 1, tag + 23'h300);
    perform_quiet(99, GETS, written);
    perform_quiet(100, GETM, written);
    for (int core = 90; core <= 98; core++) cores.ack_hold[core] = 1;
    victim_miss = cores.issue(101, GETS, make_line(3, set, tag + 23'h400), 0);
    while (!cores.done(victim_miss)) @(tick_done);
    check(cores.operations[victim_miss].reply == NACK, "miss in the full set of bank 3 was not Nacked");
    stalled_write = cores.issue(102, GETM, line, 1);
    while (links.ack_queue.size() < 2) @(tick_done);
    wait_cycles(20);

    // Every message credit is kept: fresh reads use up the link, and two writes in banks 0
    // and 1 queue eight Invs in the top
    links.stall_left = 1000000;
    for (int i = 0; i < MSG_CREDITS; i++)
      fillers.push_back(cores.issue(103, GETS, make_line(i % 2, set + 3, tag + 23'h500 + i), 0));
    for (int waited = 0; waited < 500 && links.buffered < MSG_CREDITS; waited++) @(tick_done);
    check(links.buffered == MSG_CREDITS, $sformatf("%0d of %0d message credits used before the held link", links.buffered,
                                                   MSG_CREDITS));
    for (int b = 0; b < 2; b++) void'(cores.issue(108 + b, GETM, make_line(b, set + 2, tag + 23'h200 + b), 1));
    wait_cycles(60);

    // Bank 2's ack first, then the victim's. The retry of the miss then comes after the
    // victim's lock window and must find the freed way.
    cores.ack_min = 2;
    cores.ack_max = 2;
    cores.release_acks(98, cycle);
    wait_cycles(8);
    for (int core = 90; core < 98; core++) cores.release_acks(core, cycle);
    cores.ack_max = 40;
    cores.ack_min = 1;
    wait_cycles(sb.lock_margin + 40);
    victim_miss = cores.issue(101, GETS, make_line(3, set, tag + 23'h400), 0);
    wait_cycles(60);
    links.stall_left = 0;
    while (!cores.done(victim_miss)) @(tick_done);
    check(cores.operations[victim_miss].reply == GRANT_S,
          $sformatf("retry in bank 3 got %s after a write in bank %0d: its victim write waited for the held grant",
                    msg_name(cores.operations[victim_miss].reply), last_bank));
    wait_quiet(20000, "held message link");
    foreach (fillers[i])
      check(cores.operations[fillers[i]].reply == GRANT_S, "read behind the held message link not granted S");
    check(cores.operations[stalled_write].reply == GRANT_M, "write of bank 2 behind the held link not granted M");
  endtask

  // Every table full in every bank
  task automatic test_full();
    line_t line;
    int handle;
    start_up();

    // Pending writes: twelve writes a bank with the acks held
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 12; i++) perform_quiet(100 + b, GETS, make_line(b, 100 + i, 23'h10000 + i));
    for (int b = 0; b < BANKS; b++) cores.ack_hold[100 + b] = 1;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 12; i++) void'(cores.issue(i, GETM, make_line(b, 100 + i, 23'h10000 + i), 1));
    wait_cycles(400);
    for (int b = 0; b < BANKS; b++) cores.release_acks(100 + b, cycle);
    wait_quiet(20000, "pending writes full");

    // Lock indexes: ten overflow traps a bank with the handler holding its records and
    // reading them slowly
    handler.hold_records = 1;
    handler.evt_ready_percent = 30;
    handler.rewrite_tags = 4;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 10; i++)
        for (int core = 0; core < 4; core++) perform_quiet(20 + core, GETS, make_line(b, 120 + i, 23'h20000 + i));
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 10; i++) void'(cores.issue(30 + b, GETS, make_line(b, 120 + i, 23'h20000 + i), 1));
    wait_cycles(400);
    handler.hold_records = 0;
    wait_quiet(20000, "lock indexes full");
    handler.evt_ready_percent = 100;
    handler.rewrite_tags = 0;

    // Handler pending writes: eleven invalidates for one write owned trap, acks held
    line = make_line(2, 140, 23'h30000);
    for (int core = 40; core < 52; core++) perform_quiet(core, GETS, line);
    for (int core = 40; core < 52; core++) cores.ack_hold[core] = 1;
    handler.unlock_wait = 0;
    cores.inv_log.delete();
    cores.log_invs = 1;
    void'(cores.issue(40, GETM, line, 1));
    wait_cycles(300);
    check(handler.commands.size() >= 1,
          $sformatf("handler command port took eleven invalidates with its %0d entries busy", HANDLER_PW));
    check(cores.inv_log.size() == HANDLER_PW,
          $sformatf("%0d handler Invs sent with their acks held, expected %0d", cores.inv_log.size(), HANDLER_PW));
    cores.log_invs = 0;
    for (int core = 40; core < 52; core++) cores.release_acks(core, cycle);
    wait_quiet(20000, "handler pending writes full");

    // More traps in every bank than it holds trap-record credits, each read and unlocked
    // at once, so that every record credit must come back to its own bank
    for (int core = 60; core < 64; core++)
      for (int b = 0; b < BANKS; b++) perform_quiet(core, GETS, make_line(b, 150 + b, 23'h38000 + b));
    for (int core = 64; core < 64 + TQ_SHARE + 8; core++) begin
      int handles[BANKS];
      for (int b = 0; b < BANKS; b++) handles[b] = cores.issue(core, GETS, make_line(b, 150 + b, 23'h38000 + b), 1);
      for (int b = 0; b < BANKS; b++) while (!cores.done(handles[b])) @(tick_done);
    end
    wait_quiet(20000, "trap records full");

    for (int b = 0; b < BANKS; b++) begin
      check(sb.credit_peak[b * 3 + CR_PW] == PW_SHARE, $sformatf("bank %0d never used all its pending writes", b));
      check(sb.credit_peak[b * 3 + CR_LL] == LL_SHARE, $sformatf("bank %0d never used all its lock indexes", b));
    end
    check(sb.count_credit_nacks > 0, "no Nack for a missing credit");

    // Everything at once: writes, traps, victims, slow acks and handler, message stalls
    build_pool(14, 2, 6, 48);
    cores.ack_long_percent = 25;
    handler.think_min = 10;
    handler.think_max = 300;
    handler.evt_ready_percent = 60;
    handler.keep_shared_percent = 30;
    links.stall_percent = 15;
    links.stall_burst = 6;
    generator_rate = 50;
    generator_get_m = 50;
    generator_issued = 0;
    generator_target = 2500;
    generator = GEN_RANDOM;
    while (generator_issued < generator_target) @(tick_done);
    generator = GEN_NONE;
    wait_quiet(60000, "end of the mixed load");
    links.stall_percent = 0;
    cores.ack_long_percent = 0;
    settle("end of the full run");
    check_registers("after the full run");
  endtask

  // Requests to one set at spacings of 1 to 6 cycles, with lookups to other sets between them
  task automatic test_same_set();
    int iteration;
    start_up();
    cores.ack_max = 6;
    iteration = 0;
    for (int spacing = 1; spacing <= 6; spacing++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        for (int shape = 0; shape < 3; shape++) begin
          int b;
          int set;
          line_t first;
          line_t second;
          int first_core;
          int second_core;
          int filler;
          b = iteration % BANKS;
          set = 10 + iteration / BANKS;
          first = make_line(b, set, 23'h00100 + iteration);
          second = make_line(b, set, 23'h00200 + iteration);
          first_core = iteration % 100;
          second_core = (iteration + 7) % 100;
          if (shape == 2) begin
            perform_quiet(second_core, GETS, first);
            settle("same set setup");
          end
          wait_cycles(4);

          // First request, then fillers to other sets of the bank, then the second request
          void'(cores.issue(first_core, GETS, first, 1));
          filler = random.range(0, 63);
          for (int gap = 1; gap < spacing; gap++) begin
            wait_cycles(1);
            if (filler[gap - 1]) void'(cores.issue(120, GETS, make_line(b, 200 + gap, 23'h00300 + iteration), 1));
          end
          wait_cycles(1);
          case (shape)
            0: void'(cores.issue(second_core, GETS, first, 1));
            1: void'(cores.issue(second_core, GETS, second, 1));
            default: void'(cores.issue(second_core, PUTS, first, 1));
          endcase
          wait_quiet(4000, "same set pair");

          // A write to each line must invalidate every core that the pair left in it
          perform_quiet(110 + shape, GETM, first);
          if (shape == 1) perform_quiet(113, GETM, second);
          check(cores.hold_of(first_core, first) == 0 && cores.hold_of(second_core, first) == 0,
                $sformatf("same set, spacing %0d shape %0d: a sharer survived the write", spacing, shape));
          perform_quiet(110 + shape, PUTM, first);
          if (shape == 1) perform_quiet(113, PUTM, second);
          for (int gap = 1; gap < 6; gap++) perform_quiet(120, PUTS, make_line(b, 200 + gap, 23'h00300 + iteration));
          iteration++;
        end
      end
    end
    settle("end of the same set run");
    check_registers("after the same set run");
  endtask

  // Every pending-write credit of a bank has come back: as many writes as its share run
  // at once, and none is Nacked while their acks are held
  task automatic check_write_credits(input int bank, input int set, input string where);
    line_t lines[PW_SHARE];
    int handles[PW_SHARE];
    foreach (lines[i]) begin
      lines[i] = make_line(bank, set, 23'h3C000 + i);
      perform_quiet(120, GETS, lines[i]);
    end
    settle(where);
    cores.ack_hold[120] = 1;
    foreach (lines[i]) handles[i] = cores.issue(121 + i, GETM, lines[i], 0);
    wait_cycles(100);
    foreach (handles[i])
      check(!cores.done(handles[i]), $sformatf("%s: write %0d of %0d in bank %0d answered %s with its acks held", where,
                                               i + 1, PW_SHARE, bank, msg_name(cores.operations[handles[i]].reply)));
    cores.release_acks(120, cycle);
    foreach (handles[i]) begin
      while (!cores.done(handles[i])) @(tick_done);
      check(cores.operations[handles[i]].reply == GRANT_M, $sformatf("%s: write %0d in bank %0d got %s", where, i + 1,
                                                                     bank, msg_name(cores.operations[handles[i]].reply)));
    end
    foreach (lines[i]) perform_quiet(121 + i, PUTM, lines[i]);
    settle(where);
  endtask

  // Parity error behind a running pending write, with other writes of the bank waiting for
  // their acks. The record waits for the write and carries the entry that it wrote.
  task automatic parity_behind_write(input int bank, input int set, input int others);
    line_t line;
    line_t busy_lines[$];
    int handle;
    int busy_handles[$];
    int parity_traps;
    string where;
    where = $sformatf("parity error behind a write in bank %0d with %0d other writes", bank, others);
    line = make_line(bank, set, 23'h0D0D0);
    perform_quiet(39, GETS, make_line(bank, set, 23'h0D0D1));
    perform_quiet(38, GETS, make_line(bank, set, 23'h0D0D2));
    perform_quiet(30, GETS, line);
    perform_quiet(31, GETS, line);
    for (int i = 0; i < others; i++) begin
      busy_lines.push_back(make_line(bank, set + 1 + i, 23'h0D0E0 + i));
      perform_quiet(60, GETS, busy_lines[i]);
    end
    settle(where);
    cores.ack_hold[60] = 1;
    foreach (busy_lines[i]) busy_handles.push_back(cores.issue(61 + i, GETM, busy_lines[i], 1));
    while (links.ack_queue.size() < others) @(tick_done);
    cores.ack_hold[30] = 1;
    arm_injection(bank);
    handle = cores.issue(32, GETM, line, 1);
    wait_injected(bank);
    sb.inject_parity(line);
    parity_traps = sb.count_traps;
    void'(cores.issue(33, GETS, make_line(bank, set, 23'h0D0D3), 1));
    wait_cycles(200);
    check(sb.count_traps == parity_traps, $sformatf("%s: record sent before the write completed", where));
    cores.release_acks(30, cycle);
    while (!cores.done(handle)) @(tick_done);
    cores.release_acks(60, cycle);
    foreach (busy_handles[i]) while (!cores.done(busy_handles[i])) @(tick_done);
    settle(where);
    check(sb.count_traps == parity_traps + 1, $sformatf("%s: %0d records", where, sb.count_traps - parity_traps));
    check(sb.entry_state(line) == ST_M && sb.entry_pointers(line) == 32'd32, $sformatf("%s: new owner lost", where));
    perform_quiet(34, GETS, line);
    check(cores.hold_of(32, line) == 0, $sformatf("%s: owner not invalidated after the recovery", where));
    perform_quiet(34, PUTS, line);
    foreach (busy_lines[i]) perform_quiet(61 + i, PUTM, busy_lines[i]);
    settle(where);
    check_write_credits(bank, set + 3, where);
  endtask

  // Parity error behind a GetS to an M line, whose write invalidates the owner and completes
  // with an S entry. The held record carries that entry, which tells the write's kind apart
  // from a GetM.
  task automatic parity_behind_read(input int bank, input int set);
    line_t line;
    line_t other;
    int handle;
    int parity_traps;
    string where;
    where = $sformatf("parity error behind a GetS in bank %0d", bank);
    line = make_line(bank, set, 23'h0D1D0);
    other = make_line(bank, set, 23'h0D1D1);
    perform_quiet(30, GETM, line);
    settle(where);
    cores.ack_hold[30] = 1;
    arm_injection(bank);
    handle = cores.issue(32, GETS, line, 1);
    wait_injected(bank);
    sb.inject_parity(line);
    parity_traps = sb.count_traps;
    void'(cores.issue(33, GETS, other, 1));
    wait_cycles(200);
    check(sb.count_traps == parity_traps, $sformatf("%s: record sent before the write completed", where));
    cores.release_acks(30, cycle);
    while (!cores.done(handle)) @(tick_done);
    settle(where);
    check(sb.count_traps == parity_traps + 1, $sformatf("%s: %0d records", where, sb.count_traps - parity_traps));
    check(cores.operations[handle].reply == GRANT_S && sb.entry_state(line) == ST_S && sb.entry_pointers(line) == 32'd32,
          $sformatf("%s: reader not the only sharer", where));
    perform_quiet(32, PUTS, line);
    perform_quiet(33, PUTS, other);
    settle(where);
  endtask

  // One parity trap on a fresh line of each set from first_set, banks in turn
  task automatic parity_fill(input int count, input int first_set);
    line_t line;
    for (int i = 0; i < count; i++) begin
      line = make_line(i % BANKS, first_set + i / BANKS, 23'h0E700 + 23'(i));
      arm_injection(i % BANKS);
      perform_quiet(70, GETS, line);
      sb.inject_parity(line);
      wait_injected(i % BANKS);
      perform_quiet(71, GETS, line);
    end
    settle("parity traps on fresh lines");
  endtask

  // Parity error still in the write buffer: the next lookup of the set comes three cycles after
  // the write-back, so that R takes the word and its error flag from the buffer. A write-back
  // ahead of it in the bank moves it to the other buffer entry.
  task automatic parity_in_write_buffer(input int bank, input int set, input bit shift);
    line_t line;
    int first;
    int second;
    int parity_traps;
    string where;
    where = $sformatf("parity error read from the write buffer in bank %0d set %0d", bank, set);
    line = make_line(bank, set, 23'h0B0B0);
    perform_quiet(40, GETS, line);
    if (shift) perform_quiet(41, GETS, make_line(bank, set + 1, 23'h0B0B1));
    settle(where);
    arm_injection(bank);
    parity_traps = sb.count_traps;
    first = cores.issue(42, GETS, line, 0);
    wait_cycles(3);
    second = cores.issue(43, GETS, make_line(bank, set, 23'h0B0B2), 1);
    while (!cores.done(first)) @(tick_done);
    sb.inject_parity(line);
    wait_injected(bank);
    while (!cores.done(second)) @(tick_done);
    check(cores.operations[second].first_sent == cores.operations[first].last_sent + 3,
          $sformatf("%s: lookups not three cycles apart", where));
    check(cores.operations[second].nacks >= 1, $sformatf("%s: not Nacked", where));
    settle(where);
    check(sb.count_traps == parity_traps + 1, $sformatf("%s: %0d trap records", where, sb.count_traps - parity_traps));
    perform_quiet(44, GETM, line);
    check(cores.hold_of(40, line) == 0 && cores.hold_of(42, line) == 0, $sformatf("%s: sharer lost", where));
    perform_quiet(44, PUTM, line);
  endtask

  // Parity errors injected through ERR_INJECT
  task automatic test_parity();
    line_t line;
    line_t other;
    int handle;
    int first;
    int second;
    int parity_traps;
    logic [31:0] value;
    start_up();
    handler.think_min = 30;
    handler.think_max = 60;
    handler.parity_reply = REPLY_GRANT_S;

    // Error in a tag: the set is Nacked until the handler repairs the tag and unlocks. A
    // first line in each set puts the failing entry in a way other than 0.
    line = make_line(1, 20, 23'h0AAAA);
    perform_quiet(9, GETS, make_line(1, 20, 23'h0AAA9));
    perform_quiet(1, GETS, line);
    arm_injection(1);
    perform_quiet(2, GETS, line);
    sb.inject_parity(line);
    wait_injected(1);
    handler.parity_write_tag = 1;
    handle = cores.issue(3, GETS, make_line(1, 20, 23'h0AAAB), 1);
    wait_cycles(20);
    expect_operation(4, GETS, make_line(1, 20, 23'h0AAAC), NACK, "request to a parity-locked set");
    while (!cores.done(handle)) @(tick_done);
    check(cores.operations[handle].nacks >= 1, "request that found the parity error was not Nacked");
    handler.parity_write_tag = 0;
    settle("tag repair");
    u_ahb.read_ok(REG_ERR_LOG, value);
    check(value[7:0] == 20 && value[12:11] == 1 && value[31:16] == 1 && int'(value[10:8]) == sb.last_parity_way &&
          sb.last_parity_way == 1,
          $sformatf("ERR_LOG %h after the first parity trap", value));
    perform_quiet(5, GETM, line);
    check(cores.hold_of(1, line) == 0 && cores.hold_of(2, line) == 0, "sharers lost by the parity recovery");
    perform_quiet(5, PUTM, line);

    // The trap under the error takes a different lock slot in each bank
    for (int b = 0; b < BANKS; b++) parity_behind_trap(b, (3 * b) % LL_SHARE);
    parity_beside_traps();

    // Error in a pointer: the handler rewrites the pointers from its own list
    line = make_line(2, 21, 23'h0BBBB);
    perform_quiet(10, GETS, line);
    perform_quiet(11, GETS, line);
    arm_injection(2);
    perform_quiet(12, GETS, line);
    sb.inject_parity(line);
    wait_injected(2);
    perform_quiet(13, GETS, make_line(2, 21, 23'h0BBBC));
    settle("pointer repair");
    perform_quiet(14, GETM, line);
    for (int core = 10; core <= 12; core++) check(cores.hold_of(core, line) == 0, "sharer lost by the parity recovery");
    perform_quiet(14, PUTM, line);

    // Two requests to a failing set in consecutive cycles: the first takes the parity trap,
    // and the second meets the set lock that it has just set, so there is one record
    line = make_line(2, 24, 23'h0F0F0);
    perform_quiet(15, GETS, line);
    arm_injection(2);
    perform_quiet(16, GETS, line);
    sb.inject_parity(line);
    wait_injected(2);
    parity_traps = sb.count_traps;
    first = cores.issue(17, GETS, make_line(2, 24, 23'h0F0F1), 0);
    wait_cycles(1);
    second = cores.issue(18, GETS, make_line(2, 24, 23'h0F0F2), 0);
    while (!cores.done(first) || !cores.done(second)) @(tick_done);
    check(cores.operations[second].last_sent == cores.operations[first].last_sent + 1,
          "requests to the failing set were not sent in consecutive cycles");
    check(cores.operations[first].reply == NACK && cores.operations[second].reply == NACK,
          "requests to a set with a parity error were not both Nacked");
    settle("back-to-back parity lookups");
    check(sb.count_traps == parity_traps + 1,
          $sformatf("%0d trap records for two lookups of one failing set", sb.count_traps - parity_traps));
    perform_quiet(17, GETS, make_line(2, 24, 23'h0F0F1));
    perform_quiet(18, GETM, line);
    check(cores.hold_of(15, line) == 0 && cores.hold_of(16, line) == 0, "sharer lost by the parity recovery");
    perform_quiet(18, PUTM, line);

    // Write tag moves the entry to another line, with the parity trap on each bank's last
    // lock slot
    for (int b = 0; b < BANKS; b++) tag_move_on_last_slot(b);

    // The same behind a write in each slot of each bank's share
    for (int b = 0; b < BANKS; b++)
      for (int others = 0; others < PW_SHARE; others++) parity_behind_write(b, 40 + 4 * (b * PW_SHARE + others), others);

    // The same behind a GetS, whose write has another kind
    for (int b = 0; b < BANKS; b++) parity_behind_read(b, 90 + 2 * b);

    // An error read from each entry of each bank's write buffer. The third error has one more
    // write-back ahead of it than the first two, so whatever the count between them, the three
    // land in both entries.
    for (int b = 0; b < BANKS; b++)
      for (int round = 0; round < 3; round++) parity_in_write_buffer(b, 100 + 4 * (3 * b + round), round == 2);

    // Parity traps on fresh lines until ERR_LOG counts 130, so that its bit 23 is read as 1
    parity_fill(130 - (4 + 3 * BANKS + BANKS * PW_SHARE + 3 * BANKS + BANKS), 210);

    // Error on a line with a pending write: the record waits for the write and carries its result
    line = make_line(3, 23, 23'h0DDDD);
    other = make_line(3, 23, 23'h0DDDE);
    perform_quiet(39, GETS, make_line(3, 23, 23'h0DDDC));
    perform_quiet(38, GETS, make_line(3, 23, 23'h0DDDB));
    perform_quiet(30, GETS, line);
    perform_quiet(31, GETS, line);
    settle("pending write setup");
    cores.ack_hold[30] = 1;
    arm_injection(3);
    handle = cores.issue(32, GETM, line, 1);
    wait_injected(3);
    sb.inject_parity(line);
    parity_traps = sb.count_traps;
    void'(cores.issue(33, GETS, other, 1));
    wait_cycles(300);
    check(sb.count_traps == parity_traps, "parity record sent before the pending write completed");
    cores.release_acks(30, cycle);
    while (!cores.done(handle)) @(tick_done);
    settle("pending write with a parity error");
    check(sb.entry_state(line) == ST_M && sb.entry_pointers(line) == 32'd32, "new owner lost by the parity recovery");
    perform(34, GETS, line, handle);
    check(cores.hold_of(32, line) == 0, "owner not invalidated after the parity recovery");
    settle("end of the parity run");

    // A trap of another kind leaves ERR_LOG as it was
    for (int core = 50; core < 55; core++) perform_quiet(core, GETS, make_line(0, 30, 23'h0EEEE));
    settle("trap after the parity traps");
    u_ahb.read_ok(REG_ERR_LOG, value);
    check(value[31:16] == 130 && value[7:0] == 23 && value[12:11] == 3 && int'(value[10:8]) == sb.last_parity_way &&
          sb.last_parity_way == 2, $sformatf("ERR_LOG %h at the end, the last parity record named way %0d", value,
                                            sb.last_parity_way));
    u_ahb.expect_read(REG_ERR_INJECT, 32'h6, "ERR_INJECT at the end");
    check_registers("after the parity run");
  endtask

  // Long idle gaps, so that the partitions' clocks are gated, before each step
  task automatic test_idle();
    line_t line;
    int handle;
    int gap;
    start_up();
    gap = 2000;

    line = make_line(1, 30, 23'h0EEEE);
    perform_quiet(1, GETS, line);
    perform_quiet(2, GETS, line);
    wait_cycles(gap);
    perform(3, GETM, line, handle);
    check(cores.operations[handle].reply == GRANT_M, "GetM after idle");

    // Ack after a long gap
    cores.ack_hold[3] = 1;
    handle = cores.issue(4, GETS, line, 1);
    wait_cycles(gap);
    cores.release_acks(3, cycle);
    while (!cores.done(handle)) @(tick_done);

    // Trap after idle, unlock after idle
    line = make_line(2, 31, 23'h0FFFF);
    for (int core = 10; core < 14; core++) perform_quiet(core, GETS, line);
    wait_cycles(gap);
    handler.hold_records = 1;
    handle = cores.issue(14, GETS, line, 1);
    while (handler.records.size() == 0) @(tick_done);
    wait_cycles(gap);
    handler.hold_records = 0;
    while (!cores.done(handle)) @(tick_done);

    // Write owned after idle, with its acks after another gap
    wait_cycles(gap);
    for (int core = 10; core < 15; core++) cores.ack_hold[core] = 1;
    handle = cores.issue(15, GETM, line, 1);
    wait_cycles(gap);
    for (int core = 10; core < 15; core++) cores.release_acks(core, cycle);
    while (!cores.done(handle)) @(tick_done);
    check(cores.operations[handle].reply == GRANT_M, "write owned after idle");
    wait_cycles(gap);
    check_registers("after the idle run");
  endtask

  // Random traffic on a pool, for a number of requests
  task automatic random_traffic(input int requests, input int rate);
    generator_rate = rate;
    generator_issued = 0;
    generator_target = requests;
    generator = GEN_RANDOM;
    while (generator_issued < generator_target) @(tick_done);
    generator = GEN_NONE;
  endtask

  // Waits for a list of operations, each of which must get the given reply
  task automatic expect_replies(input int handles[$], input int reply, input string where);
    foreach (handles[i]) begin
      while (!cores.done(handles[i])) @(tick_done);
      if (cores.operations[handles[i]].reply != reply)
        fail($sformatf("%s: %s from core %0d for %h got %s, expected %s", where,
                       type_name(cores.operations[handles[i]].kind), cores.operations[handles[i]].core,
                       cores.operations[handles[i]].line, msg_name(cores.operations[handles[i]].reply),
                       msg_name(reply)));
    end
  endtask

  // Lines and sharers of the victim sweep
  function automatic logic [22:0] sweep_tag(int way);
    return 23'h0C000 + 23'(way);
  endfunction

  function automatic int sweep_core(int bank, int set);
    return (set * BANKS + bank) % 64;
  endfunction

  // Victim choice in every set of every bank, starting from a cleared directory. Ways 0 to 7
  // are filled in order, and three hits then point the tree at a way that differs between
  // neighbouring sets and between banks, so that a tree written from the wrong set, or a bit
  // that misses a touch, sends the Inv to another line.
  task automatic check_victim_choice(input string where);
    int handles[$];
    logic [6:0] tree[BANKS][SETS];
    int chosen[BANKS][SETS];
    int invs[BANKS][SETS];
    int aim;
    int long_acks;

    // Prompt acks, since each group of misses waits for its victims
    long_acks = cores.ack_long_percent;
    cores.ack_long_percent = 0;

    // Every set answers from way 0 up, as an empty set must
    foreach (tree[b, set]) tree[b][set] = '0;
    for (int way = 0; way < WAYS; way++) begin
      handles.delete();
      for (int set = 0; set < SETS; set++)
        for (int b = 0; b < BANKS; b++) begin
          handles.push_back(cores.issue(sweep_core(b, set), GETS, make_line(b, set, sweep_tag(way)), 0));
          tree[b][set] = tree_touch(tree[b][set], way);
        end
      expect_replies(handles, GRANT_S, $sformatf("%s, fill of way %0d", where, way));
    end

    // Hits by the sharer, in set order, so that a set's neighbours are touched after it
    for (int step = 0; step < 3; step++) begin
      handles.delete();
      for (int set = 0; set < SETS; set++)
        for (int b = 0; b < BANKS; b++) begin
          int way;
          aim = (set + 3 * b) % WAYS;
          way = aim ^ (1 << step);
          handles.push_back(cores.issue(sweep_core(b, set), GETS, make_line(b, set, sweep_tag(way)), 0));
          tree[b][set] = tree_touch(tree[b][set], way);
        end
      expect_replies(handles, GRANT_S, $sformatf("%s, hit %0d", where, step));
    end
    foreach (tree[b, set]) begin
      chosen[b][set] = tree_victim(tree[b][set], 8'hFF);
      invs[b][set] = 0;
    end

    // Misses, two sets a bank at a time so that pending-write credits never run short
    cores.inv_log.delete();
    cores.log_invs = 1;
    for (int set = 0; set < SETS; set += 2) begin
      handles.delete();
      for (int b = 0; b < BANKS; b++)
        for (int s = set; s < set + 2; s++)
          handles.push_back(cores.issue(64 + sweep_core(b, s) % 32, GETS, make_line(b, s, sweep_tag(8)), 0));
      expect_replies(handles, NACK, $sformatf("%s, miss in a full set", where));
      wait_quiet(4000, where);
    end
    cores.log_invs = 0;
    foreach (cores.inv_log[i]) begin
      int b;
      int set;
      b = line_bank(cores.inv_log[i].line);
      set = line_set(cores.inv_log[i].line);
      invs[b][set]++;
      if (cores.inv_log[i].line != make_line(b, set, sweep_tag(chosen[b][set])) ||
          cores.inv_log[i].dst != sweep_core(b, set))
        fail($sformatf("%s: victim Inv to core %0d for %h, the tree %b names way %0d", where, cores.inv_log[i].dst,
                       cores.inv_log[i].line, tree[b][set], chosen[b][set]));
    end
    foreach (invs[b, set])
      if (invs[b][set] != 1) fail($sformatf("%s: %0d victim Invs in bank %0d set %0d", where, invs[b][set], b, set));

    // A way emptied by a Put keeps its tag but must not match it again
    handles.delete();
    for (int set = 0; set < SETS; set++)
      for (int b = 0; b < BANKS; b++)
        if (chosen[b][set] != WAYS - 1)
          handles.push_back(cores.issue(sweep_core(b, set), PUTS, make_line(b, set, sweep_tag(WAYS - 1)), 0));
    expect_replies(handles, PUT_ACK, $sformatf("%s, PutS of way 7", where));
    handles.delete();
    for (int set = 0; set < SETS; set++)
      for (int b = 0; b < BANKS; b++)
        handles.push_back(cores.issue(96 + sweep_core(b, set) % 32, GETS, make_line(b, set, sweep_tag(WAYS - 1)), 0));
    expect_replies(handles, GRANT_S, $sformatf("%s, GetS of the line that left way 7", where));
    wait_quiet(4000, where);
    cores.ack_long_percent = long_acks;
  endtask

  // Sets of every bank that still hold a parity error and its set lock when dir_rst_n falls,
  // spread over the index range. Two lock indexes a bank are left for the overflow traps of the
  // traffic that runs into the reset.
  int held_lock_sets[6] = '{0, 36, 103, 177, 200, 255};

  // Parity traps in those sets with their records left unanswered. A second request to each
  // set is Nacked by the set lock alone and must not trap again.
  task automatic hold_parity_locks();
    line_t line;
    int traps;
    handler.park_parity = 1;
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < 6 && i < LL_SHARE - 2; i++) begin
        line = make_line(b, held_lock_sets[i], 23'h0E100 + 23'(i));
        perform_quiet(70, GETS, line);
        arm_injection(b);
        perform_quiet(71, GETS, line);
        sb.inject_parity(line);
        wait_injected(b);
        traps = sb.count_traps;
        expect_operation(72, GETS, make_line(b, held_lock_sets[i], 23'h0E200 + 23'(i)), NACK,
                         "lookup of a set with a parity error");
        for (int wait_count = 0; wait_count < 200 && sb.count_traps == traps; wait_count++) @(tick_done);
        check(sb.count_traps == traps + 1, $sformatf("no parity record for bank %0d set %0d", b, held_lock_sets[i]));
        expect_operation(73, GETS, make_line(b, held_lock_sets[i], 23'h0E300 + 23'(i)), NACK,
                         "request to a parity-locked set");
        wait_cycles(60);
        check(sb.count_traps == traps + 1, $sformatf("request to parity-locked set %0d of bank %0d trapped again",
                                                     held_lock_sets[i], b));
      end
  endtask

  // dir_rst_n alone, in mid-traffic and from idle
  task automatic test_reset_dir();
    line_t line;
    line_t held[$];
    logic [31:0] value;
    int response;
    int handle;
    int records;
    start_up();
    build_pool(16, 4, 6, 64);
    cores.ack_long_percent = 20;
    handler.think_max = 80;

    for (int round = 0; round < 2; round++) begin
      if (round == 0) hold_parity_locks();
      random_traffic(400, 40);
      if (round == 1) wait_quiet(20000, "before the idle reset");
      if (round == 1) wait_cycles(100);
      u_ahb.write_ok(REG_ERR_INJECT, 32'h6);

      // Lines that hold sharers now must be empty after the reset
      held.delete();
      foreach (pool[b]) foreach (pool[b][i]) if (sb.entry_state(pool[b][i].line) != ST_I) held.push_back(pool[b][i].line);

      #(0.23);
      dir_rst_n = 0;
      repeat (3) @(posedge fab_clk);
      u_ahb.read(REG_STATUS, value, response);
      check(response == u_ahb.RESP_ERROR, "AHB read during dir_rst_n not answered with ERROR");
      u_ahb.write(REG_ERR_INJECT, 32'h5, response);
      check(response == u_ahb.RESP_ERROR, "AHB write during dir_rst_n not answered with ERROR");
      #(fab_period * 8 + 0.41);
      test_command = 64'h0000_0000_0000_0039;
      test_command_accepted = -1;
      test_owns_command = 1;
      handler.park_parity = 0;
      dir_rst_n = 1;

      // The request and the command go in the first cycle that they are allowed
      while (dir_release_cycle < 0) @(tick_done);
      handle = cores.issue(127, GETS, make_line(2, 250, 23'h00001 + round), 0);
      while (links.credits_seen == 0) @(tick_done);
      check(links.first_credit - dir_release_cycle >= CLEAR_CYCLES,
            $sformatf("first request credit %0d cycles after the reset", links.first_credit - dir_release_cycle));
      check(first_ready >= links.first_credit || first_ready < 0, "hdl_cmd_ready high during the clear");
      wait_cycles(40);
      test_owns_command = 0;
      check(test_command_accepted == first_ready, "handler command not accepted in the first cycle of hdl_cmd_ready");
      while (!cores.done(handle)) @(tick_done);
      check(cores.operations[handle].last_sent == links.first_credit + 1,
            "request not sent in the first cycle after the first credit");
      check(cores.operations[handle].reply == GRANT_S && latency_of(handle) == GRANT_LATENCY,
            $sformatf("first request after the reset: %s after %0d cycles", msg_name(cores.operations[handle].reply),
                      latency_of(handle)));
      wait_quiet(4000, "first request after the reset");
      check(links.credits == REQ_CREDITS, $sformatf("%0d request credits held after the reset", links.credits));

      // Nothing survives the reset
      u_ahb.expect_read(REG_ERR_INJECT, 0, "ERR_INJECT after dir_rst_n");
      u_ahb.read_ok(REG_STATUS, value);
      check(value == 1, $sformatf("STATUS %h after dir_rst_n", value));
      foreach (held[i]) begin
        handle = cores.issue(126, GETM, held[i], 0);
        while (!cores.done(handle)) @(tick_done);
        check(cores.operations[handle].reply == GRANT_M, "line not empty after dir_rst_n");
        perform_quiet(126, PUTM, held[i]);
      end
      links.queue_ack(cycle + 1, 3, 9, '0);
      wait_cycles(20);
      check_registers("after dir_rst_n");

      // Every set of every bank empty, unlocked and with its tree cleared, then back to an
      // empty directory for the idle round
      if (round == 0) begin
        perform_quiet(127, PUTS, make_line(2, 250, 23'h00001));
        check_victim_choice("after dir_rst_n in mid-traffic");
        check_registers("after the victim sweep");
        #(0.23);
        dir_rst_n = 0;
        #(fab_period * 8 + 0.41);
        dir_rst_n = 1;
        wait_after_dir_reset(1);
      end
    end
    // dir_rst_n in each cycle of an AHB-Lite write and read. The access ends with OKAY or
    // ERROR, and ERR_INJECT keeps its reset value, so a cut write is never replayed.
    for (int offset = 0; offset < 12; offset++) begin
      bit write;
      write = offset < 6;
      fork
        begin
          if (write) u_ahb.write(REG_ERR_INJECT, 32'h4, response);
          else u_ahb.read(REG_ID, value, response);
        end
        begin
          @(posedge fab_clk);
          repeat (offset % 6) @(posedge fab_clk);
          #(0.3 + 0.45 * (offset % 6));
          dir_rst_n = 0;
        end
      join
      check(response == u_ahb.RESP_OKAY || response == u_ahb.RESP_ERROR,
            $sformatf("AHB access cut by dir_rst_n at offset %0d answered %0d", offset, response));
      if (!write && response == u_ahb.RESP_OKAY)
        check(value == ID_VALUE, $sformatf("ID read cut by dir_rst_n at offset %0d returned %h", offset, value));
      #(fab_period * 8 + 0.41);
      dir_rst_n = 1;
      wait_after_dir_reset(0);
      u_ahb.expect_read(REG_ERR_INJECT, 0, $sformatf("ERR_INJECT after a write cut by dir_rst_n at offset %0d", offset));
    end

    // dir_rst_n while the handler holds two records at the port. They are lost with the
    // reset, and the next trap's record must still reach the handler.
    handler.evt_ready_percent = 0;
    for (int b = 0; b < 2; b++) begin
      line = make_line(b, 60, 23'h0F000 + 23'(b));
      for (int core = 0; core < 4; core++) perform_quiet(20 + core, GETS, line);
      void'(cores.issue(24, GETS, line, 1));
    end
    wait_cycles(300);
    check(hdl_evt_valid, "no trap record waiting at the port before the reset");

    // The handler takes only the low beat of the first record, so the reset cuts that record
    // in half. The handler drops the beat, and the next record must start with its low beat.
    handler.beats_to_take = 1;
    while (handler.beats_to_take > 0) @(tick_done);
    check(handler.have_low, "handler holds no low beat before the reset");
    #(0.23);
    dir_rst_n = 0;
    #(fab_period * 8 + 0.41);
    dir_rst_n = 1;
    wait_after_dir_reset(1);
    handler.evt_ready_percent = 100;
    line = make_line(3, 60, 23'h0F010);
    for (int core = 0; core < 4; core++) perform_quiet(20 + core, GETS, line);
    records = handler.seen_records.size();
    handle = cores.issue(24, GETS, line, 1);
    for (int waited = 0; waited < 4000 && !cores.done(handle); waited++) @(tick_done);
    check(cores.done(handle) && cores.operations[handle].reply == GRANT_S,
          "read overflow after a reset with records held at the port was not answered");
    if (handler.seen_records.size() == records + 1) begin
      logic [127:0] word;
      word = handler.seen_records[records].word;
      check(word[66:64] == TRAP_READ_OVERFLOW && word[74:67] == 8'd24 && word[115:83] == line[37:5] &&
            word[25:23] == ST_S && word[60:58] == 3'd4 && word[127:124] == 0,
            $sformatf("first record after a reset that cut a record in half reads %h", word));
    end else begin
      fail($sformatf("%0d records for one read overflow after the reset", handler.seen_records.size() - records));
    end

    cores.ack_long_percent = 0;
    random_traffic(300, 40);
  endtask

  // fab_rst_n alone in each cycle of a transfer, then an access in the first cycle after it
  task automatic test_reset_fab();
    logic [31:0] value;
    int response;
    line_t line;
    start_up();
    build_pool(8, 4, 4, 32);

    // The cut write sets only the bank field, so that it may land while traffic runs
    for (int offset = 0; offset < 7; offset++) begin
      logic [31:0] armed;
      armed = 32'(((offset % 3) + 1) << 1);
      generator_rate = 30;
      generator_issued = 0;
      generator_target = 60;
      generator = GEN_RANDOM;
      fork
        begin
          u_ahb.write(REG_ERR_INJECT, armed, response);
        end
        begin
          @(posedge fab_clk);
          repeat (offset) @(posedge fab_clk);
          #(0.3 + 0.45 * offset);
          fab_rst_n = 0;
        end
      join
      #(fab_period * 8 + 0.2);
      fab_rst_n = 1;
      u_ahb.transfer(0, REG_ERR_INJECT, '0, 2, 1, value, response);
      check(response == u_ahb.RESP_OKAY, $sformatf("first access after fab_rst_n answered %0d", response));
      check(value == 0 || value == armed, $sformatf("ERR_INJECT %h after a write cut by fab_rst_n (offset %0d)", value, offset));
      u_ahb.write_ok(REG_ERR_INJECT, 0);
      wait_cycles(60);
      u_ahb.expect_read(REG_ERR_INJECT, 0, "ERR_INJECT after fab_rst_n (phantom or repeated write)");
      while (generator_issued < generator_target) @(tick_done);
      generator = GEN_NONE;
    end

    // Reset with no transfer, then a write in the first cycle after it
    #(0.7);
    fab_rst_n = 0;
    #(fab_period * 8 + 0.9);
    fab_rst_n = 1;
    u_ahb.transfer(1, REG_ERR_INJECT, 32'h4, 2, 1, value, response);
    check(response == u_ahb.RESP_OKAY, "first write after fab_rst_n");
    u_ahb.expect_read(REG_ERR_INJECT, 32'h4, "ERR_INJECT written in the first cycle after fab_rst_n");
    wait_quiet(20000, "before the arm count");

    // One write arms exactly one injection
    arm_injection(2);
    line = make_line(2, 40, 23'h01010);
    perform_quiet(1, GETS, line);
    sb.inject_parity(line);
    wait_injected(2);
    wait_cycles(100);
    u_ahb.expect_read(REG_ERR_INJECT, 32'h4, "ERR_INJECT re-armed");
    perform_quiet(2, GETS, make_line(2, 41, 23'h01011));
    perform_quiet(3, GETS, make_line(2, 41, 23'h01011));
    perform_quiet(4, GETS, line);
    settle("end of the fab reset run");
    u_ahb.read_ok(REG_ERR_LOG, value);
    check(value[31:16] == 1, $sformatf("ERR_LOG %h: one armed write gave %0d parity traps", value, value[31:16]));
    check_registers("after fab_rst_n");
  endtask

  // Both resets at their minimum length, together and apart, from random traffic
  task automatic test_reset_both();
    logic [31:0] value;
    int response;
    real minimum;
    start_up();
    build_pool(16, 3, 6, 64);
    cores.ack_long_percent = 15;
    minimum = fab_period * 8 + 0.05;
    for (int round = 0; round < 3; round++) begin
      int mode;
      mode = (round + seed) % 3;
      random_traffic(random.range(100, 500), 50);
      wait_cycles(random.range(0, 40));
      #(random.range(0, 1000) / 1000.0);
      case (mode)
        0: begin
          dir_rst_n = 0;
          fab_rst_n = 0;
          #(minimum);
          dir_rst_n = 1;
          fab_rst_n = 1;
        end
        1: begin
          dir_rst_n = 0;
          #(random.range(1, 20000) / 1000.0);
          fab_rst_n = 0;
          #(minimum);
          fab_rst_n = 1;
          #(random.range(1, 40000) / 1000.0);
          dir_rst_n = 1;
        end
        default: begin
          fab_rst_n = 0;
          #(minimum);
          fab_rst_n = 1;
          #(random.range(1, 40000) / 1000.0);
          dir_rst_n = 0;
          #(minimum);
          dir_rst_n = 1;
        end
      endcase
      wait_after_dir_reset(0);
      u_ahb.transfer(0, REG_ID, '0, 2, 0, value, response);
      check(response == u_ahb.RESP_OKAY && value == ID_VALUE, $sformatf("ID %h response %0d after the resets", value, response));
      random_traffic(200, 50);
      wait_quiet(30000, "after the resets");
      check_registers($sformatf("after reset round %0d (mode %0d)", round, mode));
    end
    cores.ack_long_percent = 0;
  endtask

  // Random mix with retries and handler activity, then victims at a lower rate
  task automatic test_random();
    start_up();
    build_pool(20, 3, 8, 96);
    cores.ack_long_percent = 10;
    handler.think_max = 120;
    handler.evt_ready_percent = 70;
    handler.keep_shared_percent = 30;
    links.stall_percent = 10;
    links.stall_burst = 4;
    generator_get_m = 35;
    random_traffic(2000, 60);
    wait_quiet(60000, "end of the random mix");

    // Twelve lines a set, so that misses take victims. The rate is kept low because a miss
    // whose bank may just be getting a pending-write credit back can take a victim or not,
    // and the ports cannot tell which.
    build_pool(160, 16, 2, 96);
    cores.ack_long_percent = 0;
    generator_get_m = 20;
    random_traffic(victim_requests, victim_rate);
    wait_quiet(60000, "end of the random victims");
    links.stall_percent = 0;
    settle("end of the random run");
    check_registers("after the random run");
  endtask

  // Trap queue at its full 128 records. Seven O lines a bank, each with six sharers, give
  // the Puts whose records take no lock index. S lines with four sharers give the read
  // overflow traps that hold the lock indexes.
  function automatic line_t queue_o_line(int bank, int index);
    return make_line(bank, 30 + index, 23'h7A000 + 23'(index));
  endfunction

  function automatic line_t queue_s_line(int bank, int index);
    return make_line(bank, 40 + index, 23'h7B000 + 23'(index));
  endfunction

  function automatic int queue_sharer(int bank, int index, int position);
    return (42 * bank + 6 * index + position) % CORES;
  endfunction

  // Records read since mark, of one bank, as kind and src
  function automatic string record_sequence(int mark, int bank);
    string text;
    text = "";
    for (int i = mark; i < handler.seen_records.size(); i++) begin
      logic [127:0] word;
      word = handler.seen_records[i].word;
      if (int'(word[84:83]) == bank) text = {text, $sformatf(" %0d:%0d", word[66:64], word[74:67])};
    end
    return text;
  endfunction

  // The handler lists that the run expects, keyed by bank and O line
  int queue_lists[int][$];

  function automatic void unlist(line_t line, int core);
    int key;
    key = 7 * line_bank(line) + line_set(line) - 30;
    foreach (queue_lists[key][i]) if (queue_lists[key][i] == core) begin
      queue_lists[key].delete(i);
      return;
    end
  endfunction

  task automatic check_queue_lists(input string where);
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 7; k++)
        check_software(queue_o_line(b, k), queue_lists[7 * b + k], $sformatf("O line %0d of bank %0d %s", k, b, where));
  endtask

  // Every bank's share of the queue full while the handler reads nothing, then the drain
  task automatic test_trap_queue();
    int handles[$];
    int waiting[$];
    int put_handles[$];
    int probes[BANKS];
    int refused[$];
    string expected[BANKS];
    int mark;
    int held_locks[BANKS];
    int extra_bank;
    start_up();
    queue_lists.delete();

    // O lines and S lines, with the handler answering
    for (int position = 0; position < 6; position++) begin
      handles.delete();
      for (int b = 0; b < BANKS; b++)
        for (int k = 0; k < 7; k++) begin
          handles.push_back(cores.issue(queue_sharer(b, k, position), GETS, queue_o_line(b, k), 1));
          queue_lists[7 * b + k].push_back(queue_sharer(b, k, position));
        end
      expect_replies(handles, GRANT_S, "O lines for the trap queue");
    end
    handles.delete();
    for (int b = 0; b < BANKS; b++)
      for (int i = 0; i < (b == 0 ? LL_SHARE : 1); i++)
        for (int core = 104; core < 108; core++) handles.push_back(cores.issue(core, GETS, queue_s_line(b, i), 1));
    expect_replies(handles, GRANT_S, "S lines for the trap queue");
    settle("lines for the trap queue");
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 7; k++)
        check(sb.entry_state(queue_o_line(b, k)) == ST_O, $sformatf("line %0d of bank %0d not in O", k, b));
    check_queue_lists("before the queue fills");

    // From here the handler takes no event beat
    handler.evt_ready_percent = 0;
    mark = handler.seen_records.size();

    // Read overflow traps: one on O line 6 of every bank, and seven more on S lines in bank
    // 0, which then holds all its lock indexes
    for (int b = 0; b < BANKS; b++) begin
      waiting.push_back(cores.issue(100 + b, GETS, queue_o_line(b, 6), 0));
      expected[b] = $sformatf(" %0d:%0d", TRAP_READ_OVERFLOW, 100 + b);
      queue_lists[7 * b + 6].push_back(100 + b);
      held_locks[b] = 1;
    end
    for (int i = 0; i < LL_SHARE - 1; i++) begin
      waiting.push_back(cores.issue(108 + i, GETS, queue_s_line(0, i), 0));
      expected[0] = {expected[0], $sformatf(" %0d:%0d", TRAP_READ_OVERFLOW, 108 + i)};
      held_locks[0]++;
    end
    wait_cycles(100);
    foreach (waiting[i])
      check(!cores.done(waiting[i]), $sformatf("read overflow %0d answered while the handler reads nothing", i));
    check(hdl_evt_valid, "no trap record offered to the held handler");
    expect_operation(108 + LL_SHARE - 1, GETS, queue_s_line(0, LL_SHARE - 1), NACK,
                     "read overflow in bank 0 with every lock index held");

    // A Put to an O line that a trap holds is Nacked, and the core stays listed
    handles.delete();
    for (int b = 0; b < BANKS; b++) begin
      handles.push_back(cores.issue(queue_sharer(b, 6, 0), PUTS, queue_o_line(b, 6), 0));
      refused.push_back(handles[b]);
    end
    expect_replies(handles, NACK, "Put to a locked O line");

    // Puts fill every bank's 32 records. Bank 0 holds no lock index, and its Puts still get
    // PutAck, since a put-owned record needs only a record credit.
    for (int n = 0; n < TQ_SHARE - 1; n++)
      for (int b = 0; b < BANKS; b++) begin
        int core;
        if (n >= TQ_SHARE - held_locks[b]) continue;
        core = queue_sharer(b, n / 6, n % 6);
        put_handles.push_back(cores.issue(core, PUTS, queue_o_line(b, n / 6), 0));
        expected[b] = {expected[b], $sformatf(" %0d:%0d", TRAP_PUT_OWNED, core)};
        unlist(queue_o_line(b, n / 6), core);
      end
    expect_replies(put_handles, PUT_ACK, "Put to an O line with record credits left");

    // One more Put a bank. The record waiting in the handler port has left the queue and
    // returned its credit, so exactly one bank takes this Put: the bank of that record.
    for (int b = 0; b < BANKS; b++) begin
      int n;
      n = TQ_SHARE - held_locks[b];
      probes[b] = cores.issue(queue_sharer(b, n / 6, n % 6), PUTS, queue_o_line(b, n / 6), 0);
    end
    extra_bank = -1;
    for (int b = 0; b < BANKS; b++) begin
      while (!cores.done(probes[b])) @(tick_done);
      if (cores.operations[probes[b]].reply == PUT_ACK) begin
        check(extra_bank < 0, $sformatf("banks %0d and %0d both took a 33rd record", extra_bank, b));
        extra_bank = b;
        expected[b] = {expected[b], $sformatf(" %0d:%0d", TRAP_PUT_OWNED, cores.operations[probes[b]].core)};
        unlist(cores.operations[probes[b]].line, cores.operations[probes[b]].core);
      end else begin
        check(cores.operations[probes[b]].reply == NACK, "33rd Put of a bank neither PutAck nor Nack");
        refused.push_back(probes[b]);
      end
    end
    check(extra_bank >= 0, "no bank took a record in place of the one in the handler port");

    // Every bank is full now: Puts and overflow traps get Nack and queue nothing
    handles.delete();
    for (int b = 0; b < BANKS; b++) begin
      int n;
      n = TQ_SHARE - held_locks[b] + 1;
      handles.push_back(cores.issue(queue_sharer(b, n / 6, n % 6), PUTS, queue_o_line(b, n / 6), 0));
      refused.push_back(handles[handles.size() - 1]);
      handles.push_back(cores.issue(117 + b, GETS, queue_o_line(b, 0), 0));
      if (b > 0) handles.push_back(cores.issue(108, GETS, queue_s_line(b, 0), 0));
    end
    expect_replies(handles, NACK, "request with every record credit of its bank held");
    wait_cycles(200);
    check(handler.seen_records.size() == mark, "the held handler read a record");
    foreach (waiting[i]) check(!cores.done(waiting[i]), "read overflow answered before its record was read");

    // The handler drains the queue. Records come in decision order within each bank, and
    // the first is the one that waited in the port.
    handler.evt_ready_percent = 100;
    wait_quiet(40000, "draining the full trap queue");
    expect_replies(waiting, GRANT_S, "read overflow held in the full queue");
    check(handler.seen_records.size() - mark == TQ_SHARE * BANKS + 1,
          $sformatf("%0d records read from the full queue, expected %0d", handler.seen_records.size() - mark,
                    TQ_SHARE * BANKS + 1));
    if (handler.seen_records.size() > mark)
      check(int'(handler.seen_records[mark].word[84:83]) == extra_bank,
            $sformatf("first record read is of bank %0d, but bank %0d took the 33rd record",
                      handler.seen_records[mark].word[84:83], extra_bank));
    for (int b = 0; b < BANKS; b++)
      check(record_sequence(mark, b) == expected[b],
            $sformatf("records of bank %0d (kind:src)%s, expected%s", b, record_sequence(mark, b), expected[b]));
    check_queue_lists("after the drain");

    // The refused Puts again, now with room
    handles.delete();
    foreach (refused[i]) begin
      handles.push_back(cores.issue(cores.operations[refused[i]].core, PUTS, cores.operations[refused[i]].line, 0));
      unlist(cores.operations[refused[i]].line, cores.operations[refused[i]].core);
    end
    expect_replies(handles, PUT_ACK, "Put retried after the drain");
    settle("Puts retried after the drain");
    check_queue_lists("after the retries");

    // The drain gave back every record credit. Many of those reports were read with no lock
    // or write of their bank running, so an engine that returns a credit only when its bank
    // is awake for other work leaves some owed. With the handler held again, the Puts of
    // every sharer still listed on O lines 0 to 5 must all fit in their banks' shares.
    handler.evt_ready_percent = 0;
    handles.delete();
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 6; k++) begin
        foreach (queue_lists[7 * b + k][i])
          handles.push_back(cores.issue(queue_lists[7 * b + k][i], PUTS, queue_o_line(b, k), 0));
        queue_lists[7 * b + k].delete();
      end
    expect_replies(handles, PUT_ACK, "Put to an O line with the handler held after the drain");
    handler.evt_ready_percent = 100;
    settle("second reports after the drain");
    check_queue_lists("after the second reports");

    // Every O line written once: the write owned trap must reach every core still listed
    handles.delete();
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 7; k++) handles.push_back(cores.issue(119, GETM, queue_o_line(b, k), 1));
    expect_replies(handles, GRANT_M, "write to an O line after the drain");
    settle("writes after the drain");
    for (int b = 0; b < BANKS; b++)
      for (int k = 0; k < 7; k++)
        check(cores.holders[queue_o_line(b, k)] == 1,
              $sformatf("O line %0d of bank %0d still shared after the write", k, b));

    check_registers("after the trap queue");
  endtask

  // A core's PutS and then its GetS to an O line while the handler reads nothing. The report
  // must reach the handler before the trap, so that the core stays listed once. A handler
  // that took the trap first would add the core, then drop it with the report.
  task automatic put_then_get();
    line_t line;
    int get;
    int mark;
    int sharers[$];
    line = make_line(2, 77, 23'h7C000);
    for (int core = 50; core <= 55; core++) begin
      perform_quiet(core, GETS, line);
      sharers.push_back(core);
    end
    settle("O line for the PutS and GetS");
    handler.evt_ready_percent = 0;
    mark = handler.seen_records.size();
    expect_operation(52, PUTS, line, PUT_ACK, "PutS to an O line with the handler held");
    get = cores.issue(52, GETS, line, 0);
    wait_cycles(100);
    check(!cores.done(get), "GetS after the PutS answered while the handler reads nothing");
    handler.evt_ready_percent = 100;
    while (!cores.done(get)) @(tick_done);
    check(cores.operations[get].reply == GRANT_S, "GetS after the PutS not granted S");
    settle("PutS and GetS");
    check(record_sequence(mark, 2) == $sformatf(" %0d:52 %0d:52", TRAP_PUT_OWNED, TRAP_READ_OVERFLOW),
          $sformatf("records of the PutS and GetS (kind:src)%s", record_sequence(mark, 2)));
    check_software(line, sharers, "after the PutS and GetS");
    perform_quiet(56, GETM, line);
    for (int core = 50; core <= 55; core++)
      check(cores.hold_of(core, line) == 0, $sformatf("core %0d still holds the line after GrantM", core));
    perform_quiet(56, PUTM, line);
  endtask

  // A PutS to an O line, and then a miss that takes the line as its victim, while the handler
  // reads nothing. The other seven ways hold read overflow traps, so the O line is the only
  // victim. The report comes first, so the victim owned trap must not invalidate the core
  // that put the line.
  task automatic report_before_victim();
    line_t line;
    line_t others[7];
    line_t missed;
    int waiting[$];
    int miss;
    int mark;
    string expected;
    line = make_line(1, 150, 23'h7D000);
    missed = make_line(1, 150, 23'h7D100);
    for (int core = 60; core <= 65; core++) perform_quiet(core, GETS, line);
    foreach (others[i]) begin
      others[i] = make_line(1, 150, 23'h7D001 + 23'(i));
      for (int core = 66; core < 70; core++) perform_quiet(core, GETS, others[i]);
    end
    settle("full set for the victim owned trap");
    check(sb.entry_state(line) == ST_O, "line for the victim owned trap not in O");

    handler.evt_ready_percent = 0;
    mark = handler.seen_records.size();
    foreach (others[i]) waiting.push_back(cores.issue(70 + i, GETS, others[i], 0));
    wait_cycles(60);
    expect_operation(62, PUTS, line, PUT_ACK, "PutS to an O line in a locked set");
    cores.inv_log.delete();
    cores.log_invs = 1;
    miss = cores.issue(77, GETS, missed, 0);
    while (!cores.done(miss)) @(tick_done);
    check(cores.operations[miss].reply == NACK, "miss in a set with one unlocked way not Nacked");
    wait_cycles(60);
    handler.evt_ready_percent = 100;
    expect_replies(waiting, GRANT_S, "read overflow beside the O victim");
    settle("victim owned trap behind a report");
    cores.log_invs = 0;

    expected = "";
    foreach (others[i]) expected = {expected, $sformatf(" %0d:%0d", TRAP_READ_OVERFLOW, 70 + i)};
    expected = {expected, $sformatf(" %0d:62 %0d:77", TRAP_PUT_OWNED, TRAP_VICTIM_OWNED)};
    check(record_sequence(mark, 1) == expected,
          $sformatf("records of the report and the victim (kind:src)%s, expected%s", record_sequence(mark, 1),
                    expected));
    check(cores.inv_log.size() == 5, $sformatf("victim owned trap sent %0d Invs, expected 5", cores.inv_log.size()));
    foreach (cores.inv_log[i])
      check(cores.inv_log[i].dst != 62 && cores.inv_log[i].line == line,
            $sformatf("victim owned trap sent Inv to core %0d for %h", cores.inv_log[i].dst, cores.inv_log[i].line));
    for (int core = 60; core <= 65; core++)
      check(cores.hold_of(core, line) == 0, $sformatf("core %0d still holds the victim", core));
    expect_operation(77, GETS, missed, GRANT_S, "miss retried after the victim owned trap");
  endtask

  // Write tag moves the entry to another line. Seven parked read overflows hold the lower
  // lock slots of the bank, so the parity trap takes its last slot, and the write tag must
  // reach that slot and leave the others as they are.
  task automatic tag_move_on_last_slot(input int bank);
    line_t line;
    line_t moved;
    int held[$];
    line = make_line(bank, 22, 23'h0CCCC);
    moved = make_line(bank, 22, 23'h0CCCD);
    perform_quiet(20, GETS, line);
    arm_injection(bank);
    perform_quiet(21, GETS, line);
    sb.inject_parity(line);
    wait_injected(bank);
    park_read_overflows(bank, 170, LL_SHARE - 1, held);
    handler.repair_tag_set = 1;
    handler.repair_tag = line_tag(moved);
    expect_operation(22, GETS, make_line(bank, 22, 23'h0CCCE), NACK, "lookup of a set with a parity error");
    wait_cycles(300);
    handler.park_waiting = 0;
    handler.release_parked();
    expect_replies(held, GRANT_S, "read overflow parked beside the tag rewrite");
    settle("tag rewrite");
    handler.repair_tag_set = 0;
    check(sb.entry_state(moved) == ST_S && sb.entry_state(line) == ST_I, "write tag did not move the entry");
    expect_operation(20, PUTS, line, PUT_ACK, "stale PutS after the tag moved");
    expect_operation(21, PUTS, line, PUT_ACK, "stale PutS after the tag moved");
    cores.inv_log.delete();
    cores.log_invs = 1;
    perform_quiet(23, GETM, moved);
    check(cores.inv_log.size() == 2, $sformatf("write to the moved line sent %0d Invs, expected 2", cores.inv_log.size()));
    cores.log_invs = 0;
    perform_quiet(24, GETS, line);
    perform_quiet(23, PUTM, moved);
  endtask

  // Read overflows on way 0 of count sets from first_set, parked in the handler, so that they
  // hold the lowest lock slots of the bank. Nothing may wait for quiet until they are released.
  task automatic park_read_overflows(input int bank, input int first_set, input int count, output int held[$]);
    held.delete();
    for (int i = 0; i < count; i++)
      for (int core = 1; core <= 4; core++) perform_quiet(core, GETS, make_line(bank, first_set + i, 23'h0E500));
    settle("S lines for the parked read overflows");
    handler.park_waiting = 1;
    for (int i = 0; i < count; i++) held.push_back(cores.issue(5, GETS, make_line(bank, first_set + i, 23'h0E500), 0));
    while (handler.parked.size() < count) @(tick_done);
  endtask

  // A parity error on a way that a read overflow trap holds. The engine must keep the parity
  // record until that trap's unlock: a handler that unlocked the parity trap first would
  // release the line under the read overflow, and a sharer's upgrade would get M while the
  // reader still waits for S. The trap's unlock marks the way, so the parity unlock then
  // leaves the O entry as it is. Read overflows on way 0 of other sets of the bank are parked
  // first, so the trap on the failing way takes lock slot held_before of the bank.
  task automatic parity_behind_trap(input int bank, input int held_before);
    line_t line;
    int reader;
    int upgrade;
    int traps;
    int held[$];
    line = make_line(bank, 160, 23'h0E500);
    for (int core = 1; core <= 4; core++) perform_quiet(core, GETS, line);
    park_read_overflows(bank, 161, held_before, held);

    // The read overflow's own write-back carries the error
    arm_injection(bank);
    reader = cores.issue(5, GETS, line, 0);
    while (handler.parked.size() < held_before + 1) @(tick_done);
    sb.inject_parity(line);
    wait_injected(bank);

    traps = sb.count_traps;
    expect_operation(6, GETS, make_line(bank, 160, 23'h0E501), NACK, "lookup of a set whose locked way fails parity");
    upgrade = cores.issue(1, GETM, line, 1);
    wait_cycles(300);
    check(sb.count_traps == traps,
          $sformatf("parity record of bank %0d sent while a read overflow trap in lock slot %0d holds its way",
                    bank, held_before));
    check(!cores.done(upgrade), "upgrade answered while the line is locked by a read overflow trap");

    handler.park_waiting = 0;
    handler.release_parked();
    while (!cores.done(reader)) @(tick_done);
    check(cores.operations[reader].reply == GRANT_S, "read overflow under the parity error not granted S");
    expect_replies(held, GRANT_S, "read overflow held beside the parity error");
    while (!cores.done(upgrade)) @(tick_done);
    check(cores.operations[upgrade].reply == GRANT_M, "upgrade after the parity recovery not granted M");
    settle("parity error under a read overflow trap");
    check(sb.count_traps == traps + 2,
          $sformatf("%0d records after the read overflow, expected a parity and a write owned record",
                    sb.count_traps - traps));
    for (int core = 2; core <= 5; core++)
      check(cores.hold_of(core, line) == 0, $sformatf("core %0d still holds the line after the upgrade", core));
    perform_quiet(1, PUTM, line);
  endtask

  // A handler that still answered a put owned report the old way would unlock the report's
  // lock field with reply 3. When a write owned trap holds that index, the unlock releases
  // it and its GetM gets Nack, and the retry traps again.
  task automatic stale_report_unlock();
    line_t line;
    int write;
    logic [127:0] word;
    int pointers[$];
    line = make_line(0, 151, 23'h7E000);
    for (int core = 80; core <= 85; core++) perform_quiet(core, GETS, line);
    expect_operation(82, PUTS, line, PUT_ACK, "PutS to an O line before the stale unlock");
    settle("report before the stale unlock");

    handler.hold_records = 1;
    write = cores.issue(86, GETM, line, 1);
    while (handler.records.size() == 0) @(tick_done);
    word = handler.records[0].word;
    check(word[66:64] == TRAP_WRITE_OWNED, $sformatf("record %h for the GetM to an O line", word));
    for (int i = 0; i < 4; i++) pointers.push_back(int'(word[26 + 8 * i +: 8]));
    handler.push_command(handler.make_unlock(int'(word[123:119]), REPLY_RESERVED, ST_O, pointers), cycle);
    while (cores.operations[write].nacks == 0 && !cores.done(write)) @(tick_done);
    check(cores.operations[write].nacks == 1, "write owned trap unlocked with reply 3 was not Nacked");
    void'(handler.records.pop_front());
    handler.hold_records = 0;
    while (!cores.done(write)) @(tick_done);
    check(cores.operations[write].reply == GRANT_M, "GetM retried after the stale unlock not granted M");
    settle("stale unlock of a write owned trap");
    for (int core = 80; core <= 85; core++)
      check(cores.hold_of(core, line) == 0, $sformatf("core %0d still holds the line after GrantM", core));
    perform_quiet(86, PUTM, line);
  endtask

  // Parity errors beside traps on the same way of other sets and banks. In every bank, read
  // overflow traps hold way 0 of seven of the sets 200 to 207 (lock slots 0 to 6), and the
  // parity error is on way 0 of the eighth, set 200 + bank, which the partner bank (bank
  // with bit 0 flipped) holds. No trap holds the failing way, so no parity record may wait.
  task automatic parity_beside_traps();
    int handles[$];
    int readers[$];
    int traps;
    line_t line;
    for (int core = 1; core <= 4; core++) begin
      handles.delete();
      for (int b = 0; b < BANKS; b++)
        for (int set = 200; set < 208; set++)
          if (set != 200 + b) handles.push_back(cores.issue(core, GETS, make_line(b, set, 23'h0E600), 1));
      expect_replies(handles, GRANT_S, "S lines beside the parity errors");
    end
    for (int b = 0; b < BANKS; b++) perform_quiet(1, GETS, make_line(b, 200 + b, 23'h0E601));
    settle("traps beside parity errors");

    handler.park_waiting = 1;
    for (int b = 0; b < BANKS; b++)
      for (int set = 200; set < 208; set++)
        if (set != 200 + b) readers.push_back(cores.issue(5, GETS, make_line(b, set, 23'h0E600), 0));
    while (handler.parked.size() < readers.size()) @(tick_done);
    for (int b = 0; b < BANKS; b++) begin
      line = make_line(b, 200 + b, 23'h0E601);
      arm_injection(b);
      perform_quiet(2, GETS, line);
      sb.inject_parity(line);
      wait_injected(b);
      traps = sb.count_traps;
      expect_operation(6, GETS, make_line(b, 200 + b, 23'h0E602), NACK, "lookup of a set with a parity error");
      for (int waited = 0; waited < 300 && sb.count_traps == traps; waited++) @(tick_done);
      check(sb.count_traps == traps + 1, $sformatf("parity record of bank %0d held for traps on other sets or banks", b));
    end
    foreach (readers[i]) check(!cores.done(readers[i]), "parked read overflow answered");

    handler.park_waiting = 0;
    handler.release_parked();
    expect_replies(readers, GRANT_S, "read overflow beside a parity error");
    settle("parity errors beside traps");
    for (int b = 0; b < BANKS; b++) begin
      line = make_line(b, 200 + b, 23'h0E601);
      perform_quiet(7, GETM, line);
      check(cores.hold_of(1, line) == 0 && cores.hold_of(2, line) == 0, "sharer lost by the parity recovery beside traps");
      perform_quiet(7, PUTM, line);
    end
  endtask
