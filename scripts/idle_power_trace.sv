// Testbench top that dumps the design's activity to the file named by +vcd=FILE
module indri_power_trace;

  indri_tb bench ();

  string file;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
