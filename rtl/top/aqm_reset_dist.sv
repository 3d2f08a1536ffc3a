// =============================================================================
// aqm_reset_dist.sv
// Core reset distribution registers
// =============================================================================

module aqm_reset_dist (
  input  logic       clk,
  input  logic       core_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       admit_rst_n,
  output logic       top_rst_n
);

  // One register per partition feeds its own input register. The top's logic
  // takes a second stage so that it leaves reset with the partitions.
  logic top_stage;

  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
    admit_rst_n <= core_rst_n;
    top_stage   <= core_rst_n;
    top_rst_n   <= top_stage;
  end

endmodule
