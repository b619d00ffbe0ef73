// Reset synchronizer: asserts asynchronously, releases after two clock edges
module indri_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_sync_n
);

  logic meta_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      rst_sync_n <= meta_n;
    end
  end

endmodule
