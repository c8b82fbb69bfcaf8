// Descriptor admission

module ipp_admission
  import ipp_pkg::*;
#(
  parameter int RECIRC_DEPTH = 8
) (
  input  logic         clk,
  input  logic         port_clear,
  input  logic         logic_clear,

  // Parser link
  input  logic         dsc_valid,
  input  logic [127:0] dsc_data,
  output logic         dsc_ready,
  output logic         evt_backpressure,

  // Pin register
  output logic         pin_valid,
  output descriptor_t  pin_descriptor,
  output logic [3:0]   pin_queue_index,
  input  logic         pin_taken,

  // Ready rule
  output logic         accept,
  output logic         allocate,
  input  logic [3:0]   queue_next_index,
  input  logic [4:0]   queue_used,
  input  logic [3:0]   recirculation_used_next,
  input  logic         write_urgent_next,
  input  logic         bist_hold
);

  logic       pin_kept;
  logic       held;
  logic [5:0] queue_taken;
  logic       ready_next;

  assign accept = dsc_valid & dsc_ready;

  // Load the pin register under a granted ready
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      pin_valid <= 1'b0;
    end else if (dsc_ready) begin
      pin_valid <= dsc_valid;
    end else if (pin_taken) begin
      pin_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (dsc_ready) begin
      pin_descriptor <= descriptor_t'(dsc_data);
      pin_queue_index <= queue_next_index + 4'(allocate);
    end
  end

  // Allocate the queue entry one edge after acceptance, so that dsc_valid
  // reaches nothing but the pin register
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      allocate <= 1'b0;
    end else begin
      allocate <= accept;
    end
  end

  // Count an offer under a granted ready as accepted, whether or not it came.
  // The rule then needs only registers, and keeps at most one entry in reserve.
  assign pin_kept = pin_valid & ~pin_taken;
  assign held = dsc_ready | pin_kept;

  // Keep room for the returning first pass, a forced write slot and the held descriptor.
  // An entry freed at this edge counts only from the next, so that the late
  // dec_ready stays off this path.
  assign queue_taken = 6'(queue_used) + 6'(allocate) + 6'(dsc_ready);
  assign ready_next = (5'(recirculation_used_next) + 5'd2 + 5'(held) <= 5'(RECIRC_DEPTH))
                    & (queue_taken + 6'd1 + 6'(held) <= 6'(QUEUE_DEPTH))
                    & ~write_urgent_next
                    & ~bist_hold;

  // Drive the port registers, cleared around the logic reset
  always_ff @(posedge clk) begin
    if (port_clear) begin
      dsc_ready <= 1'b0;
    end else begin
      dsc_ready <= ready_next;
    end
  end

  // Register the backpressure event, one cycle after the cycle it marks
  always_ff @(posedge clk) begin
    evt_backpressure <= dsc_valid & ~dsc_ready;
  end

  // Arm the checks at the first reset, so that a random start state is not judged.
  // Only the assertions read this register, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      checks_armed <= 1'b1;
    end
  end

  // Expect the pin register to move on whenever ready was granted
  always_ff @(posedge clk) begin
    if (checks_armed && !logic_clear) begin
      assert (!(dsc_ready && pin_valid && !pin_taken));
    end
  end

endmodule
