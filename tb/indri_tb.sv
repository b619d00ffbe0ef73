// Self-checking testbench of the directory slice
`timescale 1ns/1ps
module indri_tb;
  import indri_tb_pkg::*;

  // Clocks and resets
  logic dir_clk = 0;
  logic fab_clk = 0;
  logic dir_rst_n = 0;
  logic fab_rst_n = 0;
  real dir_period = 1.111;
  real fab_period = 4.0;

  // Ports
  logic        scan_en = 0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;
  logic        req_valid = 0;
  logic [79:0] req_data = '0;
  logic        req_credit;
  logic        msg_valid;
  logic [79:0] msg_data;
  logic        msg_credit = 0;
  logic        ack_valid = 0;
  logic [23:0] ack_data = '0;
  logic        hdl_cmd_valid = 0;
  logic [63:0] hdl_cmd_data = '0;
  logic        hdl_cmd_ready;
  logic        hdl_evt_valid;
  logic [63:0] hdl_evt_data;
  logic        hdl_evt_ready = 0;
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  indri_dir dut (
    .dir_clk(dir_clk),
    .fab_clk(fab_clk),
    .dir_rst_n(dir_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_data(req_data),
    .req_credit(req_credit),
    .msg_valid(msg_valid),
    .msg_data(msg_data),
    .msg_credit(msg_credit),
    .ack_valid(ack_valid),
    .ack_data(ack_data),
    .hdl_cmd_valid(hdl_cmd_valid),
    .hdl_cmd_data(hdl_cmd_data),
    .hdl_cmd_ready(hdl_cmd_ready),
    .hdl_evt_valid(hdl_evt_valid),
    .hdl_evt_data(hdl_evt_data),
    .hdl_evt_ready(hdl_evt_ready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  indri_tb_ahb u_ahb (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  string test_name = "";
  int seed = 1;
  random_source random = new(4);

  // Bench models, made before any other process runs
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($value$plusargs("victim_rate=%d", victim_rate));
    sb = new();
    sb.trace = $test$plusargs("trace");
    links = new();
    cores = new();
    handler = new();
    random = new(seed * 7 + 1);
    links.random = new(seed * 7 + 2);
    cores.random = new(seed * 7 + 3);
    handler.random = new(seed * 7 + 4);
  end

  // Clock generation. The fabric clock starts 0.37 ns late so that the two edges
  // drift through every phase relation.
  real dir_high = 0.555;
  real dir_low = 0.556;

  initial begin
    if (!$value$plusargs("period_ns=%f", dir_period)) dir_period = 1.111;
    dir_high = $floor(dir_period * 500.0 + 0.5) / 1000.0;
    dir_low = dir_period - dir_high;
    forever begin
      #(dir_low) dir_clk = 1;
      #(dir_high) dir_clk = 0;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(fab_period / 2.0) fab_clk = 1;
      #(fab_period / 2.0) fab_clk = 0;
    end
  end

  // Cycle loop: sample the ports, run the models, drive the next cycle
  longint cycle = 0;
  longint dir_release_cycle = -1;
  bit in_dir_reset = 1;
  event tick_done;

  // Traffic generators, run from the cycle loop
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  int generator = GEN_NONE;

  // Handler command port held by a test instead of the handler model
  bit test_owns_command = 0;
  logic [63:0] test_command = '0;
  longint test_command_accepted = -1;
  longint first_ready = -1;

  always @(posedge dir_clk) begin
    cycle++;
    sb.now = cycle;
    if (!dir_rst_n) begin
      if (!in_dir_reset) begin
        sb.reset_model();
        cores.reset_cores();
        handler.reset_handler();
        reset_generators();
      end
      links.reset_links();
      in_dir_reset = 1;
      dir_release_cycle = -1;
      first_ready = -1;
    end else begin
      if (in_dir_reset) begin
        sb.reset_model();
        cores.reset_cores();
        handler.reset_handler();
        links.reset_links();
        reset_generators();
        in_dir_reset = 0;
        dir_release_cycle = cycle;
      end
      links.sample(cycle, req_credit, msg_valid, msg_data);
      if (test_owns_command && hdl_cmd_valid && hdl_cmd_ready && test_command_accepted < 0)
        test_command_accepted = cycle - 1;
      handler.sample(cycle, hdl_cmd_ready, hdl_evt_valid, hdl_evt_data);
      if (hdl_cmd_ready && first_ready < 0) first_ready = cycle - 1;
      cores.tick(cycle);
      generate_traffic();
      handler.drive(cycle);
      links.drive(cycle);
      sb.step();
    end
    req_valid <= links.req_valid_next;
    req_data <= links.req_data_next;
    msg_credit <= links.msg_credit_next;
    ack_valid <= links.ack_valid_next;
    ack_data <= links.ack_data_next;
    hdl_evt_ready <= in_dir_reset ? 1'b0 : handler.evt_ready_next;
    if (test_owns_command) begin
      hdl_cmd_valid <= !in_dir_reset && test_command_accepted < 0;
      hdl_cmd_data <= test_command;
    end else begin
      hdl_cmd_valid <= in_dir_reset ? 1'b0 : handler.cmd_valid_next;
      hdl_cmd_data <= handler.cmd_data_next;
    end
    -> tick_done;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(tick_done);
  endtask

  // Line pools for the generators

  typedef struct {
    line_t line;
    int users[$];
    int handle;
  } pool_line_t;
  pool_line_t pool[BANKS][$];
  int pool_next_bank = 0;
  int generator_target = 0;
  int generator_issued = 0;
  int generator_rate = 100;
  int generator_get_m = 40;
  int victim_requests = 800;
  int victim_rate = 10;

  function automatic void reset_generators();
    foreach (pool[b]) foreach (pool[b][i]) pool[b][i].handle = -1;
  endfunction

  function automatic bit line_busy(pool_line_t item);
    if (item.handle < 0) return 0;
    return !cores.done(item.handle);
  endfunction

  // One operation on a pool line, allowed by the core rules, or none
  function automatic bit pick_operation(pool_line_t item, bit one_message, output int core, output int kind);
    int start;
    start = random.range(0, item.users.size() - 1);
    for (int i = 0; i < item.users.size(); i++) begin
      int held;
      int others;
      int owners;
      core = item.users[(start + i) % item.users.size()];
      if (!cores.can_issue(core, item.line)) continue;
      held = cores.hold_of(core, item.line);
      others = 0;
      owners = 0;
      foreach (item.users[j]) begin
        if (item.users[j] == core) continue;
        if (cores.hold_of(item.users[j], item.line) != 0) others++;
        if (cores.hold_of(item.users[j], item.line) == 2) owners++;
      end
      if (held == 2) begin
        kind = PUTM;
        return 1;
      end
      if (held == 1) begin
        kind = (random.chance(30) && (!one_message || others == 0)) ? GETM : PUTS;
        return 1;
      end
      if (one_message && owners > 0) continue;
      kind = (random.chance(generator_get_m) && (!one_message || others == 0)) ? GETM : GETS;
      return 1;
    end
    return 0;
  endfunction

  function automatic void generate_traffic();
    if (generator == GEN_NONE || generator_issued >= generator_target) return;
    if (generator == GEN_WORKLOAD) begin
      // One request a cycle, banks in turn, lines with no open operation
      if (links.send_queue.size() > 1) return;
      for (int attempt = 0; attempt < 4; attempt++) begin
        int b;
        int start;
        b = pool_next_bank;
        start = random.range(0, pool[b].size() - 1);
        for (int i = 0; i < pool[b].size(); i++) begin
          int index;
          int core;
          int kind;
          index = (start + i) % pool[b].size();
          if (line_busy(pool[b][index])) continue;
          if (!pick_operation(pool[b][index], 1, core, kind)) continue;
          pool[b][index].handle = cores.issue(core, kind, pool[b][index].line);
          generator_issued++;
          pool_next_bank = (b + 1) % BANKS;
          return;
        end
        pool_next_bank = (b + 1) % BANKS;
      end
      return;
    end
    if (!random.chance(generator_rate)) return;
    begin
      int b;
      int index;
      int core;
      int kind;
      b = random.range(0, BANKS - 1);
      if (pool[b].size() == 0) return;
      index = random.range(0, pool[b].size() - 1);
      core = pool[b][index].users[random.range(0, pool[b][index].users.size() - 1)];
      if (!cores.can_issue(core, pool[b][index].line)) return;
      case (cores.hold_of(core, pool[b][index].line))
        0: kind = random.chance(generator_get_m) ? GETM : GETS;
        1: kind = random.chance(40) ? GETM : PUTS;
        default: kind = PUTM;
      endcase
      void'(cores.issue(core, kind, pool[b][index].line));
      generator_issued++;
    end
  endfunction

  // Fills the pools: lines_per_bank lines in the given number of sets, each used by a few cores
  function automatic void build_pool(int lines_per_bank, int sets_per_bank, int cores_per_line, int core_span);
    foreach (pool[b]) begin
      int sets[$];
      pool[b].delete();
      for (int s = 0; s < sets_per_bank; s++) sets.push_back((s * 37 + b * 11 + 5) % SETS);
      for (int i = 0; i < lines_per_bank; i++) begin
        pool_line_t item;
        item.line = make_line(b, sets[i % sets_per_bank], 23'(random.next()));
        for (int c = 0; c < cores_per_line; c++) item.users.push_back(random.range(0, core_span - 1));
        item.handle = -1;
        pool[b].push_back(item);
      end
    end
  endfunction

  // Common steps

  task automatic fail(input string text);
    sb.fail(text);
  endtask

  task automatic check(input bit condition, input string text);
    if (!condition) sb.fail(text);
  endtask

  // Both resets from power-up, then the clear and the first credits
  task automatic start_up();
    dir_rst_n = 0;
    fab_rst_n = 0;
    #(fab_period * 10 + 0.3);
    fab_rst_n = 1;
    #(fab_period * 1.7);
    dir_rst_n = 1;
    wait_after_dir_reset(1);
  endtask

  // After dir_rst_n releases: no credit and no command ready during the clear, then 8 credits
  task automatic wait_after_dir_reset(input bit check_ready);
    int waited;
    waited = 0;
    while (dir_release_cycle < 0) @(tick_done);
    while (links.credits_seen < REQ_CREDITS && waited < 2000) begin
      @(tick_done);
      waited++;
    end
    check(links.credits_seen == REQ_CREDITS, $sformatf("%0d request credits after the reset", links.credits_seen));
    check(links.first_credit - dir_release_cycle >= CLEAR_CYCLES,
          $sformatf("first request credit %0d cycles after dir_rst_n released, before the %0d-cycle clear",
                    links.first_credit - dir_release_cycle, CLEAR_CYCLES));
    if (check_ready) begin
      check(first_ready < 0 || first_ready >= links.first_credit,
            $sformatf("hdl_cmd_ready high in cycle %0d, before the clear ended (first credit %0d)", first_ready,
                      links.first_credit));
    end
    wait_cycles(20);
    check(links.credits_seen == REQ_CREDITS, $sformatf("%0d request credits after the clear", links.credits_seen));
  endtask

  // Waits until every operation, ack and handler command has finished
  task automatic wait_quiet(input int limit, input string where);
    int waited;
    waited = 0;
    while (waited < limit) begin
      if (cores.idle() && links.idle() && handler.idle() && sb.quiet() && !links.req_valid_next) break;
      @(tick_done);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: not quiet after %0d cycles", where, limit));
      sb.report_open();
    end
  endtask

  // Lets every lock and credit window of the model close
  task automatic settle(input string where);
    wait_quiet(20000, where);
    wait_cycles(sb.lock_margin + 4);
  endtask

  function automatic string core_list(int list[$]);
    string text;
    text = "";
    foreach (list[i]) text = {text, (i > 0) ? " " : "", $sformatf("%0d", list[i])};
    return {"{", text, "}"};
  endfunction

  // The handler's own sharer list of an O line, compared as a set
  task automatic check_software(input line_t line, input int expected[$], input string where);
    int list[$];
    bit same;
    if (handler.software.exists(line)) list = handler.software[line];
    same = list.size() == expected.size();
    foreach (expected[i]) if (!handler.listed(list, expected[i])) same = 0;
    if (!same)
      fail($sformatf("%s: handler's list of %h is %s, expected %s", where, line, core_list(list), core_list(expected)));
  endtask

  task automatic run_operation(input int core, input int kind, input line_t line, output int handle);
    handle = cores.issue(core, kind, line, 0);
    while (!cores.done(handle)) @(tick_done);
  endtask

  // One operation, with no retry, whose reply must be the expected one
  task automatic expect_operation(input int core, input int kind, input line_t line, input int reply, input string where);
    int handle;
    run_operation(core, kind, line, handle);
    if (cores.operations[handle].reply != reply)
      fail($sformatf("%s: %s from core %0d for %h got %s, expected %s", where, type_name(kind), core, line,
                     msg_name(cores.operations[handle].reply), msg_name(reply)));
  endtask

  // Operation retried until it is performed
  task automatic perform(input int core, input int kind, input line_t line, output int handle);
    handle = cores.issue(core, kind, line, 1);
    while (!cores.done(handle)) @(tick_done);
  endtask

  task automatic perform_quiet(input int core, input int kind, input line_t line);
    int handle;
    perform(core, kind, line, handle);
  endtask

  function automatic int latency_of(int handle);
    return int'(cores.operations[handle].reply_time - cores.operations[handle].last_sent);
  endfunction

  // Request to grant with nothing queued
  task automatic check_latency(input int core, input int kind, input line_t line, input string where, output int latency);
    int handle;
    wait_quiet(20000, where);
    wait_cycles(8);
    run_operation(core, kind, line, handle);
    latency = latency_of(handle);
    if (cores.operations[handle].reply != GRANT_S && cores.operations[handle].reply != GRANT_M)
      fail($sformatf("%s: %s got %s", where, type_name(kind), msg_name(cores.operations[handle].reply)));
    if (latency != GRANT_LATENCY)
      fail($sformatf("%s: %s to grant took %0d cycles, expected %0d", where, type_name(kind), latency, GRANT_LATENCY));
  endtask

  // Counters against the scoreboard's counts, with the slice quiet
  task automatic check_registers(input string where);
    logic [31:0] value;
    u_ahb.expect_read(REG_ID, ID_VALUE, {where, ": ID"});
    u_ahb.read_ok(REG_STATUS, value);
    check(value[0] == 1, $sformatf("%s: STATUS clear done is 0", where));
    check(value[1] == (sb.count_ack_errors > 0), $sformatf("%s: STATUS ack error %0d, expected %0d", where,
                                                             value[1], sb.count_ack_errors > 0));
    u_ahb.expect_read(REG_REQUESTS, sb.count_requests, {where, ": REQUESTS"});
    u_ahb.expect_read(REG_GRANTS, sb.count_grants, {where, ": GRANTS"});
    u_ahb.expect_read(REG_NACKS, sb.count_nacks, {where, ": NACKS"});
    u_ahb.expect_read(REG_TRAPS, sb.count_traps, {where, ": TRAPS"});
    u_ahb.expect_read(REG_ACK_ERRORS, sb.count_ack_errors, {where, ": ACK_ERRORS"});
  endtask

  // Arms ERR_INJECT for a bank and waits until the slice has seen it
  task automatic arm_injection(input int bank);
    u_ahb.write_ok(REG_ERR_INJECT, 32'(1 | (bank << 1)));
    u_ahb.expect_read(REG_ERR_INJECT, 32'(1 | (bank << 1)), "ERR_INJECT after arming");
    wait_cycles(12);
  endtask

  // Polls ERR_INJECT until the arm bit has cleared itself
  task automatic wait_injected(input int bank);
    logic [31:0] value;
    for (int i = 0; i < 40; i++) begin
      u_ahb.read_ok(REG_ERR_INJECT, value);
      if (value[0] == 0) break;
    end
    check(value == 32'(bank << 1), $sformatf("ERR_INJECT reads %h after the write-back, expected %h", value, bank << 1));
  endtask

  // Runs

  `include "indri_tb_tests.svh"

  // Test selection and watchdog
  longint watchdog_cycles = 100000;

  initial begin
    #1;
    while (cycle < watchdog_cycles) @(tick_done);
    sb.report_open();
    $display("BENCH FAIL: watchdog, %s still running after %0d cycles", test_name, watchdog_cycles);
    $finish;
  end

  // A run may name several tests, separated by commas, which then follow each other
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "directed": test_directed();
      "traps": test_traps();
      "trap_queue": test_trap_queue();
      "writes": test_writes();
      "full": test_full();
      "same_set": test_same_set();
      "parity": test_parity();
      "idle": test_idle();
      "reset_dir": test_reset_dir();
      "reset_fab": test_reset_fab();
      "reset_both": test_reset_both();
      "random": test_random();
      default: begin
        $display("BENCH FAIL: unknown test '%s'", name);
        $finish;
      end
    endcase
  endtask

  initial begin
    string name;
    #0.1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, dir_period);
    name = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] != ",") begin
        name = {name, string'(test_name[i])};
      end else begin
        run_test(name);
        wait_quiet(40000, {"end of ", name});
        name = "";
      end
    end
    run_test(name);
    finish_run();
  end

  task automatic finish_run();
    wait_quiet(40000, "end of run");
    sb.report_open();
    $display("FIGURE cycles %0d", cycle);
    $display("requests %0d grants %0d nacks %0d (credit %0d, lock %0d) writes %0d victims %0d traps %0d (reports %0d)",
             sb.count_requests, sb.count_grants, sb.count_nacks, sb.count_credit_nacks,
             sb.count_lock_nacks, sb.count_writes, sb.count_victims, sb.count_traps, sb.count_reports);
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", sb.errors);
    $finish;
  endtask

endmodule
