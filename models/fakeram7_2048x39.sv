// =============================================================================
// fakeram7_2048x39.sv
// Behavioural model of the 2048x39 single-port macro
// =============================================================================

module fakeram7_2048x39 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [2048];

  // Random start contents
  initial begin
    for (int word = 0; word < 2048; word++) begin
      memory[word] = 39'({$urandom(), $urandom()});
    end
    rd_out = 39'({$urandom(), $urandom()});
  end

  // A write replaces the word and leaves the read data unchanged.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
