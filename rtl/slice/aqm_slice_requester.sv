// =============================================================================
// aqm_slice_requester.sv
// Admission requests, one per cell, four cycles apart
// =============================================================================

module aqm_slice_requester
  import aqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   done_valid,
  input  logic [VOQ_WIDTH-1:0]   done_voq,
  input  logic [DP_WIDTH-1:0]    done_dp,
  input  logic                   done_first,
  input  logic                   done_last,
  input  logic [BYTES_WIDTH-1:0] done_bytes,

  output logic                   req_valid,
  output logic [VOQ_WIDTH-1:0]   req_voq,
  output logic [DP_WIDTH-1:0]    req_dp,
  output logic                   req_first,
  output logic                   req_last,
  output logic [BYTES_WIDTH-1:0] req_bytes
);

  localparam int FIELDS = VOQ_WIDTH + DP_WIDTH + 2 + BYTES_WIDTH;

  // ---------------------------------------------------------------------------
  // Pending cells
  // ---------------------------------------------------------------------------
  // Cells complete at most one per cycle, and no more than two can wait for
  // the request spacing, so two entries never overflow.
  logic [FIELDS-1:0] done_fields;
  logic [FIELDS-1:0] entry [2];
  logic [1:0]        count;
  logic [1:0]        wait_cycles;
  logic              issue;
  logic              pop;
  logic              push;
  logic [FIELDS-1:0] issue_fields;

  assign done_fields  = {done_voq, done_dp, done_first, done_last, done_bytes};
  assign issue        = (wait_cycles == 2'd0) && ((count != 2'd0) || done_valid);
  assign pop          = issue && (count != 2'd0);
  assign push         = done_valid && !(issue && (count == 2'd0));
  assign issue_fields = (count != 2'd0) ? entry[0] : done_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= (count == 2'd2) ? entry[1] : done_fields;
    end else if (push && (count == 2'd0)) begin
      entry[0] <= done_fields;
    end
    if (push && (count == 2'd2 || (count == 2'd1 && !pop))) begin
      entry[1] <= done_fields;
    end
  end

  // ---------------------------------------------------------------------------
  // Request register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      wait_cycles <= '0;
    end else begin
      req_valid <= issue;
      if (issue) begin
        wait_cycles <= 2'd3;
      end else if (wait_cycles != 2'd0) begin
        wait_cycles <= wait_cycles - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      {req_voq, req_dp, req_first, req_last, req_bytes} <= issue_fields;
    end
  end

endmodule
