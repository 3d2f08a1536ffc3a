// =============================================================================
// aqm_slice_cutter.sv
// Cuts packets into four-beat cells by lane rotation
// =============================================================================

module aqm_slice_cutter
  import aqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic                   head_valid,
  input  logic [DATA_WIDTH-1:0]  head_data,
  input  logic [5:0]             head_last_byte,
  input  logic                   head_last,
  input  logic [USER_WIDTH-1:0]  head_user,
  output logic                   head_pop,

  input  logic                   slot_release,

  output logic                   beat_valid,
  output logic [3:0]             beat_slot,
  output logic [1:0]             beat_index,
  output logic [DATA_WIDTH-1:0]  beat_data,

  output logic [3:0]             header_slot,
  output logic [VOQ_WIDTH-1:0]   header_voq,
  output logic [DP_WIDTH-1:0]    header_dp,
  output logic                   header_first,
  output logic                   header_last,
  output logic [BYTES_WIDTH-1:0] header_bytes,
  output logic [7:0]             header_index,

  output logic                   done_valid,
  output logic [VOQ_WIDTH-1:0]   done_voq,
  output logic [DP_WIDTH-1:0]    done_dp,
  output logic                   done_first,
  output logic                   done_last,
  output logic [BYTES_WIDTH-1:0] done_bytes
);

  // ---------------------------------------------------------------------------
  // Cell state
  // ---------------------------------------------------------------------------
  logic [7:0]           cell_index;
  logic                 first_cell;
  logic [1:0]           cell_beat;
  logic                 ended;
  logic                 carry_live;
  logic                 reported;
  logic [8:0]           packet_bytes;
  logic [VOQ_WIDTH-1:0] packet_voq;
  logic [DP_WIDTH-1:0]  packet_dp;
  logic [3:0]           cell_slot;
  logic [3:0]           alloc_slot;
  logic [4:0]           slots_used;

  // Lane offset of the cell in the input beats, 3 for the first cell of a packet
  logic [1:0] rotation;
  logic       carry_only;
  logic       needs_input;
  logic       slot_free;
  logic       emit;
  logic       consume;
  logic       starting;

  assign rotation    = 2'd3 - cell_index[1:0];
  assign carry_only  = (rotation == 2'd0) && (cell_beat == 2'd0);
  assign needs_input = !ended && !carry_only;
  assign slot_free   = !slots_used[4];
  assign emit        = ((cell_beat != 2'd0) || slot_free) && (!needs_input || head_valid);
  assign consume     = emit && needs_input;
  assign starting    = first_cell && (cell_beat == 2'd0);
  assign head_pop    = consume;

  // Byte count of the packet from the start of this cell, with this beat
  logic [8:0] bytes_seen;
  logic       ended_seen;
  logic       cell_full;
  logic       cell_last;
  logic [7:0] cell_bytes;

  assign bytes_seen = consume ? packet_bytes + 9'(head_last_byte) + 9'd1 : packet_bytes;
  assign ended_seen = ended || (consume && head_last);
  assign cell_full  = bytes_seen >= 9'(PAYLOAD_BYTES);
  assign cell_last  = ended_seen && (bytes_seen <= 9'(PAYLOAD_BYTES));
  assign cell_bytes = cell_full ? 8'(PAYLOAD_BYTES) : bytes_seen[7:0];

  logic [7:0] cell_index_next;
  logic       first_cell_next;
  logic [1:0] cell_beat_next;
  logic       ended_next;
  logic       carry_live_next;
  logic       reported_next;
  logic [8:0] packet_bytes_next;

  always_comb begin
    cell_index_next   = cell_index;
    first_cell_next   = first_cell;
    cell_beat_next    = cell_beat;
    ended_next        = ended;
    carry_live_next   = carry_live;
    reported_next     = reported;
    packet_bytes_next = packet_bytes;
    if (emit) begin
      cell_beat_next = cell_beat + 2'd1;
      if (consume) begin
        carry_live_next = 1'b1;
      end else if (ended) begin
        carry_live_next = 1'b0;
      end
      if (cell_beat != 2'd3) begin
        ended_next        = ended_seen;
        packet_bytes_next = bytes_seen;
        reported_next     = reported || cell_full || ended_seen;
      end else if (cell_last) begin
        cell_index_next   = '0;
        first_cell_next   = 1'b1;
        ended_next        = 1'b0;
        packet_bytes_next = '0;
        reported_next     = 1'b0;
      end else begin
        cell_index_next   = cell_index + 8'd1;
        first_cell_next   = 1'b0;
        ended_next        = ended_seen;
        packet_bytes_next = bytes_seen - 9'(PAYLOAD_BYTES);
        reported_next     = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_index   <= '0;
      first_cell   <= 1'b1;
      cell_beat    <= '0;
      ended        <= 1'b0;
      carry_live   <= 1'b0;
      reported     <= 1'b0;
      packet_bytes <= '0;
    end else begin
      cell_index   <= cell_index_next;
      first_cell   <= first_cell_next;
      cell_beat    <= cell_beat_next;
      ended        <= ended_next;
      carry_live   <= carry_live_next;
      reported     <= reported_next;
      packet_bytes <= packet_bytes_next;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && starting) begin
      packet_voq <= head_user[VOQ_WIDTH-1:0];
      packet_dp  <= head_user[VOQ_WIDTH +: DP_WIDTH];
    end
  end

  // ---------------------------------------------------------------------------
  // Holding slots
  // ---------------------------------------------------------------------------
  logic allocate;

  assign allocate = emit && (cell_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      slots_used <= '0;
    end else begin
      if (allocate) begin
        alloc_slot <= alloc_slot + 4'd1;
      end
      slots_used <= slots_used + 5'(allocate) - 5'(slot_release);
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      cell_slot <= alloc_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry and lane rotation
  // ---------------------------------------------------------------------------
  logic [DATA_WIDTH-1:0] carry;
  logic                  carry_clk;

  aqm_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      (consume || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= head_data;
  end

  // Output lane l takes lane (shift + l) of the window {head, carry}, where
  // shift is 0 for a beat made of the carry alone and 4 for a whole head beat.
  // A dead carry or head selects zero, which pads the last cell. The selects
  // are registered from the next state, because each one drives 512 gates.
  function automatic logic [4:0] lane_shift(logic [1:0] index, logic [1:0] beat);
    logic [1:0] offset;
    offset     = 2'd3 - index;
    lane_shift = '0;
    if (offset == 2'd0 && beat == 2'd0) begin
      lane_shift[0] = 1'b1;
    end else if (offset == 2'd0) begin
      lane_shift[4] = 1'b1;
    end else begin
      lane_shift[{1'b0, offset}] = 1'b1;
    end
  endfunction

  logic [4:0] shift_next;
  logic [4:0] carry_select;
  logic [4:0] head_select;

  assign shift_next = lane_shift(cell_index_next[1:0], cell_beat_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_select <= '0;
      head_select  <= lane_shift(2'd0, 2'd0);
    end else begin
      carry_select <= shift_next & {5{carry_live_next}};
      head_select  <= shift_next & {5{!ended_next}};
    end
  end

  always_comb begin
    beat_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int shift = 0; shift <= LANES; shift++) begin
        if (shift + lane < LANES) begin
          beat_data[LANE_WIDTH*lane +: LANE_WIDTH] |=
            carry[LANE_WIDTH*(shift+lane) +: LANE_WIDTH] & {LANE_WIDTH{carry_select[shift]}};
        end else begin
          beat_data[LANE_WIDTH*lane +: LANE_WIDTH] |=
            head_data[LANE_WIDTH*(shift+lane-LANES) +: LANE_WIDTH] & {LANE_WIDTH{head_select[shift]}};
        end
      end
    end
  end

  assign beat_valid = emit;
  assign beat_index = cell_beat;
  assign beat_slot  = (cell_beat == 2'd0) ? alloc_slot : cell_slot;

  // ---------------------------------------------------------------------------
  // Cell fields
  // ---------------------------------------------------------------------------
  logic [VOQ_WIDTH-1:0] cell_voq;
  logic [DP_WIDTH-1:0]  cell_dp;

  assign cell_voq = (consume && starting) ? head_user[VOQ_WIDTH-1:0] : packet_voq;
  assign cell_dp  = (consume && starting) ? head_user[VOQ_WIDTH +: DP_WIDTH] : packet_dp;

  assign done_valid = emit && !reported && (cell_full || ended_seen);
  assign done_voq   = cell_voq;
  assign done_dp    = cell_dp;
  // The cell index wraps after 256 cells, so the first cell has a flag of its own.
  assign done_first = first_cell;
  assign done_last  = cell_last;
  assign done_bytes = cell_bytes;

  always_ff @(posedge clk) begin
    if (emit && (cell_beat == 2'd3)) begin
      header_slot  <= cell_slot;
      header_voq   <= cell_voq;
      header_dp    <= cell_dp;
      header_first <= first_cell;
      header_last  <= cell_last;
      header_bytes <= cell_bytes;
      header_index <= cell_index;
    end
  end

endmodule
