// =============================================================================
// aqm_cw_stage.sv
// South-edge cell-write register stage
// =============================================================================

module aqm_cw_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [12:0]  in_addr,
  input  logic [1:0]   in_beat,
  input  logic [511:0] in_data,

  output logic         cw_valid,
  output logic [12:0]  cw_addr,
  output logic [1:0]   cw_beat,
  output logic [511:0] cw_data
);

  // Valid runs on the free clock so that it falls after the last beat. The
  // gates stay open in reset, which a synchronous reset needs to act.
  logic       gate_enable;
  logic [3:0] lane_clk;

  assign gate_enable = in_valid | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_valid <= 1'b0;
    end else begin
      cw_valid <= in_valid;
    end
  end

  // One gate per 128-bit lane, so each gate sits beside its own pins
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [127:0] lane_data;

    aqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    always_ff @(posedge lane_clk[lane]) begin
      lane_data <= in_data[128*lane +: 128];
    end

    assign cw_data[128*lane +: 128] = lane_data;
  end

  always_ff @(posedge lane_clk[0]) begin
    cw_addr <= in_addr;
    cw_beat <= in_beat;
  end

endmodule
