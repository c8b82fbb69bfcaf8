// Output queue

module ipp_output_queue
  import ipp_pkg::*;
(
  input  logic        clk,
  input  logic        port_clear,
  input  logic        logic_clear,
  input  logic        scan_en,

  // Allocation one edge after acceptance; the count and index lag by that edge
  input  logic        allocate,
  output logic [3:0]  next_index,
  output logic [4:0]  used,

  // Decision of a finished pass
  input  logic        finish,
  input  logic [3:0]  finish_index,
  input  decision_t   decision,

  // Forwarding link
  output logic        dec_valid,
  output logic [63:0] dec_data,
  input  logic        dec_ready,

  output logic        empty
);

  decision_t              entries [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] written;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic                   head_written;
  decision_t              head;
  logic                   pop;
  logic [4:0]             used_up;
  logic [4:0]             used_down;

  // Select the head by a one-hot pointer to keep the read mux shallow
  assign head_written = |(written & read_select);

  always_comb begin
    head = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_select[slot]) begin
        head = head | entries[slot];
      end
    end
  end

  // Count one up and one down ahead, so that the late pop only selects
  assign used_up = used + 5'd1;
  assign used_down = used - 5'd1;

  // Move the head into the output register once written
  assign pop = head_written & (~dec_valid | dec_ready);

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      next_index <= '0;
      read_select <= QUEUE_DEPTH'(1);
      used <= '0;
    end else begin
      if (allocate) begin
        next_index <= next_index + 4'd1;
      end
      if (pop) begin
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      end
      case ({allocate, pop})
        2'b10: used <= used_up;
        2'b01: used <= used_down;
        default: used <= used;
      endcase
    end
  end

  // Write each entry behind its own clock gate
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic      slot_write;
    logic      slot_clk;
    decision_t stored;

    assign slot_write = finish & (finish_index == 4'(slot));

    ipp_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stored <= decision;
    end

    assign entries[slot] = stored;

    always_ff @(posedge clk) begin
      if (logic_clear) begin
        written[slot] <= 1'b0;
      end else if (slot_write) begin
        written[slot] <= 1'b1;
      end else if (pop && read_select[slot]) begin
        written[slot] <= 1'b0;
      end
    end
  end

  // Load the output register without a clock gate, because its enable follows the late
  // dec_ready and it is a port register.
  always_ff @(posedge clk) begin
    if (pop) begin
      dec_data <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (port_clear) begin
      dec_valid <= 1'b0;
    end else if (pop) begin
      dec_valid <= 1'b1;
    end else if (dec_ready) begin
      dec_valid <= 1'b0;
    end
  end

  assign empty = (used == 5'd0) & ~dec_valid;

  // Arm the checks at the first reset, so that a random start state is not judged.
  // Only the assertions read this register, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      checks_armed <= 1'b1;
    end
  end

  // Expect the ready rule to keep the queue within its depth
  always_ff @(posedge clk) begin
    if (checks_armed && !logic_clear) begin
      assert (used <= 5'(QUEUE_DEPTH));
      assert (!(allocate && (used == 5'(QUEUE_DEPTH))));
      assert (!(finish && written[finish_index]));
    end
  end

endmodule
