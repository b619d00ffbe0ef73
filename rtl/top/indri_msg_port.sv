// Message port. The two side buffers and the engine's four-entry buffer feed
// one port register, which sends the oldest buffered message whenever it holds
// a link credit. A record of source numbers in arrival order, one per buffered
// message, names the oldest. Messages that arrive in the same cycle are
// recorded west, east, engine.
module indri_msg_port
  import indri_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             west_push,
  input  logic [MSG_W-1:0] west_head,
  output logic             west_pop,
  input  logic             east_push,
  input  logic [MSG_W-1:0] east_head,
  output logic             east_pop,

  input  logic             engine_valid,
  input  logic [MSG_W-1:0] engine_data,
  output logic             engine_credit,

  output logic             msg_valid,
  output logic [MSG_W-1:0] msg_data,
  input  logic             msg_credit,

  output logic             grant_sent,
  output logic             nack_sent
);

  localparam int ENGINE_ADDR_W = 2;
  localparam int ORDER_ADDR_W = 3;
  localparam int ORDER_ENTRIES = 1 << ORDER_ADDR_W;
  localparam int LINK_CREDIT_W = 4;
  localparam logic [LINK_CREDIT_W-1:0] LINK_CREDITS = LINK_CREDIT_W'(MSG_LINK_CREDITS);

  localparam logic [1:0] SOURCE_WEST = 2'd0;
  localparam logic [1:0] SOURCE_EAST = 2'd1;
  localparam logic [1:0] SOURCE_ENGINE = 2'd2;

  localparam int ENGINE_ENTRIES = 1 << ENGINE_ADDR_W;

  logic [ENGINE_ENTRIES-1:0][MSG_W-1:0]  engine_buffer_q;
  logic [ENGINE_ADDR_W-1:0]              engine_write_q;
  logic [ENGINE_ADDR_W-1:0]              engine_read_q;
  logic [MSG_W-1:0]                      engine_head;
  logic                                  engine_pop;
  logic [ORDER_ENTRIES-1:0][1:0]        order_q;
  logic [ORDER_ADDR_W-1:0]               order_write_q;
  logic [ORDER_ADDR_W-1:0]               order_read_q;
  logic [ORDER_ADDR_W:0]                 order_count_q;
  logic [ORDER_ADDR_W-1:0]               east_slot;
  logic [ORDER_ADDR_W-1:0]               engine_slot;
  logic [ORDER_ADDR_W-1:0]               push_count;
  logic [1:0]                            head_source;
  logic                                  send;

  logic [LINK_CREDIT_W-1:0]              link_credit_q;
  logic                                  msg_credit_q;
  logic                                  msg_valid_q;
  logic [MSG_W-1:0]                      msg_data_q;
  logic                                  engine_credit_q;
  logic                                  grant_sent_q;
  logic                                  nack_sent_q;
  logic [2:0]                            sent_type;

  // Engine buffer. It needs no count, because the engine's credits keep it
  // from overflowing and the arrival order pops it only when it holds a message.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_write_q <= '0;
      engine_read_q <= '0;
    end else begin
      if (engine_valid)
        engine_write_q <= engine_write_q + 1'b1;
      if (engine_pop)
        engine_read_q <= engine_read_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (engine_valid)
      engine_buffer_q[engine_write_q] <= engine_data;
  end

  assign engine_head = engine_buffer_q[engine_read_q];

  // arrival order
  assign east_slot = order_write_q + ORDER_ADDR_W'(west_push);
  assign engine_slot = east_slot + ORDER_ADDR_W'(east_push);
  assign push_count = ORDER_ADDR_W'(west_push) + ORDER_ADDR_W'(east_push) + ORDER_ADDR_W'(engine_valid);

  always_ff @(posedge clk) begin
    for (int i = 0; i < ORDER_ENTRIES; i++) begin
      if (west_push && order_write_q == ORDER_ADDR_W'(i))
        order_q[i] <= SOURCE_WEST;
      else if (east_push && east_slot == ORDER_ADDR_W'(i))
        order_q[i] <= SOURCE_EAST;
      else if (engine_valid && engine_slot == ORDER_ADDR_W'(i))
        order_q[i] <= SOURCE_ENGINE;
    end
  end

  assign head_source = order_q[order_read_q];
  assign send = order_count_q != '0 && link_credit_q != '0;
  assign west_pop = send && head_source == SOURCE_WEST;
  assign east_pop = send && head_source == SOURCE_EAST;
  assign engine_pop = send && head_source == SOURCE_ENGINE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write_q <= '0;
      order_read_q <= '0;
      order_count_q <= '0;
    end else begin
      order_write_q <= order_write_q + push_count;
      order_read_q <= order_read_q + ORDER_ADDR_W'(send);
      order_count_q <= order_count_q + (ORDER_ADDR_W + 1)'(push_count) - (ORDER_ADDR_W + 1)'(send);
    end
  end

  // port register and link credits
  always_ff @(posedge clk) begin
    if (send) begin
      case (head_source)
        SOURCE_WEST:
          msg_data_q <= west_head;
        SOURCE_EAST:
          msg_data_q <= east_head;
        default:
          msg_data_q <= engine_head;
      endcase
    end
  end

  assign sent_type = msg_data_q[MSG_TYPE_LO +: 3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      msg_valid_q <= 1'b0;
      msg_credit_q <= 1'b0;
      link_credit_q <= LINK_CREDITS;
      engine_credit_q <= 1'b0;
      grant_sent_q <= 1'b0;
      nack_sent_q <= 1'b0;
    end else begin
      msg_valid_q <= send;
      msg_credit_q <= msg_credit;
      link_credit_q <= link_credit_q - LINK_CREDIT_W'(send) + LINK_CREDIT_W'(msg_credit_q);
      engine_credit_q <= engine_pop;
      grant_sent_q <= msg_valid_q && (sent_type == MSG_GRANT_S || sent_type == MSG_GRANT_M);
      nack_sent_q <= msg_valid_q && sent_type == MSG_NACK;
    end
  end

  assign msg_valid = msg_valid_q;
  assign msg_data = msg_data_q;
  assign engine_credit = engine_credit_q;
  assign grant_sent = grant_sent_q;
  assign nack_sent = nack_sent_q;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the router never returns more credits than it was given
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && msg_credit_q)
      assert (link_credit_q != LINK_CREDITS || send);
  end
`endif

endmodule
