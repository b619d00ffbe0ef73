// Handler port. Commands from the pins enter a two-entry buffer behind a
// registered ready and go to the engine on its two credits. Trap record beats
// from the engine wait in a two-entry buffer whose head drives hdl_evt_* and is
// held until the handler takes it. Counting the beats gives the end of every
// two-beat record, which feeds the trap counter and the parity log.
module indri_handler_port
  import indri_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               all_clear,

  input  logic               hdl_cmd_valid,
  input  logic [HDL_W-1:0]   hdl_cmd_data,
  output logic               hdl_cmd_ready,
  output logic               hdl_evt_valid,
  output logic [HDL_W-1:0]   hdl_evt_data,
  input  logic               hdl_evt_ready,

  output logic               engine_cmd_valid,
  output logic [HDL_W-1:0]   engine_cmd_data,
  input  logic               engine_cmd_credit,
  input  logic               engine_evt_valid,
  input  logic [HDL_W-1:0]   engine_evt_data,
  output logic               engine_evt_credit,
  output logic               wake,

  output logic               trap_sent,
  output logic               parity_sent,
  output logic [SET_W-1:0]   parity_set,
  output logic [WAY_W-1:0]   parity_way,
  output logic [BANK_W-1:0]  parity_bank
);

  localparam int BUFFER_ADDR_W = 1;
  localparam int CREDIT_W = 2;
  localparam logic [CREDIT_W-1:0] ENGINE_CREDITS = CREDIT_W'(ENG_HCMD_CREDITS);

  // trap record fields as seen in its second beat
  localparam int BEAT_KIND_LO = REC_KIND_LO - HDL_W;
  localparam int BEAT_BANK_LO = TRAP_ADDR_LO - HDL_W;
  localparam int BEAT_SET_LO = BEAT_BANK_LO + BANK_W;
  localparam int BEAT_WAY_LO = TRAP_WAY_LO - HDL_W;

  logic                    command_push;
  logic                    command_send;
  logic [HDL_W-1:0]        command_head;
  logic                    command_waiting;
  logic [BUFFER_ADDR_W:0]  command_count;
  logic [BUFFER_ADDR_W:0]  command_count_next;
  logic                    ready_q;
  logic [CREDIT_W-1:0]     credit_q;
  logic                    command_valid_q;
  logic [HDL_W-1:0]        command_data_q;
  logic                    wake_q;

  logic                    event_valid_q;
  logic [HDL_W-1:0]        event_data_q;
  logic                    spare_valid_q;
  logic [HDL_W-1:0]        spare_data_q;
  logic                    event_credit_q;
  logic                    event_taken;
  logic                    head_free;
  logic                    second_beat_q;
  logic                    trap_sent_q;
  logic                    parity_sent_q;
  logic [SET_W-1:0]        parity_set_q;
  logic [WAY_W-1:0]        parity_way_q;
  logic [BANK_W-1:0]       parity_bank_q;

  // command buffer
  assign command_push = hdl_cmd_valid && ready_q;
  assign command_send = command_waiting && credit_q != '0;

  indri_fifo #(
    .WIDTH  (HDL_W),
    .ADDR_W (BUFFER_ADDR_W)
  ) u_command_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (command_push),
    .push_data  (hdl_cmd_data),
    .pop        (command_send),
    .head_data  (command_head),
    .count      (command_count)
  );

  assign command_waiting = command_count != '0;

  assign command_count_next = command_count + (BUFFER_ADDR_W + 1)'(command_push) - (BUFFER_ADDR_W + 1)'(command_send);

  // Ready stays low until every bank is clear, so that no command can meet
  // an entry that the clear is still writing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      credit_q <= ENGINE_CREDITS;
      command_valid_q <= 1'b0;
      wake_q <= 1'b0;
    end else begin
      ready_q <= all_clear && !command_count_next[BUFFER_ADDR_W];
      credit_q <= credit_q - CREDIT_W'(command_send) + CREDIT_W'(engine_cmd_credit);
      command_valid_q <= command_send;
      wake_q <= command_push || command_waiting || command_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command_send)
      command_data_q <= command_head;
  end

  assign hdl_cmd_ready = ready_q;
  assign engine_cmd_valid = command_valid_q;
  assign engine_cmd_data = command_data_q;
  assign wake = wake_q;

  // Event buffer. The head register drives the pins and the spare catches a
  // beat that arrives while the head waits. A beat never arrives while the
  // spare is full, because the engine holds only two credits and gets one
  // back a cycle after the head is taken.
  assign event_taken = event_valid_q && hdl_evt_ready;
  assign head_free = !event_valid_q || hdl_evt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      event_credit_q <= 1'b0;
    end else begin
      event_credit_q <= event_taken;
      if (head_free) begin
        event_valid_q <= spare_valid_q || engine_evt_valid;
        spare_valid_q <= 1'b0;
      end else if (engine_evt_valid) begin
        spare_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && spare_valid_q)
      event_data_q <= spare_data_q;
    else if (head_free && engine_evt_valid)
      event_data_q <= engine_evt_data;
    if (engine_evt_valid && !head_free)
      spare_data_q <= engine_evt_data;
  end

  assign hdl_evt_valid = event_valid_q;
  assign hdl_evt_data = event_data_q;
  assign engine_evt_credit = event_credit_q;

  // record ends for the counters and the parity log
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat_q <= 1'b0;
      trap_sent_q <= 1'b0;
      parity_sent_q <= 1'b0;
    end else begin
      if (event_taken)
        second_beat_q <= !second_beat_q;
      trap_sent_q <= event_taken && second_beat_q;
      parity_sent_q <= event_taken && second_beat_q && event_data_q[BEAT_KIND_LO +: 3] == REC_PARITY;
    end
  end

  always_ff @(posedge clk) begin
    if (event_taken && second_beat_q) begin
      parity_set_q <= event_data_q[BEAT_SET_LO +: SET_W];
      parity_way_q <= event_data_q[BEAT_WAY_LO +: WAY_W];
      parity_bank_q <= event_data_q[BEAT_BANK_LO +: BANK_W];
    end
  end

  assign trap_sent = trap_sent_q;
  assign parity_sent = parity_sent_q;
  assign parity_set = parity_set_q;
  assign parity_way = parity_way_q;
  assign parity_bank = parity_bank_q;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the engine sends only with a credit
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && engine_evt_valid)
      assert (!spare_valid_q);
  end
`endif

endmodule
