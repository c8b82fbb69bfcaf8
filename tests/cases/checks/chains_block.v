// Small block with one chain of six flops and a lockup latch at scan_out
module mini_slice (clk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input [1:0] data_in;
 output data_out;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire q4;
 wire q5;
 wire n0;
 wire n1;
 wire latched;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(data_in[0]), .SE(scan_en), .SI(scan_in), .QN(q0));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(q0), .QN(q1));
 NAND2xp33_ASAP7_75t_R g0 (.A(q0), .B(q1), .Y(n0));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk), .D(n0), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_R b0 (.A(q2), .Y(n1));
 SDFHx1_ASAP7_75t_R f3 (.CLK(clk), .D(n1), .SE(scan_en), .SI(n1), .QN(q3));
 SDFHx1_ASAP7_75t_R f4 (.CLK(clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
 SDFHx1_ASAP7_75t_R f5 (.CLK(clk), .D(q4), .SE(scan_en), .SI(q4), .QN(q5));
 DLLx1_ASAP7_75t_R lockup (.CLK(clk), .D(q5), .Q(latched));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(latched), .Y(scan_out));
 assign data_out = q5;
endmodule
