// Update loop of two scan flops and a read register, for a clock too fast for any path
module indri_bank (dir_clk, scan_en, scan_in, data_in, state_out);
  input dir_clk;
  input scan_en;
  input scan_in;
  input data_in;
  output state_out;

  wire read_qn;
  wire state_qn;
  wire next_state;
  wire next_buffered;

  SDFHx1_ASAP7_75t_R \u_lookup.r_data_q  (.CLK(dir_clk), .D(data_in), .SE(scan_en), .SI(scan_in), .QN(read_qn));
  NAND2xp5_ASAP7_75t_R merge (.A(read_qn), .B(state_qn), .Y(next_state));
  BUFx2_ASAP7_75t_R drive (.A(next_state), .Y(next_buffered));
  SDFHx1_ASAP7_75t_R \u_update.state_q  (.CLK(dir_clk), .D(next_buffered), .SE(scan_en), .SI(read_qn), .QN(state_qn));
  BUFx2_ASAP7_75t_R out_buffer (.A(state_qn), .Y(state_out));
endmodule
