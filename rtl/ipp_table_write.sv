// Table-write pass

module ipp_table_write
  import ipp_pkg::*;
(
  input  logic        clk,
  input  logic        logic_clear,
  input  logic        scan_en,

  // Write bus
  input  logic        tw_valid,
  input  logic [2:0]  tw_table,
  input  logic [7:0]  tw_addr,
  input  logic [63:0] tw_data,
  output logic        tw_ack,

  // Arbiter
  input  logic        issue,
  output logic        pending,
  output logic        urgent,
  output logic        urgent_next,
  output logic [2:0]  table_code,
  output logic [7:0]  address,

  // Pipeline
  input  logic        load_holding,
  input  logic        acknowledge,
  output logic [31:0] way_word,
  output logic [63:0] entry_word,
  output logic [63:0] upper_word
);

  localparam int WAIT_LIMIT = 16;

  logic [63:0] request_data;
  logic [63:0] holding;
  logic [4:0]  wait_cycles;
  logic        request_clk;
  logic        holding_clk;

  // Capture the request
  ipp_clock_gate u_request_gate (
    .clk(clk),
    .enable(tw_valid),
    .scan_en(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    table_code <= tw_table;
    address <= tw_addr;
    request_data <= tw_data;
  end

  // Count the cycles spent waiting for a slot
  assign urgent_next = pending & ~issue & (wait_cycles >= 5'(WAIT_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      pending <= 1'b0;
      urgent <= 1'b0;
      wait_cycles <= '0;
    end else if (tw_valid) begin
      pending <= 1'b1;
      urgent <= 1'b0;
      wait_cycles <= '0;
    end else if (pending & ~issue) begin
      urgent <= urgent_next;
      if (!urgent_next) begin
        wait_cycles <= wait_cycles + 5'd1;
      end
    end else begin
      pending <= 1'b0;
      urgent <= 1'b0;
      wait_cycles <= '0;
    end
  end

  // Load the upper bridge-domain half for a later lower-half write
  ipp_clock_gate u_holding_gate (
    .clk(clk),
    .enable(load_holding),
    .scan_en(scan_en),
    .gated_clk(holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= request_data;
  end

  // Generate parity for every word written
  ipp_parity_gen u_entry_parity_low (
    .half_word(request_data[31:0]),
    .protected_word(entry_word[31:0])
  );

  ipp_parity_gen u_entry_parity_high (
    .half_word(request_data[63:32]),
    .protected_word(entry_word[63:32])
  );

  assign way_word = entry_word[31:0];

  ipp_parity_gen u_upper_parity_low (
    .half_word(holding[31:0]),
    .protected_word(upper_word[31:0])
  );

  ipp_parity_gen u_upper_parity_high (
    .half_word(holding[63:32]),
    .protected_word(upper_word[63:32])
  );

  // Pulse the answer once the macro is written
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      tw_ack <= 1'b0;
    end else begin
      tw_ack <= acknowledge;
    end
  end

  // Arm the checks at the first reset, so that a random start state is not judged.
  // Only the assertions read this register, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_clear) begin
      checks_armed <= 1'b1;
    end
  end

  // Expect one write at a time
  always_ff @(posedge clk) begin
    if (checks_armed && !logic_clear) begin
      assert (!(tw_valid && pending));
    end
  end

endmodule
