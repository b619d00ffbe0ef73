// Output queue: messages and engine records of the bank in decision order. The head sits in
// the output register; its message is held on msg_data until msg_taken, then its record goes
// to the engine when a record credit is in hand. A record therefore never passes an older
// message. An entry from U enters the output register directly when nothing waits.
module indri_bank_output_queue
  import indri_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                 dir_clk,
  input  logic                 dir_rst_n,

  // from the U register
  input  logic                 in_valid,
  input  logic                 in_msg,
  input  logic [2:0]           in_msg_type,
  input  logic                 in_rec,
  input  logic [2:0]           in_rec_kind,
  input  logic [WAY_W-1:0]     in_rec_way,
  input  logic                 in_rec_lock,
  input  logic [2*ENTRY_W-1:0] in_word,
  input  logic [7:0]           in_src,
  input  logic [7:0]           in_txn,
  input  logic [LINE_W-1:0]    in_line,

  // messages to the merge
  output logic                 msg_valid,
  output logic [MSG_W-1:0]     msg_data,
  input  logic                 msg_taken,

  // records to the engine
  output logic                 rec_valid,
  output logic [BREC_W-1:0]    rec_data,
  input  logic                 rec_credit,

  output logic [2:0]           count,
  output logic                 records_waiting,
  output logic                 busy
);

  // Entry fields
  localparam int F_MSG = 0;
  localparam int F_MSG_TYPE = 1;
  localparam int F_REC = 4;
  localparam int F_KIND = 5;
  localparam int F_WAY = 8;
  localparam int F_ENTRY = 11;
  localparam int F_SRC = F_ENTRY + ENTRY_W;
  localparam int F_TXN = F_SRC + 8;
  localparam int F_LINE = F_TXN + 8;
  localparam int WIDTH = F_LINE + LINE_W;

  // The record's entry is the target half of the U word, with the record's lock bit
  logic [ENTRY_W-1:0] in_rec_entry;
  logic [WIDTH-1:0]   in_entry;

  assign in_rec_entry = ((in_rec_way[0] ? in_word[ENTRY_W +: ENTRY_W] : in_word[0 +: ENTRY_W]) & ~(ENTRY_W'(1) << ENT_LOCK))
                      | (ENTRY_W'(in_rec_lock) << ENT_LOCK);
  assign in_entry = {in_line, in_txn, in_src, in_rec_entry, in_rec_way, in_rec_kind, in_rec, in_msg_type, in_msg};

  // Output register state
  logic             out_valid_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] out_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             msg_valid_q;
  logic             rec_pending_q;
  logic [1:0]       rec_credits_q;
  logic             rec_credit_q;
  logic             rec_valid_q;
  logic [2:0]       records_q;

  logic msg_done;
  logic rec_send;
  logic out_free;

  assign msg_done = !msg_valid_q || msg_taken;
  assign rec_send = out_valid_q && rec_pending_q && msg_done && (rec_credits_q != '0);
  assign out_free = !out_valid_q || (msg_done && (!rec_pending_q || rec_send));

  // Queue behind the output register
  logic             queue_valid;
  logic [WIDTH-1:0] queue_head;
  logic [1:0]       queue_count;
  logic             queue_push;
  logic             queue_pop;

  assign queue_pop = out_free && queue_valid;
  assign queue_push = in_valid && !(out_free && !queue_valid);

  indri_bank_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH - 1)
  ) u_queue (
    .dir_clk    (dir_clk),
    .dir_rst_n  (dir_rst_n),
    .store      (in_valid),
    .store_data (in_entry),
    .push       (queue_push),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_head),
    .count      (queue_count)
  );

  // Output register. Its next value is formed for both values of msg_taken, which then
  // selects between them last, since it arrives late from the top and fans out to every bit.
  logic [WIDTH-1:0] next_entry;
  logic             waiting;
  logic             load_if_taken;
  logic             load_if_not_taken;
  logic             load;
  logic [WIDTH-1:0] out_if_taken;
  logic [WIDTH-1:0] out_if_not_taken;

  assign next_entry = queue_valid ? queue_head : in_entry;
  assign waiting = queue_valid || in_valid;
  assign load_if_taken = waiting && (!out_valid_q || !rec_pending_q || (rec_credits_q != '0));
  assign load_if_not_taken = waiting && (!out_valid_q || (!msg_valid_q && (!rec_pending_q || (rec_credits_q != '0))));
  assign load = msg_taken ? load_if_taken : load_if_not_taken;
  assign out_if_taken = load_if_taken ? next_entry : out_q;
  assign out_if_not_taken = load_if_not_taken ? next_entry : out_q;

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      out_valid_q <= 1'b0;
      msg_valid_q <= 1'b0;
      rec_pending_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= load;
      msg_valid_q <= load && next_entry[F_MSG];
      rec_pending_q <= load && next_entry[F_REC];
    end else begin
      if (msg_taken) begin
        msg_valid_q <= 1'b0;
      end
      if (rec_send) begin
        rec_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge dir_clk) begin
    out_q <= msg_taken ? out_if_taken : out_if_not_taken;
  end

  // Message fields straight from the output register; the bank sends no Inv, so the token is 0
  assign msg_valid = msg_valid_q;
  assign msg_data = {8'd0, out_q[F_LINE +: LINE_W], out_q[F_TXN +: 8], out_q[F_SRC +: 8], out_q[F_MSG_TYPE +: 3]};

  // Record. A victim record names the victim's line, whose tag comes from its entry. The
  // parity bit of the entry is rebuilt here, since the U word carries none; only a parity
  // record holds an entry with bad parity.
  localparam logic [ENTRY_W-1:0] DATA_BITS = ~(ENTRY_W'(1) << ENT_PARITY);

  logic [2:0]         out_kind;
  logic [ENTRY_W-1:0] out_entry;
  logic [LINE_W-1:0]  out_line;
  logic               victim_record;
  logic               out_parity;
  logic [TAG_W-1:0]   out_tag;
  logic [BREC_W-1:0]  rec_data_q;

  assign out_kind = out_q[F_KIND +: 3];
  assign victim_record = (out_kind == REC_VICTIM_INV) || (out_kind == REC_VICTIM_OWNED);
  assign out_parity = (^(out_q[F_ENTRY +: ENTRY_W] & DATA_BITS)) ^ (out_kind == REC_PARITY);
  assign out_entry = (out_q[F_ENTRY +: ENTRY_W] & DATA_BITS) | (ENTRY_W'(out_parity) << ENT_PARITY);
  assign out_tag = victim_record ? out_q[F_ENTRY + ENT_TAG_LO +: TAG_W] : out_q[F_LINE + LINE_TAG_LO +: TAG_W];
  assign out_line = {out_tag, out_q[F_LINE +: LINE_TAG_LO]};

  // Loaded every cycle from the output register, so it changes only after it does, and
  // holds the record in the cycle of rec_valid
  always_ff @(posedge dir_clk) begin
    rec_data_q <= {out_q[F_WAY +: WAY_W], out_line, out_q[F_TXN +: 8], out_q[F_SRC +: 8], out_kind, out_entry};
  end

  // Record credits
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      rec_valid_q <= 1'b0;
      rec_credit_q <= 1'b0;
      rec_credits_q <= 2'(ENG_REC_CREDITS);
      records_q <= '0;
    end else begin
      rec_valid_q <= rec_send;
      rec_credit_q <= rec_credit;
      rec_credits_q <= rec_credits_q + 2'(rec_credit_q) - 2'(rec_send);
      records_q <= records_q + 3'(in_valid && in_rec) - 3'(rec_valid_q);
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_data = rec_data_q;

  assign count = 3'(out_valid_q) + 3'(queue_count);
  assign records_waiting = (records_q != '0);
  assign busy = out_valid_q || queue_valid || rec_valid_q || (rec_credits_q != 2'(ENG_REC_CREDITS));

endmodule
