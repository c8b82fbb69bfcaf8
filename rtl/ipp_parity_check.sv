// Half-word parity check

module ipp_parity_check (
  input  logic [31:0] half_word,
  output logic        error
);

  // Flag an odd number of ones
  assign error = ^half_word;

endmodule
