// =============================================================================
// aqm_desc_pkg.sv
// Descriptor word layout and SEC-DED code
// =============================================================================

package aqm_desc_pkg;

  // ---------------------------------------------------------------------------
  // Descriptor word
  // ---------------------------------------------------------------------------
  // Data bits 31:0 of a codeword, bits 38:32 hold check bits c6 to c0.
  //
  //   bit    field       linked cell or end-marker    free or placeholder
  //   31     linked      1                            0
  //   30:26  spare       0                            0
  //   25:24  slice       source slice                 0
  //   23:16  bytes       1 to 240, 0 at an end-marker 0
  //   15     trim        1 at an end-marker           0
  //   14     eop         1 at a last cell             0
  //   13     spare       0                            0
  //   12:0   next        next pointer of the VOQ      12 zero, 11 set at the
  //                                                   last free descriptor,
  //                                                   10:0 index of the next
  //                                                   free descriptor of the
  //                                                   same bank
  typedef struct packed {
    logic        linked;
    logic [4:0]  spare_high;
    logic [1:0]  slice;
    logic [7:0]  bytes;
    logic        trim;
    logic        eop;
    logic        spare_low;
    logic [12:0] next;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Hsiao (39,32) SEC-DED code
  // ---------------------------------------------------------------------------
  // Each data bit enters exactly three check equations. The columns are the
  // 35 of weight 3 less those on rows {0,1,5}, {2,3,6} and {4,5,6}, so rows
  // hold 14 or 13 data bits. A check bit is the XOR of the bits in its mask.
  //
  //   c0  32'h0000_3FFF  d0-d13
  //   c1  32'h00FF_C00F  d0-d3 d14-d23
  //   c2  32'h1F03_C0F1  d0 d4-d7 d14-d17 d24-d28
  //   c3  32'hE31C_4712  d1 d4 d8-d10 d14 d18-d20 d24 d25 d29-d31
  //   c4  32'h6D64_9924  d2 d5 d8 d11 d12 d15 d18 d21 d22 d24 d26 d27 d29 d30
  //   c5  32'hB6A9_2A40  d6 d9 d11 d13 d16 d19 d21 d23 d25 d26 d28 d29 d31
  //   c6  32'hD8D2_3488  d3 d7 d10 d12 d13 d17 d20 d22 d23 d27 d28 d30 d31
  //
  // The syndrome is the recomputed check XOR the stored one. Zero is clean, a
  // single set bit is a check-bit error, the column of a data bit flips that
  // bit, and anything else is uncorrectable.
  localparam logic [31:0] CHECK_MASK [7] = '{
    32'h0000_3FFF,
    32'h00FF_C00F,
    32'h1F03_C0F1,
    32'hE31C_4712,
    32'h6D64_9924,
    32'hB6A9_2A40,
    32'hD8D2_3488
  };

  function automatic logic [6:0] secded_check(input logic [31:0] data);
    for (int row = 0; row < 7; row++) begin
      secded_check[row] = ^(data & CHECK_MASK[row]);
    end
  endfunction

  function automatic logic [6:0] secded_column(input logic [4:0] data_bit);
    for (int row = 0; row < 7; row++) begin
      secded_column[row] = CHECK_MASK[row][data_bit];
    end
  endfunction

endpackage
