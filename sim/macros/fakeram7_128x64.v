// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 64;
  parameter WORDS = 128;
  parameter ADDRESS_BITS = 7;

  output reg [BITS-1:0] rd_out;
  input [ADDRESS_BITS-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] memory [0:WORDS-1];

  // Stuck-at fault from +sram_fault=PATTERN,ADDRESS,BIT,VALUE
  reg fault_on;
  reg [31:0] fault_address;
  reg [31:0] fault_bit;
  reg fault_value;

  reg [8*256-1:0] argument;
  reg [8*256-1:0] scope;
  reg [7:0] text [0:255];
  reg [7:0] path [0:255];
  reg [31:0] field [1:3];
  integer text_length;
  integer path_length;
  integer pattern_length;
  integer position;
  integer offset;
  integer index;
  integer field_number;
  integer radix;
  reg [7:0] character;
  reg found;
  reg same;

  initial begin
    fault_on = 1'b0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 1'b0;
    if ($value$plusargs("sram_fault=%s", argument)) begin
      // Unpack the argument and this instance's path into characters
      text_length = 0;
      for (index = 255; index >= 0; index = index - 1) begin
        character = argument[8*index +: 8];
        if (character != 8'd0 || text_length > 0) begin
          text[text_length] = character;
          text_length = text_length + 1;
        end
      end
      $sformat(scope, "%m");
      path_length = 0;
      for (index = 255; index >= 0; index = index - 1) begin
        character = scope[8*index +: 8];
        if (character != 8'd0 || path_length > 0) begin
          path[path_length] = character;
          path_length = path_length + 1;
        end
      end

      // Split off the pattern and read the three numbers
      pattern_length = 0;
      while (pattern_length < text_length && text[pattern_length] != ",") begin
        pattern_length = pattern_length + 1;
      end
      field[1] = 0;
      field[2] = 0;
      field[3] = 0;
      field_number = 1;
      radix = 10;
      for (index = pattern_length + 1; index < text_length; index = index + 1) begin
        character = text[index];
        if (character == ",") begin
          field_number = field_number + 1;
          radix = 10;
        end else if (field_number <= 3) begin
          if (character == "x" || character == "X") begin
            radix = 16;
          end else if (character >= "0" && character <= "9") begin
            field[field_number] = field[field_number] * radix + ({24'd0, character} - 32'd48);
          end else if (character >= "a" && character <= "f") begin
            field[field_number] = field[field_number] * radix + ({24'd0, character} - 32'd87);
          end else if (character >= "A" && character <= "F") begin
            field[field_number] = field[field_number] * radix + ({24'd0, character} - 32'd55);
          end
        end
      end

      // Look for the pattern in this instance's path
      found = 1'b0;
      for (position = 0; position + pattern_length <= path_length; position = position + 1) begin
        same = 1'b1;
        for (offset = 0; offset < pattern_length; offset = offset + 1) begin
          if (path[position + offset] != text[offset]) begin
            same = 1'b0;
          end
        end
        if (same && pattern_length > 0) begin
          found = 1'b1;
        end
      end

      if (found && field_number == 3 && field[1] < WORDS && field[2] < BITS) begin
        fault_on = 1'b1;
        fault_address = field[1];
        fault_bit = field[2];
        fault_value = field[3][0];
        $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_address, fault_value);
      end
    end
  end

  // Force the faulty bit of a word
  function [BITS-1:0] stuck;
    input [BITS-1:0] word;
    input [ADDRESS_BITS-1:0] address;
    begin
      stuck = word;
      if (fault_on && address == fault_address[ADDRESS_BITS-1:0]) begin
        stuck[fault_bit] = fault_value;
      end
    end
  endfunction

  // Write replaces the word, read returns the stored word, idle holds
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= stuck(wd_in, addr_in);
      end
      rd_out <= stuck(memory[addr_in], addr_in);
    end
  end

endmodule
