// MBIST collar

module ipp_mbist_collar
  import ipp_pkg::*;
#(
  parameter int DATA_BITS = 32,
  parameter int ADDRESS_BITS = 8,
  localparam int HALVES = DATA_BITS / 32
) (
  input  logic                    clk,
  input  logic                    logic_clear,

  // Functional side
  input  logic                    enable,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [DATA_BITS-1:0]    write_data,

  // Macro side
  output logic                    macro_enable,
  output logic                    macro_write,
  output logic [ADDRESS_BITS-1:0] macro_address,
  output logic [DATA_BITS-1:0]    macro_write_data,
  input  logic [DATA_BITS-1:0]    read_data,
  input  logic [HALVES-1:0]       parity_error,

  // MBIST bus
  input  logic                    bist_en,
  input  logic                    bist_valid,
  input  logic [1:0]              bist_op,
  input  logic [7:0]              bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_clear,
  output logic                    bist_fail
);

  logic                    owned;
  logic                    operation_valid;
  logic [1:0]              operation;
  logic [7:0]              operation_address;
  logic                    operation_data;
  logic                    in_range;
  logic                    active;
  logic                    test_write;
  logic                    test_read;
  logic [DATA_BITS-1:0]    parity_pattern;
  logic [DATA_BITS-1:0]    test_pattern;
  logic                    issued_read;
  logic                    issued_parity;
  logic                    issued_data;
  logic                    returned_read;
  logic                    returned_parity;
  logic                    returned_data;
  logic                    data_mismatch;
  logic                    parity_mismatch;
  logic                    mismatch;

  // Register the bus on entry
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      owned <= 1'b0;
      operation_valid <= 1'b0;
    end else begin
      owned <= bist_en;
      operation_valid <= bist_en & bist_valid;
    end
  end

  always_ff @(posedge clk) begin
    operation <= bist_op;
    operation_address <= bist_addr;
    operation_data <= bist_data;
  end

  // Skip addresses beyond a shallow macro
  generate
    if (ADDRESS_BITS < 8) begin : g_shallow
      assign in_range = ~|operation_address[7:ADDRESS_BITS];
    end else begin : g_full
      assign in_range = 1'b1;
    end
  endgenerate

  assign active = owned & operation_valid & in_range;
  assign test_write = (operation == BIST_WRITE) | (operation == BIST_WRITE_PARITY);
  assign test_read = ~test_write;

  // Build the parity pattern, inverted on request
  for (genvar half = 0; half < HALVES; half++) begin : g_pattern
    logic [31:0] protected_word;

    ipp_parity_gen u_parity_gen (
      .half_word({32{operation_address[0]}}),
      .protected_word(protected_word)
    );

    assign parity_pattern[32*half +: 31] = protected_word[30:0];
    assign parity_pattern[32*half + 31] = protected_word[31] ^ operation_data;
  end

  assign test_pattern = (operation == BIST_WRITE_PARITY) ? parity_pattern : {DATA_BITS{operation_data}};

  // Drive the macro from the bus while MBIST owns it
  assign macro_enable = owned ? active : enable;
  assign macro_write = owned ? (active & test_write) : write;
  assign macro_address = owned ? operation_address[ADDRESS_BITS-1:0] : address;
  assign macro_write_data = owned ? test_pattern : write_data;

  // Follow each read to its data register
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      issued_read <= 1'b0;
      returned_read <= 1'b0;
    end else begin
      issued_read <= active & test_read;
      returned_read <= issued_read;
    end
  end

  always_ff @(posedge clk) begin
    issued_parity <= (operation == BIST_READ_PARITY);
    issued_data <= operation_data;
    returned_parity <= issued_parity;
    returned_data <= issued_data;
  end

  // Compare the data or the checker's result
  assign data_mismatch = |(read_data ^ {DATA_BITS{returned_data}});
  assign parity_mismatch = |(parity_error ^ {HALVES{returned_data}});
  assign mismatch = returned_parity ? parity_mismatch : data_mismatch;

  // Keep the fail flag until cleared
  always_ff @(posedge clk) begin
    if (logic_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (returned_read & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
