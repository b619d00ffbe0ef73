// Request switch from the ingress buffer to the four banks. Each side of the
// engine (banks 0 and 2 west, banks 1 and 3 east) has one dispatch register
// that drives a request bus shared by its two banks, with a valid for each.
// Every cycle each side takes the oldest ingress entry whose bank holds a
// request credit, so requests to one bank keep their order.
module indri_switch
  import indri_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  input  logic                                            req_valid,
  input  logic [BANK_W-1:0]                               req_bank,

  input  logic [INGRESS_ENTRIES-1:0]                      entry_valid,
  input  logic [INGRESS_ENTRIES-1:0][REQ_USED_W-1:0]      entry_data,
  input  logic [INGRESS_ENTRIES-1:0][INGRESS_ENTRIES-1:0] entry_ahead,
  output logic [INGRESS_ENTRIES-1:0]                      dequeue,

  output logic [BANKS-1:0]                                bank_valid,
  output logic [BREQ_W-1:0]                               west_data,
  output logic [BREQ_W-1:0]                               east_data,
  input  logic [BANKS-1:0]                                bank_credit,
  output logic [BANKS-1:0]                                wake,
  output logic                                            all_clear
);

  localparam int ENTRIES = INGRESS_ENTRIES;
  localparam int SIDES = 2;
  localparam int BANK_LO = REQ_LINE_LO + LINE_BANK_LO;
  localparam int CREDIT_W = 3;
  localparam logic [CREDIT_W-1:0] CREDITS_ALL = CREDIT_W'(BANK_REQ_CREDITS);

  logic [BANKS-1:0][ENTRIES-1:0]       bank_entries;
  logic [BANKS-1:0]                    credit_ok;
  logic [SIDES-1:0][ENTRIES-1:0]       candidate;
  logic [SIDES-1:0][ENTRIES-1:0]       select;
  logic [SIDES-1:0][REQ_USED_W-1:0]    dispatch_next;
  logic [BANKS-1:0]                    dispatched;
  logic [BANKS-1:0]                    waiting;

  logic [SIDES-1:0][REQ_USED_W-1:0]    dispatch_q;
  logic [BANKS-1:0]                    bank_valid_q;
  logic [BANKS-1:0][CREDIT_W-1:0]      credit_q;
  logic [BANKS-1:0]                    clear_q;
  logic                                all_clear_q;
  logic [BANKS-1:0]                    wake_q;
  logic [BANKS-1:0]                    wake_link_q;

  // entries of each bank
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign bank_entries[b][i] = entry_valid[i] && entry_data[i][BANK_LO +: BANK_W] == BANK_W'(b);
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_state
    assign credit_ok[b] = credit_q[b] != '0;
    assign waiting[b] = bank_entries[b] != '0;
  end

  // oldest entry per side among the banks with a credit
  for (genvar s = 0; s < SIDES; s++) begin : g_side
    logic [ENTRIES:0][REQ_USED_W-1:0] gather;

    assign candidate[s] = (bank_entries[s] & {ENTRIES{credit_ok[s]}}) | (bank_entries[s + SIDES] & {ENTRIES{credit_ok[s + SIDES]}});
    assign gather[0] = '0;

    for (genvar i = 0; i < ENTRIES; i++) begin : g_select
      assign select[s][i] = candidate[s][i] && (candidate[s] & entry_ahead[i]) == '0;
      assign gather[i + 1] = gather[i] | ({REQ_USED_W{select[s][i]}} & entry_data[i]);
    end

    assign dispatch_next[s] = gather[ENTRIES];
    assign dispatched[s] = (select[s] & bank_entries[s]) != '0;
    assign dispatched[s + SIDES] = (select[s] & bank_entries[s + SIDES]) != '0;
  end

  assign dequeue = select[0] | select[1];

  // dispatch registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SIDES; s++) begin
      if (select[s] != '0)
        dispatch_q[s] <= dispatch_next[s];
    end
  end

  // Bank credits start at zero. A bank returns its four after its SRAM clear,
  // which is how the switch learns that the bank is clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid_q <= '0;
      credit_q <= '0;
      clear_q <= '0;
      all_clear_q <= 1'b0;
    end else begin
      bank_valid_q <= dispatched;
      for (int b = 0; b < BANKS; b++) begin
        credit_q[b] <= credit_q[b] + CREDIT_W'(bank_credit[b]) - CREDIT_W'(dispatched[b]);
        if (credit_q[b] == CREDITS_ALL)
          clear_q[b] <= 1'b1;
      end
      all_clear_q <= &clear_q;
    end
  end

  // Wake covers a request from the cycle that it is on the link pins until
  // the cycle that it lands in the bank, so the bank's gate is open three
  // cycles around every landing. The term from the link pins has a register of
  // its own, whose only inputs are the pins, so that it stands beside them: in
  // one register with the other terms it was placed near the bank's gate, and
  // the request pins reached it through 250 ps of wire. The two registers load
  // in the same cycle, so their OR is the one wake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_link_q <= '0;
      wake_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        wake_link_q[b] <= req_valid && req_bank == BANK_W'(b);
        wake_q[b] <= waiting[b] || bank_valid_q[b];
      end
    end
  end

  // The coarse bit is low in this revision.
  assign west_data = {1'b0, dispatch_q[0]};
  assign east_data = {1'b0, dispatch_q[1]};
  assign bank_valid = bank_valid_q;
  assign wake = wake_q | wake_link_q;
  assign all_clear = all_clear_q;

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a bank never takes more than its credits
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      for (int b = 0; b < BANKS; b++)
        assert (!(bank_credit[b] && credit_q[b] == CREDITS_ALL && !dispatched[b]));
    end
  end
`endif

endmodule
