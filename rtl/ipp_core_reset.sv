// Core reset staging and stretch

module ipp_core_reset (
  input  logic clk,
  input  logic rst_n,
  output logic slice_reset_n,
  output logic port_enable,
  output logic lane_reset_n,
  output logic control_reset_n,
  output logic core_held
);

  logic       stage0;
  logic       stage1;
  logic       stage2;
  logic       stage3;
  logic       stage4;
  logic       stage5;
  logic       stage6;
  logic [4:0] stretch;

  // Sample the reset pin
  always_ff @(posedge clk) begin
    stage0 <= rst_n;
  end

  // Stretch every reset to at least 32 cycles
  always_ff @(posedge clk) begin
    if (!stage0) begin
      stretch <= 5'd0;
    end else if (stretch != 5'd31) begin
      stretch <= stretch + 5'd1;
    end
  end

  // Stage the stretched reset along the spine
  always_ff @(posedge clk) begin
    stage1 <= stage0 && stretch == 5'd31;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    stage6 <= stage5;
  end

  // Hold the port registers while any of stages 2 to 4 is low. The register looks at
  // stages 1 to 3, one edge ahead.
  always_ff @(posedge clk) begin
    port_enable <= stage1 && stage2 && stage3;
  end

  // Flag the core as held from the first low sample until the last stage leaves
  always_ff @(posedge clk) begin
    core_held <= !(stage0 && stage1 && stage6);
  end

  assign slice_reset_n = stage3;
  assign lane_reset_n = stage3;
  assign control_reset_n = stage6;

endmodule
