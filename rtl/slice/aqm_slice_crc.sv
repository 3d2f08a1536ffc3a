// =============================================================================
// aqm_slice_crc.sv
// CRC-32 of the cell payload field
// =============================================================================

module aqm_slice_crc
  import aqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  beat_valid,
  input  logic [1:0]            beat_index,
  input  logic [DATA_WIDTH-1:0] beat_data,

  output logic                  crc_valid,
  output logic [31:0]           crc
);

  // ---------------------------------------------------------------------------
  // Matrices
  // ---------------------------------------------------------------------------
  // IEEE 802.3 CRC-32 in reflected form, bit 0 of byte 0 first.
  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;

  function automatic logic [31:0] shift_zeros(logic [31:0] state, int bits);
    for (int step = 0; step < bits; step++) begin
      state = state[0] ? (state >> 1) ^ POLYNOMIAL : state >> 1;
    end
    return state;
  endfunction

  // Bit b of a lane's partial sum is the parity of the lane under mask [lane][b].
  function automatic logic [LANES-1:0][31:0][LANE_WIDTH-1:0] data_masks();
    logic [31:0] column;
    column     = POLYNOMIAL;
    for (int position = DATA_WIDTH - 1; position >= 0; position--) begin
      for (int b = 0; b < 32; b++) begin
        data_masks[position / LANE_WIDTH][b][position % LANE_WIDTH] = column[b];
      end
      column = shift_zeros(column, 1);
    end
  endfunction

  function automatic logic [31:0][31:0] state_masks();
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = shift_zeros(32'h1 << j, DATA_WIDTH);
      for (int b = 0; b < 32; b++) begin
        state_masks[b][j] = column[b];
      end
    end
  endfunction

  localparam logic [LANES-1:0][31:0][LANE_WIDTH-1:0] DATA_MASK  = data_masks();
  localparam logic [31:0][31:0]                      STATE_MASK = state_masks();

  // Beat 0 carries 48 payload bytes behind the header lane, so the first
  // update starts from the initial value advanced over those 384 bits.
  localparam logic [31:0] FIRST_STATE = shift_zeros(32'hFFFF_FFFF, DATA_WIDTH - LANE_WIDTH);

  // ---------------------------------------------------------------------------
  // Lane partial sums
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][31:0] partial;
  logic                   stage_valid;
  logic                   stage_first;
  logic                   stage_last;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int b = 0; b < 32; b++) begin
        partial[lane][b] <= ^(beat_data[LANE_WIDTH*lane +: LANE_WIDTH] & DATA_MASK[lane][b]);
      end
    end
    stage_first <= (beat_index == 2'd0);
    stage_last  <= (beat_index == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= beat_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // State update
  // ---------------------------------------------------------------------------
  logic [31:0] state;
  logic [31:0] advanced;
  logic [31:0] state_next;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      advanced[b] = ^(state & STATE_MASK[b]);
    end
  end

  // The header lane of beat 0 is left out of the sum.
  assign state_next = (stage_first ? FIRST_STATE : advanced)
                    ^ (stage_first ? 32'd0 : partial[0])
                    ^ partial[1]
                    ^ partial[2]
                    ^ partial[3];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      state <= state_next;
    end
  end

  assign crc_valid = stage_valid && stage_last;
  assign crc       = ~state_next;

endmodule
