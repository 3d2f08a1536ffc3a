// =============================================================================
// aqm_slice.sv
// Port slice partition
// =============================================================================

module aqm_slice
  import aqm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   scan_en,
  input  logic                   scan_in,
  output logic                   scan_out,

  input  logic                   enable,

  input  logic                   pkt_tvalid,
  input  logic [DATA_WIDTH-1:0]  pkt_tdata,
  input  logic [KEEP_WIDTH-1:0]  pkt_tkeep,
  input  logic                   pkt_tlast,
  input  logic [USER_WIDTH-1:0]  pkt_tuser,
  output logic                   pkt_tready,

  output logic                   req_valid,
  output logic [VOQ_WIDTH-1:0]   req_voq,
  output logic [DP_WIDTH-1:0]    req_dp,
  output logic                   req_first,
  output logic                   req_last,
  output logic [BYTES_WIDTH-1:0] req_bytes,

  input  logic                   rsp_valid,
  input  logic                   rsp_admit,
  input  logic [PTR_WIDTH-1:0]   rsp_addr,

  output logic                   cw_valid,
  output logic [PTR_WIDTH-1:0]   cw_addr,
  output logic [1:0]             cw_beat,
  output logic [DATA_WIDTH-1:0]  cw_data
);

  // Scan chains are stitched after placement.
  assign scan_out = 1'b0;

  // ---------------------------------------------------------------------------
  // Reset and enable registers
  // ---------------------------------------------------------------------------
  logic local_rst_n;
  logic enable_q;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------
  logic                  head_valid;
  logic [DATA_WIDTH-1:0] head_data;
  logic [5:0]            head_last_byte;
  logic                  head_last;
  logic [USER_WIDTH-1:0] head_user;
  logic                  head_pop;

  aqm_slice_input u_input (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .test_enable    (scan_en),
    .enable         (enable_q),
    .pkt_tvalid     (pkt_tvalid),
    .pkt_tdata      (pkt_tdata),
    .pkt_tkeep      (pkt_tkeep),
    .pkt_tlast      (pkt_tlast),
    .pkt_tuser      (pkt_tuser),
    .pkt_tready     (pkt_tready),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last_byte (head_last_byte),
    .head_last      (head_last),
    .head_user      (head_user),
    .head_pop       (head_pop)
  );

  // ---------------------------------------------------------------------------
  // Cutter
  // ---------------------------------------------------------------------------
  logic                   slot_release;
  logic                   beat_valid;
  logic [3:0]             beat_slot;
  logic [1:0]             beat_index;
  logic [DATA_WIDTH-1:0]  beat_data;
  logic [3:0]             header_slot;
  logic [VOQ_WIDTH-1:0]   header_voq;
  logic [DP_WIDTH-1:0]    header_dp;
  logic                   header_first;
  logic                   header_last;
  logic [BYTES_WIDTH-1:0] header_bytes;
  logic [7:0]             header_index;
  logic                   done_valid;
  logic [VOQ_WIDTH-1:0]   done_voq;
  logic [DP_WIDTH-1:0]    done_dp;
  logic                   done_first;
  logic                   done_last;
  logic [BYTES_WIDTH-1:0] done_bytes;

  aqm_slice_cutter u_cutter (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .test_enable    (scan_en),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last_byte (head_last_byte),
    .head_last      (head_last),
    .head_user      (head_user),
    .head_pop       (head_pop),
    .slot_release   (slot_release),
    .beat_valid     (beat_valid),
    .beat_slot      (beat_slot),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .header_slot    (header_slot),
    .header_voq     (header_voq),
    .header_dp      (header_dp),
    .header_first   (header_first),
    .header_last    (header_last),
    .header_bytes   (header_bytes),
    .header_index   (header_index),
    .done_valid     (done_valid),
    .done_voq       (done_voq),
    .done_dp        (done_dp),
    .done_first     (done_first),
    .done_last      (done_last),
    .done_bytes     (done_bytes)
  );

  // ---------------------------------------------------------------------------
  // CRC and header
  // ---------------------------------------------------------------------------
  logic                  crc_valid;
  logic [31:0]           crc;
  logic [LANE_WIDTH-1:0] header_data;

  aqm_slice_crc u_crc (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .crc_valid  (crc_valid),
    .crc        (crc)
  );

  assign header_data = {64'd0,
                        crc,
                        header_index,
                        header_bytes,
                        4'd0,
                        header_last,
                        header_first,
                        header_dp,
                        header_voq};

  // ---------------------------------------------------------------------------
  // Holding buffer
  // ---------------------------------------------------------------------------
  logic                  read_valid;
  logic [3:0]            read_slot;
  logic [1:0]            read_index;
  logic [DATA_WIDTH-1:0] read_data;

  aqm_slice_buffer u_buffer (
    .clk          (clk),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .header_valid (crc_valid),
    .header_slot  (header_slot),
    .header_data  (header_data),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_index   (read_index),
    .read_data    (read_data)
  );

  // ---------------------------------------------------------------------------
  // Requester
  // ---------------------------------------------------------------------------
  aqm_slice_requester u_requester (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .done_valid (done_valid),
    .done_voq   (done_voq),
    .done_dp    (done_dp),
    .done_first (done_first),
    .done_last  (done_last),
    .done_bytes (done_bytes),
    .req_valid  (req_valid),
    .req_voq    (req_voq),
    .req_dp     (req_dp),
    .req_first  (req_first),
    .req_last   (req_last),
    .req_bytes  (req_bytes)
  );

  // ---------------------------------------------------------------------------
  // Cell-write stage
  // ---------------------------------------------------------------------------
  aqm_slice_cell_write u_cell_write (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .test_enable  (scan_en),
    .rsp_valid    (rsp_valid),
    .rsp_admit    (rsp_admit),
    .rsp_addr     (rsp_addr),
    .read_valid   (read_valid),
    .read_slot    (read_slot),
    .read_index   (read_index),
    .read_data    (read_data),
    .slot_release (slot_release),
    .cw_valid     (cw_valid),
    .cw_addr      (cw_addr),
    .cw_beat      (cw_beat),
    .cw_data      (cw_data)
  );

endmodule
