// Two-flop level synchronizer

module ipp_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_stage_one;
  logic sync_stage_two;

  // Resample the foreign level twice
  always_ff @(posedge clk) begin
    sync_stage_one <= d;
    sync_stage_two <= sync_stage_one;
  end

  assign q = sync_stage_two;

endmodule
