// Register FIFO for the top's port and merge buffers
module indri_fifo #(
  parameter int WIDTH = 64,
  parameter int ADDR_W = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [ADDR_W:0]  count
);

  localparam int DEPTH = 1 << ADDR_W;

  logic [DEPTH-1:0][WIDTH-1:0] entries_q;
  logic [ADDR_W-1:0]           write_ptr_q;
  logic [ADDR_W-1:0]           read_ptr_q;
  logic [ADDR_W:0]             count_q;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      count_q <= '0;
    end else begin
      if (push)
        write_ptr_q <= write_ptr_q + 1'b1;
      if (pop)
        read_ptr_q <= read_ptr_q + 1'b1;
      if (push && !pop)
        count_q <= count_q + 1'b1;
      else if (pop && !push)
        count_q <= count_q - 1'b1;
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push)
      entries_q[write_ptr_q] <= push_data;
  end

  assign head_data = entries_q[read_ptr_q];
  assign count = count_q;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // overflow and underflow
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      if (push && !pop)
        assert (!count_q[ADDR_W]);
      if (pop)
        assert (count_q != '0);
    end
  end
`endif

endmodule
