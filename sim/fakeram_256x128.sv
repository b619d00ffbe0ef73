// Behavioral model of the kit's fakeram_256x128 for simulation: plain write, read data
// registered at the edge, unknown contents until written
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // The read returns the word before a write to the same address, as the kit model does.
  // A cycle without ce_in leaves the output unknown, so that a stale read is caught.
  // Power runs define INDRI_SRAM_HOLD to keep the last read instead, because two-state
  // simulation turns the unknown value into a fixed pattern that would toggle the read
  // data in every cycle without ce_in.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
`ifndef INDRI_SRAM_HOLD
      rd_out <= 'x;
`endif
    end
  end

endmodule
