// Two-port 128x64 register file, both ports on one clock
module indri_rf_128x64 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
