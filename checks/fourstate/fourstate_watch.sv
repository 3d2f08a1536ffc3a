// =============================================================================
// fourstate_watch.sv
// Unknown-value monitor for one output
// =============================================================================

`timescale 1ns/1ps

module fourstate_watch #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "output"
) (
  input logic             clk,
  input logic             judging,
  input logic             qualifier,
  input logic [WIDTH-1:0] value
);

  int judged  = 0;
  int unknown = 0;

  // A field that is valid only with its qualifier is judged in the cycles
  // in which the qualifier is 1. An unknown qualifier is found by its own
  // watch.
  always @(negedge clk) begin
    if (judging === 1'b1 && qualifier === 1'b1) begin
      judged++;
      if ($isunknown(value)) begin
        unknown++;
        if (unknown <= 3) begin
          $display("unknown %s = %b at %0.3f ns", NAME, value, $realtime);
        end
      end
    end
  end

  final begin
    $display("watch %s: %0d cycles judged, %0d unknown", NAME, judged, unknown);
  end

endmodule
