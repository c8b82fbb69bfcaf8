// Reset staging

module ipp_reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic port_clear,
  output logic logic_clear
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Stage the port reset through three registers
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Hold the port registers low one edge before and after the logic
  assign port_clear = ~(stage1 & stage2 & stage3);
  assign logic_clear = ~stage2;

endmodule
