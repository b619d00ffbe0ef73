// Trap records and their read-out. A record is kept in two register files,
// bits [63:0] in one and [127:64] in the other, at the row of its lock index,
// until the lock is released, so the row also serves the handler's commands
// as the locked-line table. An order queue of lock indexes gives the read-out
// order. Each half is read in the cycle before its beat enters the event
// register, and the handler's lookups and tag writes go first.
module indri_engine_trap_queue
  import indri_pkg::*;
  import indri_engine_pkg::*;
(
  input  logic                  dir_clk,
  input  logic                  dir_rst_n,

  // new record from the trap writer
  input  logic                  write_valid,
  input  logic [LOCK_W-1:0]     write_lock,
  input  logic [TRAP_W-1:0]     write_record,

  // handler access to the row of its lock
  input  logic [LOCK_W-1:0]     handler_lock,
  input  logic                  lookup_read,
  output logic [TRAP_W-1:0]     lookup_record,
  input  logic                  tag_write,
  input  logic [TAG_W-1:0]      tag_value,
  output logic                  record_unread,

  // events
  output logic                  evt_valid,
  output logic [HDL_W-1:0]      evt_data,
  input  logic                  evt_credit,

  // record credits back to the banks
  input  logic [BANKS-1:0]      wake,
  output logic [BANKS-1:0]      tq_credit,
  output logic [BANKS-1:0]      credit_owed,

  output logic                  occupied
);

  localparam int HalfWidth = TRAP_W / 2;
  localparam int RowWidth = $clog2(TQ_ENTRIES);
  localparam int FillWidth = LOCK_W + 1;
  localparam logic [HalfWidth-1:0] TagMask = HalfWidth'({TAG_W{1'b1}}) << ENT_TAG_LO;

  // Order queue of lock indexes
  logic [LOCK_W-1:0]       order [LL_ENTRIES];
  logic [LOCK_W-1:0]       order_head;
  logic [LOCK_W-1:0]       order_tail;
  logic [FillWidth-1:0]    order_fill;
  logic [LOCK_W-1:0]       reading_lock;

  // Read-out state
  logic [LL_ENTRIES-1:0]   unread;
  logic                    high_next;
  logic [1:0]              event_credits;
  logic                    evt_credit_q;
  logic                    read_low;
  logic                    read_high;
  logic                    low_read_q;
  logic                    high_read_q;
  logic [BANK_W-1:0]       leaving_bank_q;
  logic [BANKS-1:0]        owed_drain;

  // Register-file ports
  logic                    low_write;
  logic [RowWidth-1:0]     write_row;
  logic [HalfWidth-1:0]    low_write_data;
  logic [HalfWidth-1:0]    low_write_mask;
  logic [RowWidth-1:0]     read_row;
  logic [HalfWidth-1:0]    low_data;
  logic [HalfWidth-1:0]    high_data;

  // A tag write replaces bits [22:0] of the low half. The trap writer holds
  // off in that cycle, and no lookup or beat read shares it.
  assign low_write = write_valid | tag_write;
  assign write_row = RowWidth'(tag_write ? handler_lock : write_lock);
  assign low_write_data = tag_write ? HalfWidth'(tag_value) << ENT_TAG_LO : write_record[HalfWidth-1:0];
  assign low_write_mask = tag_write ? TagMask : '1;

  assign reading_lock = order[order_head];
  assign read_low = (order_fill != '0)
                  & (event_credits != 2'd0)
                  & ~high_next
                  & ~lookup_read
                  & ~tag_write;
  assign read_high = (order_fill != '0)
                   & (event_credits != 2'd0)
                   & high_next
                   & ~lookup_read
                   & ~tag_write;
  assign read_row = RowWidth'(lookup_read ? handler_lock : reading_lock);

  indri_rf_128x64 u_low_half (
    .clk           (dir_clk),
    .write_enable  (low_write),
    .write_address (write_row),
    .write_data    (low_write_data),
    .write_mask    (low_write_mask),
    .read_enable   (read_low | lookup_read),
    .read_address  (read_row),
    .read_data     (low_data)
  );

  indri_rf_128x64 u_high_half (
    .clk           (dir_clk),
    .write_enable  (write_valid),
    .write_address (write_row),
    .write_data    (write_record[TRAP_W-1:HalfWidth]),
    .write_mask    ('1),
    .read_enable   (read_high | lookup_read),
    .read_address  (read_row),
    .read_data     (high_data)
  );

  assign lookup_record = {high_data, low_data};
  assign record_unread = unread[handler_lock];

  // Order queue
  always_ff @(posedge dir_clk) begin
    if (write_valid) begin
      order[order_tail] <= write_lock;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_fill <= '0;
      unread <= '0;
      high_next <= 1'b0;
      event_credits <= 2'(ENG_EVT_CREDITS);
      evt_credit_q <= 1'b0;
      low_read_q <= 1'b0;
      high_read_q <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        order_tail <= order_tail + 1'b1;
      end
      if (read_high) begin
        order_head <= order_head + 1'b1;
      end
      order_fill <= order_fill + FillWidth'(write_valid) - FillWidth'(read_high);
      for (int lock = 0; lock < LL_ENTRIES; lock++) begin
        if (write_valid && write_lock == LOCK_W'(lock)) begin
          unread[lock] <= 1'b1;
        end else if (read_high && reading_lock == LOCK_W'(lock)) begin
          unread[lock] <= 1'b0;
        end
      end
      if (read_low | read_high) begin
        high_next <= ~high_next;
      end
      evt_credit_q <= evt_credit;
      event_credits <= event_credits + 2'(evt_credit_q) - 2'(read_low | read_high);
      low_read_q <= read_low;
      high_read_q <= read_high;
      evt_valid <= low_read_q | high_read_q;
    end
  end

  // Event beat
  always_ff @(posedge dir_clk) begin
    if (read_high) begin
      leaving_bank_q <= reading_lock[LOCK_W-1 -: BANK_W];
    end
    if (low_read_q | high_read_q) begin
      evt_data <= high_read_q ? high_data : low_data;
    end
  end

  // Credit back to the record's bank once the high beat is in the event
  // register, held until that bank's wake is up
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      credit_owed <= '0;
      tq_credit <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        credit_owed[bank] <= (credit_owed[bank] & ~owed_drain[bank])
                           | (high_read_q & (leaving_bank_q == BANK_W'(bank)));
      end
      tq_credit <= owed_drain;
    end
  end

  assign owed_drain = credit_owed & wake;

  assign occupied = (order_fill != '0)
                  | low_read_q
                  | high_read_q
                  | evt_valid
                  | evt_credit_q
                  | (event_credits != 2'(ENG_EVT_CREDITS))
                  | (|credit_owed)
                  | (|tq_credit);

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (reset_seen && dir_rst_n && write_valid && tag_write) begin
      $error("indri_engine_trap_queue: trap write during a tag write");
    end
    if (reset_seen && dir_rst_n && write_valid && order_fill == FillWidth'(LL_ENTRIES)) begin
      $error("indri_engine_trap_queue: record with a full order queue");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset_seen && dir_rst_n && high_read_q && leaving_bank_q == BANK_W'(bank) && credit_owed[bank] && !owed_drain[bank]) begin
        $error("indri_engine_trap_queue: second credit owed to bank %0d", bank);
      end
    end
  end
`endif

endmodule
