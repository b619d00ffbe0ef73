// Wrapping event counter for the register file
module indri_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam int LOW_W = WIDTH / 2;
  localparam int HIGH_W = WIDTH - LOW_W;
  localparam logic [LOW_W-1:0] LOW_LAST = {{(LOW_W - 1){1'b1}}, 1'b0};

  logic [LOW_W-1:0]  low_q;
  logic [HIGH_W-1:0] high_q;
  logic              low_full_q;

  // The carry into the upper half is a flag, set as the lower half reaches
  // all ones, so the two halves add in parallel and the carry chain is half
  // as long.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      low_full_q <= 1'b0;
    end else if (increment) begin
      low_q <= low_q + 1'b1;
      low_full_q <= low_q == LOW_LAST;
      if (low_full_q)
        high_q <= high_q + 1'b1;
    end
  end

  assign count = {high_q, low_q};

endmodule
