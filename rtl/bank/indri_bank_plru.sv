// Per-set flops: pseudo-LRU tree (7 bits) and parity lock, cleared with the SRAMs after reset
module indri_bank_plru
  import indri_pkg::*;
(
  input  logic             dir_clk,

  // read port, lookup set
  input  logic [SET_W-1:0] read_set,
  output logic [6:0]       read_plru,
  output logic             read_lock,

  // write port, from the M stage
  input  logic [SET_W-1:0] write_set,
  input  logic             plru_write,
  input  logic [6:0]       plru_data,
  input  logic             lock_write,
  input  logic             lock_data,

  // clear sequence
  input  logic             clear,
  input  logic [SET_W-1:0] clear_set
);

  // One vector per tree bit, indexed by set
  logic [SETS-1:0]  plru_q [7];
  logic [SETS-1:0]  lock_q;
  logic [SETS-1:0]  read_select;
  logic [SETS-1:0]  write_select;
  logic [SET_W-1:0] set;

  // The clear shares the write port, so these flops need no reset of their own
  assign set = clear ? clear_set : write_set;

  // Decoded set selects, shared by all eight bits of a set
  for (genvar index = 0; index < SETS; index++) begin : g_select
    assign read_select[index] = (read_set == SET_W'(index));
    assign write_select[index] = (set == SET_W'(index));
  end

  always_ff @(posedge dir_clk) begin
    for (int index = 0; index < SETS; index++) begin
      if (write_select[index] && (clear || plru_write)) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          plru_q[bit_index][index] <= !clear && plru_data[bit_index];
        end
      end
      if (write_select[index] && (clear || lock_write)) begin
        lock_q[index] <= !clear && lock_data;
      end
    end
  end

  // Read as an AND-OR of the selected set
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_read
    assign read_plru[bit_index] = |(read_select & plru_q[bit_index]);
  end

  assign read_lock = |(read_select & lock_q);

endmodule
