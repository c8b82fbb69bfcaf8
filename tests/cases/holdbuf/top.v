module ipp_top (clk, dsc_valid, scan_in, scan_out);
  input clk;
  input [0:0] dsc_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire first;
  wire second;
  wire scan_first;
  wire scan_last;
  BUFx2_ASAP7_75t_R hold1 (.A(dsc_valid[0]), .Y(first));
  BUFx2_ASAP7_75t_R hold2 (.A(first), .Y(second));
  BUFx2_ASAP7_75t_L scan_in_pad_1 (.A(scan_in[0]), .Y(scan_first));
  ipp_slice u_slice0 (.clk(clk), .dsc_valid(second), .scan_in(scan_first), .scan_out(scan_last));
  BUFx2_ASAP7_75t_R hold3 (.A(scan_last), .Y(scan_out[0]));
endmodule
