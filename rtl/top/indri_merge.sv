// Channel-corner merge of one side's two banks. The select between the upper
// and lower bank is unregistered, since a bank's message register drives it
// directly, and its result is written into the side's two-entry buffer. A bank
// holds its message until it sees msg_taken, which is high for one cycle after
// the capture, so its valid is ignored in that cycle. Ties go to the bank that
// was not taken last.
module indri_merge
  import indri_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             upper_valid,
  input  logic [MSG_W-1:0] upper_data,
  output logic             upper_taken,
  input  logic             lower_valid,
  input  logic [MSG_W-1:0] lower_data,
  output logic             lower_taken,

  output logic             push,
  input  logic             pop,
  output logic [MSG_W-1:0] head_data
);

  localparam int BUFFER_ADDR_W = 1;

  logic             upper_taken_q;
  logic             lower_taken_q;
  logic             prefer_lower_q;
  logic             upper_ready;
  logic             lower_ready;
  logic             take_upper;
  logic             take_lower;
  logic             full;
  logic [BUFFER_ADDR_W:0] count;
  logic [MSG_W-1:0] push_data;

  // corner select
  assign upper_ready = upper_valid && !upper_taken_q;
  assign lower_ready = lower_valid && !lower_taken_q;
  assign take_upper = !full && upper_ready && (!lower_ready || !prefer_lower_q);
  assign take_lower = !full && lower_ready && (!upper_ready || prefer_lower_q);
  assign push = take_upper || take_lower;
  assign push_data = take_upper ? upper_data : lower_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_taken_q <= 1'b0;
      lower_taken_q <= 1'b0;
      prefer_lower_q <= 1'b0;
    end else begin
      upper_taken_q <= take_upper;
      lower_taken_q <= take_lower;
      if (take_upper)
        prefer_lower_q <= 1'b1;
      else if (take_lower)
        prefer_lower_q <= 1'b0;
    end
  end

  assign upper_taken = upper_taken_q;
  assign lower_taken = lower_taken_q;

  // side buffer
  indri_fifo #(
    .WIDTH  (MSG_W),
    .ADDR_W (BUFFER_ADDR_W)
  ) u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_data  (head_data),
    .count      (count)
  );

  assign full = count[BUFFER_ADDR_W];

endmodule
