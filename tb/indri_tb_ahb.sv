// AHB-Lite master on fab_clk, one transfer at a time
`timescale 1ns/1ps
module indri_tb_ahb (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  output logic        hsel = 0,
  output logic [31:0] haddr = '0,
  output logic [1:0]  htrans = 2'b00,
  output logic        hwrite = 0,
  output logic [2:0]  hsize = 3'd2,
  output logic [2:0]  hburst = 3'd0,
  output logic [3:0]  hprot = 4'b0011,
  output logic [31:0] hwdata = '0,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  import indri_tb_pkg::*;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // The bus is driven and checked from one clocked process, so that the slave and the
  // checks see the same edge. Tasks only post a transfer and wait for its result.
  localparam int IDLE = 0;
  localparam int ADDRESS = 1;
  localparam int DATA = 2;
  int phase = IDLE;
  bit posted = 0;
  bit post_write = 0;
  logic [31:0] post_address = '0;
  logic [31:0] post_data = '0;
  int post_size = 2;
  int started = 0;
  int completed = 0;
  logic [31:0] result_data = '0;
  int result_response = RESP_OKAY;
  int waited = 0;
  int wait_cycles_max = 64;
  int transfers = 0;

  bit last_hresp = 0;
  bit last_hreadyout = 1;
  int reset_edges = 0;
  int edges_since_reset = 0;

  always @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      reset_edges++;
      edges_since_reset = 0;
      if (reset_edges > 1 && !hreadyout) sb.fail("ahb_hreadyout low while fab_rst_n is asserted");
      if (phase != IDLE || posted) finish(RESP_ABORTED, '0);
      posted = 0;
      drive_idle();
    end else begin
      // The slave may hold ready low while its reset release synchronizes, which delays
      // but does not lose a transfer in the first cycle after the release
      reset_edges = 0;
      if (edges_since_reset < 1000) edges_since_reset++;
      if (phase != DATA && (hresp || (!hreadyout && edges_since_reset > 3)))
        sb.fail($sformatf("AHB slave answers hreadyout %0d hresp %0d with no transfer", hreadyout, hresp));
      if (hresp && hreadyout && !(last_hresp && !last_hreadyout))
        sb.fail("AHB ERROR response without its first cycle");
      case (phase)
        ADDRESS: begin
          if (hreadyout) begin
            phase = DATA;
            waited = 0;
            hsel <= 0;
            htrans <= 2'b00;
            haddr <= '0;
            hwrite <= 0;
            hwdata <= post_write ? post_data : '0;
          end else begin
            wait_check();
          end
        end
        DATA: begin
          if (hreadyout) begin
            finish(hresp ? RESP_ERROR : RESP_OKAY, hrdata);
            hwdata <= '0;
            transfers++;
          end else begin
            wait_check();
          end
        end
        default: ;
      endcase
      if (phase == IDLE && posted) begin
        posted = 0;
        drive_address();
      end
    end
    last_hresp = hresp;
    last_hreadyout = hreadyout;
  end

  function automatic void drive_address();
    hsel <= 1;
    htrans <= 2'b10;
    haddr <= post_address;
    hwrite <= post_write;
    hsize <= post_size[2:0];
    phase = ADDRESS;
    waited = 0;
  endfunction

  function automatic void drive_idle();
    hsel <= 0;
    htrans <= 2'b00;
    haddr <= '0;
    hwrite <= 0;
    hsize <= 3'd2;
    hwdata <= '0;
  endfunction

  function automatic void finish(int response, logic [31:0] data);
    result_response = response;
    result_data = data;
    phase = IDLE;
    completed++;
  endfunction

  function automatic void wait_check();
    waited++;
    if (waited > wait_cycles_max) begin
      sb.fail($sformatf("AHB transfer to %h waits over %0d cycles", post_address, wait_cycles_max));
      finish(RESP_ABORTED, '0);
      drive_idle();
    end
  endfunction

  // One transfer. With at_once set, the address phase is put on the bus now instead of
  // at the next edge, so that a caller can place it in the first cycle after a reset.
  task automatic transfer(input bit write, input logic [31:0] address, input logic [31:0] data, input int size,
                          input bit at_once, output logic [31:0] read_data, output int response);
    int ticket;
    post_write = write;
    post_address = address;
    post_data = data;
    post_size = size;
    ticket = completed + 1;
    if (at_once && fab_rst_n) begin
      hsel = 1;
      htrans = 2'b10;
      haddr = address;
      hwrite = write;
      hsize = size[2:0];
      phase = ADDRESS;
      waited = 0;
    end else begin
      posted = 1;
    end
    wait (completed >= ticket);
    read_data = result_data;
    response = result_response;
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] value, output int response);
    transfer(0, address, '0, 2, 0, value, response);
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] value, output int response);
    logic [31:0] ignored;
    transfer(1, address, value, 2, 0, ignored, response);
  endtask

  // Read that must complete with OKAY
  task automatic read_ok(input logic [31:0] address, output logic [31:0] value);
    int response;
    read(address, value, response);
    if (response != RESP_OKAY) sb.fail($sformatf("AHB read of %h answered %0d", address, response));
  endtask

  task automatic write_ok(input logic [31:0] address, input logic [31:0] value);
    int response;
    write(address, value, response);
    if (response != RESP_OKAY) sb.fail($sformatf("AHB write of %h answered %0d", address, response));
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_ok(address, value);
    if (value != expected) sb.fail($sformatf("%s reads %h, expected %h", what, value, expected));
  endtask

endmodule
