// =============================================================================
// aqm_desc_writer.sv
// Descriptor write lanes, encoders and announcement
// =============================================================================

module aqm_desc_writer
  import aqm_desc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Delay line output
  input  logic        link_valid,
  input  logic        link_cell,
  input  logic [12:0] link_ptr,
  input  logic [12:0] link_next,
  input  logic        link_eop,
  input  logic        link_trim,
  input  logic [7:0]  link_bytes,
  input  logic [1:0]  link_slice,
  input  logic [7:0]  link_voq,
  input  logic [11:0] return_next,

  // Releases and initialisation
  input  logic        release_valid,
  input  logic [12:0] release_ptr,
  input  logic [11:0] release_next,
  input  logic        init_write,
  input  logic [10:0] init_index,
  input  logic [11:0] init_next,

  // Error injection
  input  logic [1:0]  ecc_inject,
  output logic        ecc_inject_done,

  // Lanes to the banks
  output logic [3:0]  lane_a_valid,
  output logic [10:0] lane_a_index,
  output logic [38:0] lane_a_word,
  output logic [3:0]  lane_b_valid,
  output logic [10:0] lane_b_index,
  output logic [38:0] lane_b_word,

  // Announcement
  output logic        dq_enq_valid,
  output logic [7:0]  dq_enq_voq
);

  // ---------------------------------------------------------------------------
  // Lane A: links and returns
  // ---------------------------------------------------------------------------
  descriptor_t lane_a_data;
  logic [38:0] lane_a_clean;
  logic        inject_taken;
  logic        inject_now;
  logic [38:0] inject_mask;

  always_comb begin
    lane_a_data = '0;
    if (link_cell) begin
      lane_a_data.linked = 1'b1;
      lane_a_data.slice  = link_slice;
      lane_a_data.bytes  = link_bytes;
      lane_a_data.trim   = link_trim;
      lane_a_data.eop    = link_eop;
      lane_a_data.next   = link_next;
    end else begin
      lane_a_data.next   = {1'b0, return_next};
    end
  end

  aqm_secded_enc u_lane_a_encoder (
    .data     (lane_a_data),
    .codeword (lane_a_clean)
  );

  // One injection per register write: it is held off until the request is
  // cleared, whenever the register block clears it.
  assign inject_now  = link_valid & link_cell & (|ecc_inject) & ~inject_taken;
  assign inject_mask = {37'd0, inject_now & ecc_inject[1], inject_now};
  assign lane_a_word = lane_a_clean ^ inject_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken    <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      inject_taken    <= (inject_taken | inject_now) & (|ecc_inject);
      ecc_inject_done <= inject_now;
    end
  end

  assign lane_a_index = link_ptr[10:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_a_valid[bank] = link_valid & (link_ptr[12:11] == 2'(bank));
    end
  end

  // ---------------------------------------------------------------------------
  // Lane B: releases and initialisation
  // ---------------------------------------------------------------------------
  // Both write an unlinked descriptor whose next field is a free-list link.
  // Initialisation writes the same word to the same index of every bank.
  descriptor_t lane_b_data;

  always_comb begin
    lane_b_data      = '0;
    lane_b_data.next = {1'b0, init_write ? init_next : release_next};
  end

  aqm_secded_enc u_lane_b_encoder (
    .data     (lane_b_data),
    .codeword (lane_b_word)
  );

  assign lane_b_index = init_write ? init_index : release_ptr[10:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_b_valid[bank] = init_write | (release_valid & (release_ptr[12:11] == 2'(bank)));
    end
  end

  // ---------------------------------------------------------------------------
  // Announcement
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_enq_valid <= 1'b0;
    end else begin
      dq_enq_valid <= link_valid & link_cell;
    end
  end

  always_ff @(posedge clk) begin
    dq_enq_voq <= link_voq;
  end

endmodule
