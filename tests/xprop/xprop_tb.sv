// Four-state check: no control output of indri_dir is X or Z once reset has acted
`timescale 1ns/1ps
module xprop_tb;

  reg          dir_clk = 1'b0;
  reg          fab_clk = 1'b0;
  reg          dir_rst_n = 1'b0;
  reg          fab_rst_n = 1'b0;
  reg          req_valid = 1'b0;
  reg  [79:0]  req_data = 80'd0;
  reg          msg_credit = 1'b0;
  reg          ack_valid = 1'b0;
  reg  [23:0]  ack_data = 24'd0;
  reg          hdl_cmd_valid = 1'b0;
  reg  [63:0]  hdl_cmd_data = 64'd0;
  reg          hdl_evt_ready = 1'b1;
  reg          ahb_hsel = 1'b0;
  reg  [31:0]  ahb_haddr = 32'd0;
  reg  [1:0]   ahb_htrans = 2'b00;
  reg          ahb_hwrite = 1'b0;
  reg  [31:0]  ahb_hwdata = 32'd0;
  wire [33:0]  scan_out;
  wire         req_credit;
  wire         msg_valid;
  wire [79:0]  msg_data;
  wire         hdl_cmd_ready;
  wire         hdl_evt_valid;
  wire [63:0]  hdl_evt_data;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  indri_dir dut (
    .dir_clk(dir_clk),
    .fab_clk(fab_clk),
    .dir_rst_n(dir_rst_n),
    .fab_rst_n(fab_rst_n),
    .scan_en(1'b0),
    .scan_in(34'd0),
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
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'b0011),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  always #0.5555 dir_clk = ~dir_clk;

  initial begin
    #0.37;
    forever #2.0 fab_clk = ~fab_clk;
  end

  // Checks, armed a few cycles after each reset release
  integer errors = 0;
  integer dir_armed = 0;
  integer fab_armed = 0;
  integer credits = 0;
  integer replies = 0;
  integer cycle = 0;

  always @(posedge dir_clk) begin
    cycle = cycle + 1;
    if (!dir_rst_n) dir_armed = 0;
    else if (dir_armed < 4) dir_armed = dir_armed + 1;
    if (dir_armed >= 4) begin
      if (^{req_credit, msg_valid, hdl_cmd_ready, hdl_evt_valid, scan_out} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XPROP ERROR cycle %0d: req_credit %b msg_valid %b hdl_cmd_ready %b hdl_evt_valid %b scan_out %b",
                   cycle, req_credit, msg_valid, hdl_cmd_ready, hdl_evt_valid, scan_out);
      end
      if (msg_valid === 1'b1 && ^msg_data[18:0] === 1'bx) begin
        errors = errors + 1;
        $display("XPROP ERROR cycle %0d: message fields unknown %h", cycle, msg_data);
      end
      if (req_credit === 1'b1) credits = credits + 1;
      if (msg_valid === 1'b1) replies = replies + 1;
    end
    msg_credit <= (msg_valid === 1'b1);
  end

  always @(posedge fab_clk) begin
    if (!fab_rst_n) fab_armed = 0;
    else if (fab_armed < 4) fab_armed = fab_armed + 1;
    if (fab_armed >= 4 && ^{ahb_hreadyout, ahb_hresp} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10) $display("XPROP ERROR: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp);
    end
  end

  // One request on the link: type, core, txn, line
  task send(input [2:0] kind, input [7:0] core, input [7:0] txn, input [37:0] line);
    begin
      @(posedge dir_clk);
      req_valid <= 1'b1;
      req_data <= {23'd0, line, txn, core, kind};
      @(posedge dir_clk);
      req_valid <= 1'b0;
      req_data <= 80'd0;
    end
  endtask

  // A run with no reset at all must show unknown outputs
  initial begin
    #0.01;
    if ($test$plusargs("no_reset")) begin
      dir_rst_n = 1'b1;
      fab_rst_n = 1'b1;
    end
  end

  integer wait_count;
  initial begin
    #40.3;
    fab_rst_n = 1'b1;
    #6.9;
    if (!$test$plusargs("hold_reset")) dir_rst_n = 1'b1;

    // The clear, then the eight request credits
    wait_count = 0;
    while (credits < 8 && wait_count < 2000) begin
      @(posedge dir_clk);
      wait_count = wait_count + 1;
    end

    // A few requests, which need no credit beyond the eight
    send(3'd0, 8'd1, 8'd1, 38'h00_1234_560D);
    send(3'd0, 8'd2, 8'd2, 38'h00_1234_560D);
    send(3'd1, 8'd3, 8'd3, 38'h00_0ABC_DE2D);
    send(3'd2, 8'd4, 8'd4, 38'h00_0000_114D);
    wait_count = 0;
    while (replies < 4 && wait_count < 400) begin
      @(posedge dir_clk);
      wait_count = wait_count + 1;
    end

    // One register read over AHB-Lite
    @(posedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 32'h0;
    @(posedge fab_clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    wait_count = 0;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && wait_count < 40) begin
      @(posedge fab_clk);
      wait_count = wait_count + 1;
    end
    repeat (20) @(posedge dir_clk);

    if (credits < 8) begin
      errors = errors + 1;
      $display("XPROP ERROR: %0d request credits after reset", credits);
    end
    if (replies < 4) begin
      errors = errors + 1;
      $display("XPROP ERROR: %0d replies to four requests", replies);
    end
    if (ahb_hrdata !== 32'h1D1D_0001) begin
      errors = errors + 1;
      $display("XPROP ERROR: ID reads %h", ahb_hrdata);
    end
    if (errors == 0) $display("XPROP PASS: control outputs known from reset through %0d messages", replies);
    else $display("XPROP FAIL: %0d errors", errors);
    $finish;
  end

endmodule
