// Small first-in first-out queue with registered entries
module indri_bank_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                       dir_clk,
  input  logic                       dir_rst_n,

  // store writes the free slot at the tail; push then makes it an entry
  input  logic                       store,
  input  logic [WIDTH-1:0]           store_data,
  input  logic                       push,
  input  logic                       pop,

  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [WIDTH-1:0]     data_q [DEPTH];
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic [COUNT_W-1:0]   count_q;

  // Pointers and count
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        read_q <= (read_q == LAST) ? '0 : read_q + 1'b1;
      end
      if (push) begin
        write_q <= (write_q == LAST) ? '0 : write_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Entries. A store without a push leaves the slot free, so the write enable need not
  // wait for the decision to push.
  always_ff @(posedge dir_clk) begin
    if (store) begin
      data_q[write_q] <= store_data;
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data = data_q[read_q];
  assign count = count_q;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a four-state simulation holds the
  // enables unknown until the first one.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && dir_rst_n) begin
      assert (!(pop && count_q == '0)) else $error("fifo popped while empty");
      assert (!(push && !pop && count_q == COUNT_W'(DEPTH))) else $error("fifo pushed while full");
      assert (!(push && !store)) else $error("fifo pushed without data");
      assert (!(store && !pop && count_q == COUNT_W'(DEPTH))) else $error("fifo stored while full");
    end
  end
`endif

endmodule
