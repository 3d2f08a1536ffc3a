// =============================================================================
// aqm_secded_dec.sv
// SEC-DED (39,32) decoder and corrector
// =============================================================================

module aqm_secded_dec
  import aqm_desc_pkg::*;
(
  input  logic [38:0] codeword,
  output logic [31:0] data,
  output logic [31:0] data_if_correctable,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [6:0]  syndrome;
  logic [31:0] flip;
  logic [31:0] column_flip;
  logic        check_error;

  assign syndrome = secded_check(codeword[31:0]) ^ codeword[38:32];

  // Data bit flips
  always_comb begin
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      flip[data_bit] = syndrome == secded_column(5'(data_bit));
    end
  end

  // Flips of a correctable word
  // A correctable syndrome with three bits set is exactly one column, so the
  // three bits of a column are enough to flip its data bit. The result only
  // differs from data for an uncorrectable word, and it is one gate shallower.
  always_comb begin
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      column_flip[data_bit] = &(syndrome | ~secded_column(5'(data_bit)));
    end
  end

  // Check bit errors
  always_comb begin
    check_error = 1'b0;
    for (int row = 0; row < 7; row++) begin
      check_error = check_error | (syndrome == 7'(1 << row));
    end
  end

  // Uncorrectable syndromes
  // The flag is looked up from the syndrome alone, so it does not wait for
  // the 32 column compares.
  function automatic logic [127:0] uncorrectable_table();
    logic known;
    for (int value = 0; value < 128; value++) begin
      known = value == 0;
      for (int row = 0; row < 7; row++) begin
        known = known | (7'(value) == 7'(1 << row));
      end
      for (int data_bit = 0; data_bit < 32; data_bit++) begin
        known = known | (7'(value) == secded_column(5'(data_bit)));
      end
      uncorrectable_table[value] = ~known;
    end
  endfunction

  localparam logic [127:0] UNCORRECTABLE = uncorrectable_table();

  assign data                = codeword[31:0] ^ flip;
  assign data_if_correctable = codeword[31:0] ^ column_flip;
  assign corrected           = (|flip) | check_error;
  assign uncorrectable       = UNCORRECTABLE[syndrome];

endmodule
