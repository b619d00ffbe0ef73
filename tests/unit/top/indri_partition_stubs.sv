// Behavioral bank and engine stand-ins for the top's unit test only

// Bank: clears for CLEAR_CYCLES, returns its request credits, then answers
// every request four cycles after it lands in L (GetS GrantS, GetM GrantM,
// Puts PutAck, reserved Nack). Its message register follows msg_taken.
module indri_bank
  import indri_pkg::*;
(
  input  logic                   dir_clk,
  input  logic                   dir_rst_n,
  input  logic                   scan_en,
  input  logic [BANK_CHAINS-1:0] scan_in,
  output logic [BANK_CHAINS-1:0] scan_out,
  input  logic                   req_valid,
  input  logic [BREQ_W-1:0]      req_data,
  output logic                   req_credit,
  output logic                   msg_valid,
  output logic [MSG_W-1:0]       msg_data,
  input  logic                   msg_taken,
  output logic                   rec_valid,
  output logic [BREC_W-1:0]      rec_data,
  input  logic                   rec_credit,
  input  logic                   cmd_valid,
  input  logic [BCMD_W-1:0]      cmd_data,
  output logic                   cmd_credit,
  input  logic                   pw_credit,
  input  logic                   ll_credit,
  input  logic                   tq_credit,
  input  logic                   err_inject,
  output logic                   err_injected,
  output logic                   busy,
  output logic                   wake
);

  localparam int STAGES = 4;
  localparam int QUEUE = 16;

  logic [8:0]                  clear_count;
  logic [2:0]                  credits_to_return;
  logic [STAGES-1:0]           stage_valid;
  logic [STAGES-1:0][BREQ_W-1:0] stage_data;
  logic [MSG_W-1:0]            queue [QUEUE];
  int                          queue_count;
  logic                        msg_valid_q;
  logic [MSG_W-1:0]            msg_data_q;
  logic                        busy_q;
  logic                        credit_q;
  logic                        injected_q;
  int                          landed;
  int                          landed_cycle;
  int                          cycle;
  logic [MSG_W-1:0]            reply;
  logic [2:0]                  reply_type;
  bit                          reset_seen = 1'b0;

  always_comb begin
    case (stage_data[STAGES-1][2:0])
      REQ_GETS:
        reply_type = MSG_GRANT_S;
      REQ_GETM:
        reply_type = MSG_GRANT_M;
      REQ_PUTS, REQ_PUTM:
        reply_type = MSG_PUT_ACK;
      default:
        reply_type = MSG_NACK;
    endcase
    reply = '0;
    reply[MSG_TYPE_LO +: 3] = reply_type;
    reply[MSG_DST_LO +: 8] = stage_data[STAGES-1][REQ_SRC_LO +: 8];
    reply[MSG_TXN_LO +: 8] = stage_data[STAGES-1][REQ_TXN_LO +: 8];
    reply[MSG_LINE_LO +: LINE_W] = stage_data[STAGES-1][REQ_LINE_LO +: LINE_W];
  end

  always_ff @(posedge dir_clk) begin
    cycle <= cycle + 1;
    if (!dir_rst_n) begin
      clear_count <= 9'(CLEAR_CYCLES);
      credits_to_return <= 3'(BANK_REQ_CREDITS);
      stage_valid <= '0;
      queue_count <= 0;
      msg_valid_q <= 1'b0;
      busy_q <= 1'b1;
      credit_q <= 1'b0;
      injected_q <= 1'b0;
      landed <= 0;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      logic load;
      logic give_credit;
      int count;
      count = queue_count;
      give_credit = 1'b0;
      if (clear_count != 0)
        clear_count <= clear_count - 1'b1;
      else if (credits_to_return != 0) begin
        credits_to_return <= credits_to_return - 1'b1;
        give_credit = 1'b1;
      end
      if (msg_taken)
        assert (msg_valid_q) else $error("bank: msg_taken without a message");
      stage_valid <= {stage_valid[STAGES-2:0], req_valid};
      stage_data <= {stage_data[STAGES-2:0], req_data};
      if (req_valid) begin
        assert (clear_count == 0 && credits_to_return == 0) else $error("bank: request before its credit");
        landed <= landed + 1;
        landed_cycle <= cycle;
      end
      load = !msg_valid_q || msg_taken;
      if (load) begin
        if (count != 0) begin
          msg_data_q <= queue[0];
          for (int i = 0; i < QUEUE - 1; i++)
            queue[i] = queue[i + 1];
          count = count - 1;
          msg_valid_q <= 1'b1;
          give_credit = 1'b1;
        end else if (stage_valid[STAGES-1]) begin
          msg_data_q <= reply;
          msg_valid_q <= 1'b1;
          give_credit = 1'b1;
        end else
          msg_valid_q <= 1'b0;
      end
      if (stage_valid[STAGES-1] && !(load && count == queue_count && queue_count == 0)) begin
        queue[count] = reply;
        count = count + 1;
      end
      queue_count <= count;
      credit_q <= give_credit;
      injected_q <= err_inject && stage_valid[STAGES-1] && !injected_q;
      busy_q <= clear_count != 0 || credits_to_return != 0 || req_valid || stage_valid != '0 || count != 0 || !load || stage_valid[STAGES-1];
    end
  end

  // Set by the bench while idle, to drive the data outputs high with their
  // constant bits
  logic all_ones = 1'b0;

  assign scan_out = '0;
  assign req_credit = credit_q;
  assign msg_valid = msg_valid_q;
  assign msg_data = all_ones ? '1 : msg_data_q;
  assign rec_valid = 1'b0;
  assign rec_data = '0;
  assign cmd_credit = 1'b0;
  assign err_injected = injected_q;
  assign busy = busy_q;
  assign wake = 1'b0;

