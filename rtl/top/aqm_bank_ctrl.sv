// =============================================================================
// aqm_bank_ctrl.sv
// Descriptor bank, write queue and read forwarding
// =============================================================================

module aqm_bank_ctrl
  import aqm_desc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Lane A: link writes and returns to the free list
  input  logic        lane_a_valid,
  input  logic [10:0] lane_a_index,
  input  logic [38:0] lane_a_word,
  input  logic [1:0]  lane_a_flip,

  // Lane B: releases and initialisation
  input  logic        lane_b_valid,
  input  logic [10:0] lane_b_index,
  input  logic [38:0] lane_b_word,
  input  logic        release_valid,
  input  logic [10:0] release_index,

  // Reads
  input  logic        dq_read,
  input  logic [10:0] dq_index,
  input  logic        refill_read,
  input  logic [10:0] refill_index,
  output logic        refill_granted,

  // Result of the read in the cycle before
  output descriptor_t read_data,
  output logic        read_corrected,
  output logic        read_uncorrectable,
  output logic [12:0] loop_next,
  output logic        loop_linked,
  output logic        loop_uncorrectable,

  output logic        below_without_release,
  output logic        below_with_release,
  output logic        refill_ok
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

  // Ready falls in the cycle after a queue and the writes arriving in that
  // cycle reach five. Two releases accepted before ready fell still arrive, and
  // four accepted dequeue reads hold the port while links keep arriving at the
  // drain rate, so a queue never holds more than 4 + 2 + 4 = 10 writes. A
  // refill read needs fewer than three writes queued, which with at most two
  // arriving keeps it out of that window too.
  localparam int QUEUE_DEPTH  = 10;
  localparam int READY_LIMIT  = 5;
  localparam int REFILL_LIMIT = 3;

  // ---------------------------------------------------------------------------
  // Write queue state
  // ---------------------------------------------------------------------------
  // An entry keeps the check bits and the data bits that can be set. The spare
  // bits are always written 0, so they are put back as 0 on the way out. The
  // codeword is kept clean, with the injected bit flips beside it. Only the
  // newest entry of an index is live, so a read matches at most one entry.
  logic [10:0]            entry_index [QUEUE_DEPTH];
  logic [32:0]            entry_code  [QUEUE_DEPTH];
  logic [1:0]             entry_flip  [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0] entry_live;
  logic [3:0]             read_slot;
  logic [3:0]             write_slot;
  logic [3:0]             lane_b_slot;
  logic [3:0]             occupancy;
  logic [3:0]             occupancy_next;
  logic                   drain;

  function automatic logic [3:0] slot_after(input logic [3:0] slot);
    return (slot == 4'(QUEUE_DEPTH - 1)) ? 4'd0 : slot + 4'd1;
  endfunction

  function automatic logic [32:0] stored_code(input logic [38:0] codeword);
    return {codeword[38:31], codeword[25:14], codeword[12:0]};
  endfunction

  function automatic logic [38:0] full_code(input logic [32:0] code);
    return {code[32:25], 5'd0, code[24:13], 1'b0, code[12:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------
  logic        ram_en;
  logic        ram_we;
  logic [10:0] ram_addr;
  logic [38:0] ram_rdata;
  logic [10:0] drain_index;
  logic [32:0] drain_code;
  logic [1:0]  drain_flip;

  always_comb begin
    drain_index = '0;
    drain_code  = '0;
    drain_flip  = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (read_slot == 4'(slot)) begin
        drain_index = entry_index[slot];
        drain_code  = entry_code[slot];
        drain_flip  = entry_flip[slot];
      end
    end
  end

  assign refill_granted = refill_read & ~dq_read;
  assign drain          = (occupancy != 4'd0) & ~dq_read & ~refill_read;

  assign ram_en   = dq_read | refill_read | (occupancy != 4'd0);
  assign ram_we   = drain;
  assign ram_addr = dq_read ? dq_index : (refill_read ? refill_index : drain_index);

  aqm_ram_2048x39 u_ram (
    .clk   (clk),
    .en    (ram_en),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (full_code(drain_code) ^ {37'd0, drain_flip}),
    .rdata (ram_rdata)
  );

  // ---------------------------------------------------------------------------
  // Read forwarding
  // ---------------------------------------------------------------------------
  // The read address is compared with the live entries in the read cycle and
  // the match is registered, so the forwarded word is selected by flops beside
  // the SRAM access. Entries live in the read cycle keep their contents into
  // the next one, because a read cycle drains nothing and new writes only fill
  // empty slots. The dequeue index arrives late, so it has a compare of its
  // own and the read select only picks between the two results.
  logic [QUEUE_DEPTH-1:0] dq_match;
  logic [QUEUE_DEPTH-1:0] refill_match;
  logic [QUEUE_DEPTH-1:0] pick;
  logic                   forward_held;
  logic [32:0]            forward_code;
  logic [1:0]             forward_flip;
  logic [38:0]            forward_word;
  logic [31:0]            forward_bits;
  logic [31:0]            read_bits;
  logic [31:0]            loop_bits;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      dq_match[slot]     = entry_live[slot] & (entry_index[slot] == dq_index);
      refill_match[slot] = entry_live[slot] & (entry_index[slot] == refill_index);
    end
  end

  always_ff @(posedge clk) begin
    pick <= dq_read ? dq_match : refill_match;
  end

  assign forward_held = |pick;

  always_comb begin
    forward_code = '0;
    forward_flip = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      forward_code = forward_code | (entry_code[slot] & {33{pick[slot]}});
      forward_flip = forward_flip | (entry_flip[slot] & {2{pick[slot]}});
    end
  end

  // Forwarded word
  // A queued word is a clean codeword plus the injected flips of bits 0 and
  // 1, so its decoded form follows from the flips alone and only the SRAM
  // word passes the decoder.
  assign forward_word = full_code(forward_code);
  assign forward_bits = forward_word[31:0] ^ {30'd0, {2{&forward_flip}}};

  aqm_secded_dec u_decoder (
    .codeword              (ram_rdata),
    .forward_valid         (forward_held),
    .forward_data          (forward_bits),
    .forward_corrected     (^forward_flip),
    .forward_uncorrectable (&forward_flip),
    .data                  (read_bits),
    .data_if_correctable   (loop_bits),
    .corrected             (read_corrected),
    .uncorrectable         (read_uncorrectable)
  );

  assign read_data = descriptor_t'(read_bits);

  // Dequeue loop fields
  // The admission partition ignores the next pointer and the linked bit of an
  // uncorrectable word, so these take the shallower decode. Each bank gates
  // its own fields with its registered dequeue read, so that the gate stays
  // beside the decoder and the top only ORs the four banks.
  logic loop_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_read <= 1'b0;
    end else begin
      loop_read <= dq_read;
    end
  end

  assign loop_next          = {13{loop_read}} & loop_bits[12:0];
  assign loop_linked        = loop_read & loop_bits[31];
  assign loop_uncorrectable = loop_read & read_uncorrectable;

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------
  assign lane_b_slot    = lane_a_valid ? slot_after(write_slot) : write_slot;
  assign occupancy_next = occupancy + 4'(lane_a_valid) + 4'(lane_b_valid) - 4'(drain);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      if (lane_a_valid && write_slot == 4'(slot)) begin
        entry_index[slot] <= lane_a_index;
        entry_code[slot]  <= stored_code(lane_a_word);
        entry_flip[slot]  <= lane_a_flip;
      end else if (lane_b_valid && lane_b_slot == 4'(slot)) begin
        entry_index[slot] <= lane_b_index;
        entry_code[slot]  <= stored_code(lane_b_word);
        entry_flip[slot]  <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_live  <= '0;
      read_slot   <= 4'd0;
      write_slot  <= 4'd0;
      occupancy   <= 4'd0;
    end else begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if ((lane_a_valid && write_slot == 4'(slot)) || (lane_b_valid && lane_b_slot == 4'(slot))) begin
          entry_valid[slot] <= 1'b1;
          entry_live[slot]  <= 1'b1;
        end else begin
          if (drain && read_slot == 4'(slot)) begin
            entry_valid[slot] <= 1'b0;
            entry_live[slot]  <= 1'b0;
          end
          // Initialisation writes distinct indices into an empty queue, so
          // only links, returns and releases can make an entry stale.
          if ((lane_a_valid && entry_index[slot] == lane_a_index)
              || (release_valid && entry_index[slot] == release_index)) begin
            entry_live[slot] <= 1'b0;
          end
        end
      end
      occupancy <= occupancy_next;
      if (drain) begin
        read_slot <= slot_after(read_slot);
      end
      if (lane_a_valid && lane_b_valid) begin
        write_slot <= slot_after(lane_b_slot);
      end else if (lane_a_valid || lane_b_valid) begin
        write_slot <= slot_after(write_slot);
      end
    end
  end

  // The ready limit counts the writes arriving in the cycle. A release is
  // known beside the dequeue port, so both cases are given and the port picks
  // one. Initialisation writes are left out, since no port is ready then.
  assign below_without_release = occupancy + 4'(lane_a_valid) < 4'(READY_LIMIT);
  assign below_with_release    = occupancy + 4'(lane_a_valid) < 4'(READY_LIMIT - 1);
  assign refill_ok   = occupancy < 4'(REFILL_LIMIT);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    occupancy_next <= 4'(QUEUE_DEPTH));

  release_on_lane_b : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    release_valid |-> lane_b_valid && lane_b_index == release_index);

  lanes_distinct : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(lane_a_valid && lane_b_valid && lane_a_index == lane_b_index));

  spare_bits_zero : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(lane_a_valid && (lane_a_word[30:26] != 5'd0 || lane_a_word[13]))
    && !(lane_b_valid && (lane_b_word[30:26] != 5'd0 || lane_b_word[13])));

  one_live_match : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $onehot0(pick) && (entry_live & ~entry_valid) == '0);

  loop_decode_exact : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !$isunknown(ram_rdata) && !read_uncorrectable |-> loop_bits == read_bits);

  dequeue_read_first : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    dq_read |-> ram_en && !ram_we && ram_addr == dq_index);

endmodule
