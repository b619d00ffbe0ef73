// Engine-internal sizes, pending-write kinds and message and command builders
package indri_engine_pkg;

  import indri_pkg::*;

  // Field widths
  localparam int CORE_W = MSG_TXN_LO - MSG_DST_LO;
  localparam int TXN_W = MSG_LINE_LO - MSG_TXN_LO;
  localparam int TOKEN_W = MSG_W - MSG_TOKEN_LO;
  localparam int KIND_W = REC_SRC_LO - REC_KIND_LO;
  localparam int STATE_W = ENT_PTR_LO - ENT_STATE_LO;
  localparam int COUNT_W = ENT_LOCK - ENT_COUNT_LO;
  localparam int LOCK_W = $clog2(LL_ENTRIES);
  localparam int ACK_COUNT_W = 8;

  // Pending-write table: one group of entries per bank, then the handler's
  localparam int PW_BANK_ENTRIES = BANKS * PW_BANK_SHARE;
  localparam int PW_TABLE_ENTRIES = PW_BANK_ENTRIES + PW_HANDLER_SHARE;
  localparam int PW_SLOT_W = $clog2(PW_BANK_SHARE);

  typedef enum logic [1:0] {
    PW_GRANT_S = 2'd0,
    PW_GRANT_M = 2'd1,
    PW_VICTIM = 2'd2,
    PW_RELEASE = 2'd3
  } pw_kind_e;

  // First requesting bank at or after the given one: {found, bank}
  function automatic logic [BANK_W:0] round_robin_pick(
    input logic [BANKS-1:0]  request,
    input logic [BANK_W-1:0] first
  );
    logic [BANK_W-1:0] bank;
    for (int offset = 0; offset < BANKS; offset++) begin
      bank = first + BANK_W'(offset);
      if (request[bank]) begin
        return {1'b1, bank};
      end
    end
    return '0;
  endfunction

  // Even parity over the entry, placed in its parity bit
  function automatic logic [ENTRY_W-1:0] with_parity(input logic [ENTRY_W-1:0] entry);
    logic [ENTRY_W-1:0] result;
    result = entry;
    result[ENT_PARITY] = 1'b0;
    result[ENT_PARITY] = ^result;
    return result;
  endfunction

  // Entry with one pointer, lock and parity clear
  function automatic logic [ENTRY_W-1:0] single_owner_entry(
    input logic [TAG_W-1:0]   tag,
    input logic [STATE_W-1:0] state,
    input logic [CORE_W-1:0]  owner
  );
    logic [ENTRY_W-1:0] entry;
    entry = '0;
    entry[ENT_TAG_LO +: TAG_W] = tag;
    entry[ENT_STATE_LO +: STATE_W] = state;
    entry[ENT_PTR_LO +: PTR_W] = owner;
    entry[ENT_COUNT_LO +: COUNT_W] = COUNT_W'(1);
    return entry;
  endfunction

  function automatic logic [MSG_W-1:0] build_message(
    input logic [2:0]         kind,
    input logic [CORE_W-1:0]  destination,
    input logic [TXN_W-1:0]   txn,
    input logic [LINE_W-1:0]  line,
    input logic [TOKEN_W-1:0] token
  );
    logic [MSG_W-1:0] message;
    message = '0;
    message[MSG_TYPE_LO +: 3] = kind;
    message[MSG_DST_LO +: CORE_W] = destination;
    message[MSG_TXN_LO +: TXN_W] = txn;
    message[MSG_LINE_LO +: LINE_W] = line;
    message[MSG_TOKEN_LO +: TOKEN_W] = token;
    return message;
  endfunction

  function automatic logic [BCMD_W-1:0] build_command(
    input logic [1:0]         operation,
    input logic [SET_W-1:0]   set,
    input logic [WAY_W-1:0]   way,
    input logic [ENTRY_W-1:0] entry
  );
    logic [BCMD_W-1:0] command;
    command[CMD_ENTRY_LO +: ENTRY_W] = entry;
    command[CMD_SET_LO +: SET_W] = set;
    command[CMD_WAY_LO +: WAY_W] = way;
    command[CMD_OP_LO +: 2] = operation;
    return command;
  endfunction

endpackage
