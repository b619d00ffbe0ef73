// Ack link port, registered at the pins and again toward the engine
module indri_ack_port
  import indri_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ack_valid,
  input  logic [ACK_SRC_LO+PTR_W-1:0] ack_data,

  output logic                  engine_valid,
  output logic [ACK_LINK_W-1:0] engine_data,
  output logic                  wake,
  output logic                  ack_error
);

  localparam int USED_W = ACK_SRC_LO + PTR_W;
  localparam int TOKEN_W = 8;
  localparam logic [TOKEN_W-1:0] TOKEN_LIMIT = TOKEN_W'(PW_ENTRIES);

  logic              port_valid_q;
  logic [USED_W-1:0] port_data_q;
  logic              forward_valid_q;
  logic [USED_W-1:0] forward_data_q;
  logic              wake_q;
  logic              ack_error_q;

  // port and forward registers
  always_ff @(posedge clk) begin
    if (ack_valid)
      port_data_q <= ack_data;
    if (port_valid_q)
      forward_data_q <= port_data_q;
  end

  // The second register gives the engine's gate the two cycles of warning
  // that an ack needs, since the ack is unknown before it is on the pins.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= 1'b0;
      forward_valid_q <= 1'b0;
      wake_q <= 1'b0;
      ack_error_q <= 1'b0;
    end else begin
      port_valid_q <= ack_valid;
      forward_valid_q <= port_valid_q;
      wake_q <= ack_valid || port_valid_q || forward_valid_q;
      ack_error_q <= port_valid_q && port_data_q[ACK_TOKEN_LO +: TOKEN_W] >= TOKEN_LIMIT;
    end
  end

  assign engine_valid = forward_valid_q;
  assign engine_data = {{(ACK_LINK_W - USED_W){1'b0}}, forward_data_q};
  assign wake = wake_q;
  assign ack_error = ack_error_q;

endmodule
