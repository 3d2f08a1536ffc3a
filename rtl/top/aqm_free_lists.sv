// =============================================================================
// aqm_free_lists.sv
// Per-bank free lists, initialisation and refill
// =============================================================================

module aqm_free_lists
  import aqm_desc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Initialisation writes
  output logic        init_write,
  output logic [10:0] init_index,
  output logic [11:0] init_next,
  output logic        init_done,

  // Pointers coming back
  input  logic        return_valid,
  input  logic [12:0] return_ptr,
  input  logic        release_valid,
  input  logic [12:0] release_ptr,
  output logic [38:0] list_word [4],
  output logic [3:0]  return_listed,

  // Pointer queue
  input  logic [3:0]  queue_count,
  output logic        push_release,
  output logic        push_refill,
  output logic [12:0] refill_ptr,

  // Bank reads
  input  logic [3:0]  bank_refill_ok,
  output logic [3:0]  refill_read,
  output logic [10:0] refill_index [4],
  input  logic [3:0]  refill_granted,
  input  logic [11:0] bank_next [4],
  input  logic [3:0]  bank_uncorrectable,

  output logic        refill_uncorrectable,
  output logic [12:0] list_total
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

  // Indices 0 to 63 of every bank are the initial placeholders.
  localparam logic [10:0] FIRST_FREE = 11'd64;
  localparam logic [10:0] LAST_INDEX = 11'd2047;
  localparam logic [12:0] FREE_START = 13'd7936;
  localparam logic [3:0]  QUEUE_SIZE = 4'd8;

  // A bank's list gives one pointer per dependent read, at best one in two
  // cycles, so each bank keeps pointers taken off its list ready for the
  // pointer queue. Two per bank cover a turn every fourth cycle with one read
  // in flight.
  localparam int         AHEAD       = 2;
  localparam logic [2:0] AHEAD_LIMIT = 3'(AHEAD);

  // ---------------------------------------------------------------------------
  // Initialisation
  // ---------------------------------------------------------------------------
  // A free descriptor's next field holds the index of the next free descriptor
  // of its bank in bits 10:0, and bit 11 marks the last one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_write <= 1'b1;
      init_index <= 11'd0;
      init_done  <= 1'b0;
    end else if (init_write) begin
      init_index <= init_index + 11'd1;
      if (init_index == LAST_INDEX) begin
        init_write <= 1'b0;
        init_done  <= 1'b1;
      end
    end
  end

  assign init_next = (init_index < FIRST_FREE) ? 12'd0 : {init_index == LAST_INDEX, init_index + 11'd1};

  // ---------------------------------------------------------------------------
  // Routing of returned and released pointers
  // ---------------------------------------------------------------------------
  // A return joins its bank's pointers held ahead if there is room, else its
  // bank's list. A release takes the pointer queue if it has room, else its
  // bank's list, and a refill takes what room is left.
  logic [1:0]  return_bank;
  logic [1:0]  release_bank;
  logic [3:0]  room;
  logic        release_to_list;
  logic        return_to_list;
  logic [10:0] head  [4];
  logic [3:0]  empty;
  logic [1:0]  held  [4];
  logic [3:0]  reserved;
  logic [3:0]  return_ahead;
  logic [3:0]  list_push;
  logic [1:0]  push_count;

  assign return_bank  = return_ptr[12:11];
  assign release_bank = release_ptr[12:11];
  assign room         = QUEUE_SIZE - queue_count;

  assign push_release    = release_valid & (room != 4'd0);
  assign release_to_list = release_valid & ~push_release;

  // A head read in flight keeps a place for its pointer.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      return_ahead[bank] = return_valid & (return_bank == 2'(bank))
                         & (3'(held[bank]) + 3'(reserved[bank]) < AHEAD_LIMIT);
    end
  end

  assign return_to_list = return_valid & ~(|return_ahead);

  // Only a listed return is written, with the link to its bank's head. A
  // release links to a return listed in the same cycle, else to its bank's
  // head.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      return_listed[bank] = return_to_list & (return_bank == 2'(bank));
      list_push[bank]     = return_listed[bank] | (release_to_list && release_bank == 2'(bank));
    end
  end

  assign push_count = 2'(return_valid) + 2'(release_to_list);

  // ---------------------------------------------------------------------------
  // Refill turns
  // ---------------------------------------------------------------------------
  // A round takes four pointers from the held ones, trying the banks in order
  // from the bank after the last one that gave. A round starts at its starting
  // bank, which advances by one after every four pointers. A bank holding none
  // is passed over in the same cycle.
  logic             refill_room;
  logic [AHEAD-1:0] ahead_valid [4];
  logic [3:0]       has_ahead;
  logic [1:0]       start_bank;
  logic [1:0]       next_bank;
  logic [1:0]       round_count;
  logic             pick_found;
  logic [1:0]       pick_bank;
  logic [3:0]       take;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      has_ahead[bank] = |ahead_valid[bank];
    end
  end

  assign refill_room = init_done & (room > 4'(push_release));

  always_comb begin
    pick_found = 1'b0;
    pick_bank  = next_bank;
    for (int step = 3; step >= 0; step--) begin
      if (has_ahead[next_bank + 2'(step)]) begin
        pick_found = 1'b1;
        pick_bank  = next_bank + 2'(step);
      end
    end
  end

  assign push_refill = refill_room & pick_found;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      take[bank] = push_refill & (pick_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_bank  <= 2'd0;
      next_bank   <= 2'd0;
      round_count <= 2'd0;
    end else if (push_refill) begin
      round_count <= round_count + 2'd1;
      if (round_count == 2'd3) begin
        start_bank <= start_bank + 2'd1;
        next_bank  <= start_bank + 2'd1;
      end else begin
        next_bank  <= pick_bank + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Head reads
  // ---------------------------------------------------------------------------
  // Each bank has at most one head read in flight: issued in cycle t, data in
  // t+1, taken off the list in t+2. The read of the next head is issued from
  // the registered next pointer in t+2, so one bank gives a pointer every
  // second cycle. A push onto the list in t to t+2 moves the head, so the
  // read is dropped, and a read that commits is always of the head.
  logic [3:0]  read_valid;
  logic [3:0]  result_valid;
  logic [11:0] result_next [4];
  logic [3:0]  result_uncorrectable;
  logic [3:0]  commit;
  logic [3:0]  commit_hold;
  logic [3:0]  fresh_read;
  logic [3:0]  chain_read;

  assign reserved = read_valid | result_valid;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      commit[bank]      = result_valid[bank] & ~list_push[bank];
      commit_hold[bank] = commit[bank] & ~result_uncorrectable[bank];

      fresh_read[bank]  = init_done & ~reserved[bank] & ~empty[bank] & ~list_push[bank]
                        & (3'(held[bank]) + 3'(return_ahead[bank]) < AHEAD_LIMIT) & bank_refill_ok[bank];
      chain_read[bank]  = commit_hold[bank] & ~result_next[bank][11]
                        & (3'(held[bank]) + 3'(return_ahead[bank]) + 3'd1 < AHEAD_LIMIT) & bank_refill_ok[bank];

      refill_read[bank]  = fresh_read[bank] | chain_read[bank];
      refill_index[bank] = result_valid[bank] ? result_next[bank][10:0] : head[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid   <= 4'd0;
      result_valid <= 4'd0;
    end else begin
      read_valid   <= refill_read & refill_granted;
      result_valid <= read_valid & ~list_push;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      result_next[bank]          <= bank_next[bank];
      result_uncorrectable[bank] <= bank_uncorrectable[bank];
    end
  end

  // An uncorrectable free descriptor ends its list. The pointers behind it are
  // lost until a core reset, and they stay in the count.
  assign refill_uncorrectable = |(commit & result_uncorrectable);

  // ---------------------------------------------------------------------------
  // List heads
  // ---------------------------------------------------------------------------
  // Each head is also kept as the check bits of the free descriptor that links
  // to it, so a write that links to the head needs no encoder.
  logic [10:0] head_next   [4];
  logic [3:0]  empty_next;
  logic [6:0]  head_check  [4];
  logic [6:0]  check_next  [4];
  logic [6:0]  release_check;
  logic [6:0]  return_check;
  logic [6:0]  result_check [4];

  // Check bits of every candidate head, formed before the select
  assign release_check = secded_check({21'd0, release_ptr[10:0]});
  assign return_check  = secded_check({21'd0, return_ptr[10:0]});

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      result_check[bank] = secded_check({20'd0, result_next[bank][11] | result_uncorrectable[bank],
                                         result_next[bank][10:0]});
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      head_next[bank]  = head[bank];
      empty_next[bank] = empty[bank];
      check_next[bank] = head_check[bank];
      if (release_to_list && release_bank == 2'(bank)) begin
        head_next[bank]  = release_ptr[10:0];
        empty_next[bank] = 1'b0;
        check_next[bank] = release_check;
      end else if (return_listed[bank]) begin
        head_next[bank]  = return_ptr[10:0];
        empty_next[bank] = 1'b0;
        check_next[bank] = return_check;
      end else if (commit[bank]) begin
        head_next[bank]  = result_next[bank][10:0];
        empty_next[bank] = result_next[bank][11] | result_uncorrectable[bank];
        check_next[bank] = result_check[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        head[bank]       <= FIRST_FREE;
        empty[bank]      <= 1'b0;
        head_check[bank] <= secded_check({21'd0, FIRST_FREE});
      end else begin
        head[bank]       <= head_next[bank];
        empty[bank]      <= empty_next[bank];
        head_check[bank] <= check_next[bank];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      list_word[bank] = {head_check[bank], 20'd0, empty[bank], head[bank]};
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers held ahead
  // ---------------------------------------------------------------------------
  // The pointer queue takes the lowest held slot. A return goes to the lowest
  // free slot and a committed head to the next one, so a slot is never taken
  // and written in one cycle.
  logic [10:0]      ahead_entry  [4][AHEAD];
  logic [AHEAD-1:0] take_slot    [4];
  logic [AHEAD-1:0] return_slot  [4];
  logic [AHEAD-1:0] commit_slot  [4];
  logic [10:0]      taken_entry  [4];

  always_comb begin
    logic found_taken;
    logic found_free;
    logic found_second;
    for (int bank = 0; bank < 4; bank++) begin
      found_taken        = 1'b0;
      found_free         = 1'b0;
      found_second       = 1'b0;
      take_slot[bank]    = '0;
      return_slot[bank]  = '0;
      commit_slot[bank]  = '0;
      taken_entry[bank]  = '0;
      held[bank]         = '0;
      for (int slot = 0; slot < AHEAD; slot++) begin
        held[bank] = held[bank] + 2'(ahead_valid[bank][slot]);
        if (ahead_valid[bank][slot] && !found_taken) begin
          found_taken             = 1'b1;
          take_slot[bank][slot]   = take[bank];
          taken_entry[bank]       = ahead_entry[bank][slot];
        end
        if (!ahead_valid[bank][slot]) begin
          if (!found_free) begin
            found_free              = 1'b1;
            return_slot[bank][slot] = return_ahead[bank];
            commit_slot[bank][slot] = commit_hold[bank] & ~return_ahead[bank];
          end else if (!found_second) begin
            found_second            = 1'b1;
            commit_slot[bank][slot] = commit_hold[bank] & return_ahead[bank];
          end
        end
      end
    end
  end

  assign refill_ptr = {pick_bank, taken_entry[pick_bank]};

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < AHEAD; slot++) begin
        if (return_slot[bank][slot]) begin
          ahead_entry[bank][slot] <= return_ptr[10:0];
        end else if (commit_slot[bank][slot]) begin
          ahead_entry[bank][slot] <= head[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        ahead_valid[bank] <= '0;
      end else begin
        ahead_valid[bank] <= (ahead_valid[bank] & ~take_slot[bank]) | return_slot[bank] | commit_slot[bank];
      end
    end
  end

  // Held pointers are still counted as on their lists.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_total <= FREE_START;
    end else begin
      list_total <= list_total + 13'(push_count) - 13'(push_refill);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  no_release_in_init : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    init_write |-> !release_valid && !return_valid);

  generate
    for (genvar bank = 0; bank < 4; bank++) begin : check
      ahead_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        3'(held[bank]) + 3'(reserved[bank]) <= AHEAD_LIMIT);

      one_read_in_flight : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        !(read_valid[bank] && result_valid[bank]));

      held_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        (!return_ahead[bank] || (|return_slot[bank])) && (!commit_hold[bank] || (|commit_slot[bank])));

      head_read : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
        commit[bank] |-> !empty[bank] && $past(refill_read[bank] && refill_granted[bank], 2)
                         && $past(refill_index[bank], 2) == head[bank]);
    end
  endgenerate

endmodule
