// Two balanced chains, and a core flop that no chain holds
module mini_top (clk, pclk, scan_en, scan_in, scan_out, data_in, data_out);
 input clk;
 input pclk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [3:0] data_in;
 output [2:0] data_out;
 wire p0a;
 wire p0b;
 wire l0a;
 wire c0a;
 wire l0b;
 wire s0;
 wire p1a;
 wire p1b;
 wire l1a;
 wire c1a;
 wire l1b;
 wire s1;
 wire tap_state;
 wire spare_low;
 wire spare_state;

 // chain 0: two pclk flops, lockup, one clk flop, lockup, block
 SDFHx1_ASAP7_75t_R apb_flop0 (.CLK(pclk), .D(data_in[0]), .SE(scan_en), .SI(scan_in[0]), .QN(p0a));
 SDFHx1_ASAP7_75t_R apb_flop1 (.CLK(pclk), .D(p0a), .SE(scan_en), .SI(p0a), .QN(p0b));
 DLLx1_ASAP7_75t_R lockup0a (.CLK(pclk), .D(p0b), .Q(l0a));
 SDFHx1_ASAP7_75t_R core_flop0 (.CLK(clk), .D(data_in[1]), .SE(scan_en), .SI(l0a), .QN(c0a));
 DLLx1_ASAP7_75t_R lockup0b (.CLK(clk), .D(c0a), .Q(l0b));
 mini_slice u_slice0 (.clk(clk), .scan_en(scan_en), .scan_in(l0b), .scan_out(s0),
    .data_in({data_in[1], data_in[0]}), .data_out(data_out[0]));
 assign scan_out[0] = s0;

 // chain 1: the same
 SDFHx1_ASAP7_75t_R apb_flop2 (.CLK(pclk), .D(data_in[2]), .SE(scan_en), .SI(scan_in[1]), .QN(p1a));
 SDFHx1_ASAP7_75t_R apb_flop3 (.CLK(pclk), .D(p1a), .SE(scan_en), .SI(p1a), .QN(p1b));
 DLLx1_ASAP7_75t_R lockup1a (.CLK(pclk), .D(p1b), .Q(l1a));
 SDFHx1_ASAP7_75t_R core_flop1 (.CLK(clk), .D(data_in[3]), .SE(scan_en), .SI(l1a), .QN(c1a));
 DLLx1_ASAP7_75t_R lockup1b (.CLK(clk), .D(c1a), .Q(l1b));
 mini_slice u_slice1 (.clk(clk), .scan_en(scan_en), .scan_in(l1b), .scan_out(s1),
    .data_in({data_in[3], data_in[2]}), .data_out(data_out[1]));
 assign scan_out[1] = s1;

 // a core flop left without a scan twin, which no chain can reach
 DFFHQNx1_ASAP7_75t_R core_flop2 (.CLK(clk), .D(data_in[3]), .QN(data_out[2]));

 // a flop outside scan, as the TAP's own, and a plain spare flop with clock and D tied
 DFFHQNx1_ASAP7_75t_R tap_flop (.CLK(pclk), .D(data_in[0]), .QN(tap_state));
 TIELOx1_ASAP7_75t_R spare_tie (.L(spare_low));
 DFFHQNx1_ASAP7_75t_R spare_flop0 (.CLK(spare_low), .D(spare_low), .QN(spare_state));
endmodule
