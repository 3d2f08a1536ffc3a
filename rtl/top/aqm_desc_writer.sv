// =============================================================================
// aqm_desc_writer.sv
// Descriptor write lanes, encoders and announcement
// =============================================================================

module aqm_desc_writer
  import aqm_desc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Delay line, one stage before its output
  input  logic        early_valid,
  input  logic        early_cell,
  input  logic [12:0] early_ptr,
  input  logic [12:0] early_next,
  input  logic        early_eop,
  input  logic        early_trim,
  input  logic [7:0]  early_bytes,
  input  logic [1:0]  early_slice,

  // Delay line output
  input  logic        link_valid,
  input  logic        link_cell,
  input  logic [7:0]  link_voq,

  // Free-list heads and routing
  input  logic [38:0] list_word [4],
  input  logic [3:0]  return_listed,

  // Releases and initialisation
  input  logic        release_valid,
  input  logic [12:0] release_ptr,
  input  logic        init_write,
  input  logic [10:0] init_index,
  input  logic [11:0] init_next,

  // Error injection
  input  logic        ecc_write,
  input  logic [1:0]  ecc_write_bits,
  output logic [1:0]  ecc_armed,

  // Lanes to the banks
  output logic [3:0]  lane_a_valid,
  output logic [10:0] lane_a_index [4],
  output logic [38:0] lane_a_word  [4],
  output logic [1:0]  lane_a_flip  [4],
  output logic [3:0]  lane_b_valid,
  output logic [3:0]  lane_b_release,
  output logic [10:0] lane_b_index,
  output logic [38:0] lane_b_word  [4],

  // Announcement
  output logic        dq_enq_valid,
  output logic [7:0]  dq_enq_voq
);

  // Checks start at the first reset of the minimum length (8 cycles). A
  // shorter low can come from the arbitrary start state of the reset
  // registers between the pin and this point.
  bit [3:0] reset_low_cycles = 4'd0;
  bit       checks_armed     = 1'b0;

  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      if (reset_low_cycles != 4'd15) begin
        reset_low_cycles <= reset_low_cycles + 4'd1;
      end
      if (reset_low_cycles >= 4'd7) begin
        checks_armed <= 1'b1;
      end
    end else begin
      reset_low_cycles <= 4'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Link codeword, one stage early
  // ---------------------------------------------------------------------------
  // The last stage of the delay line is kept once per bank next to its write
  // queue, with a linked cell's codeword already encoded. A return's word is
  // the head of its bank's free list, which the free lists keep encoded.
  descriptor_t early_data;
  logic [38:0] early_code;
  logic [1:0]  inject_bits;
  logic        inject_early;
  logic [1:0]  inject_flip;

  always_comb begin
    early_data        = '0;
    early_data.linked = 1'b1;
    early_data.slice  = early_slice;
    early_data.bytes  = early_bytes;
    early_data.trim   = early_trim;
    early_data.eop    = early_eop;
    early_data.next   = early_next;
  end

  aqm_secded_enc u_link_encoder (
    .data     (early_data),
    .codeword (early_code)
  );

  // Each register write arms one injection, taken by the first link after
  // it. The write is seen ahead of the armed value, so that a link in the
  // cycle after the write takes it.
  assign inject_bits  = ecc_write ? ecc_write_bits : ecc_armed;
  assign inject_early = early_valid & early_cell & (|inject_bits);
  assign inject_flip  = {inject_early & inject_bits[1], inject_early};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_armed <= '0;
    end else if (inject_early) begin
      ecc_armed <= '0;
    end else begin
      ecc_armed <= inject_bits;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane A: links and listed returns, one register per bank
  // ---------------------------------------------------------------------------
  // A return held ahead is not written. It is on no list, and its descriptor
  // still holds the unlinked word written when it was last freed.
  logic [3:0]  bank_entry;
  logic [3:0]  bank_cell;
  logic [38:0] bank_code   [4];
  logic [6:0]  bank_return [4];

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        bank_entry[bank] <= 1'b0;
      end else begin
        bank_entry[bank] <= early_valid & (early_ptr[12:11] == 2'(bank));
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_a_valid[bank] = bank_entry[bank] & (bank_cell[bank] | return_listed[bank]);
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_cell[bank]    <= early_cell;
      lane_a_index[bank] <= early_ptr[10:0];
      bank_code[bank]    <= early_code;
      lane_a_flip[bank]  <= inject_flip;
      bank_return[bank]  <= secded_check({21'd0, early_ptr[10:0]});
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_a_word[bank] = bank_cell[bank] ? bank_code[bank] : list_word[bank];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane B: releases and initialisation
  // ---------------------------------------------------------------------------
  // Both write an unlinked descriptor whose next field is a free-list link.
  // Initialisation writes the same word to the same index of every bank. A
  // release links to its bank's head, or to a return listed in that cycle.
  logic [38:0] init_word;

  assign init_word = {secded_check({20'd0, init_next}), 20'd0, init_next};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (init_write) begin
        lane_b_word[bank] = init_word;
      end else if (return_listed[bank]) begin
        lane_b_word[bank] = {bank_return[bank], 21'd0, lane_a_index[bank]};
      end else begin
        lane_b_word[bank] = list_word[bank];
      end
    end
  end

  assign lane_b_index = init_write ? init_index : release_ptr[10:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_b_release[bank] = release_valid & (release_ptr[12:11] == 2'(bank));
      lane_b_valid[bank]   = init_write | lane_b_release[bank];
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

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  lane_a_follows_line : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (|bank_entry) == link_valid);

endmodule
