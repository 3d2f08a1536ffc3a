// =============================================================================
// aqm_secded_enc.sv
// SEC-DED (39,32) encoder
// =============================================================================

module aqm_secded_enc
  import aqm_desc_pkg::*;
(
  input  logic [31:0] data,
  output logic [38:0] codeword
);

  assign codeword = {secded_check(data), data};

endmodule
