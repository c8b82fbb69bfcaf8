// Event counters of one slice

module ipp_event_counters (
  input  logic        clk,
  input  logic        lane_reset_n,
  input  logic        scan_en,
  input  logic [4:0]  events,
  input  logic        read_select,
  input  logic [2:0]  read_event,
  output logic [31:0] read_count
);

  logic [4:0]   event_seen;
  logic [159:0] counts;
  logic [31:0]  selected;
  logic         read_clk;
  logic         copy_enable;
  logic [2:0]   copy_event;

  // Register the event pulses at the spine edge
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      event_seen <= 5'd0;
    end else begin
      event_seen <= events;
    end
  end

  // Count each event, wrapping at 32 bits. The upper half steps on a registered
  // flag that the lower half is all ones, so no carry runs through all 32 bits.
  for (genvar index = 0; index < 5; index++) begin : g_count
    logic        low_clk;
    logic        high_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;

    ipp_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (event_seen[index] || !lane_reset_n),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!lane_reset_n) begin
        low <= 16'd0;
        low_full <= 1'b0;
      end else begin
        low <= low + 16'd1;
        low_full <= low == 16'hFFFE;
      end
    end

    ipp_clock_gate u_high_gate (
      .clk       (clk),
      .enable    ((event_seen[index] && low_full) || !lane_reset_n),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (!lane_reset_n) begin
        high <= 16'd0;
      end else begin
        high <= high + 16'd1;
      end
    end

    assign counts[32*index +: 32] = {high, low};
  end

  // Take the read select next to the counters, ahead of the wide multiplexer
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      copy_enable <= 1'b0;
    end else begin
      copy_enable <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (read_select) begin
      copy_event <= read_event;
    end
  end

  // Pick the counter asked for
  always_comb begin
    case (copy_event)
      3'd0: selected = counts[31:0];
      3'd1: selected = counts[63:32];
      3'd2: selected = counts[95:64];
      3'd3: selected = counts[127:96];
      3'd4: selected = counts[159:128];
      default: selected = 32'd0;
    endcase
  end

  // Copy it at one edge for the read
  ipp_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (copy_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_count <= selected;
  end

endmodule
