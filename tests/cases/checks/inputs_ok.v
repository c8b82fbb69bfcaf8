// Small netlist with every cell input on a driven net
module inputs_mini (clk, a, b, sel, y, q);
 input clk;
 input [1:0] a;
 input b;
 input sel;
 output y;
 output q;
 wire n0;
 wire n1;
 wire n2;
 wire n3;
 wire spare_00;
 wire and_out;
 wire held;

 NAND2x1_ASAP7_75t_R g0 (.A(a[0]), .B(a[1]), .Y(n0));
 INVx1_ASAP7_75t_R g1 (.A(n0), .Y(n1));
 AO21x1_ASAP7_75t_R spare_00_ao21 (.A1(n1), .A2(b), .B(spare_00), .Y(and_out));
 NOR2x1_ASAP7_75t_R spare_00_nor2_0 (.A(spare_00), .B(spare_00));
 TIELOx1_ASAP7_75t_R spare_00_tie (.L(spare_00));
 OA21x2_ASAP7_75t_R g2 (.A1(and_out), .A2(sel), .B(1'b0), .Y(n2));
 DFFHQNx1_ASAP7_75t_R f0 (.CLK(clk), .D(n2), .QN(held));
 INVx1_ASAP7_75t_R g3 (.A(held), .Y(q));
 BUFx2_ASAP7_75t_R g4 (.A(n3), .Y(y));
 TAPCELL_ASAP7_75t_L tap_0 ();
 FILLERxp5_ASAP7_75t_R fill_0 ();
 assign n3 = n2;
endmodule
