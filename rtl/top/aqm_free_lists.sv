// =============================================================================
// aqm_free_lists.sv
// Per-bank free lists, initialisation and refill
// =============================================================================

module aqm_free_lists (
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
  output logic [11:0] return_next,
  output logic [11:0] release_next,

  // Pointer queue
  input  logic [3:0]  queue_count,
  output logic        push_release,
  output logic        push_refill,
  output logic [12:0] refill_ptr,

  // Bank reads
  input  logic [3:0]  bank_refill_ok,
  output logic [3:0]  refill_read,
  output logic [10:0] refill_index,
  input  logic [3:0]  refill_granted,
  input  logic [11:0] bank_next [4],
  input  logic [3:0]  bank_uncorrectable,

  output logic        refill_uncorrectable,
  output logic [12:0] list_total
);

  // Indices 0 to 63 of every bank are the initial placeholders.
  localparam logic [10:0] FIRST_FREE = 11'd64;
  localparam logic [10:0] LAST_INDEX = 11'd2047;
  localparam logic [12:0] FREE_START = 13'd7936;
  localparam logic [3:0]  QUEUE_SIZE = 4'd8;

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
  // A return goes onto its bank's list. A release takes the pointer queue if
  // it has room, else its bank's list, and a refill takes what room is left.
  logic [1:0]  return_bank;
  logic [1:0]  release_bank;
  logic [3:0]  room;
  logic        release_to_list;
  logic [10:0] head  [4];
  logic [3:0]  empty;
  logic [3:0]  list_push;
  logic [1:0]  push_count;

  assign return_bank  = return_ptr[12:11];
  assign release_bank = release_ptr[12:11];
  assign room         = QUEUE_SIZE - queue_count;

  assign push_release    = release_valid & (room != 4'd0);
  assign release_to_list = release_valid & ~push_release;

  assign return_next  = {empty[return_bank], head[return_bank]};
  assign release_next = (return_valid && return_bank == release_bank) ? {1'b0, return_ptr[10:0]}
                                                                      : {empty[release_bank], head[release_bank]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      list_push[bank] = (return_valid    && return_bank  == 2'(bank))
                      | (release_to_list && release_bank == 2'(bank));
    end
  end

  assign push_count = 2'(return_valid) + 2'(release_to_list);

  // ---------------------------------------------------------------------------
  // Refill turns
  // ---------------------------------------------------------------------------
  // Turns visit start, start+1, start+2, start+3, and the start bank advances
  // after every four turns. A bank that cannot give a pointer in its turn is
  // passed over. Two turns of one bank are always at least three cycles apart,
  // which is the time from a head read to its commit.
  logic [3:0]  turn;
  logic [1:0]  turn_bank;
  logic        refill_active;
  logic        refill_issue;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic        read_pushed;
  logic        result_valid;
  logic [1:0]  result_bank;
  logic [11:0] result_next;
  logic        result_uncorrectable;
  logic        refill_commit;

  assign turn_bank     = turn[3:2] + turn[1:0];
  assign refill_active = init_done
                       & ((queue_count + 4'(read_valid) + 4'(result_valid)) < QUEUE_SIZE);
  assign refill_issue  = refill_active & ~empty[turn_bank] & bank_refill_ok[turn_bank];
  assign refill_index  = head[turn_bank];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      refill_read[bank] = refill_issue & (turn_bank == 2'(bank));
    end
  end

  // The head read is speculative. It is dropped when a push to the same list
  // comes before its commit, because the push has moved the head, and when a
  // release leaves the queue no room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= 4'd0;
      read_valid   <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (refill_active) begin
        turn <= turn + 4'd1;
      end
      read_valid   <= refill_issue & refill_granted[turn_bank];
      result_valid <= read_valid & ~read_pushed & ~list_push[read_bank];
    end
  end

  always_ff @(posedge clk) begin
    read_bank            <= turn_bank;
    read_pushed          <= list_push[turn_bank];
    result_bank          <= read_bank;
    result_next          <= bank_next[read_bank];
    result_uncorrectable <= bank_uncorrectable[read_bank];
  end

  assign refill_commit = result_valid & ~list_push[result_bank] & (room > 4'(push_release));
  assign push_refill   = refill_commit & ~result_uncorrectable;
  assign refill_ptr    = {result_bank, head[result_bank]};

  // An uncorrectable free descriptor ends its list. The pointers behind it are
  // lost until a core reset, and they stay in the count.
  assign refill_uncorrectable = refill_commit & result_uncorrectable;

  // ---------------------------------------------------------------------------
  // List heads
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        head[bank]  <= FIRST_FREE;
        empty[bank] <= 1'b0;
      end else if (release_to_list && release_bank == 2'(bank)) begin
        head[bank]  <= release_ptr[10:0];
        empty[bank] <= 1'b0;
      end else if (return_valid && return_bank == 2'(bank)) begin
        head[bank]  <= return_ptr[10:0];
        empty[bank] <= 1'b0;
      end else if (refill_commit && result_bank == 2'(bank)) begin
        head[bank]  <= result_next[10:0];
        empty[bank] <= result_next[11] | result_uncorrectable;
      end
    end
  end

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
  no_release_in_init : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    init_write |-> !release_valid && !return_valid);

endmodule
