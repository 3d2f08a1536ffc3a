// =============================================================================
// aqm_admit_wred.sv
// WRED check across A2 and A3, with its LFSR
// =============================================================================

module aqm_admit_wred (
  input  logic        clk,
  input  logic        rst_n,

  // A2
  input  logic [15:0] average,
  input  logic [15:0] min_threshold,
  input  logic [15:0] max_threshold,
  input  logic [7:0]  slope,

  // A3
  output logic        refuse
);

  logic [15:0] lfsr;
  logic [23:0] product;
  logic [23:0] threshold;
  logic        below_min;
  logic        above_max;
  logic        lfsr_full;
  logic [23:0] a3_product;
  logic [23:0] a3_threshold;
  logic        a3_below_min;
  logic        a3_above_max;
  logic        a3_lfsr_full;

  // ---------------------------------------------------------------------------
  // LFSR
  // ---------------------------------------------------------------------------
  // x^16 + x^14 + x^13 + x^11 + 1, shifting right with the new bit in bit 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // A2
  // ---------------------------------------------------------------------------
  // The middle band refuses when (average - min) * slope > lfsr, compared here
  // as average * slope > min * slope + lfsr so that the product of the SRAM
  // average needs no subtraction first. The clamp at 65535 only matters for
  // lfsr = 65535, which lfsr_full covers.
  assign product   = average * slope;
  assign threshold = min_threshold * slope + 24'(lfsr);
  assign below_min = (average < min_threshold);
  assign above_max = (average >= max_threshold);
  assign lfsr_full = (lfsr == 16'hFFFF);

  always_ff @(posedge clk) begin
    a3_product   <= product;
    a3_threshold <= threshold;
    a3_below_min <= below_min;
    a3_above_max <= above_max;
    a3_lfsr_full <= lfsr_full;
  end

  // ---------------------------------------------------------------------------
  // A3
  // ---------------------------------------------------------------------------
  assign refuse = ~a3_below_min & (a3_above_max | (~a3_lfsr_full & (a3_product > a3_threshold)));

endmodule
