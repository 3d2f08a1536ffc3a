// =============================================================================
// aqm_slice_buffer.sv
// Holding buffer of sixteen cells in eight lanes
// =============================================================================

module aqm_slice_buffer
  import aqm_pkg::*;
(
  input  logic                  clk,

  input  logic                  beat_valid,
  input  logic [3:0]            beat_slot,
  input  logic [1:0]            beat_index,
  input  logic [DATA_WIDTH-1:0] beat_data,

  input  logic                  header_valid,
  input  logic [3:0]            header_slot,
  input  logic [LANE_WIDTH-1:0] header_data,

  input  logic                  read_valid,
  input  logic [3:0]            read_slot,
  input  logic [1:0]            read_index,
  output logic [DATA_WIDTH-1:0] read_data
);

  localparam int RAMS = DATA_WIDTH / 64;

  for (genvar ram = 0; ram < RAMS; ram++) begin : g_ram
    logic        write_enable;
    logic [5:0]  write_address;
    logic [63:0] write_data;

    // SRAMs 0 and 1 hold the header lane. Their beat-0 write is skipped and
    // the header follows in the cycle after beat 3, which is always a beat 0
    // or an idle cycle, so the two writes never meet.
    if (ram < 2) begin : g_header
      assign write_enable  = header_valid || (beat_valid && (beat_index != 2'd0));
      assign write_address = header_valid ? {header_slot, 2'd0} : {beat_slot, beat_index};
      assign write_data    = header_valid ? header_data[64*ram +: 64] : beat_data[64*ram +: 64];
    end else begin : g_payload
      assign write_enable  = beat_valid;
      assign write_address = {beat_slot, beat_index};
      assign write_data    = beat_data[64*ram +: 64];
    end

    aqm_ram_64x64 u_ram (
      .clk     (clk),
      .rd_en   (read_valid),
      .rd_addr ({read_slot, read_index}),
      .rd_data (read_data[64*ram +: 64]),
      .wr_en   (write_enable),
      .wr_addr (write_address),
      .wr_data (write_data),
      .wr_mask ('1)
    );
  end

endmodule
