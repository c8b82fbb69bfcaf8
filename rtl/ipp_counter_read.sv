// Core side of the counter read handshake

module ipp_counter_read (
  input  logic         clk,
  input  logic         lane_reset_n,
  input  logic         scan_en,
  input  logic         read_request,
  input  logic [2:0]   read_slice,
  input  logic [2:0]   read_event,
  output logic [7:0]   slice_select,
  output logic [2:0]   event_select,
  input  logic [255:0] slice_counts,
  output logic [31:0]  read_data,
  output logic         read_ack
);

  logic       request_sync;
  logic       request_previous;
  logic       request_rise;
  logic [2:0] slice_index;
  logic       select_pending;
  logic       copy_pending;
  logic       hold_pending;
  logic       ack_pending;
  logic       hold_clk;

  // Synchronize the request and find its rising edge
  ipp_sync u_request_sync (
    .clk (clk),
    .d   (read_request),
    .q   (request_sync)
  );

  // Track the request in reset too, so a request held through reset is not taken
  always_ff @(posedge clk) begin
    request_previous <= request_sync;
  end

  assign request_rise = request_sync && !request_previous && lane_reset_n;

  // Take the held index on the rising edge
  always_ff @(posedge clk) begin
    if (request_rise) begin
      slice_index <= read_slice;
      event_select <= read_event;
    end
  end

  // Step through select, per-slice copy and hold
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      slice_select <= 8'd0;
      select_pending <= 1'b0;
      copy_pending <= 1'b0;
      hold_pending <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      slice_select <= request_rise ? 8'd1 << read_slice : 8'd0;
      select_pending <= request_rise;
      copy_pending <= select_pending;
      hold_pending <= copy_pending;
      ack_pending <= hold_pending;
    end
  end

  // Hold the chosen slice's copy for the APB side
  ipp_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_pending),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_data <= slice_counts[32 * slice_index +: 32];
  end

  // Raise the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!lane_reset_n) begin
      read_ack <= 1'b0;
    end else if (!request_sync) begin
      read_ack <= 1'b0;
    end else if (ack_pending) begin
      read_ack <= 1'b1;
    end
  end

endmodule
