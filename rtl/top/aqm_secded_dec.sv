// =============================================================================
// aqm_secded_dec.sv
// SEC-DED (39,32) decoder with a forwarded-word select
// =============================================================================

module aqm_secded_dec
  import aqm_desc_pkg::*;
(
  input  logic [38:0] codeword,

  // Word taken instead of the codeword
  input  logic        forward_valid,
  input  logic [31:0] forward_data,
  input  logic        forward_corrected,
  input  logic        forward_uncorrectable,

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

  // Uncorrectable decision
  // Every column has odd weight, so the syndrome's parity equals the parity
  // of the whole codeword, which is taken beside the syndrome. An even
  // syndrome is uncorrectable unless it is zero. An odd one is uncorrectable
  // when it has five or more bits set, or is one of the three weight-3
  // patterns that no column uses. This is the table below, in fewer levels
  // than a lookup of all seven bits.
  logic codeword_parity;
  logic syndrome_nonzero;
  logic syndrome_heavy;
  logic syndrome_unused;

  assign codeword_parity  = ^codeword;
  assign syndrome_nonzero = |syndrome;
  assign syndrome_heavy   = $countones(syndrome) > 3;
  assign syndrome_unused  = (&syndrome[1:0] & syndrome[5])
                          | (&syndrome[3:2] & syndrome[6])
                          | (&syndrome[6:4]);

  logic decoded_uncorrectable;

  assign decoded_uncorrectable = codeword_parity ? (syndrome_heavy | syndrome_unused) : syndrome_nonzero;

  // Results
  // The forwarded word is selected here, after the decode, so that the select
  // is placed with the decoder beside the read-data pins.
  assign data                = forward_valid ? forward_data : codeword[31:0] ^ flip;
  assign data_if_correctable = forward_valid ? forward_data : codeword[31:0] ^ column_flip;
  assign corrected           = forward_valid ? forward_corrected : (|flip) | check_error;
  assign uncorrectable       = forward_valid ? forward_uncorrectable : decoded_uncorrectable;

  // Checks
  // A word with unknown bits is skipped. The guard is written as a reduction
  // compare, because the synthesis front end of the mutation run rejects
  // $isunknown outside a concurrent assertion.
  always_comb begin
    if ((^codeword) !== 1'bx) begin
      uncorrectable_exact : assert (decoded_uncorrectable == UNCORRECTABLE[syndrome]);
    end
  end

endmodule
