// Output arbiter: message and command registers, their credits, table credits
// to the banks and the bank wakes. A completion is taken whenever it is offered
// (the pending-write table offers one only when its credits are there), then
// unlock, handler invalidate and fan-out, in that order. Nothing goes to a bank
// unless its wake has been high for a cycle, so wake covers the two cycles
// before the transfer lands.
module indri_engine_out_arbiter
  import indri_pkg::*;
  import indri_engine_pkg::*;
(
  input  logic                      dir_clk,
  input  logic                      dir_rst_n,

  // completion of a pending write
  input  logic                      comp_valid,
  input  logic [BANK_W-1:0]         comp_bank,
  input  logic                      comp_has_message,
  input  logic                      comp_has_command,
  input  logic                      comp_credit,
  input  logic [MSG_W-1:0]          comp_message,
  input  logic [BCMD_W-1:0]         comp_command,

  // unlock
  input  logic                      unlock_valid,
  input  logic [BANK_W-1:0]         unlock_bank,
  input  logic                      unlock_has_reply,
  input  logic [MSG_W-1:0]          unlock_message,
  input  logic [BCMD_W-1:0]         unlock_command,
  output logic                      unlock_grant,

  // handler invalidate
  input  logic                      hinv_valid,
  input  logic [MSG_W-1:0]          hinv_message,
  output logic                      hinv_grant,

  // fan-out
  input  logic                      finv_valid,
  input  logic [MSG_W-1:0]          finv_message,
  output logic                      finv_grant,

  // credit state offered to the sources
  output logic                      msg_ready,
  output logic [BANKS-1:0]          cmd_ready,

  // ports
  output logic                      msg_valid,
  output logic [MSG_W-1:0]          msg_data,
  input  logic                      msg_credit,
  output logic [BANKS-1:0]          cmd_valid,
  output logic [BCMD_W-1:0]         cmd_data_west,
  output logic [BCMD_W-1:0]         cmd_data_east,
  input  logic [BANKS-1:0]          cmd_credit,
  output logic [BANKS-1:0]          pw_credit,
  output logic [BANKS-1:0]          ll_credit,

  // wakes
  input  logic [BANKS-1:0]          bank_pending,
  input  logic [BANKS-1:0]          tq_credit,
  output logic [BANKS-1:0]          wake,

  output logic                      occupied
);

  localparam int MsgCreditWidth = $clog2(ENG_MSG_CREDITS + 1);
  localparam int CmdCreditWidth = $clog2(BANK_CMD_CREDITS + 1);

  logic [MsgCreditWidth-1:0] msg_credits;
  logic [CmdCreditWidth-1:0] cmd_credits [BANKS];
  logic                      msg_credit_q;
  logic [BANKS-1:0]          cmd_credit_q;
  logic                      comp_message_go;
  logic                      comp_command_go;
  logic                      unlock_message_go;
  logic                      message_go;
  logic                      command_go;
  logic [BANK_W-1:0]         command_bank;
  logic [MSG_W-1:0]          message;
  logic [BCMD_W-1:0]         command;
  logic [BANKS-1:0]          cmd_credits_full;

  always_comb begin
    msg_ready = msg_credits != '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      cmd_ready[bank] = (cmd_credits[bank] != '0) & wake[bank];
      cmd_credits_full[bank] = cmd_credits[bank] == CmdCreditWidth'(BANK_CMD_CREDITS);
    end
  end

  // Grants
  assign comp_message_go = comp_valid & comp_has_message;
  assign comp_command_go = comp_valid & comp_has_command;
  assign unlock_grant = unlock_valid
                      & cmd_ready[unlock_bank]
                      & ~comp_command_go
                      & (~unlock_has_reply | (msg_ready & ~comp_message_go));
  assign unlock_message_go = unlock_grant & unlock_has_reply;
  assign hinv_grant = hinv_valid & msg_ready & ~comp_message_go & ~unlock_message_go;
  assign finv_grant = finv_valid & msg_ready & ~comp_message_go & ~unlock_message_go & ~hinv_valid;

  assign message_go = comp_message_go | unlock_message_go | hinv_grant | finv_grant;
  assign command_go = comp_command_go | unlock_grant;
  assign command_bank = comp_command_go ? comp_bank : unlock_bank;

  always_comb begin
    if (comp_message_go) begin
      message = comp_message;
    end else if (unlock_message_go) begin
      message = unlock_message;
    end else if (hinv_grant) begin
      message = hinv_message;
    end else begin
      message = finv_message;
    end
    command = comp_command_go ? comp_command : unlock_command;
  end

  // Output registers
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      msg_valid <= 1'b0;
      cmd_valid <= '0;
      pw_credit <= '0;
      ll_credit <= '0;
    end else begin
      msg_valid <= message_go;
      for (int bank = 0; bank < BANKS; bank++) begin
        cmd_valid[bank] <= command_go & (command_bank == BANK_W'(bank));
        pw_credit[bank] <= comp_valid & comp_credit & (comp_bank == BANK_W'(bank));
        ll_credit[bank] <= unlock_grant & (unlock_bank == BANK_W'(bank));
      end
    end
  end

  always_ff @(posedge dir_clk) begin
    if (message_go) begin
      msg_data <= message;
    end
  end

  // One command register for each long edge. The top cannot route across the
  // engine, so each copy drives only the banks on its own side. Synthesis is
  // told to keep both, since it would merge equal registers.
  logic [BCMD_W-1:0] command_west_q;
  logic [BCMD_W-1:0] command_east_q;

  always_ff @(posedge dir_clk) begin
    if (command_go) begin
      command_west_q <= command;
      command_east_q <= command;
    end
  end

  assign cmd_data_west = command_west_q;
  assign cmd_data_east = command_east_q;

  // Credits
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      msg_credit_q <= 1'b0;
      cmd_credit_q <= '0;
      msg_credits <= MsgCreditWidth'(ENG_MSG_CREDITS);
      for (int bank = 0; bank < BANKS; bank++) begin
        cmd_credits[bank] <= CmdCreditWidth'(BANK_CMD_CREDITS);
      end
    end else begin
      msg_credit_q <= msg_credit;
      cmd_credit_q <= cmd_credit;
      msg_credits <= msg_credits + MsgCreditWidth'(msg_credit_q) - MsgCreditWidth'(message_go);
      for (int bank = 0; bank < BANKS; bank++) begin
        cmd_credits[bank] <= cmd_credits[bank]
                           + CmdCreditWidth'(cmd_credit_q[bank])
                           - CmdCreditWidth'(command_go & (command_bank == BANK_W'(bank)));
      end
    end
  end

  // Wake stays up while the engine holds work for the bank and for one cycle
  // after each transfer, which covers the landing cycle.
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      wake <= '0;
    end else begin
      wake <= bank_pending | cmd_valid | pw_credit | ll_credit | tq_credit;
    end
  end

  assign occupied = msg_valid
                  | (|cmd_valid)
                  | (|pw_credit)
                  | (|ll_credit)
                  | msg_credit_q
                  | (|cmd_credit_q)
                  | (msg_credits != MsgCreditWidth'(ENG_MSG_CREDITS))
                  | ~(&cmd_credits_full);

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (reset_seen && dir_rst_n && comp_valid && comp_has_message && !msg_ready) begin
      $error("indri_engine_out_arbiter: completion offered with no message credit");
    end
    if (reset_seen && dir_rst_n && comp_valid && !wake[comp_bank]) begin
      $error("indri_engine_out_arbiter: completion offered before its bank's wake");
    end
    if (reset_seen && dir_rst_n && comp_valid && comp_has_command && !cmd_ready[comp_bank]) begin
      $error("indri_engine_out_arbiter: completion offered with no command credit");
    end
  end
`endif

endmodule
