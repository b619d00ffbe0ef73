// Pending-write table. A bank entry holds one invalidating write and counts
// its acks. At zero it completes: grant to the requester (none for a victim),
// state write to the bank, and a credit back to the bank. Completions are
// chosen a cycle ahead and go when their credits are there, or make way for
// the next choice. A handler entry holds one handler invalidation and is
// freed by its ack. Acks address entries directly by token. Each bank owns a
// fixed group of entries, followed by the handler's group, so an entry's bank
// follows from its index.
module indri_engine_pending_writes
  import indri_pkg::*;
  import indri_engine_pkg::*;
(
  input  logic                                   dir_clk,
  input  logic                                   dir_rst_n,

  // acks
  input  logic                                   ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ACK_LINK_W-1:0]                  ack_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // allocation by the fan-out
  output logic [BANKS-1:0]                       free_valid,
  output logic [BANKS-1:0][TOKEN_W-1:0]          free_token,
  input  logic                                   alloc_valid,
  input  logic [TOKEN_W-1:0]                     alloc_token,
  input  logic [1:0]                             alloc_kind,
  input  logic [ACK_COUNT_W-1:0]                 alloc_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_W-1:0]                      alloc_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CORE_W-1:0]                      alloc_src,
  input  logic [TXN_W-1:0]                       alloc_txn,
  input  logic [WAY_W-1:0]                       alloc_way,

  // handler invalidations
  output logic                                   handler_free_valid,
  output logic [TOKEN_W-1:0]                     handler_free_token,
  input  logic                                   handler_alloc,
  input  logic [LOCK_W-1:0]                      handler_lock,
  output logic                                   handler_lock_busy,

  // completion, always taken by the output arbiter
  input  logic                                   msg_ready,
  input  logic [BANKS-1:0]                       cmd_ready,
  input  logic [BANKS-1:0]                       wake,
  output logic                                   comp_valid,
  output logic [BANK_W-1:0]                      comp_bank,
  output logic                                   comp_has_message,
  output logic                                   comp_has_command,
  output logic                                   comp_credit,
  output logic [MSG_W-1:0]                       comp_message,
  output logic [BCMD_W-1:0]                      comp_command,

  // parity records in the two entries of each bank buffer, and which is the head
  input  logic [BANKS-1:0][1:0]                  parity_valid,
  input  logic [BANKS-1:0][1:0][SET_W-1:0]       parity_set,
  input  logic [BANKS-1:0][1:0][WAY_W-1:0]       parity_way,
  input  logic [BANKS-1:0]                       parity_head,
  output logic [BANKS-1:0]                       parity_match,
  output logic [BANKS-1:0]                       parity_done,
  output logic [BANKS-1:0][ENTRY_W-1:0]          parity_entry, // parity bit clear
  input  logic [BANKS-1:0]                       parity_release,

  output logic [BANKS-1:0]                       bank_pending,
  output logic                                   occupied
);

  localparam int StoredLineWidth = LINE_W - BANK_W;
  localparam int IndexWidth = $clog2(PW_BANK_ENTRIES);

  // Bank entries
  logic [PW_BANK_ENTRIES-1:0] entry_valid;
  logic [PW_BANK_ENTRIES-1:0] entry_held;
  // Packed, so that synthesis keeps one register name per entry: as unpacked arrays
  // these three were widened into four-entry words (opt_mem_widen), and their flops no
  // longer named the entries that the RTL comparison pairs them with.
  logic [PW_BANK_ENTRIES-1:0][1:0]                 entry_kind;
  logic [PW_BANK_ENTRIES-1:0][ACK_COUNT_W-1:0]     entry_count;
  logic [PW_BANK_ENTRIES-1:0][StoredLineWidth-1:0] entry_line;
  logic [PW_BANK_ENTRIES-1:0][TAG_W-1:0]           entry_tag;
  logic [CORE_W-1:0]          entry_src [PW_BANK_ENTRIES];
  logic [TXN_W-1:0]           entry_txn [PW_BANK_ENTRIES];
  logic [WAY_W-1:0]           entry_way [PW_BANK_ENTRIES];

  // Handler entries
  logic [PW_HANDLER_SHARE-1:0] handler_valid;
  logic [LOCK_W-1:0]           handler_lock_of [PW_HANDLER_SHARE];

  // Registered ack
  logic                        ack_valid_q;
  logic [TOKEN_W-1:0]          ack_token_q;

  // Derived per entry
  logic [PW_BANK_ENTRIES-1:0]                 ack_hit;
  logic [PW_BANK_ENTRIES-1:0]                 eligible;
  logic [PW_BANK_ENTRIES-1:0]                 watched;
  logic [PW_BANK_ENTRIES-1:0]                 head_match;
  logic [PW_BANK_ENTRIES-1:0][LINE_W-1:0]     full_line;
  logic [PW_HANDLER_SHARE-1:0]                handler_ack_hit;

  // Completion choice
  logic [BANKS-1:0]                           bank_eligible;
  logic [BANKS-1:0]                           bank_pickable;
  logic [BANKS-1:0][PW_SLOT_W-1:0]            bank_slot;
  logic [BANKS-1:0][1:0]                      bank_kind;
  logic [BANK_W-1:0]                          round_robin;
  logic                                       pick_valid;
  logic [BANK_W-1:0]                          pick_bank;
  logic                                       candidate_valid;
  logic [BANK_W-1:0]                          candidate_bank;
  logic [IndexWidth-1:0]                      candidate_index;
  logic [1:0]                                 candidate_kind;
  logic [IndexWidth-1:0]                      comp_index;
  logic                                       comp_watched;
  logic [1:0]                                 comp_kind;
  logic [LINE_W-1:0]                          comp_line;

  // Parity match per bank
  logic [BANKS-1:0][PW_SLOT_W-1:0]            match_slot;
  logic [BANKS-1:0]                           release_slot_valid;
  logic [BANKS-1:0][TAG_W-1:0]                match_tag;

  // Entry that a completion writes, parity bit clear
  function automatic logic [ENTRY_W-1:0] written_entry(
    input logic [1:0]        kind,
    input logic [TAG_W-1:0]  tag,
    input logic [CORE_W-1:0] src
  );
    if (kind == PW_VICTIM) begin
      return '0;
    end
    return single_owner_entry(tag, (kind == PW_GRANT_M) ? ST_M : ST_S, src);
  endfunction

  // Ack capture
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
  end

  always_ff @(posedge dir_clk) begin
    ack_token_q <= ack_data[ACK_TOKEN_LO +: TOKEN_W];
  end

  // Per-entry state
  for (genvar index = 0; index < PW_BANK_ENTRIES; index++) begin : g_entry
    localparam int Bank = index / PW_BANK_SHARE;

    logic             ready;
    logic [SET_W-1:0] set;
    logic [1:0]       set_match;

    assign full_line[index] = {entry_line[index][StoredLineWidth-1:LINE_BANK_LO],
                               BANK_W'(Bank),
                               entry_line[index][LINE_BANK_LO-1:0]};
    assign set = entry_line[index][LINE_SET_LO-BANK_W +: SET_W];
    assign entry_tag[index] = entry_line[index][StoredLineWidth-1 -: TAG_W];

    // An ack to a free entry only changes a count that the next allocation overwrites
    assign ack_hit[index] = ack_valid_q
                          & (ack_token_q == TOKEN_W'(index))
                          & (entry_count[index] != '0);
    assign ready = entry_valid[index] & ~entry_held[index] & (entry_count[index] == '0);

    assign eligible[index] = ready & wake[Bank];

    // Parity records of this bank on the entry's way
    for (genvar position = 0; position < 2; position++) begin : g_position
      assign set_match[position] = parity_valid[Bank][position]
                                 & (parity_set[Bank][position] == set)
                                 & (parity_way[Bank][position] == entry_way[index]);
    end

    assign watched[index] = (|set_match) & (entry_kind[index] != PW_RELEASE);
    assign head_match[index] = set_match[parity_head[Bank]] & entry_valid[index] & (entry_kind[index] != PW_RELEASE);
  end

  // Lowest free, lowest eligible and lowest parity-matched entry of each bank.
  // The matched entry is picked one-hot, since its fields feed the parity tree.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int First = bank * PW_BANK_SHARE;

    logic [PW_BANK_SHARE-1:0] lowest_match;
    logic [PW_BANK_SHARE-1:0] lowest_eligible;
    logic [1:0]               match_kind;
    logic [CORE_W-1:0]        match_src;

    always_comb begin
      free_valid[bank] = 1'b0;
      free_token[bank] = '0;
      bank_slot[bank] = '0;
      match_slot[bank] = '0;
      for (int slot = PW_BANK_SHARE - 1; slot >= 0; slot--) begin
        if (!entry_valid[First + slot]) begin
          free_valid[bank] = 1'b1;
          free_token[bank] = TOKEN_W'(First + slot);
        end
        if (eligible[First + slot]) begin
          bank_slot[bank] = PW_SLOT_W'(slot);
        end
        if (head_match[First + slot]) begin
          match_slot[bank] = PW_SLOT_W'(slot);
        end
      end
    end

    always_comb begin
      lowest_match = '0;
      lowest_eligible = '0;
      for (int slot = 0; slot < PW_BANK_SHARE; slot++) begin
        lowest_match[slot] = head_match[First + slot] & ~(|lowest_match);
        lowest_eligible[slot] = eligible[First + slot] & ~(|lowest_eligible);
      end
    end

    always_comb begin
      bank_kind[bank] = '0;
      parity_done[bank] = 1'b0;
      match_kind = '0;
      match_src = '0;
      match_tag[bank] = '0;
      for (int slot = 0; slot < PW_BANK_SHARE; slot++) begin
        bank_kind[bank] = bank_kind[bank] | ({2{lowest_eligible[slot]}} & entry_kind[First + slot]);
        parity_done[bank] = parity_done[bank] | (lowest_match[slot] & entry_held[First + slot]);
        match_kind = match_kind | ({2{lowest_match[slot]}} & entry_kind[First + slot]);
        match_src = match_src | ({CORE_W{lowest_match[slot]}} & entry_src[First + slot]);
        match_tag[bank] = match_tag[bank]
                        | ({TAG_W{lowest_match[slot]}} & entry_tag[First + slot]);
      end
    end

    assign bank_eligible[bank] = |lowest_eligible;
    assign parity_match[bank] = |lowest_match;
    assign parity_entry[bank] = written_entry(match_kind, match_tag[bank], match_src);
    assign release_slot_valid[bank] = parity_release[bank] & parity_match[bank];
    assign bank_pending[bank] = |entry_valid[First +: PW_BANK_SHARE];
  end

  // Completion candidate, banks in turn. The present candidate's bank is left
  // out, since that entry is still ready in the cycle it goes.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_pickable[bank] = bank_eligible[bank] & ~(candidate_valid & (candidate_bank == BANK_W'(bank)));
    end
  end

  assign {pick_valid, pick_bank} = round_robin_pick(bank_pickable, round_robin);

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= pick_valid;
    end
  end

  always_ff @(posedge dir_clk) begin
    candidate_bank <= pick_bank;
    candidate_index <= IndexWidth'(int'(pick_bank) * PW_BANK_SHARE + int'(bank_slot[pick_bank]));
    candidate_kind <= bank_kind[pick_bank];
  end

  // Completion, when the candidate's credits are still there
  always_comb begin
    comp_bank = candidate_bank;
    comp_index = candidate_index;
    comp_kind = candidate_kind;
    case (comp_kind)
      PW_RELEASE: comp_valid = candidate_valid & wake[comp_bank];
      PW_VICTIM:  comp_valid = candidate_valid & wake[comp_bank] & cmd_ready[comp_bank];
      default:    comp_valid = candidate_valid & wake[comp_bank] & cmd_ready[comp_bank] & msg_ready;
    endcase
    comp_line = full_line[comp_index];
    comp_watched = watched[comp_index];
    comp_has_message = comp_valid & ((comp_kind == PW_GRANT_S) | (comp_kind == PW_GRANT_M));
    comp_has_command = comp_valid & (comp_kind != PW_RELEASE);
    comp_credit = comp_valid & ~comp_watched;
    comp_message = build_message((comp_kind == PW_GRANT_M) ? MSG_GRANT_M : MSG_GRANT_S,
                                 entry_src[comp_index],
                                 entry_txn[comp_index],
                                 comp_line,
                                 '0);
    comp_command = build_command(CMD_WRITE,
                                 comp_line[LINE_SET_LO +: SET_W],
                                 entry_way[comp_index],
                                 with_parity(written_entry(comp_kind,
                                                           comp_line[LINE_TAG_LO +: TAG_W],
                                                           entry_src[comp_index])));
  end

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      round_robin <= '0;
    end else if (comp_valid) begin
      round_robin <= comp_bank + 1'b1;
    end
  end

  // Bank entry updates
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      entry_valid <= '0;
      entry_held <= '0;
    end else begin
      for (int index = 0; index < PW_BANK_ENTRIES; index++) begin
        if (alloc_valid && alloc_token == TOKEN_W'(index)) begin
          entry_valid[index] <= 1'b1;
          entry_held[index] <= 1'b0;
        end else if (comp_valid && comp_index == IndexWidth'(index)) begin
          entry_valid[index] <= ~comp_credit;
          entry_held[index] <= ~comp_credit;
        end else if (release_slot_valid[index / PW_BANK_SHARE]
                     && match_slot[index / PW_BANK_SHARE] == PW_SLOT_W'(index % PW_BANK_SHARE)) begin
          entry_held[index] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge dir_clk) begin
    for (int index = 0; index < PW_BANK_ENTRIES; index++) begin
      if (alloc_valid && alloc_token == TOKEN_W'(index)) begin
        entry_kind[index] <= alloc_kind;
        entry_count[index] <= alloc_count;
        entry_line[index] <= {alloc_line[LINE_W-1:LINE_SET_LO], alloc_line[LINE_BANK_LO-1:0]};
        entry_src[index] <= alloc_src;
        entry_txn[index] <= alloc_txn;
        entry_way[index] <= alloc_way;
      end else begin
        if (ack_hit[index]) begin
          entry_count[index] <= entry_count[index] - 1'b1;
        end
        if (release_slot_valid[index / PW_BANK_SHARE]
            && match_slot[index / PW_BANK_SHARE] == PW_SLOT_W'(index % PW_BANK_SHARE)) begin
          entry_kind[index] <= PW_RELEASE;
        end
      end
    end
  end

  // Handler entries
  always_comb begin
    handler_free_valid = 1'b0;
    handler_free_token = '0;
    handler_lock_busy = 1'b0;
    for (int slot = PW_HANDLER_SHARE - 1; slot >= 0; slot--) begin
      if (!handler_valid[slot]) begin
        handler_free_valid = 1'b1;
        handler_free_token = TOKEN_W'(PW_BANK_ENTRIES + slot);
      end
      handler_ack_hit[slot] = ack_valid_q
                            & (ack_token_q == TOKEN_W'(PW_BANK_ENTRIES + slot))
                            & handler_valid[slot];
      handler_lock_busy = handler_lock_busy
                        | (handler_valid[slot] & (handler_lock_of[slot] == handler_lock));
    end
  end

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      handler_valid <= '0;
    end else begin
      for (int slot = 0; slot < PW_HANDLER_SHARE; slot++) begin
        if (handler_alloc && handler_free_token == TOKEN_W'(PW_BANK_ENTRIES + slot)) begin
          handler_valid[slot] <= 1'b1;
        end else if (handler_ack_hit[slot]) begin
          handler_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge dir_clk) begin
    for (int slot = 0; slot < PW_HANDLER_SHARE; slot++) begin
      if (handler_alloc && handler_free_token == TOKEN_W'(PW_BANK_ENTRIES + slot)) begin
        handler_lock_of[slot] <= handler_lock;
      end
    end
  end

  // Activity
  assign occupied = (|entry_valid) | (|handler_valid) | ack_valid_q | candidate_valid;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (reset_seen && dir_rst_n && alloc_valid && entry_valid[alloc_token[IndexWidth-1:0]]) begin
      $error("indri_engine_pending_writes: allocation of a busy entry");
    end
    if (reset_seen && dir_rst_n && handler_alloc && !handler_free_valid) begin
      $error("indri_engine_pending_writes: no free handler entry");
    end
  end
`endif

endmodule
