// Tag match of one directory entry and the requester's place among its pointers
module indri_bank_entry_check
  import indri_pkg::*;
(
  input  logic [ENT_LOCK-1:0] entry,
  input  logic [TAG_W-1:0]    tag,
  input  logic [7:0]          src,
  output logic                match,
  output logic [PTRS-1:0]     listed_at
);

  logic [2:0] state;
  logic [2:0] count;

  assign state = entry[ENT_STATE_LO +: 3];
  assign count = entry[ENT_COUNT_LO +: 3];
  assign match = ((state == ST_S) || (state == ST_M) || (state == ST_O)) && (entry[ENT_TAG_LO +: TAG_W] == tag);

  for (genvar slot = 0; slot < PTRS; slot++) begin : g_slot
    assign listed_at[slot] = (entry[ENT_PTR_LO + slot*PTR_W +: PTR_W] == src) && (count > 3'(slot));
  end

endmodule
