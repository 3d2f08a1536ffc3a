// =============================================================================
// aqm_admit_map.sv
// VOQ-to-profile map with shadow and active copies
// =============================================================================

module aqm_admit_map (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  lookup_voq,
  output logic [3:0]  lookup_profile,

  input  logic        write_enable,
  input  logic [4:0]  write_word,
  input  logic [31:0] write_data,
  input  logic        commit,

  input  logic [4:0]  read_word,
  output logic [31:0] read_data
);

  // Word w holds VOQ 8w+i in bits 4i+3:4i.
  logic [31:0] shadow [32];
  logic [3:0]  active [256];

  always_ff @(posedge clk) begin
    for (int word = 0; word < 32; word++) begin
      if (!rst_n) begin
        shadow[word] <= '0;
      end else if (write_enable && write_word == 5'(word)) begin
        shadow[word] <= write_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int voq = 0; voq < 256; voq++) begin
      if (!rst_n) begin
        active[voq] <= '0;
      end else if (commit) begin
        active[voq] <= shadow[voq / 8][4 * (voq % 8) +: 4];
      end
    end
  end

  assign lookup_profile = active[lookup_voq];
  assign read_data      = shadow[read_word];

endmodule
