// Testbench top for the routed netlists: dumps one window of the run and stops at its end
`timescale 1ns/1ps
module indri_power_gates;

  indri_tb bench ();

  string file;
  real start_ns;
  real end_ns;
  bit counting = 0;
  int edges = 0;
  int requests = 0;

  always @(posedge bench.dir_clk) begin
    if (counting) begin
      edges++;
      if (bench.req_valid) requests++;
    end
  end

  // The run stops at the window's end, so that the trace ends there. The whole run is
  // checked separately, without a trace.
  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      if (!$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns)) begin
        $display("BENCH FAIL: +vcd needs +start_ns and +end_ns");
        $finish;
      end
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      counting = 1;
      $display("WINDOW START %0.1f", $realtime);
      #(end_ns - start_ns);
      $display("WINDOW END %0.1f edges %0d requests %0d", $realtime, edges, requests);
      $finish;
    end
  end

endmodule
