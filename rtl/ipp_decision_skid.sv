// Decision skid buffer

module ipp_decision_skid (
  input  logic        clk,
  input  logic        lane_reset_n,
  input  logic        port_enable,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,
  output logic        idle
);

  logic        spare_valid;
  logic [63:0] spare_data;
  logic        take_in;
  logic        out_free;
  logic        load_out;
  logic        load_spare;
  logic        spare_valid_next;
  logic        out_clk;
  logic        spare_clk;

  // Decide the moves of this cycle
  assign take_in = in_valid && in_ready;
  assign out_free = !out_valid || out_ready;
  assign load_out = out_free && (spare_valid || take_in);
  assign load_spare = take_in && !out_free;
  assign spare_valid_next = spare_valid ? !out_free : load_spare;

  // Output entry, which drives the top's ports
  always_ff @(posedge clk) begin
    if (!port_enable) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= spare_valid || take_in;
    end
  end

  ipp_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // Spare entry, filled when the output entry is held
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  ipp_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (load_spare),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

  // Return a registered ready to the slice
  always_ff @(posedge clk) begin
    if (!port_enable) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !spare_valid_next;
    end
  end

  assign idle = !out_valid && !spare_valid;

endmodule
