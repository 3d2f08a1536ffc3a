// =============================================================================
// aqm_admit_tail_drop.sv
// Occupancy and tail-drop compare in A3
// =============================================================================

module aqm_admit_tail_drop (
  input  logic        forward,
  input  logic [15:0] forward_count,
  input  logic [15:0] base_count,
  input  logic [15:0] dequeue_count,
  input  logic [15:0] tail_limit,

  output logic [15:0] count,
  output logic [15:0] occupancy,
  output logic        full
);

  logic [15:0] forward_occupancy;
  logic [15:0] base_occupancy;
  logic        forward_full;
  logic        base_full;

  // Both sources are compared before the select, so the one-cycle loop
  // through forward_count has only the subtract and compare ahead of the mux.
  assign forward_occupancy = forward_count - dequeue_count;
  assign base_occupancy    = base_count - dequeue_count;
  assign forward_full      = (forward_occupancy >= tail_limit);
  assign base_full         = (base_occupancy >= tail_limit);

  assign count     = forward ? forward_count : base_count;
  assign occupancy = forward ? forward_occupancy : base_occupancy;
  assign full      = forward ? forward_full : base_full;

endmodule
