// Half-word parity generation

module ipp_parity_gen (
  input  logic [31:0] half_word,
  output logic [31:0] protected_word
);

  // Replace the top bit by even parity over the rest
  assign protected_word[30:0] = half_word[30:0];
  assign protected_word[31] = ^half_word[30:0];

endmodule
