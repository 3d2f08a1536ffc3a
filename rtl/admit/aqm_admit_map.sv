// =============================================================================
// aqm_admit_map.sv
// VOQ-to-profile map with shadow and active copies
// =============================================================================

module aqm_admit_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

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
  logic [31:0] write_value;

  // Each word sits behind its own clock gate, so a bit needs no hold
  // multiplexer. The gates are open during reset, when the shadow loads
  // zero and the active copy then loads the cleared shadow.
  assign write_value = rst_n ? write_data : '0;

  for (genvar word = 0; word < 32; word++) begin : g_word
    logic        shadow_clk;
    logic        active_clk;
    logic [31:0] shadow_word;
    logic [31:0] active_word;

    aqm_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      ((write_enable && write_word == 5'(word)) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_word <= write_value;
    end

    aqm_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (commit || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active_word <= shadow_word;
    end

    assign shadow[word] = shadow_word;

    for (genvar voq = 0; voq < 8; voq++) begin : g_voq
      assign active[8 * word + voq] = active_word[4 * voq +: 4];
    end
  end

  assign lookup_profile = active[lookup_voq];
  assign read_data      = shadow[read_word];

endmodule
