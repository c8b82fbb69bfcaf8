// Recirculation buffer

module ipp_recirculation_buffer
  import ipp_pkg::*;
#(
  parameter int RECIRC_DEPTH = 8
) (
  input  logic           clk,
  input  logic           logic_clear,
  input  logic           scan_en,

  // First passes returning to route
  input  logic           insert,
  input  recirculation_t entry,

  // Oldest entry, offered to the arbiter
  output logic           head_valid,
  output recirculation_t head,
  input  logic           taken,

  // Occupancy after the edge
  output logic [3:0]     used_next
);

  // One entry stands in the head register and the rest in the array
  localparam int ARRAY_DEPTH = RECIRC_DEPTH - 1;

  recirculation_t          array [ARRAY_DEPTH];
  logic [ARRAY_DEPTH-1:0]  write_select;
  logic [ARRAY_DEPTH-1:0]  read_select;
  recirculation_t          array_head;
  logic [3:0]              array_count;
  logic [3:0]              used;
  logic                    head_free;
  logic                    array_empty;
  logic                    head_from_array;
  logic                    head_from_insert;
  logic                    array_insert;
  logic                    head_load;
  logic                    head_clk;
  recirculation_t          head_next;

  assign used = 4'(head_valid) + array_count;
  assign used_next = used + 4'(insert) - 4'(taken);

  // Bypass the array while it is empty
  assign head_free = ~head_valid | taken;
  assign array_empty = array_count == 4'd0;
  assign head_from_array = head_free & ~array_empty;
  assign head_from_insert = head_free & array_empty & insert;
  assign array_insert = insert & ~head_from_insert;
  assign head_load = head_from_array | head_from_insert;

  // Move the one-hot pointers and the count
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      head_valid <= 1'b0;
      array_count <= '0;
      write_select <= ARRAY_DEPTH'(1);
      read_select <= ARRAY_DEPTH'(1);
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      array_count <= array_count + 4'(array_insert) - 4'(head_from_array);
      if (array_insert) begin
        write_select <= {write_select[ARRAY_DEPTH-2:0], write_select[ARRAY_DEPTH-1]};
      end
      if (head_from_array) begin
        read_select <= {read_select[ARRAY_DEPTH-2:0], read_select[ARRAY_DEPTH-1]};
      end
    end
  end

  // Write the array entries behind their own clock gates
  for (genvar slot = 0; slot < ARRAY_DEPTH; slot++) begin : g_slot
    logic           slot_clk;
    recirculation_t stored;

    ipp_clock_gate u_gate (
      .clk(clk),
      .enable(array_insert & write_select[slot]),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= entry;
    end

    assign array[slot] = stored;
  end

  // Refill the head from the array, or straight from the insert
  always_comb begin
    array_head = '0;
    for (int slot = 0; slot < ARRAY_DEPTH; slot++) begin
      if (read_select[slot]) begin
        array_head = array_head | array[slot];
      end
    end
  end

  assign head_next = head_from_array ? array_head : entry;

  ipp_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= head_next;
  end

  // Arm the checks at the first reset, so that a random start state is not judged.
  // Only the assertions read this register, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      checks_armed <= 1'b1;
    end
  end

  // Expect the ready rule to keep the buffer within its depth
  always_ff @(posedge clk) begin
    if (checks_armed && !logic_clear) begin
      assert (used <= 4'(RECIRC_DEPTH));
      assert (!(insert && (used_next > 4'(RECIRC_DEPTH))));
      assert (!(taken && !head_valid));
    end
  end

endmodule
