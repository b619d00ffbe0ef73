// Register file under fab_rst_n with the handshake clear split across two edges
module indri_regfile_reset_tb;
  import indri_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              fab_rst_n = 1'b0;
  logic              request_toggle = 1'b0;
  logic [9:0]        access_addr = '0;
  logic              access_write = 1'b0;
  logic [31:0]       access_wdata = '0;
  logic              ack_toggle;
  logic [31:0]       access_rdata;
  logic [BANKS-1:0]  err_inject;
  logic [BANKS-1:0]  err_injected = '0;
  int                errors = 0;
  logic              held;
  logic              held_meta;

  always #555 clk = !clk;

  indri_regfile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .fab_rst_n        (fab_rst_n),
    .request_toggle   (request_toggle),
    .access_addr      (access_addr),
    .access_write     (access_write),
    .access_wdata     (access_wdata),
    .ack_toggle       (ack_toggle),
    .access_rdata     (access_rdata),
    .all_clear        (1'b1),
    .request_accepted (1'b0),
    .grant_sent       (1'b0),
    .nack_sent        (1'b0),
    .trap_sent        (1'b0),
    .ack_error        (1'b0),
    .parity_sent      (1'b0),
    .parity_set       ('0),
    .parity_way       ('0),
    .parity_bank      ('0),
    .err_inject       (err_inject),
    .err_injected     (err_injected)
  );

  // The arm must stay clear from the bank's write-back to the end of the case
  logic watch = 1'b0;
  always @(posedge clk) begin
    if (watch && err_inject != '0) begin
      $display("ERROR: err_inject reads %b at %0t, a held ERR_INJECT write was repeated", err_inject, $time);
      errors++;
    end
  end

  // ERR_INJECT = 1 through the handshake, then bank 0's write-back clears the arm
  task automatic arm_and_fire();
    @(negedge clk);
    access_addr = 10'h002;
    access_write = 1'b1;
    access_wdata = 32'h1;
    request_toggle = !request_toggle;
    wait (ack_toggle == request_toggle);
    @(negedge clk);
    if (err_inject != 4'b0001) begin
      $display("ERROR: ERR_INJECT write not applied (%b)", err_inject);
      errors++;
    end
    err_injected = 4'b0001;
    @(negedge clk);
    err_injected = '0;
    repeat (4) @(negedge clk);
    watch = 1'b1;
  endtask

  // fab_rst_n asserted between edges, then released through its synchronizer
  task fab_reset(input bit synchronizer_late);
    #300;
    held = dut.ack_toggle_q;
    held_meta = dut.u_request_sync.meta;
    fab_rst_n = 1'b0;
    request_toggle = 1'b0;
    // A forced flop keeps its value over the next edge, as if the clear had not
    // reached its D pin in time.
    if (synchronizer_late) begin
      held = dut.request_sync;
      force dut.u_request_sync.meta = held_meta;
      force dut.u_request_sync.q = held;
    end else begin
      force dut.ack_toggle_q = held;
    end
    @(posedge clk);
    #1;
    if (synchronizer_late) begin
      release dut.u_request_sync.meta;
      release dut.u_request_sync.q;
    end else begin
      release dut.ack_toggle_q;
    end
    repeat (6) @(negedge clk);
    fab_rst_n = 1'b1;
    repeat (6) @(negedge clk);
    watch = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // the clear reaches the acknowledge toggle an edge before the synchronizer
    arm_and_fire();
    fab_reset(1'b1);
    $display("synchronizer cleared late: %0d errors", errors);

    // and the synchronizer an edge before the acknowledge toggle
    arm_and_fire();
    fab_reset(1'b0);
    $display("acknowledge toggle cleared late: %0d errors in all", errors);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