endmodule

// Engine: turns handler commands into messages and events. Opcode 0 gives an
// Inv to core [15:8] with token [23:16], opcode 3 gives a two-beat record
// (the command, then the command with kind [10:8] in its low bits). Acks are
// counted.
module indri_engine
  import indri_pkg::*;
(
  input  logic                     dir_clk,
  input  logic                     dir_rst_n,
  input  logic                     scan_en,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out,
  input  logic [BANKS-1:0]         rec_valid,
  input  logic [BANKS*BREC_W-1:0]  rec_data,
  output logic [BANKS-1:0]         rec_credit,
  output logic [BANKS-1:0]         cmd_valid,
  output logic [BCMD_W-1:0]        cmd_data_west,
  output logic [BCMD_W-1:0]        cmd_data_east,
  input  logic [BANKS-1:0]         cmd_credit,
  output logic [BANKS-1:0]         pw_credit,
  output logic [BANKS-1:0]         ll_credit,
  output logic [BANKS-1:0]         tq_credit,
  output logic                     msg_valid,
  output logic [MSG_W-1:0]         msg_data,
  input  logic                     msg_credit,
  input  logic                     ack_valid,
  input  logic [ACK_LINK_W-1:0]    ack_data,
  input  logic                     hcmd_valid,
  input  logic [HDL_W-1:0]         hcmd_data,
  output logic                     hcmd_credit,
  output logic                     evt_valid,
  output logic [HDL_W-1:0]         evt_data,
  input  logic                     evt_credit,
  output logic                     busy,
  output logic [BANKS-1:0]         wake
);

  localparam int QUEUE = 16;

  logic [MSG_W-1:0] msg_queue [QUEUE];
  logic [HDL_W-1:0] evt_queue [QUEUE];
  int               msg_count;
  int               evt_count;
  int               msg_credits;
  int               evt_credits;
  logic             msg_valid_q;
  logic [MSG_W-1:0] msg_data_q;
  logic             evt_valid_q;
  logic [HDL_W-1:0] evt_data_q;
  logic             hcmd_credit_q;
  logic             busy_q;
  int               acks;
  logic [ACK_LINK_W-1:0] last_ack;
  int               commands;
  logic [HDL_W-1:0] last_command;

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      msg_count <= 0;
      evt_count <= 0;
      msg_credits <= ENG_MSG_CREDITS;
      evt_credits <= ENG_EVT_CREDITS;
      msg_valid_q <= 1'b0;
      evt_valid_q <= 1'b0;
      hcmd_credit_q <= 1'b0;
      busy_q <= 1'b1;
      acks <= 0;
      commands <= 0;
    end else begin
      int mc;
      int ec;
      int mcr;
      int ecr;
      mc = msg_count;
      ec = evt_count;
      mcr = msg_credits + int'(msg_credit);
      ecr = evt_credits + int'(evt_credit);
      if (ack_valid) begin
        acks <= acks + 1;
        last_ack <= ack_data;
      end
      hcmd_credit_q <= hcmd_valid;
      if (hcmd_valid) begin
        commands <= commands + 1;
        last_command <= hcmd_data;
        if (hcmd_data[2:0] == 3'd0) begin
          logic [MSG_W-1:0] inv;
          inv = '0;
          inv[MSG_TYPE_LO +: 3] = MSG_INV;
          inv[MSG_DST_LO +: 8] = hcmd_data[15:8];
          inv[MSG_TOKEN_LO +: 8] = hcmd_data[23:16];
          msg_queue[mc] = inv;
          mc = mc + 1;
        end else if (hcmd_data[2:0] == 3'd3) begin
          evt_queue[ec] = hcmd_data;
          evt_queue[ec + 1] = {hcmd_data[63:3], hcmd_data[10:8]};
          ec = ec + 2;
        end
      end
      msg_valid_q <= 1'b0;
      if (mc != 0 && mcr != 0) begin
        msg_valid_q <= 1'b1;
        msg_data_q <= msg_queue[0];
        for (int i = 0; i < QUEUE - 1; i++)
          msg_queue[i] = msg_queue[i + 1];
        mc = mc - 1;
        mcr = mcr - 1;
      end
      evt_valid_q <= 1'b0;
      if (ec != 0 && ecr != 0) begin
        evt_valid_q <= 1'b1;
        evt_data_q <= evt_queue[0];
        for (int i = 0; i < QUEUE - 1; i++)
          evt_queue[i] = evt_queue[i + 1];
        ec = ec - 1;
        ecr = ecr - 1;
      end
      msg_count <= mc;
      evt_count <= ec;
      msg_credits <= mcr;
      evt_credits <= ecr;
      busy_q <= mc != 0 || ec != 0 || mcr != ENG_MSG_CREDITS || ecr != ENG_EVT_CREDITS || hcmd_valid || ack_valid;
    end
  end

  // Set by the bench while idle, to drive the data outputs high with their
  // constant bits
  logic all_ones = 1'b0;

  assign scan_out = '0;
  assign rec_credit = '0;
  assign cmd_valid = '0;
  assign cmd_data_west = all_ones ? '1 : '0;
  assign cmd_data_east = all_ones ? '1 : '0;
  assign pw_credit = '0;
  assign ll_credit = '0;
  assign tq_credit = '0;
  assign msg_valid = msg_valid_q;
  assign msg_data = all_ones ? '1 : msg_data_q;
  assign hcmd_credit = hcmd_credit_q;
  assign evt_valid = evt_valid_q;
  assign evt_data = evt_data_q;
  assign busy = busy_q;
  assign wake = '0;

endmodule
