// Trap records and their read-out. The two register files form one first-in
// first-out queue of 128 rows, bits [63:0] of a record in one and [127:64] in
// the other. A record is written at the tail and read from the head, each half
// in the cycle before its beat enters the event register. The row is free once
// the high half has been read, and the record's credit then goes back to the
// bank named by its address field.
module indri_engine_trap_queue
  import indri_pkg::*;
  import indri_engine_pkg::*;
(
  input  logic                  dir_clk,
  input  logic                  dir_rst_n,

  // new record from the trap writer
  input  logic                  write_valid,
  input  logic                  write_locks,
  input  logic [LOCK_W-1:0]     write_lock,
  input  logic [TRAP_W-1:0]     write_record,

  // whether the record of the handler's lock is still queued
  input  logic [LOCK_W-1:0]     handler_lock,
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
  localparam int FillWidth = RowWidth + 1;

  // Fields of the high half
  localparam int HighKindLo = REC_KIND_LO - HalfWidth;
  localparam int HighBankLo = TRAP_ADDR_LO - HalfWidth;
  localparam int HighLockLo = TRAP_LOCK_LO - HalfWidth;

  // Queue pointers
  logic [RowWidth-1:0]     head;
  logic [RowWidth-1:0]     tail;
  logic [FillWidth-1:0]    fill;

  // Read-out state
  logic [LL_ENTRIES-1:0]   unread;
  logic                    high_next;
  logic [1:0]              event_credits;
  logic                    evt_credit_q;
  logic                    read_low;
  logic                    read_high;
  logic                    low_read_q;
  logic                    high_read_q;
  logic [BANK_W-1:0]       leaving_bank;
  logic                    leaving_locked;
  logic [LOCK_W-1:0]       leaving_lock;
  logic [BANKS-1:0]        owed_drain;

  // Register-file ports
  logic [HalfWidth-1:0]    low_data;
  logic [HalfWidth-1:0]    high_data;

  assign read_low = (fill != '0) & (event_credits != 2'd0) & ~high_next;
  assign read_high = (fill != '0) & (event_credits != 2'd0) & high_next;

  indri_rf_128x64 u_low_half (
    .clk           (dir_clk),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_record[HalfWidth-1:0]),
    .write_mask    ('1),
    .read_enable   (read_low),
    .read_address  (head),
    .read_data     (low_data)
  );

  indri_rf_128x64 u_high_half (
    .clk           (dir_clk),
    .write_enable  (write_valid),
    .write_address (tail),
    .write_data    (write_record[TRAP_W-1:HalfWidth]),
    .write_mask    ('1),
    .read_enable   (read_high),
    .read_address  (head),
    .read_data     (high_data)
  );

  // The record leaving, as its high half comes out of the register file
  assign leaving_bank = high_data[HighBankLo +: BANK_W];
  assign leaving_locked = high_data[HighKindLo +: KIND_W] != KIND_W'(REC_PUT_OWNED);
  assign leaving_lock = high_data[HighLockLo +: LOCK_W];
  assign record_unread = unread[handler_lock];

  // Queue
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
      unread <= '0;
      high_next <= 1'b0;
      event_credits <= 2'(ENG_EVT_CREDITS);
      evt_credit_q <= 1'b0;
      low_read_q <= 1'b0;
      high_read_q <= 1'b0;
      evt_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        tail <= tail + 1'b1;
      end
      if (read_high) begin
        head <= head + 1'b1;
      end
      fill <= fill + FillWidth'(write_valid) - FillWidth'(read_high);
      for (int lock = 0; lock < LL_ENTRIES; lock++) begin
        if (write_locks && write_lock == LOCK_W'(lock)) begin
          unread[lock] <= 1'b1;
        end else if (high_read_q && leaving_locked && leaving_lock == LOCK_W'(lock)) begin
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
                           | (high_read_q & (leaving_bank == BANK_W'(bank)));
      end
      tq_credit <= owed_drain;
    end
  end

  assign owed_drain = credit_owed & wake;

  assign occupied = (fill != '0)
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
    if (reset_seen && dir_rst_n && write_valid && fill == FillWidth'(TQ_ENTRIES)) begin
      $error("indri_engine_trap_queue: record with a full queue");
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (reset_seen && dir_rst_n && high_read_q && leaving_bank == BANK_W'(bank) && credit_owed[bank] && !owed_drain[bank]) begin
        $error("indri_engine_trap_queue: second credit owed to bank %0d", bank);
      end
    end
  end
`endif

endmodule
