// SRAM wrapper, 128x64

module ipp_sram_128x64 (
  input  logic         clk,
  input  logic         logic_clear,
  input  logic         scan_en,
  input  logic         test_mode,

  // Functional port
  input  logic         enable,
  input  logic         write,
  input  logic [6:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data,
  output logic [1:0]   parity_error,

  // MBIST bus
  input  logic         bist_en,
  input  logic         bist_valid,
  input  logic [1:0]   bist_op,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic        macro_enable;
  logic        macro_write;
  logic [6:0]  macro_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic        chip_enable;
  logic        read_pending;
  logic        capture;
  logic        capture_clk;

  ipp_mbist_collar #(
    .DATA_BITS(64),
    .ADDRESS_BITS(7)
  ) u_collar (
    .clk(clk),
    .logic_clear(logic_clear),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .macro_enable(macro_enable),
    .macro_write(macro_write),
    .macro_address(macro_address),
    .macro_write_data(macro_write_data),
    .read_data(read_data),
    .parity_error(parity_error),
    .bist_en(bist_en),
    .bist_valid(bist_valid),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // Hold the macro idle in test mode
  assign chip_enable = macro_enable & ~test_mode;

  fakeram7_128x64 u_macro (
    .rd_out(macro_read_data),
    .addr_in(macro_address),
    .we_in(macro_write),
    .wd_in(macro_write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // Note each read for the data register
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= chip_enable & ~macro_write;
    end
  end

  // Capture read data, or the write data in test mode
  assign capture = read_pending | test_mode;

  ipp_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  // Keep the macro output away from every flop in test mode
  always_ff @(posedge capture_clk) begin
    read_data <= test_mode ? macro_write_data : macro_read_data;
  end

  // Check each half-word
  for (genvar half = 0; half < 2; half++) begin : g_check
    ipp_parity_check u_parity_check (
      .half_word(read_data[32*half +: 32]),
      .error(parity_error[half])
    );
  end

endmodule
