// Lock indexes and the trap writer. A locking trap record at the head of a
// bank's buffer takes the lowest free lock index of that bank's group (index
// bits [4:3] are the bank), which keeps the line, way, requester and kind that
// the handler's commands need. A put owned record takes no index. Every record
// goes on to the tail of the trap queue. Banks are served in turn, chosen one
// cycle before the write. A parity record whose way has a running pending
// write waits until that write has completed, and then carries the entry that
// the completion wrote. A parity record whose way a lock holds waits for that
// lock's unlock and carries the entry as read. A lock's fields are staged in
// one register and reach the table a cycle after the trap takes the index.
module indri_engine_locked_lines
  import indri_pkg::*;
  import indri_engine_pkg::*;
(
  input  logic                              dir_clk,
  input  logic                              dir_rst_n,

  // bank record heads
  input  logic [BANKS-1:0]                  head_valid,
  input  logic [BANKS-1:0][BREC_W-1:0]      head_record,
  output logic [BANKS-1:0]                  head_pop,
  input  logic [BANKS-1:0]                  any_pop,

  // parity hold state from the pending writes
  input  logic [BANKS-1:0]                  parity_match,
  input  logic [BANKS-1:0]                  parity_done,
  input  logic [BANKS-1:0][ENTRY_W-1:0]     parity_entry, // parity bit clear
  output logic [BANKS-1:0]                  parity_release,

  // trap queue
  output logic                              trap_write,
  output logic                              trap_locks,
  output logic [LOCK_W-1:0]                 trap_lock,
  output logic [TRAP_W-1:0]                 trap_record,

  // handler access to one lock. The fields are read through the handler's
  // own registered one-hot copy of the index.
  input  logic [LOCK_W-1:0]                 lookup_index,
  output logic                              lookup_valid,
  input  logic [LL_ENTRIES-1:0]             field_select,
  input  logic                              field_read,
  output logic [SLICE_W-1:0]                lookup_slice,
  output logic [TAG_W-1:0]                  lookup_tag,
  output logic [SET_W-1:0]                  lookup_set,
  output logic [WAY_W-1:0]                  lookup_way,
  output logic [CORE_W-1:0]                 lookup_src,
  output logic [TXN_W-1:0]                  lookup_txn,
  output logic                              lookup_parity,
  output logic                              lookup_answers,
  input  logic                              tag_write,
  input  logic [TAG_W-1:0]                  tag_value,
  input  logic                              unlock,

  output logic [BANKS-1:0]                  bank_locked,
  output logic                              occupied
);

  localparam int SlotWidth = $clog2(LL_BANK_SHARE);

  // Lock table
  // Packed, so that synthesis keeps one register for each field bit of each lock
  // rather than building words that the check against the RTL cannot pair
  logic [LL_ENTRIES-1:0]               lock_valid;
  logic [LL_ENTRIES-1:0][SLICE_W-1:0]  lock_slice;
  logic [LL_ENTRIES-1:0][TAG_W-1:0]    lock_tag;
  logic [LL_ENTRIES-1:0][SET_W-1:0]    lock_set;
  logic [LL_ENTRIES-1:0][WAY_W-1:0]    lock_way;
  logic [LL_ENTRIES-1:0][CORE_W-1:0]   lock_src;
  logic [LL_ENTRIES-1:0][TXN_W-1:0]    lock_txn;
  logic [LL_ENTRIES-1:0]               lock_parity;
  logic [LL_ENTRIES-1:0]               lock_answers;

  // Trap choice
  logic [BANKS-1:0]      free_valid;
  logic [SlotWidth-1:0]  free_slot [BANKS];
  logic [BANKS-1:0]      trap_kind;
  logic [BANKS-1:0]      locking_kind;
  logic [BANKS-1:0]      discard_kind;
  logic [BANKS-1:0]      writable;
  logic [BANKS-1:0]      head_settled;
  logic [BANKS-1:0]      parity_blocked;
  logic [BANKS-1:0]      lock_on_way;
  logic [SET_W-1:0]      head_set [BANKS];
  logic [WAY_W-1:0]      head_way [BANKS];
  logic [BANK_W-1:0]     round_robin;
  logic [BANKS-1:0]      pickable;
  logic                  pick_valid;
  logic [BANK_W-1:0]     pick_bank;
  logic                  pick_load;
  logic                  chosen_valid;
  logic [BANK_W-1:0]     chosen_bank;
  logic                  chosen_replace;
  logic [ENTRY_W-1:0]    chosen_entry;
  logic                  chosen;
  logic [BREC_W-1:0]     record;
  logic [KIND_W-1:0]     kind;
  logic [LINE_W-1:0]     line;
  logic [ENTRY_W-1:0]    entry;
  logic                  replace_entry;
  logic [LINE_W-LINE_BANK_LO-1:0] address;

  // Fields on their way to the table
  logic                  stage_valid;
  logic [LOCK_W-1:0]     stage_index;
  logic [SLICE_W-1:0]    stage_slice;
  logic [TAG_W-1:0]      stage_tag;
  logic [SET_W-1:0]      stage_set;
  logic [WAY_W-1:0]      stage_way;
  logic [CORE_W-1:0]     stage_src;
  logic [TXN_W-1:0]      stage_txn;
  logic                  stage_parity;
  logic                  stage_answers;
  logic [LL_ENTRIES-1:0] stage_hit;

  // Lowest free lock index of each bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      free_valid[bank] = 1'b0;
      free_slot[bank] = '0;
      for (int slot = LL_BANK_SHARE - 1; slot >= 0; slot--) begin
        if (!lock_valid[bank * LL_BANK_SHARE + slot]) begin
          free_valid[bank] = 1'b1;
          free_slot[bank] = SlotWidth'(slot);
        end
      end
    end
  end

  // A parity record waits while a pending write on its way has not completed
  // or a lock holds its way. That check is registered, so a parity record
  // spends at least one cycle at the head first. No pending write or lock can
  // start on its way meanwhile, since its set is locked and the bank's older
  // records have all been written. Kind 7 is not defined and is dropped.
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      head_settled <= '0;
    end else begin
      head_settled <= head_valid & ~any_pop;
    end
  end

  // Locks on the way of each bank's head record. Only the bank's own eight
  // indexes can hold that way. The set's parity lock is never among them,
  // because the bank decides no second parity trap for a locked set. While a
  // lock of the bank is staged, its table fields are stale, so the bank's
  // parity record is held for that cycle without a compare. This keeps the
  // staged fields off the head compare, at the cost of one cycle for a parity
  // record right behind a locking trap of its own bank.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lock_on_way[bank] = stage_valid && stage_index[LOCK_W-1 -: BANK_W] == BANK_W'(bank);
      for (int slot = 0; slot < LL_BANK_SHARE; slot++) begin
        if (lock_valid[bank * LL_BANK_SHARE + slot]
            && lock_set[bank * LL_BANK_SHARE + slot] == head_set[bank]
            && lock_way[bank * LL_BANK_SHARE + slot] == head_way[bank]) begin
          lock_on_way[bank] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge dir_clk) begin
    parity_blocked <= (parity_match & ~parity_done) | lock_on_way;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [KIND_W-1:0] head_kind;

    assign head_kind = head_record[bank][REC_KIND_LO +: KIND_W];
    assign head_set[bank] = head_record[bank][REC_LINE_LO + LINE_SET_LO +: SET_W];
    assign head_way[bank] = head_record[bank][REC_WAY_LO +: WAY_W];
    assign trap_kind[bank] = head_kind <= KIND_W'(REC_PARITY);
    assign locking_kind[bank] = trap_kind[bank] & (head_kind != REC_PUT_OWNED);
    assign discard_kind[bank] = head_kind == KIND_W'(7);
    assign writable[bank] = head_valid[bank]
                          & (discard_kind[bank]
                             | (trap_kind[bank]
                                & (free_valid[bank] | ~locking_kind[bank])
                                & ((head_kind != REC_PARITY) | (head_settled[bank] & ~parity_blocked[bank]))));
  end

  // Choice, held until the write goes. The bank being written is left out,
  // since its record stays at the head until that cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      pickable[bank] = writable[bank] & ~(chosen_valid & (chosen_bank == BANK_W'(bank)));
    end
  end

  assign {pick_valid, pick_bank} = round_robin_pick(pickable, round_robin);
  assign pick_load = ~chosen_valid | chosen;

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      chosen_valid <= 1'b0;
      round_robin <= '0;
    end else if (pick_load) begin
      chosen_valid <= pick_valid;
      if (pick_valid) begin
        round_robin <= pick_bank + 1'b1;
      end
    end
  end

  always_ff @(posedge dir_clk) begin
    if (pick_load) begin
      chosen_bank <= pick_bank;
      chosen_replace <= parity_match[pick_bank];
      chosen_entry <= parity_entry[pick_bank];
    end
  end

  assign chosen = chosen_valid;

  // Trap record
  always_comb begin
    record = head_record[chosen_bank];
    kind = record[REC_KIND_LO +: KIND_W];
    line = record[REC_LINE_LO +: LINE_W];
    replace_entry = (kind == REC_PARITY) & chosen_replace;
    entry = replace_entry ? with_parity(chosen_entry) : record[REC_ENTRY_LO +: ENTRY_W];
    trap_lock = {chosen_bank, free_slot[chosen_bank]};
    if (kind == REC_VICTIM_OWNED) begin
      address = {entry[ENT_TAG_LO +: TAG_W], line[LINE_SET_LO +: SET_W], chosen_bank};
    end else begin
      address = line[LINE_W-1:LINE_BANK_LO];
    end

    trap_write = chosen & ~discard_kind[chosen_bank];
    trap_locks = trap_write & locking_kind[chosen_bank];
    trap_record = '0;
    trap_record[REC_ENTRY_LO +: ENTRY_W] = entry;
    trap_record[REC_KIND_LO +: KIND_W] = kind;
    trap_record[REC_SRC_LO +: CORE_W] = record[REC_SRC_LO +: CORE_W];
    trap_record[REC_TXN_LO +: TXN_W] = record[REC_TXN_LO +: TXN_W];
    trap_record[TRAP_ADDR_LO +: LINE_W - LINE_BANK_LO] = address;
    trap_record[TRAP_WAY_LO +: WAY_W] = record[REC_WAY_LO +: WAY_W];
    trap_record[TRAP_LOCK_LO +: LOCK_W] = locking_kind[chosen_bank] ? trap_lock : '0;

    for (int bank = 0; bank < BANKS; bank++) begin
      head_pop[bank] = chosen & (chosen_bank == BANK_W'(bank));
      parity_release[bank] = head_pop[bank] & trap_write & replace_entry;
    end
  end

  // Lock valid bits: taken by a trap, freed by the handler's unlock
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      lock_valid <= '0;
    end else begin
      for (int index = 0; index < LL_ENTRIES; index++) begin
        if (trap_locks && trap_lock == LOCK_W'(index)) begin
          lock_valid[index] <= 1'b1;
        end else if (unlock && lookup_index == LOCK_W'(index)) begin
          lock_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Staged lock fields. The tag comes from the entry as the record carries it.
  // The 32-way write takes a cycle of its own, because the bank select and
  // the index decode left no time for it in the trap cycle.
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= trap_locks;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (trap_locks) begin
      stage_index <= trap_lock;
      stage_slice <= line[LINE_SLICE_LO +: SLICE_W];
      stage_tag <= entry[ENT_TAG_LO +: TAG_W];
      stage_set <= address[LINE_SET_LO - LINE_BANK_LO +: SET_W];
      stage_way <= record[REC_WAY_LO +: WAY_W];
      stage_src <= record[REC_SRC_LO +: CORE_W];
      stage_txn <= record[REC_TXN_LO +: TXN_W];
      stage_parity <= kind == REC_PARITY;
      stage_answers <= (kind == REC_READ_OVERFLOW) | (kind == REC_WRITE_OWNED);
    end
  end

  always_comb begin
    for (int index = 0; index < LL_ENTRIES; index++) begin
      stage_hit[index] = stage_valid & (stage_index == LOCK_W'(index));
    end
  end

  // Lock fields. Write tag replaces the tag. It names only a valid index, so
  // it can meet a staged write only in the cycle after the trap, and it then
  // wins, as it would have one cycle after a direct write.
  always_ff @(posedge dir_clk) begin
    for (int index = 0; index < LL_ENTRIES; index++) begin
      if (stage_hit[index]) begin
        lock_slice[index] <= stage_slice;
        lock_set[index] <= stage_set;
        lock_way[index] <= stage_way;
        lock_src[index] <= stage_src;
        lock_txn[index] <= stage_txn;
        lock_parity[index] <= stage_parity;
        lock_answers[index] <= stage_answers;
      end
      if (tag_write && lookup_index == LOCK_W'(index)) begin
        lock_tag[index] <= tag_value;
      end else if (stage_hit[index]) begin
        lock_tag[index] <= stage_tag;
      end
    end
  end

  // Handler lookup
  assign lookup_valid = lock_valid[lookup_index];

  // The one-hot select keeps each select bit at one entry's 57 fields. An
  // encoded index fanned out to all 1,824 inputs of the select through a long
  // buffer tree.
  always_comb begin
    lookup_slice = '0;
    lookup_tag = '0;
    lookup_set = '0;
    lookup_way = '0;
    lookup_src = '0;
    lookup_txn = '0;
    lookup_parity = 1'b0;
    lookup_answers = 1'b0;
    for (int index = 0; index < LL_ENTRIES; index++) begin
      if (field_select[index]) begin
        lookup_slice = lookup_slice | lock_slice[index];
        lookup_tag = lookup_tag | lock_tag[index];
        lookup_set = lookup_set | lock_set[index];
        lookup_way = lookup_way | lock_way[index];
        lookup_src = lookup_src | lock_src[index];
        lookup_txn = lookup_txn | lock_txn[index];
        lookup_parity = lookup_parity | lock_parity[index];
        lookup_answers = lookup_answers | lock_answers[index];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_locked[bank] = |lock_valid[bank * LL_BANK_SHARE +: LL_BANK_SHARE];
    end
  end

  assign occupied = (|lock_valid) | chosen_valid | stage_valid;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dir_clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset_seen && dir_rst_n && head_valid[bank] && locking_kind[bank] && !free_valid[bank]) begin
        $error("indri_engine_locked_lines: bank %0d sent a trap with no free lock index", bank);
      end
    end
    if (reset_seen && dir_rst_n && field_read && (field_select & stage_hit) != '0) begin
      $error("indri_engine_locked_lines: lock %0d read while its fields were staged", stage_index);
    end
    if (reset_seen && dir_rst_n && field_read && !$onehot(field_select)) begin
      $error("indri_engine_locked_lines: lock fields read with a select of %b", field_select);
    end
    if (reset_seen && dir_rst_n && stage_valid && unlock && lookup_index == stage_index) begin
      $error("indri_engine_locked_lines: lock %0d unlocked while its fields were staged", stage_index);
    end
  end
`endif

endmodule
