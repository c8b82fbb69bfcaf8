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
  input  logic [3:0]   queue_next_index,
  input  logic [4:0]   queue_used,
  input  logic [3:0]   recirculation_used_next,
  input  logic         write_urgent_next,
  input  logic         bist_hold
);

  logic       held_next;
  logic [4:0] recirculation_need;
  logic [5:0] queue_need;
  logic       recirculation_room;
  logic       queue_room;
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
      pin_queue_index <= queue_next_index;
    end
  end

  // Count the pin register as held when it still has a descriptor after the edge
  assign held_next = accept | (pin_valid & ~pin_taken);

  // Keep room for the returning first pass and for a forced write slot
  assign recirculation_need = 5'(recirculation_used_next) + 5'd2 + 5'(held_next);
  assign recirculation_room = recirculation_need <= 5'(RECIRC_DEPTH);

  // Keep room in the output queue. An entry freed at this edge counts only from the next,
  // so that the late dec_ready stays off this path.
  assign queue_need = 6'(queue_used) + 6'(accept) + 6'd1 + 6'(held_next);
  assign queue_room = queue_need <= 6'(QUEUE_DEPTH);

  assign ready_next = recirculation_room & queue_room & ~write_urgent_next & ~bist_hold;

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

  // Expect the pin register to move on whenever ready was granted
  always_ff @(posedge clk) begin
    if (!logic_clear) begin
      assert (!(dsc_ready && pin_valid && !pin_taken));
    end
  end

endmodule
