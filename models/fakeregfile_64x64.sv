// =============================================================================
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 register file macro
// =============================================================================

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,

  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Random start contents
  initial begin
    for (int word = 0; word < 64; word++) begin
      memory[word] = {$urandom(), $urandom()};
    end
    rdata_out = {$urandom(), $urandom()};
  end

  // A read on the edge of a write to its address returns the old word.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
