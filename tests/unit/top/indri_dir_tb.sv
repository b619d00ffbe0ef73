// Unit testbench of the top level with stand-in partitions
`timescale 1ns/1ps

module indri_dir_tb;
  import indri_pkg::*;

  localparam real DIR_PERIOD = 1.111;
  localparam real FAB_PERIOD = 4.0;
  localparam real SKEW = 0.1;
  localparam int RESET_FAB_CYCLES = 8;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_ERR_INJECT = 10'h002;
  localparam logic [9:0] ADDR_ERR_LOG = 10'h003;
  localparam logic [9:0] ADDR_REQUESTS = 10'h004;
  localparam logic [9:0] ADDR_GRANTS = 10'h005;
  localparam logic [9:0] ADDR_NACKS = 10'h006;
  localparam logic [9:0] ADDR_TRAPS = 10'h007;
  localparam logic [9:0] ADDR_ACK_ERRORS = 10'h008;
  localparam logic [9:0] ADDR_REGION = 10'h040;

  // clocks and ports
  logic        dir_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        dir_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [33:0] scan_in = '0;
  logic [33:0] scan_out;
  logic        req_valid = 1'b0;
  logic [79:0] req_data = '0;
  logic        req_credit;
  logic        msg_valid;
  logic [79:0] msg_data;
  logic        msg_credit = 1'b0;
  logic        ack_valid = 1'b0;
  logic [23:0] ack_data = '0;
  logic        hdl_cmd_valid = 1'b0;
  logic [63:0] hdl_cmd_data = '0;
  logic        hdl_cmd_ready;
  logic        hdl_evt_valid;
  logic [63:0] hdl_evt_data;
  logic        hdl_evt_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  always #(DIR_PERIOD / 2) dir_clk = !dir_clk;
  always #(FAB_PERIOD / 2) fab_clk = !fab_clk;

  indri_dir dut (
    .dir_clk       (dir_clk),
    .fab_clk       (fab_clk),
    .dir_rst_n     (dir_rst_n),
    .fab_rst_n     (fab_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .req_credit    (req_credit),
    .msg_valid     (msg_valid),
    .msg_data      (msg_data),
    .msg_credit    (msg_credit),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .hdl_cmd_valid (hdl_cmd_valid),
    .hdl_cmd_data  (hdl_cmd_data),
    .hdl_cmd_ready (hdl_cmd_ready),
    .hdl_evt_valid (hdl_evt_valid),
    .hdl_evt_data  (hdl_evt_data),
    .hdl_evt_ready (hdl_evt_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  // bench state
  int errors = 0;
  int cycle = 0;
  int req_credits = 0;
  int credits_seen = 0;
  int link_outstanding = 0;
  int credits_to_return = 0;
  bit hold_msg_credits = 1'b0;
  int messages = 0;
  int grants = 0;
  int nacks = 0;
  int requests = 0;
  int evt_beats = 0;
  int records = 0;
  int parity_records = 0;
  bit random_evt_ready = 1'b1;
  // Expectations are rings with explicit indices. Conditional pop_front
  // calls were seen to pop every queue of the chain in Verilator.
  localparam int RING = 1024;
  logic [MSG_W-1:0] reply_ring [BANKS][RING];
  int               reply_head [BANKS];
  int               reply_tail [BANKS];
  logic [MSG_W-1:0] engine_ring [RING];
  int               engine_head = 0;
  int               engine_tail = 0;
  logic [MSG_W-1:0] order_ring [RING];
  int               order_head = 0;
  int               order_tail = 0;
  logic [HDL_W-1:0] beat_ring [RING];
  int               beat_head = 0;
  int               beat_tail = 0;
  bit previous_evt_waiting = 1'b0;
  logic [HDL_W-1:0] previous_evt_data;
  int dir_accesses = 0;
  int first_credit_cycle = -1;
  int release_cycle = 0;
  logic [MSG_W-1:0] message;
  logic [MSG_W-1:0] expected;
  int message_bank;
  logic [HDL_W-1:0] parity_command;
  int last_credit_cycle = -1;

  task automatic fail(input string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // expected replies of each bank, in order
  function automatic int all_replies_due();
    int count;
    count = 0;
    for (int b = 0; b < BANKS; b++)
      count = count + reply_tail[b] - reply_head[b];
    return count;
  endfunction

  // drive just after a rising edge, sample at the falling edge
  task automatic tick(input int count = 1);
    repeat (count) @(posedge dir_clk);
    #(SKEW);
  endtask

  task automatic fab_tick(input int count = 1);
    repeat (count) @(posedge fab_clk);
    #(SKEW);
  endtask

  function automatic logic [MSG_W-1:0] reply_for(input logic [REQ_USED_W-1:0] request);
    logic [MSG_W-1:0] reply;
    reply = '0;
    case (request[2:0])
      3'd0:
        reply[2:0] = MSG_GRANT_S;
      3'd1:
        reply[2:0] = MSG_GRANT_M;
      3'd2, 3'd3:
        reply[2:0] = MSG_PUT_ACK;
      default:
        reply[2:0] = MSG_NACK;
    endcase
    reply[MSG_DST_LO +: 8] = request[REQ_SRC_LO +: 8];
    reply[MSG_TXN_LO +: 8] = request[REQ_TXN_LO +: 8];
    reply[MSG_LINE_LO +: LINE_W] = request[REQ_LINE_LO +: LINE_W];
    return reply;
  endfunction

  function automatic logic [REQ_USED_W-1:0] make_request(input int bank, input logic [2:0] kind);
    logic [REQ_USED_W-1:0] request;
    request = REQ_USED_W'({$urandom, $urandom});
    request[2:0] = kind;
    request[REQ_LINE_LO + LINE_BANK_LO +: BANK_W] = BANK_W'(bank);
    return request;
  endfunction

  // request link
  task automatic send_request(input logic [REQ_USED_W-1:0] request);
    int wait_cycles;
    wait_cycles = 0;
    while (req_credits == 0) begin
      tick();
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("no request credit");
        return;
      end
    end
    req_credits--;
    req_valid = 1'b1;
    req_data = {23'(~$urandom), request};
    message_bank = int'(request[REQ_LINE_LO + LINE_BANK_LO +: BANK_W]);
    reply_ring[message_bank][reply_tail[message_bank] % RING] = reply_for(request);
    reply_tail[message_bank]++;
    requests++;
    tick();
    req_valid = 1'b0;
    req_data = {$urandom, $urandom, 16'(~$urandom)};
  endtask

  task automatic send_ack(input logic [7:0] token);
    ack_valid = 1'b1;
    ack_data = {8'(~$urandom), 8'($urandom), token};
    tick();
    ack_valid = 1'b0;
    ack_data = 24'($urandom);
  endtask

  // Expectations are queued at the drive time, never at the sampling edge
  // where the monitors run.
  task automatic send_command(input logic [HDL_W-1:0] command);
    int wait_cycles;
    if (command[2:0] == 3'd0) begin
      logic [MSG_W-1:0] inv;
      inv = '0;
      inv[2:0] = MSG_INV;
      inv[MSG_DST_LO +: 8] = command[15:8];
      inv[MSG_TOKEN_LO +: 8] = command[23:16];
      engine_ring[engine_tail % RING] = inv;
      engine_tail++;
    end else if (command[2:0] == 3'd3) begin
      beat_ring[beat_tail % RING] = command;
      beat_ring[(beat_tail + 1) % RING] = {command[63:3], command[10:8]};
      beat_tail = beat_tail + 2;
    end
    hdl_cmd_valid = 1'b1;
    hdl_cmd_data = command;
    wait_cycles = 0;
    @(negedge dir_clk);
    while (!hdl_cmd_ready) begin
      tick();
      @(negedge dir_clk);
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail("handler command never accepted");
        break;
      end
    end
    tick();
    hdl_cmd_valid = 1'b0;
    hdl_cmd_data = {$urandom, $urandom};
  endtask

  // AHB-Lite master, driving and sampling at the falling edge, where
  // hreadyout already holds the value that the next rising edge will see
  task automatic ahb_access(input logic write, input logic [9:0] word, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    int wait_cycles;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {$urandom} & 32'hFFFF_F000 | {20'd0, word, 2'b00};
    ahb_hwrite = write;
    ahb_hsize = size;
    wait_cycles = 0;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail("AHB address phase stuck");
        break;
      end
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = $urandom;
    ahb_hwrite = 1'($urandom);
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge fab_clk);
      wait_cycles++;
      if (wait_cycles > 100) begin
        fail("AHB data phase stuck");
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
    @(posedge fab_clk);
    #(SKEW);
    ahb_hwdata = $urandom;
  endtask

  task automatic ahb_read(input logic [9:0] word, output logic [31:0] rdata);
    logic error;
    ahb_access(1'b0, word, '0, 3'd2, rdata, error);
    if (error)
      fail($sformatf("read of word %0h got ERROR", word));
  endtask

  task automatic ahb_write(input logic [9:0] word, input logic [31:0] wdata);
    logic error;
    logic [31:0] rdata;
    ahb_access(1'b1, word, wdata, 3'd2, rdata, error);
    if (error)
      fail($sformatf("write of word %0h got ERROR", word));
  endtask

  task automatic check_register(input logic [9:0] word, input logic [31:0] expected, input string name);
    logic [31:0] value;
    ahb_read(word, value);
    if (value !== expected)
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // monitors
  always @(negedge dir_clk) begin
    cycle <= cycle + 1;

    if (req_credit === 1'b1) begin
      req_credits = req_credits + 1;
      credits_seen = credits_seen + 1;
      if (first_credit_cycle < 0)
        first_credit_cycle = cycle;
      last_credit_cycle = cycle;
      if (req_credits > INGRESS_ENTRIES)
        fail("more request credits than ingress entries");
    end

    // arrival order at the merge buffers, west, east, engine
    if (dut.west_push === 1'b1) begin
      order_ring[order_tail % RING] = dut.u_merge_west.push_data;
      order_tail++;
    end
    if (dut.east_push === 1'b1) begin
      order_ring[order_tail % RING] = dut.u_merge_east.push_data;
      order_tail++;
    end
    if (dut.engine_msg_valid === 1'b1) begin
      order_ring[order_tail % RING] = dut.engine_msg_data;
      order_tail++;
    end

    // a bank's valid is ignored in the cycle of its msg_taken
    if (dut.bank_msg_taken[0] && dut.u_merge_west.take_upper)
      fail("bank 0 taken twice");
    if (dut.bank_msg_taken[2] && dut.u_merge_west.take_lower)
      fail("bank 2 taken twice");
    if (dut.bank_msg_taken[1] && dut.u_merge_east.take_upper)
      fail("bank 1 taken twice");
    if (dut.bank_msg_taken[3] && dut.u_merge_east.take_lower)
      fail("bank 3 taken twice");

    if (msg_valid === 1'b1) begin
      message = msg_data[MSG_W-1:0];
      messages++;
      link_outstanding++;
      credits_to_return++;
      if (link_outstanding > MSG_LINK_CREDITS)
        fail("message sent without a link credit");
      if (msg_data[79:65] !== '0)
        fail("message link bits [79:65] not zero");
      if (order_head == order_tail)
        fail("message that never entered a merge buffer");
      else begin
        expected = order_ring[order_head % RING];
        order_head++;
        if (message !== expected)
          fail($sformatf("message %h out of arrival order, expected %h", message, expected));
      end
      if (message[2:0] == MSG_INV) begin
        if (engine_head == engine_tail)
          fail("unexpected Inv");
        else begin
          expected = engine_ring[engine_head % RING];
          engine_head++;
          if (message !== expected)
            fail($sformatf("Inv %h, expected %h", message, expected));
        end
      end else begin
        message_bank = int'(message[MSG_LINE_LO + LINE_BANK_LO +: BANK_W]);
        if (reply_head[message_bank] == reply_tail[message_bank])
          fail($sformatf("unexpected reply %h from bank %0d", message, message_bank));
        else begin
          expected = reply_ring[message_bank][reply_head[message_bank] % RING];
          reply_head[message_bank]++;
          if (message !== expected)
            fail($sformatf("bank %0d reply %h, expected %h", message_bank, message, expected));
        end
        if (message[2:0] == MSG_GRANT_S || message[2:0] == MSG_GRANT_M)
          grants++;
        if (message[2:0] == MSG_NACK)
          nacks++;
      end
    end

    // handler events: held while not taken, in order
    if (previous_evt_waiting && (hdl_evt_valid !== 1'b1 || hdl_evt_data !== previous_evt_data))
      fail("handler event changed before it was taken");
    if (hdl_evt_valid === 1'b1 && hdl_evt_ready) begin
      evt_beats++;
      if (beat_head == beat_tail)
        fail("unexpected handler event");
      else if (hdl_evt_data !== beat_ring[beat_head % RING])
        fail("handler event out of order");
      beat_head++;
      if (evt_beats % 2 == 0) begin
        records++;
        if (hdl_evt_data[2:0] == REC_PARITY)
          parity_records++;
      end
    end
    previous_evt_waiting = hdl_evt_valid === 1'b1 && !hdl_evt_ready;
    previous_evt_data = hdl_evt_data;

    // no port offers a transfer while the logic behind it is in reset
    if (!dir_rst_n && (req_credit !== 1'b0 || msg_valid !== 1'b0 || hdl_cmd_ready !== 1'b0 || hdl_evt_valid !== 1'b0))
      fail("a link is active during dir_rst_n");
    if (hdl_cmd_ready === 1'b1 && dut.all_clear !== 1'b1)
      fail("hdl_cmd_ready before the banks are clear");

    if (dut.u_regfile.access === 1'b1)
      dir_accesses++;
  end

  // message credits and event ready, driven after the edge
  always @(posedge dir_clk) begin
    #(SKEW);
    msg_credit = 1'b0;
    if (credits_to_return > 0 && !hold_msg_credits) begin
      msg_credit = 1'b1;
      credits_to_return--;
      link_outstanding--;
    end
    hdl_evt_ready = random_evt_ready ? 1'($urandom_range(0, 2) != 0) : 1'b1;
  end

  always @(negedge fab_clk) begin
    if (!fab_rst_n && ahb_hreadyout !== 1'b1)
      fail("hreadyout low during fab_rst_n");
  end

  // resets
  task automatic reset_links();
    req_credits = 0;
    credits_to_return = 0;
    link_outstanding = 0;
    order_head = order_tail;
    for (int b = 0; b < BANKS; b++)
      reply_head[b] = reply_tail[b];
    engine_head = engine_tail;
    beat_head = beat_tail;
    previous_evt_waiting = 1'b0;
    evt_beats = 0;
  endtask

  task automatic wait_clear();
    int wait_cycles;
    wait_cycles = 0;
    while (req_credits < INGRESS_ENTRIES) begin
      tick();
      wait_cycles++;
      if (wait_cycles > 1000) begin
        fail("request credits not returned after reset");
        return;
      end
    end
  endtask

  task automatic reset_both();
    dir_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_FAB_CYCLES * FAB_PERIOD);
    reset_links();
    credits_seen = 0;
    first_credit_cycle = -1;
    dir_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  task automatic wait_idle();
    int wait_cycles;
    wait_cycles = 0;
    while (dut.bank_enable !== '0 || dut.engine_enable !== 1'b0 || order_head != order_tail || beat_head != beat_tail || credits_to_return != 0) begin
      tick();
      wait_cycles++;
      if (wait_cycles > 3000) begin
        fail("partitions never went idle");
        return;
      end
    end
  endtask

  // tests
  task automatic test_clear();
    wait_clear();
    if (first_credit_cycle - release_cycle < CLEAR_CYCLES)
      fail($sformatf("request credits returned %0d cycles after reset, before the clear", first_credit_cycle - release_cycle));
    if (last_credit_cycle - first_credit_cycle != INGRESS_ENTRIES - 1)
      fail("request credits not returned one per cycle");
    tick(4);
    if (credits_seen != INGRESS_ENTRIES)
      fail($sformatf("%0d request credits after reset", credits_seen));
    check_register(ADDR_ID, 32'h1D1D_0001, "ID");
    check_register(ADDR_STATUS, 32'h1, "STATUS");
  endtask

  task automatic test_latency();
    for (int b = 0; b < BANKS; b++) begin
      int start;
      logic [REQ_USED_W-1:0] request;
      wait_idle();
      request = make_request(b, 3'(b % 2));
      start = cycle;
      send_request(request);
      for (int k = 1; k <= 9; k++) begin
        @(negedge dir_clk);
        if (k == 1 && dut.entry_valid == '0)
          fail("request not in the ingress buffer in cycle 1");
        if (k == 2 && dut.bank_req_valid[b] !== 1'b1)
          fail("request not in the dispatch register in cycle 2");
        if (k == 3 && dut.u_bank0.stage_valid[0] + dut.u_bank1.stage_valid[0] + dut.u_bank2.stage_valid[0] + dut.u_bank3.stage_valid[0] != 1)
          fail("request not in bank L in cycle 3");
        if (k < 9 && msg_valid)
          fail($sformatf("grant early, in cycle %0d", k));
        if (k == 9 && msg_valid !== 1'b1)
          fail("no grant in cycle 9");
        if (k == 9 && msg_data[MSG_W-1:0] !== reply_for(request))
          fail("wrong grant");
      end
      tick();
      $display("FIGURE grant_latency_cycles 9 (bank %0d)", b);
    end
  endtask

  task automatic test_stream();
    int start;
    int sent;
    int total;
    int wait_cycles;
    total = 400;
    start = cycle;
    for (sent = 0; sent < total; sent++)
      send_request(make_request(sent % BANKS, 3'($urandom_range(0, 4))));
    $display("FIGURE requests_per_cycle %0.3f", real'(total) / real'(cycle - start));
    if (real'(total) / real'(cycle - start) < 0.95)
      fail("request rate under one per cycle");
    wait_cycles = 0;
    while (order_head != order_tail || all_replies_due() != 0) begin
      tick();
      if (++wait_cycles > 2000) begin
        fail("replies missing after the stream");
        break;
      end
    end
  endtask

  // two banks of one side and the engine at once, link credits held back
  task automatic test_merge();
    int wait_cycles;
    hold_msg_credits = 1'b1;
    fork
      for (int i = 0; i < 40; i++)
        send_request(make_request(2 * (i % 2) + (i / 20), 3'd0));
      for (int i = 0; i < 6; i++)
        send_command({40'($urandom), 8'(i), 8'(i + 8), 5'(i), 3'd0});
      begin
        tick(60);
        hold_msg_credits = 1'b0;
      end
    join
    wait_cycles = 0;
    while (order_head != order_tail || engine_head != engine_tail) begin
      tick();
      if (++wait_cycles > 2000) begin
        fail("merge never drained");
        break;
      end
    end
  endtask

  // Partition outputs that are constant by design, driven high by the stand-ins
  // here, must not reach the banks' command inputs or the merge's token bits
  task automatic test_constants();
    localparam int TokenUsed = $clog2(PW_ENTRIES);
    wait_idle();
    dut.u_engine.all_ones = 1'b1;
    dut.u_bank0.all_ones = 1'b1;
    dut.u_bank1.all_ones = 1'b1;
    dut.u_bank2.all_ones = 1'b1;
    dut.u_bank3.all_ones = 1'b1;
    tick(2);
    if (dut.u_bank0.cmd_data[CMD_ENTRY_LO + ENT_LOCK] !== 1'b0 || dut.u_bank3.cmd_data[CMD_OP_LO + 1] !== 1'b0)
      fail("constant command bits reach the banks");
    if (dut.u_merge_west.upper_data[MSG_W-1:MSG_TOKEN_LO] !== '0 || dut.u_merge_west.lower_data[MSG_W-1:MSG_TOKEN_LO] !== '0
        || dut.u_merge_east.upper_data[MSG_W-1:MSG_TOKEN_LO] !== '0 || dut.u_merge_east.lower_data[MSG_W-1:MSG_TOKEN_LO] !== '0)
      fail("bank token bits reach the merge");
    if (dut.u_msg_port.engine_data[MSG_W-1:MSG_TOKEN_LO+TokenUsed] !== '0)
      fail("engine token bits above the pending-write index reach the merge");
    if (dut.u_msg_port.engine_data[MSG_TOKEN_LO +: TokenUsed] !== '1 || dut.u_bank2.cmd_data[CMD_SET_LO +: SET_W] !== '1)
      fail("used bits lost");
    dut.u_engine.all_ones = 1'b0;
    dut.u_bank0.all_ones = 1'b0;
    dut.u_bank1.all_ones = 1'b0;
    dut.u_bank2.all_ones = 1'b0;
    dut.u_bank3.all_ones = 1'b0;
    tick(2);
  endtask

  task automatic test_link_credits();
    int messages_before;
    wait_idle();
    hold_msg_credits = 1'b1;
    messages_before = messages;
    for (int i = 0; i < 12; i++)
      send_request(make_request(i % BANKS, 3'd0));
    tick(40);
    if (messages - messages_before != MSG_LINK_CREDITS)
      fail($sformatf("%0d messages sent on %0d link credits", messages - messages_before, MSG_LINK_CREDITS));
    hold_msg_credits = 1'b0;
    tick(40);
    if (messages - messages_before != 12)
      fail("messages lost while credits were held");
  endtask

  task automatic test_handler();
    int wait_cycles;
    int acks;
    int commands;
    logic [HDL_W-1:0] command;
    random_evt_ready = 1'b1;
    commands = dut.u_engine.commands;
    for (int i = 0; i < 6; i++) begin
      command = {$urandom, $urandom};
      command[2:0] = 3'd3;
      command[10:8] = (i == 4) ? 3'(REC_PARITY) : 3'(i % 4);
      if (i == 4)
        parity_command = command;
      send_command(command);
    end
    wait_cycles = 0;
    while (beat_head != beat_tail) begin
      tick();
      if (++wait_cycles > 500) begin
        fail("handler events missing");
        break;
      end
    end
    tick(4);
    if (dut.u_engine.commands - commands != 6)
      fail("engine did not get every handler command");
    check_register(ADDR_TRAPS, 32'(records), "TRAPS");
    check_register(ADDR_ERR_LOG, {16'd1, 3'd0, parity_command[20:19], parity_command[54:52], parity_command[28:21]}, "ERR_LOG");

    // acks, some naming no pending write
    acks = dut.u_engine.acks;
    wait_idle();
    for (int i = 0; i < 10; i++) begin
      send_ack(8'((i % 3 == 0) ? 32 + i : i));
      if (i % 4 == 0)
        tick(7);
    end
    tick(10);
    if (dut.u_engine.acks - acks != 10)
      fail($sformatf("engine got %0d of 10 acks", dut.u_engine.acks - acks));
    check_register(ADDR_ACK_ERRORS, 32'd4, "ACK_ERRORS");
    check_register(ADDR_STATUS, 32'h3, "STATUS");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic error;
    check_register(ADDR_REQUESTS, 32'(requests), "REQUESTS");
    check_register(ADDR_GRANTS, 32'(grants), "GRANTS");
    check_register(ADDR_NACKS, 32'(nacks), "NACKS");
    check_register(ADDR_REGION, 32'd0, "REGION");
    check_register(10'h3FF, 32'd0, "unlisted word");
    ahb_write(ADDR_ID, 32'hFFFF_FFFF);
    check_register(ADDR_ID, 32'h1D1D_0001, "ID after a write");

    // other sizes get the two-cycle ERROR
    ahb_access(1'b0, ADDR_ID, '0, 3'd1, value, error);
    if (!error)
      fail("halfword read not answered with ERROR");
    ahb_access(1'b1, ADDR_ERR_INJECT, 32'h7, 3'd0, value, error);
    if (!error)
      fail("byte write not answered with ERROR");
    check_register(ADDR_ERR_INJECT, 32'd0, "ERR_INJECT after a byte write");

    // error injection clears its arm after that bank's write-back
    wait_idle();
    ahb_write(ADDR_ERR_INJECT, 32'h5);
    check_register(ADDR_ERR_INJECT, 32'h5, "ERR_INJECT armed");
    if (dut.err_inject !== 4'b0100)
      fail("err_inject does not select bank 2");
    send_request(make_request(1, 3'd0));
    tick(20);
    check_register(ADDR_ERR_INJECT, 32'h5, "ERR_INJECT after a request to another bank");
    send_request(make_request(2, 3'd0));
    tick(20);
    check_register(ADDR_ERR_INJECT, 32'h4, "ERR_INJECT after the write-back");
  endtask

  // dir_rst_n alone in mid-traffic, then an access in the first cycle after it
  task automatic test_dir_reset();
    logic [31:0] value;
    logic error;
    for (int i = 0; i < 6; i++)
      send_request(make_request(i % BANKS, 3'd1));
    fork
      begin
        ahb_access(1'b0, ADDR_ID, '0, 3'd2, value, error);
      end
      begin
        #(3.3);
        dir_rst_n = 1'b0;
        #(RESET_FAB_CYCLES * FAB_PERIOD);
        reset_links();
        credits_seen = 0;
        first_credit_cycle = -1;
        @(posedge fab_clk);
        #(0.3);
        dir_rst_n = 1'b1;
        release_cycle = cycle;
      end
    join
    if (!error)
      fail("access across dir_rst_n not answered with ERROR");
    ahb_access(1'b0, ADDR_ID, '0, 3'd2, value, error);
    if (!error)
      fail("access while dir_rst_n synchronizes not answered with ERROR");
    check_register(ADDR_ID, 32'h1D1D_0001, "ID after dir_rst_n");
    check_register(ADDR_REQUESTS, 32'd0, "REQUESTS after dir_rst_n");
    requests = 0;
    grants = 0;
    nacks = 0;
    test_clear();
    for (int i = 0; i < 8; i++)
      send_request(make_request(i % BANKS, 3'd0));
    tick(30);
    check_register(ADDR_REQUESTS, 32'd8, "REQUESTS after traffic");
  endtask

  // fab_rst_n alone during traffic and an access, then an access in the
  // first cycle after it
  // Pulse one reset (0 dir, 1 fab, 2 both) at its minimum length after a
  // delay, releasing it just after a fab_clk edge. An access that is running
  // meanwhile ends on its own: ERROR while dir_rst_n is seen, ready while
  // fab_rst_n is low.
  bit reset_pulse_done;

  task automatic pulse_reset(input int which, input real delay);
    reset_pulse_done = 1'b0;
    #(delay);
    if (which != 1)
      dir_rst_n = 1'b0;
    if (which != 0)
      fab_rst_n = 1'b0;
    #(RESET_FAB_CYCLES * FAB_PERIOD);
    @(posedge fab_clk);
    #(0.3);
    dir_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    if (which != 1) begin
      reset_links();
      release_cycle = cycle;
    end
    reset_pulse_done = 1'b1;
  endtask

  // fab_rst_n alone during traffic and an access, then an access in the
  // first cycle after it
  task automatic test_fab_reset();
    logic [31:0] value;
    logic error;
    fork
      for (int i = 0; i < 30; i++)
        send_request(make_request(i % BANKS, 3'd0));
      begin
        fork
          pulse_reset(1, 6.1);
        join_none
        ahb_access(1'b0, ADDR_ID, '0, 3'd2, value, error);
        wait (reset_pulse_done);
        ahb_access(1'b0, ADDR_ID, '0, 3'd2, value, error);
        if (error || value != 32'h1D1D_0001)
          fail("access in the first cycle after fab_rst_n failed");
      end
    join
    tick(30);
    check_register(ADDR_REQUESTS, 32'(requests), "REQUESTS after fab_rst_n");
    if (all_replies_due() != 0)
      fail("replies lost across fab_rst_n");
  endtask

  // each reset, and both, at the minimum length in every cycle of a register
  // access, where no access may be repeated, lost or invented
  task automatic test_reset_sweep(input int which);
    logic [31:0] value;
    logic error;
    int accesses_before;
    for (int offset = 0; offset < 24; offset++) begin
      ahb_write(ADDR_ERR_INJECT, 32'h0);
      // an extra access on odd offsets, so the reset meets both toggle values
      if (offset % 2 == 1)
        check_register(ADDR_ID, 32'h1D1D_0001, "ID");
      tick(3);
      accesses_before = dir_accesses;
      fork
        pulse_reset(which, offset * DIR_PERIOD + 0.37 + (FAB_PERIOD / 4) * (offset % 3));
      join_none
      ahb_access(1'b1, ADDR_ERR_INJECT, 32'h7, 3'd2, value, error);
      wait (reset_pulse_done);
      // First access in one of the first three cycles after the release.
      // While dir_rst_n alone is still synchronizing it gets ERROR, and with
      // fab_rst_n it waits for the slave.
      if (which == 0 && offset % 3 != 0)
        fab_tick(offset % 3);
      ahb_access(1'b0, ADDR_ID, '0, 3'd2, value, error);
      if (which != 0 && (error || value != 32'h1D1D_0001))
        fail($sformatf("offset %0d: first access after fab_rst_n got %h, error %b", offset, value, error));
      if (which == 0 && offset % 3 == 0 && !error)
        fail($sformatf("offset %0d: first access after dir_rst_n alone not ERROR", offset));
      if (which == 0 && !error && value != 32'h1D1D_0001)
        fail($sformatf("offset %0d: access after dir_rst_n read %h", offset, value));
      fab_tick(4);
      ahb_read(ADDR_ERR_INJECT, value);
      if (which == 1 && value != 32'h0 && value != 32'h7)
        fail($sformatf("offset %0d: ERR_INJECT %h after fab_rst_n", offset, value));
      if (which != 1 && value != 32'h0)
        fail($sformatf("offset %0d: ERR_INJECT %h after dir_rst_n", offset, value));
      if (which == 1 && dir_accesses - accesses_before > 3)
        fail($sformatf("offset %0d: %0d register accesses for at most 3", offset, dir_accesses - accesses_before));
      if (which == 1 && dir_accesses - accesses_before < 2)
        fail($sformatf("offset %0d: register access lost", offset));
      if (which == 1 && value == 32'h7 && dir_accesses - accesses_before != 3)
        fail($sformatf("offset %0d: write seen without its access", offset));
      if (which == 1 && value == 32'h0 && dir_accesses - accesses_before != 2)
        fail($sformatf("offset %0d: access invented", offset));
      if (which != 1 && (dir_accesses - accesses_before < 1 || dir_accesses - accesses_before > 3))
        fail($sformatf("offset %0d: %0d register accesses across dir_rst_n", offset, dir_accesses - accesses_before));
      tick(20);
      if (dut.u_regfile.request_sync !== dut.u_regfile.ack_toggle_q || dut.u_ahb_slave.request_toggle_q !== dut.u_ahb_slave.ack_sync)
        fail($sformatf("offset %0d: handshake toggles disagree at rest", offset));
    end
    reset_links();
    if (which != 1)
      wait_clear();
  endtask

  // a request reaching a bank through a closed gate must trip the assertion
  task automatic test_gate_fault();
    wait_idle();
    force dut.u_gate_control.bank_enable_q = '0;
    send_request(make_request(0, 3'd0));
    tick(10);
    release dut.u_gate_control.bank_enable_q;
    fail("gated request not caught");
  endtask

  // no control output is unknown after reset
  task automatic check_known();
    if ((^{req_credit, msg_valid, hdl_cmd_ready, hdl_evt_valid, ahb_hreadyout, ahb_hresp, scan_out}) === 1'bx)
      fail($sformatf("control output unknown after reset: %b %b %b %b %b %b %h", req_credit, msg_valid, hdl_cmd_ready, hdl_evt_valid, ahb_hreadyout, ahb_hresp, scan_out));
  endtask

  initial begin
    string test;
    for (int b = 0; b < BANKS; b++) begin
      reply_head[b] = 0;
      reply_tail[b] = 0;
    end
    if (!$value$plusargs("test=%s", test))
      test = "all";
    fork
      begin
        #(2ms);
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #(SKEW);
    reset_both();
    tick(3);
    check_known();
    test_clear();
    if (test == "gate_fault")
      test_gate_fault();
    if (test == "all" || test == "traffic") begin
      test_latency();
      test_stream();
      test_merge();
      test_constants();
      test_link_credits();
      test_handler();
      test_registers();
    end
    if (test == "all" || test == "resets") begin
      test_dir_reset();
      test_fab_reset();
    end
    if (test == "all" || test == "sweep") begin
      test_reset_sweep(0);
      test_reset_sweep(1);
      test_reset_sweep(2);
    end
    tick(20);
    $display("messages %0d, requests %0d, records %0d, errors %0d", messages, requests, records, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
