// Event counter against a plain adder, at a width small enough to wrap
`timescale 1ns/1ps

module indri_event_counter_tb;

  localparam int WIDTH = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             increment = 1'b0;
  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] expected;
  int               errors = 0;

  indri_event_counter #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (increment),
    .count     (count)
  );

  always #1 clk = !clk;

  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    expected = '0;
    for (int i = 0; i < 2000; i++) begin
      increment = 1'($urandom_range(0, 3) != 0);
      @(posedge clk);
      #0.1;
      if (increment)
        expected = expected + 1'b1;
      if (count !== expected) begin
        $display("ERROR: count %0d, expected %0d", count, expected);
        errors++;
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
