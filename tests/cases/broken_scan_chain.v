// Scan chains for the selftest: 0 is good, 1 is cut by a tie, 2 has a second driver on
// scan_out and 3 sits behind a clock gate with its test enable tied low.
module scan_case (clk,
    rst_n,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input [3:0] data_in;
 output [3:0] data_out;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire clknet_0;
 wire clknet_1;
 wire gated_clk;
 wire scan_en_buffered;
 wire tie_low;
 wire c0_si;
 wire c0_d1;
 wire c0_q0;
 wire c0_q1;
 wire c0_n1;
 wire c0_q2;
 wire c0_q3;
 wire c1_q0;
 wire c1_q1;
 wire c1_q2;
 wire c2_q0;
 wire c2_q1;
 wire scan_chain_out_2;
 wire c3_q0;
 wire c3_q1;

 BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk),
    .Y(clknet_0));
 BUFx4_ASAP7_75t_R clkbuf_1 (.A(clknet_0),
    .Y(clknet_1));
 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 TAPCELL_ASAP7_75t_L TAP_0 ();
 DECAPx2b_ASAP7_75t_L DECAP_0 ();

 BUFx2_ASAP7_75t_R hold0 (.A(scan_in[0]),
    .Y(c0_si));
 NAND2x1_ASAP7_75t_R gate0 (.A(c0_q0),
    .B(rst_n),
    .Y(c0_d1));
 SDFHx1_ASAP7_75t_L f0_0 (.CLK(clk),
    .QN(c0_q0),
    .D(data_in[0]),
    .SE(scan_en),
    .SI(c0_si));
 SDFHx1_ASAP7_75t_L f0_1 (.CLK(clknet_1),
    .QN(c0_q1),
    .D(c0_d1),
    .SE(scan_en_buffered),
    .SI(c0_q0));
 INVx1_ASAP7_75t_R inv0 (.A(c0_q1),
    .Y(c0_n1));
 SDFHx2_ASAP7_75t_SL f0_2 (.CLK(clknet_0),
    .QN(c0_q2),
    .D(c0_q1),
    .SE(scan_en),
    .SI(c0_n1));
 SDFHx1_ASAP7_75t_R f0_3 (.CLK(clknet_1),
    .QN(c0_q3),
    .D(c0_q2),
    .SE(scan_en),
    .SI(c0_q2));
 BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(c0_q3),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_L out0 (.A(c0_q3),
    .Y(data_out[0]));

 SDFHx1_ASAP7_75t_L f1_0 (.CLK(clknet_1),
    .QN(c1_q0),
    .D(data_in[1]),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L f1_1 (.CLK(clknet_1),
    .QN(c1_q1),
    .D(c1_q0),
    .SE(scan_en),
    .SI(c1_q0));
 BUFx2_ASAP7_75t_L out1 (.A(c1_q1),
    .Y(data_out[1]));
 SDFHx1_ASAP7_75t_L f1_2 (.CLK(clknet_1),
    .QN(c1_q2),
    .D(c1_q1),
    .SE(scan_en),
    .SI(tie_low));
 BUFx2_ASAP7_75t_L scan_out_buffer_1 (.A(c1_q2),
    .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_L f2_0 (.CLK(clknet_0),
    .QN(c2_q0),
    .D(data_in[2]),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L f2_1 (.CLK(clknet_1),
    .QN(c2_q1),
    .D(c2_q0),
    .SE(scan_en),
    .SI(c2_q0));
 BUFx2_ASAP7_75t_L scan_out_buffer_2 (.A(c2_q1),
    .Y(scan_chain_out_2));
 BUFx2_ASAP7_75t_L constant_buffer_2 (.A(tie_low),
    .Y(scan_out[2]));
 BUFx2_ASAP7_75t_L out2 (.A(c2_q1),
    .Y(data_out[2]));

 ICGx1_ASAP7_75t_R gate3 (.CLK(clknet_0),
    .ENA(data_in[3]),
    .SE(tie_low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L f3_0 (.CLK(gated_clk),
    .QN(c3_q0),
    .D(data_in[3]),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L f3_1 (.CLK(gated_clk),
    .QN(c3_q1),
    .D(c3_q0),
    .SE(scan_en),
    .SI(c3_q0));
 BUFx2_ASAP7_75t_L scan_out_buffer_3 (.A(c3_q1),
    .Y(scan_out[3]));
 BUFx2_ASAP7_75t_L out3 (.A(c3_q1),
    .Y(data_out[3]));

 assign scan_out[2] = scan_chain_out_2;
endmodule
