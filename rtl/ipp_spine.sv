// Spine pipeline registers

module ipp_spine (
  input  logic        clk,
  input  logic        control_reset_n,
  input  logic        scan_en,

  // Table-write bus from the broadcaster and the APB staging registers
  input  logic        issue,
  input  logic [2:0]  write_table,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        tw_valid,
  output logic [2:0]  tw_table,
  output logic [7:0]  tw_addr,
  output logic [63:0] tw_data,

  // MBIST bus from the sequencer
  input  logic        hold_in,
  input  logic        enable_in,
  input  logic        valid_in,
  input  logic [1:0]  op_in,
  input  logic [7:0]  address_in,
  input  logic        data_in,
  input  logic        clear_in,
  output logic        bist_hold,
  output logic        bist_en,
  output logic        bist_valid,
  output logic [1:0]  bist_op,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,

  // Returns from the slices
  input  logic [7:0]  tw_ack,
  input  logic [7:0]  bist_quiet,
  input  logic [63:0] bist_fail,
  output logic [7:0]  slice_ack,
  output logic [7:0]  slice_quiet,
  output logic [63:0] slice_fail
);

  logic        write_valid_first;
  logic [74:0] write_word_first;
  logic [74:0] write_word_second;
  logic        first_clk;
  logic        second_clk;
  logic        hold_first;
  logic        enable_first;
  logic        valid_first;
  logic        clear_first;
  logic [10:0] command_first;
  logic [10:0] command_second;

  // Capture the held write at issue. The APB side keeps it still until the acknowledge.
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      write_valid_first <= 1'b0;
      tw_valid <= 1'b0;
    end else begin
      write_valid_first <= issue;
      tw_valid <= write_valid_first;
    end
  end

  ipp_clock_gate u_first_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  always_ff @(posedge first_clk) begin
    write_word_first <= {write_table, write_address, write_data};
  end

  ipp_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (write_valid_first),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    write_word_second <= write_word_first;
  end

  assign tw_table = write_word_second[74:72];
  assign tw_addr = write_word_second[71:64];
  assign tw_data = write_word_second[63:0];

  // Carry the MBIST controls through two stages
  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      hold_first <= 1'b0;
      enable_first <= 1'b0;
      valid_first <= 1'b0;
      clear_first <= 1'b0;
      bist_hold <= 1'b0;
      bist_en <= 1'b0;
      bist_valid <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      hold_first <= hold_in;
      enable_first <= enable_in;
      valid_first <= valid_in;
      clear_first <= clear_in;
      bist_hold <= hold_first;
      bist_en <= enable_first;
      bist_valid <= valid_first;
      bist_clear <= clear_first;
    end
  end

  // Carry the MBIST operation through two stages
  always_ff @(posedge clk) begin
    command_first <= {op_in, address_in, data_in};
    command_second <= command_first;
  end

  assign bist_op = command_second[10:9];
  assign bist_addr = command_second[8:1];
  assign bist_data = command_second[0];

  // Register the returns at the spine
  always_ff @(posedge clk) begin
    slice_ack <= tw_ack;
    slice_quiet <= bist_quiet;
    slice_fail <= bist_fail;
  end

endmodule
