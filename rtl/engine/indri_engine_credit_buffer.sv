// Two-entry input buffer behind a credit link, read head first. Entries are
// written in place and a read pointer picks the head, so a pop touches only
// the pointer and the valid bits.
module indri_engine_credit_buffer #(
  parameter int Width = 8
) (
  input  logic             dir_clk,
  input  logic             dir_rst_n,

  input  logic             in_valid,
  input  logic [Width-1:0] in_data,
  output logic             credit,

  input  logic             pop,
  output logic             head_valid,
  output logic [Width-1:0] head,

  // both entries in place, for checks that should not wait for the head select
  output logic [1:0]            entry_valid,
  output logic [1:0][Width-1:0] entry,
  output logic                  read_pointer
);

  logic write_pointer;

  // Occupancy and credit return
  always_ff @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      entry_valid <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      credit <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (in_valid && write_pointer == 1'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && read_pointer == 1'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
      if (in_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      credit <= pop;
    end
  end

  // Payload, no reset
  always_ff @(posedge dir_clk) begin
    if (in_valid) begin
      entry[write_pointer] <= in_data;
    end
  end

  assign head_valid = entry_valid[read_pointer];
  assign head = entry[read_pointer];

`ifndef SYNTHESIS
  // The checks wait for a reset, since a simulation may start in any state.
  logic reset_seen = 1'b0;

  always @(posedge dir_clk) begin
    if (!dir_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge dir_clk) begin
    if (reset_seen && dir_rst_n && in_valid && entry_valid[write_pointer]) begin
      $error("indri_engine_credit_buffer: transfer arrived with no free entry");
    end
    if (reset_seen && dir_rst_n && pop && !head_valid) begin
      $error("indri_engine_credit_buffer: pop of an empty buffer");
    end
  end
`endif

endmodule
