// Partition reset registers and root clock gate enables
module indri_gate_control
  import indri_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [BANKS-1:0] bank_busy,
  input  logic             engine_busy,
  input  logic [BANKS-1:0] switch_wake,
  input  logic [BANKS-1:0] engine_wake,
  input  logic [BANKS-1:0] bank_wake,
  input  logic             ack_wake,
  input  logic             handler_wake,

  output logic [BANKS-1:0] bank_rst_n,
  output logic             engine_rst_n,
  output logic [BANKS-1:0] bank_enable,
  output logic             engine_enable
);

  logic [BANKS-1:0] bank_rst_n_q;
  logic             engine_rst_n_q;
  logic [BANKS-1:0] bank_enable_q;
  logic             engine_enable_q;

  // Enables reset to open and stay open while a partition's reset register
  // is asserted, so the reset reaches every register behind a gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_rst_n_q <= '0;
      engine_rst_n_q <= 1'b0;
      bank_enable_q <= '1;
      engine_enable_q <= 1'b1;
    end else begin
      bank_rst_n_q <= '1;
      engine_rst_n_q <= 1'b1;
      bank_enable_q <= ~bank_rst_n_q | bank_busy | switch_wake | engine_wake;
      engine_enable_q <= !engine_rst_n_q || engine_busy || bank_wake != '0 || ack_wake || handler_wake;
    end
  end

  assign bank_rst_n = bank_rst_n_q;
  assign engine_rst_n = engine_rst_n_q;
  assign bank_enable = bank_enable_q;
  assign engine_enable = engine_enable_q;

endmodule
