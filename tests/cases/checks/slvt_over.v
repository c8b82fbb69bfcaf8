// Ten cells, three of them SLVT, and a tap that is not counted
module slvt_over (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire q;

 TAPCELL_ASAP7_75t_R tap0 ();
 NAND2xp5_ASAP7_75t_SL g0 (.A(a), .B(b), .Y(n0));
 INVx2_ASAP7_75t_SL g1 (.A(n0), .Y(n1));
 NOR2xp33_ASAP7_75t_SL g2 (.A(n1), .B(a), .Y(n2));
 INVx1_ASAP7_75t_R g3 (.A(n2), .Y(n3));
 AND2x2_ASAP7_75t_R g4 (.A(n3), .B(b), .Y(n4));
 OR2x2_ASAP7_75t_R g5 (.A(n4), .B(a), .Y(n5));
 BUFx2_ASAP7_75t_R g6 (.A(n5), .Y(n6));
 XOR2xp5_ASAP7_75t_L g7 (.A(n6), .B(b), .Y(n7));
 DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(n7), .QN(q));
 BUFx2_ASAP7_75t_L g8 (.A(q), .Y(y));
endmodule
