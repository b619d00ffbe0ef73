// Write buffer between the update stage and the SRAMs. Each entry is one SRAM word (two
// directory entries) with its set and SRAM index, and gets its parity bits on the way in.
// The head drains into its SRAM in a cycle without lookup. Every entry also answers the
// lookup of the S stage, youngest first, so that R sees words not yet written.
module indri_bank_write_buffer
  import indri_pkg::*;
#(
  parameter int DEPTH = 2
) (
  input  logic                  dir_clk,
  input  logic                  dir_rst_n,

  // from the U register
  input  logic                  in_valid,
  input  logic [SET_W-1:0]      in_set,
  input  logic [1:0]            in_word_index,
  input  logic [2*ENTRY_W-1:0]  in_word,
  input  logic [1:0]            in_bad,

  // head and drain
  input  logic                  drain,
  output logic                  head_valid,
  output logic [SET_W-1:0]      head_set,
  output logic [1:0]            head_word_index,
  output logic [2*ENTRY_W-1:0]  head_word,
  output logic [2:0]            count,

  // bypass for the set in the S stage, one word per SRAM
  input  logic [SET_W-1:0]      lookup_set,
  output logic [3:0]            bypass_hit,
  output logic [8*ENTRY_W-1:0]  bypass_data,
  output logic [WAYS-1:0]       bypass_bad
);

  localparam int POINTER_W = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_W-1:0] LAST = POINTER_W'(DEPTH - 1);

  logic [DEPTH-1:0]     valid_q;
  logic [POINTER_W-1:0] head_q;
  logic [POINTER_W-1:0] tail_q;
  logic [2:0]           count_q;

  logic [SET_W-1:0]     set_q [DEPTH];
  logic [1:0]           index_q [DEPTH];
  logic [2*ENTRY_W-1:0] word_q [DEPTH];
  logic [1:0]           bad_q [DEPTH];

  // Parity of each half. An entry marked bad keeps odd parity, so that the next lookup
  // that reads it finds the error again.
  logic [2*ENTRY_W-1:0] in_word_parity;

  localparam logic [ENTRY_W-1:0] DATA_BITS = ~(ENTRY_W'(1) << ENT_PARITY);

  always_comb begin
    in_word_parity = in_word;
    for (int half = 0; half < 2; half++) begin
      in_word_parity[half*ENTRY_W + ENT_PARITY] = (^(in_word[half*ENTRY_W +: ENTRY_W] & DATA_BITS)) ^ in_bad[half];
    end
  end

  // Control
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      valid_q <= '0;
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      if (drain) begin
        valid_q[head_q] <= 1'b0;
        head_q <= (head_q == LAST) ? '0 : head_q + 1'b1;
      end
      if (in_valid) begin
        valid_q[tail_q] <= 1'b1;
        tail_q <= (tail_q == LAST) ? '0 : tail_q + 1'b1;
      end
      if (in_valid && !drain) begin
        count_q <= count_q + 1'b1;
      end else if (drain && !in_valid) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  // Entries
  always_ff @(posedge dir_clk) begin
    if (in_valid) begin
      set_q[tail_q] <= in_set;
      index_q[tail_q] <= in_word_index;
      word_q[tail_q] <= in_word_parity;
      bad_q[tail_q] <= in_bad;
    end
  end

  assign head_valid = valid_q[head_q];
  assign head_set = set_q[head_q];
  assign head_word_index = index_q[head_q];
  assign head_word = word_q[head_q];
  assign count = count_q;

  // Age order from the head pointer alone, ready early in the cycle
  logic [POINTER_W-1:0] age [DEPTH];
  logic [DEPTH-1:0]     younger [DEPTH];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (POINTER_W'(entry) >= head_q) begin
        age[entry] = POINTER_W'(entry) - head_q;
      end else begin
        age[entry] = POINTER_W'(entry) + POINTER_W'(DEPTH) - head_q;
      end
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int other = 0; other < DEPTH; other++) begin
        younger[entry][other] = age[other] > age[entry];
      end
    end
  end

  // Youngest matching entry for each SRAM word
  logic [DEPTH-1:0] same_set;
  logic [DEPTH-1:0] match [4];
  logic [DEPTH-1:0] select [4];

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      same_set[entry] = valid_q[entry] && (set_q[entry] == lookup_set);
    end
    for (int sram = 0; sram < 4; sram++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        match[sram][entry] = same_set[entry] && (index_q[entry] == 2'(sram));
      end
      for (int entry = 0; entry < DEPTH; entry++) begin
        select[sram][entry] = match[sram][entry] && !(|(match[sram] & younger[entry]));
      end
    end
  end

  always_comb begin
    bypass_data = '0;
    bypass_bad = '0;
    for (int sram = 0; sram < 4; sram++) begin
      bypass_hit[sram] = |match[sram];
      for (int entry = 0; entry < DEPTH; entry++) begin
        bypass_data[sram*2*ENTRY_W +: 2*ENTRY_W] |= {2*ENTRY_W{select[sram][entry]}} & word_q[entry];
        bypass_bad[sram*2 +: 2] |= {2{select[sram][entry]}} & bad_q[entry];
      end
    end
  end

`ifndef SYNTHESIS
  // The checks wait for a reset, since a four-state simulation holds the
  // enables unknown until the first one.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && dir_rst_n) begin
      assert (!(in_valid && !drain && count_q == 3'(DEPTH))) else $error("write buffer overflow");
      assert (!(drain && !head_valid)) else $error("write buffer drained while empty");
    end
  end
`endif

endmodule
