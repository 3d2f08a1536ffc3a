// =============================================================================
// aqm_slice_input.sv
// Packet input stage with registered ready
// =============================================================================

module aqm_slice_input
  import aqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  enable,

  input  logic                  pkt_tvalid,
  input  logic [DATA_WIDTH-1:0] pkt_tdata,
  input  logic [KEEP_WIDTH-1:0] pkt_tkeep,
  input  logic                  pkt_tlast,
  input  logic [USER_WIDTH-1:0] pkt_tuser,
  output logic                  pkt_tready,

  output logic                  head_valid,
  output logic [DATA_WIDTH-1:0] head_data,
  output logic [5:0]            head_last_byte,
  output logic                  head_last,
  output logic [USER_WIDTH-1:0] head_user,
  input  logic                  head_pop
);

  localparam int ENTRY_WIDTH = DATA_WIDTH + 17 + 1 + USER_WIDTH;

  // ---------------------------------------------------------------------------
  // Port side
  // ---------------------------------------------------------------------------
  logic                   accept;
  logic                   push;
  logic                   synced;
  logic                   in_packet;
  logic                   in_packet_next;
  logic [DATA_WIDTH-1:0]  masked_data;
  logic [KEEP_WIDTH:0]    keep_ends;
  logic [7:0]             last_byte_bit0;
  logic [3:0]             last_byte_bit1;
  logic [1:0]             last_byte_bit2;
  logic [5:3]             last_byte_upper;
  logic [ENTRY_WIDTH-1:0] port_entry;

  assign accept = pkt_tvalid && pkt_tready;
  assign push   = accept && synced;

  // Bytes beyond tkeep are zeroed here, so they become the cell's zero pad.
  always_comb begin
    for (int byte_index = 0; byte_index < KEEP_WIDTH; byte_index++) begin
      masked_data[8*byte_index +: 8] = pkt_tdata[8*byte_index +: 8] & {8{pkt_tkeep[byte_index]}};
    end
  end

  // Highest kept byte, from the edges of the contiguous keep
  // Bit j is set where the keep holds a byte b that is an odd multiple of 2^j
  // and not byte b + 2^j. Each bit is registered as ORs of at most four such
  // edges (bit 0 for every 8 bytes, bit 1 for every 16, bit 2 for every 32),
  // which are joined behind the registers, because the input cycle also
  // carries the wire to the cutter's byte count.
  assign keep_ends = {1'b0, pkt_tkeep};

  always_comb begin
    last_byte_bit0 = '0;
    for (int byte_index = 1; byte_index < KEEP_WIDTH; byte_index += 2) begin
      last_byte_bit0[byte_index / 8] |= keep_ends[byte_index] && !keep_ends[byte_index+1];
    end
  end

  always_comb begin
    last_byte_bit1 = '0;
    for (int byte_index = 2; byte_index < KEEP_WIDTH; byte_index += 4) begin
      last_byte_bit1[byte_index / 16] |= keep_ends[byte_index] && !keep_ends[byte_index+2];
    end
  end

  always_comb begin
    last_byte_bit2 = '0;
    for (int byte_index = 4; byte_index < KEEP_WIDTH; byte_index += 8) begin
      last_byte_bit2[byte_index / 32] |= keep_ends[byte_index] && !keep_ends[byte_index+4];
    end
  end

  always_comb begin
    last_byte_upper = '0;
    for (int bit_index = 3; bit_index < 6; bit_index++) begin
      for (int byte_index = 1 << bit_index; byte_index < KEEP_WIDTH; byte_index += 2 << bit_index) begin
        last_byte_upper[bit_index] |= keep_ends[byte_index] && !keep_ends[byte_index + (1 << bit_index)];
      end
    end
  end

  assign port_entry = {pkt_tuser, pkt_tlast, last_byte_upper, last_byte_bit2, last_byte_bit1, last_byte_bit0, masked_data};

  // Packet boundary and start-up discard
  assign in_packet_next = accept ? !pkt_tlast : in_packet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      synced    <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
      if (accept && pkt_tlast) begin
        synced <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Main and skid registers
  // ---------------------------------------------------------------------------
  logic                   main_valid;
  logic                   skid_valid;
  logic                   load_main;
  logic                   load_skid;
  logic                   skid_valid_next;
  logic [ENTRY_WIDTH-1:0] main_entry;
  logic [ENTRY_WIDTH-1:0] skid_entry;
  logic                   skid_clk;
  logic [7:0]             head_last_bit0;
  logic [3:0]             head_last_bit1;
  logic [1:0]             head_last_bit2;
  logic [5:3]             head_last_upper;

  assign load_main       = !main_valid || head_pop;
  assign load_skid       = push && !load_main;
  assign skid_valid_next = !load_main && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_main) begin
        main_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_main) begin
      main_entry <= skid_valid ? skid_entry : port_entry;
    end
  end

  aqm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= port_entry;
  end

  assign {head_user, head_last, head_last_upper, head_last_bit2, head_last_bit1, head_last_bit0, head_data} = main_entry;

  assign head_valid     = main_valid;
  assign head_last_byte = {head_last_upper, |head_last_bit2, |head_last_bit1, |head_last_bit0};

  // ---------------------------------------------------------------------------
  // Hold-off
  // ---------------------------------------------------------------------------
  // Fifteen beats fill four cells. After some beats the cutter writes cell
  // beats that take no input: one after beat 11 of each fifteen, and the pad
  // of the last cell after tlast. Ready is held low for that many cycles, so
  // every beat reaches the cutter in the cycle after it is accepted and its
  // cell is requested without waiting behind earlier beats.
  logic [3:0] position;
  logic [1:0] consume_beat;
  logic       spans_cells;
  logic [2:0] idle_beats;
  logic [2:0] holdoff;
  logic [2:0] holdoff_next;

  // Cell beat that consumes the input beat, and whether a tlast beat also
  // holds the start of the following cell
  always_comb begin
    consume_beat = (position >= 4'd12) ? 2'(position - 4'd11) : position[1:0];
    case (position)
      4'd3:    spans_cells = pkt_tkeep[48];
      4'd7:    spans_cells = pkt_tkeep[32];
      4'd11:   spans_cells = pkt_tkeep[16];
      default: spans_cells = 1'b0;
    endcase
    if (pkt_tlast) begin
      idle_beats = spans_cells ? 3'd4 : 3'(2'd3 - consume_beat);
    end else begin
      idle_beats = (position == 4'd11) ? 3'd1 : 3'd0;
    end
  end

  assign holdoff_next = push ? idle_beats : (holdoff != 3'd0) ? holdoff - 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      holdoff  <= '0;
    end else begin
      holdoff <= holdoff_next;
      if (push) begin
        position <= (pkt_tlast || position == 4'd14) ? 4'd0 : position + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // Ready also falls with the skid register full, and at a packet boundary
  // while the traffic enable is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_tready <= 1'b0;
    end else begin
      pkt_tready <= !skid_valid_next && (holdoff_next == 3'd0) && (enable || in_packet_next);
    end
  end

endmodule
