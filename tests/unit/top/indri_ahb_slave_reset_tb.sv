// AHB-Lite slave under dir_rst_n with the reset's arrival split across two
// fab_clk edges. The register file is modelled on dir_clk: two-flop request
// synchronizer and acknowledge toggle, both cleared while the directory is in
// reset, 32 registers of 32 bits. Every transfer is checked as it ends: a read
// answered OKAY must return the register's value, a write answered OKAY must
// have been performed once, and no access may be performed twice.
module indri_ahb_slave_reset_tb;

  logic        fab_clk = 1'b0;
  logic        dir_clk = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        dir_rst_n = 1'b0;       // the slave's fab_clk copy of the reset
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        request_toggle;
  logic [9:0]  access_addr;
  logic        access_write;
  logic [31:0] access_wdata;
  logic        ack_toggle;
  logic [31:0] access_rdata;
  int          errors = 0;

  always #2000 fab_clk = !fab_clk;     // 250 MHz
  always #555 dir_clk = !dir_clk;      // 900 MHz

  indri_ahb_slave dut (
    .clk            (fab_clk),
    .rst_n          (fab_rst_n),
    .rst_pin_n      (fab_rst_n),
    .dir_rst_n      (dir_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .request_toggle (request_toggle),
    .access_addr    (access_addr),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .ack_toggle     (ack_toggle),
    .access_rdata   (access_rdata)
  );

  // register file model on dir_clk, in reset while dir_rst_n is low
  logic [31:0] regs [0:31];
  int          performed [0:31];
  logic        req_meta = 1'b0;
  logic        req_sync = 1'b0;
  logic        ack_q = 1'b0;
  logic [31:0] rdata_q = '0;

  initial begin
    for (int i = 0; i < 32; i++) begin
      regs[i] = 32'h0;
      performed[i] = 0;
    end
  end

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      req_meta <= 1'b0;
      req_sync <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_meta <= request_toggle;
      req_sync <= req_meta;
      if (req_sync != ack_q) begin
        ack_q <= req_sync;
        performed[access_addr[4:0]] = performed[access_addr[4:0]] + 1;
        if (access_write)
          regs[access_addr[4:0]] = access_wdata;
        else
          rdata_q <= regs[access_addr[4:0]];
      end
    end
  end
  assign ack_toggle = ack_q;
  assign access_rdata = rdata_q;

  // One AHB-Lite transfer: address phase, then data phase until hreadyout.
  // The optional split asserts dir_rst_n 20 ps before the edge that ends the
  // n-th cycle of the data phase, and makes some flops take the value that
  // the old dir_rst_n gives at that edge: the state register (STATE_LATE), or
  // the request toggle and the acknowledge synchronizer (HANDSHAKE_LATE).
  typedef enum int {NO_SPLIT, STATE_LATE, HANDSHAKE_LATE} split_e;
  bit          split_armed = 1'b0;
  int          split_cycle;
  split_e      split_mode;
  string       mode_name [3] = '{"no split", "state register late", "handshake late"};
  logic [2:0]  held_next;
  logic        held_toggle;
  logic        held_meta;
  logic        held_sync;

  task automatic transfer(input bit write, input logic [4:0] index,
                          input logic [31:0] wdata, output bit okay,
                          output logic [31:0] rdata);
    int cycle;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = {20'h0, 5'h0, index, 2'b00};
    @(posedge fab_clk);
    #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    cycle = 0;
    while (1) begin
      if (split_armed && cycle == split_cycle) begin
        #(2000 - 1 - 20);                   // 20 ps before the next rising edge
        held_next = dut.state_next;
        held_toggle = dut.launch ? !dut.request_toggle_q : dut.request_toggle_q;
        held_meta = ack_toggle;
        held_sync = dut.u_ack_sync.meta;
        dir_rst_n = 1'b0;
        @(posedge fab_clk);
        #1;
        // The state register takes the value that the old dir_rst_n gives; a
        // variable keeps a released force until its next assignment, so the
        // flop holds it to the following edge.
        if (split_mode == STATE_LATE) begin
          case (held_next)
            3'd0: force dut.state_q = dut.IDLE;
            3'd1: force dut.state_q = dut.WRITE_DATA;
            3'd2: force dut.state_q = dut.WAIT_ACK;
            3'd3: force dut.state_q = dut.ERROR_FIRST;
            default: force dut.state_q = dut.ERROR_SECOND;
          endcase
          #1;
          release dut.state_q;
        end
        if (split_mode == HANDSHAKE_LATE) begin
          force dut.request_toggle_q = held_toggle;
          force dut.u_ack_sync.meta = held_meta;
          force dut.u_ack_sync.q = held_sync;
          #1;
          release dut.request_toggle_q;
          release dut.u_ack_sync.meta;
          release dut.u_ack_sync.q;
        end
        split_armed = 1'b0;
      end else begin
        @(posedge fab_clk);
        #1;
      end
      cycle++;
      if (ahb_hreadyout && !ahb_hresp)
        break;
      if (ahb_hresp) begin
        // ERROR: hreadyout low in the first cycle, high in the second
        @(posedge fab_clk);
        #1;
        break;
      end
      if (cycle > 200) begin
        $display("ERROR: transfer to register %0d never ended", index);
        errors++;
        break;
      end
    end
    split_armed = 1'b0;
    okay = !ahb_hresp;
    rdata = ahb_hrdata;
  endtask

  task automatic check_read(input string name, input logic [4:0] index);
    bit okay;
    logic [31:0] rdata;
    transfer(1'b0, index, 32'h0, okay, rdata);
    if (okay && rdata !== regs[index]) begin
      $display("ERROR: %s: read of register %0d ends OKAY with %h, register holds %h",
               name, index, rdata, regs[index]);
      errors++;
    end else
      $display("%s: read of register %0d ends %s with %h", name, index,
               okay ? "OKAY" : "ERROR", rdata);
  endtask

  task automatic check_write(input string name, input logic [4:0] index,
                             input logic [31:0] wdata);
    bit okay;
    logic [31:0] rdata;
    int count_before;
    count_before = performed[index];
    transfer(1'b1, index, wdata, okay, rdata);
    repeat (12) @(posedge dir_clk);
    if (okay && (performed[index] != count_before + 1 || regs[index] !== wdata)) begin
      $display("ERROR: %s: write of %h to register %0d ends OKAY, performed %0d times",
               name, wdata, index, performed[index] - count_before);
      errors++;
    end else if (performed[index] > count_before + 1) begin
      $display("ERROR: %s: write to register %0d performed %0d times",
               name, index, performed[index] - count_before);
      errors++;
    end else
      $display("%s: write of %h to register %0d ends %s, performed %0d times", name,
               wdata, index, okay ? "OKAY" : "ERROR", performed[index] - count_before);
  endtask

  // release the directory reset as its fab_clk synchronizer would, then check
  // that the port works again
  task automatic recover(input string name);
    repeat (3) @(posedge fab_clk);
    @(posedge dir_clk);
    #1;
    @(posedge fab_clk);
    #1;
    dir_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    check_write({name, ", after release"}, 5'd9, 32'h0000_0099);
    check_read({name, ", after release"}, 5'd9);
  endtask

  task automatic split(input int cycle, input split_e mode);
    split_armed = 1'b1;
    split_cycle = cycle;
    split_mode = mode;
  endtask

  initial begin
    repeat (3) @(posedge fab_clk);
    #1;
    fab_rst_n = 1'b1;
    dir_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);

    check_write("set-up", 5'd1, 32'h0000_0011);   // stands for ERR_LOG
    check_write("set-up", 5'd2, 32'h0000_0022);   // stands for REQUESTS
    check_read("set-up", 5'd1);

    // The read's acknowledge has crossed back and the slave would end the read
    // at the next edge; dir_rst_n reaches the read data enable before that
    // edge and the state register after it. In this model the answer is seen
    // in data cycle 2 of a read (request 1, dir_clk synchronizer and
    // acknowledge about 4 ns, fab_clk synchronizer 2); the splits are tried at
    // every cycle of the data phase, on reads and on writes.
    for (int m = 0; m < 3; m++) begin
      for (int c = 0; c < 5; c++) begin
        check_read("before the case", 5'd1);
        split(c, split_e'(m));
        check_read($sformatf("%s at read data cycle %0d", mode_name[m], c), 5'd2);
        recover($sformatf("%s, read %0d", mode_name[m], c));
        split(c, split_e'(m));
        check_write($sformatf("%s at write data cycle %0d", mode_name[m], c), 5'd3,
                    32'h0000_0300 + 16 * m + c);
        recover($sformatf("%s, write %0d", mode_name[m], c));
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
