// Handler commands. Two buffered commands behind the port credits, executed
// in order from the head. Invalidate and unlock first register their lock
// index, and a cycle later copy that lock's fields from the locked-line table
// into a snapshot register. Invalidate then waits for a
// free handler pending-write entry; unlock waits until every invalidate of its
// lock has been acked and its record has been read out. These conditions are
// registered before the command asks for the output, which is safe because
// only the head command itself can make them false again. Commands that name
// a free lock index, and reserved opcodes, only leave the buffer. Only a read
// overflow or write owned lock has a request waiting, and its unlock always
// answers it, with Nack unless the reply field asks for a grant.
module indri_engine_handler
  import indri_pkg::*;
  import indri_engine_pkg::*;
(
  input  logic                     dir_clk,
  input  logic                     dir_rst_n,

  // command port
  input  logic                     hcmd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [HDL_W-1:0]         hcmd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     hcmd_credit,

  // lock state
  output logic [LOCK_W-1:0]        lock_index,
  input  logic                     lock_valid,
  output logic [LL_ENTRIES-1:0]    field_select,
  output logic                     field_read,
  input  logic [SLICE_W-1:0]       lock_slice,
  input  logic [TAG_W-1:0]         lock_tag,
  input  logic [SET_W-1:0]         lock_set,
  input  logic [WAY_W-1:0]         lock_way,
  input  logic [CORE_W-1:0]        lock_src,
  input  logic [TXN_W-1:0]         lock_txn,
  input  logic                     lock_parity,
  input  logic                     lock_answers,
  output logic                     unlock,
  input  logic                     record_unread,
  output logic                     tag_write,
  output logic [TAG_W-1:0]         tag_value,

  // handler pending writes
  input  logic                     entry_free,
  input  logic [TOKEN_W-1:0]       entry_token,
  input  logic                     lock_acks_pending,
  output logic                     entry_alloc,

  // unlock: state write to the bank and reply to the waiting request
  output logic                     unlock_valid,
  output logic [BANK_W-1:0]        unlock_bank,
  output logic                     unlock_has_reply,
  output logic [MSG_W-1:0]         unlock_message,
  output logic [BCMD_W-1:0]        unlock_command,
  input  logic                     unlock_grant,

  // invalidate
  output logic                     inv_valid,
  output logic [MSG_W-1:0]         inv_message,
  input  logic                     inv_grant,

  output logic                     occupied
);

  // Command fields
  localparam int OpcodeLo = 0;
  localparam int LockLo = 3;
  localparam int CoreLo = 8;
  localparam int ReplyLo = 8;
  localparam int StateLo = 10;
  localparam int PointersLo = 13;
  localparam int CountLo = 45;
  localparam int SpareBit = 48;
  localparam int TagLo = 8;
  localparam int StoredWidth = SpareBit + 1;

  logic                   head_valid;
  logic [StoredWidth-1:0] head;
  logic                   pop;
  logic [2:0]             opcode;
  logic [1:0]             reply;
  logic [2:0]             reply_type;
  logic                   needs_row;
  logic                   unlock_ready;
  logic                   inv_ready;

  // Snapshot of the lock's fields
  logic                   lookup_read;
  logic                   row_fetch;
  logic [LOCK_W-1:0]      row_index;
  logic [LL_ENTRIES-1:0]  row_select;
  logic                   row_valid;
  logic [SLICE_W-1:0]     row_slice;
  logic [TAG_W-1:0]       row_tag;
  logic [SET_W-1:0]       row_set;
  logic [WAY_W-1:0]       row_way;
  logic [CORE_W-1:0]      row_src;
  logic [TXN_W-1:0]       row_txn;
  logic                   row_parity;
  logic                   row_answers;
  logic [LINE_W-1:0]      row_line;
  logic [ENTRY_W-1:0]     new_entry;

  // Command buffer, head first
  /* verilator lint_off PINCONNECTEMPTY */
  indri_engine_credit_buffer #(.Width(StoredWidth)) u_command_in (
    .dir_clk      (dir_clk),
    .dir_rst_n    (dir_rst_n),
    .in_valid     (hcmd_valid),
    .in_data      (hcmd_data[StoredWidth-1:0]),
    .credit       (hcmd_credit),
    .pop          (pop),
    .head_valid   (head_valid),
    .head         (head),
    .entry_valid  (),
    .entry        (),
    .read_pointer ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Decode
  assign opcode = head[OpcodeLo +: 3];
  assign lock_index = head[LockLo +: LOCK_W];
  assign reply = head[ReplyLo +: 2];
  assign needs_row = head_valid
                   & lock_valid
                   & ((opcode == HDL_INVALIDATE) | (opcode == HDL_UNLOCK));

  // Lock fields, copied once per command so that the 32-way select stays off
  // the paths to the output arbiter. The select is driven from a registered
  // index, so the copy is made one cycle after the command reaches the head.
  // The head cannot pop in either cycle, since its ready bits follow
  // row_valid, and only its own unlock can free its lock.
  assign lookup_read = needs_row & ~row_valid & ~row_fetch;

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      row_fetch <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      row_fetch <= lookup_read & ~pop;
      row_valid <= (row_valid | row_fetch) & ~pop;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (lookup_read) begin
      row_index <= lock_index;
      row_select <= LL_ENTRIES'(1) << lock_index;
    end
  end

  assign field_select = row_select;
  assign field_read = row_fetch;

  always_ff @(posedge dir_clk) begin
    if (row_fetch) begin
      row_slice <= lock_slice;
      row_tag <= lock_tag;
      row_set <= lock_set;
      row_way <= lock_way;
      row_src <= lock_src;
      row_txn <= lock_txn;
      row_parity <= lock_parity;
      row_answers <= lock_answers;
    end
  end

  assign row_line = {row_tag, row_set, row_index[LOCK_W-1 -: BANK_W], row_slice};

  always_comb begin
    case (reply)
      REPLY_GRANT_S: reply_type = MSG_GRANT_S;
      REPLY_GRANT_M: reply_type = MSG_GRANT_M;
      default:       reply_type = MSG_NACK;
    endcase
  end

  always_comb begin
    new_entry = '0;
    new_entry[ENT_TAG_LO +: TAG_W] = row_tag;
    new_entry[ENT_STATE_LO +: STATE_W] = head[StateLo +: STATE_W];
    new_entry[ENT_PTR_LO +: PTRS * PTR_W] = head[PointersLo +: PTRS * PTR_W];
    new_entry[ENT_COUNT_LO +: COUNT_W] = head[CountLo +: COUNT_W];
    new_entry[ENT_SPARE] = head[SpareBit];
    new_entry = with_parity(new_entry);
  end

  // Requests to the output arbiter
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      unlock_ready <= 1'b0;
      inv_ready <= 1'b0;
    end else begin
      unlock_ready <= needs_row
                    & row_valid
                    & (opcode == HDL_UNLOCK)
                    & ~lock_acks_pending
                    & ~record_unread
                    & ~pop;
      inv_ready <= needs_row
                 & row_valid
                 & (opcode == HDL_INVALIDATE)
                 & entry_free
                 & ~pop;
    end
  end

  assign unlock_valid = unlock_ready;
  assign unlock_bank = row_index[LOCK_W-1 -: BANK_W];
  assign unlock_has_reply = row_answers;
  assign unlock_message = build_message(reply_type, row_src, row_txn, row_line, '0);
  assign unlock_command = build_command(row_parity ? CMD_WRITE_SET_UNLOCK : CMD_WRITE,
                                        row_set,
                                        row_way,
                                        new_entry);

  assign inv_valid = inv_ready;
  assign inv_message = build_message(MSG_INV, head[CoreLo +: CORE_W], '0, row_line, entry_token);

  // Effects
  assign entry_alloc = inv_grant;
  assign unlock = unlock_grant;
  assign tag_write = head_valid & (opcode == HDL_WRITE_TAG) & lock_valid;
  assign tag_value = head[TagLo +: TAG_W];

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (opcode)
        HDL_INVALIDATE: pop = ~lock_valid | inv_grant;
        HDL_UNLOCK:     pop = ~lock_valid | unlock_grant;
        default:        pop = 1'b1;
      endcase
    end
  end

  assign occupied = head_valid | hcmd_credit | row_fetch | row_valid;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (reset_seen && dir_rst_n && (lookup_read || row_fetch) && pop) begin
      $error("indri_engine_handler: command left while its lock fields were read");
    end
    if (reset_seen && dir_rst_n && (row_fetch || row_valid) && row_index != lock_index) begin
      $error("indri_engine_handler: lock index changed under its snapshot");
    end
  end
`endif

endmodule
