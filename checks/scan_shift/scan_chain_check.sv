// =============================================================================
// scan_chain_check.sv
// Pattern source and comparator for one scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_chain_check #(
  parameter int LENGTH   = 1,
  parameter int PARITY   = 0,
  parameter int COMPARED = 512,
  parameter int SEED     = 1,
  parameter string NAME  = "scan_in"
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out,
  output logic done
);

  localparam int TOTAL = LENGTH + COMPARED;

  bit          pattern [TOTAL];
  int unsigned state;
  int          cycle      = 0;
  int          mismatches = 0;
  int          unknown    = 0;
  int          first_bad  = -1;

  // Pattern
  initial begin
    state = SEED;
    for (int bit_index = 0; bit_index < TOTAL; bit_index++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      pattern[bit_index] = state[0];
    end
    scan_in = 1'b0;
    done    = 1'b0;
  end

  // Sample, then drive the next bit. Both happen on the falling edge, away
  // from the rising edge on which the chain shifts.
  always @(negedge clk) begin
    if (cycle >= LENGTH && cycle < TOTAL) begin
      if ($isunknown(scan_out)) begin
        unknown++;
        if (first_bad < 0) first_bad = cycle;
      end else if (scan_out !== (pattern[cycle - LENGTH] ^ PARITY[0])) begin
        mismatches++;
        if (first_bad < 0) first_bad = cycle;
      end
    end
    scan_in <= (cycle < TOTAL) ? pattern[cycle] : 1'b0;
    if (cycle == TOTAL) begin
      $display("chain %s: length %0d, parity %0d, %0d bits compared, %0d mismatches, %0d unknown%s",
               NAME, LENGTH, PARITY, COMPARED, mismatches, unknown,
               (first_bad < 0) ? "" : $sformatf(", first at cycle %0d", first_bad));
      done <= 1'b1;
    end
    cycle++;
  end

endmodule
