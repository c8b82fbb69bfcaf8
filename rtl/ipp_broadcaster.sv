// Table-write broadcaster

module ipp_broadcaster (
  input  logic       clk,
  input  logic       control_reset_n,
  input  logic       write_request,
  input  logic       hold,
  input  logic [7:0] slice_ack,
  output logic       issue,
  output logic       write_ack
);

  logic       request_sync;
  logic       request_previous;
  logic       waiting;
  logic [7:0] answered;
  logic [7:0] answered_next;

  // Synchronize the request and find its rising edge
  ipp_sync u_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (request_sync)
  );

  // Track the request in reset too, so a request held through reset is not taken
  always_ff @(posedge clk) begin
    request_previous <= request_sync;
  end

  // Send the write on the request's rising edge. A request that rises while MBIST
  // holds the slices is never sent, and stays pending until the core reset.
  assign issue = request_sync && !request_previous && control_reset_n && !hold;

  // Collect one answer from every slice
  assign answered_next = answered | slice_ack;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      waiting <= 1'b0;
      answered <= 8'd0;
    end else if (issue) begin
      waiting <= 1'b1;
      answered <= 8'd0;
    end else if (waiting) begin
      waiting <= answered_next != 8'hFF;
      answered <= answered_next;
    end
  end

  // Raise the acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      write_ack <= 1'b0;
    end else if (!request_sync) begin
      write_ack <= 1'b0;
    end else if (waiting && answered_next == 8'hFF) begin
      write_ack <= 1'b1;
    end
  end

endmodule
