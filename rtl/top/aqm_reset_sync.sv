// =============================================================================
// aqm_reset_sync.sv
// Reset pin synchroniser, synchronous assertion
// =============================================================================

module aqm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // No flip-flop has an asynchronous reset, so the reset is asserted and
  // released through the same two stages and needs a running clock.
  aqm_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
