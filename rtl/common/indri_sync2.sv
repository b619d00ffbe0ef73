// Two-flop synchronizer for one level or toggle
module indri_sync2 (
  input  logic clk,
  input  logic clear,
  input  logic d,
  output logic q
);

  logic meta;

  // The clear comes from a synchronized reset of either domain, so both
  // stages drop together and no stale toggle survives a reset.
  always_ff @(posedge clk) begin
    if (clear) begin
      meta <= 1'b0;
      q <= 1'b0;
    end else begin
      meta <= d;
      q <= meta;
    end
  end

endmodule
