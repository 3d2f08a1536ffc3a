// =============================================================================
// aqm_top.sv
// Aeolian-AQM subsystem top level
// =============================================================================

module aqm_top
  import aqm_desc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Packet input 0
  input  logic         pkt0_tvalid,
  input  logic [511:0] pkt0_tdata,
  input  logic [63:0]  pkt0_tkeep,
  input  logic         pkt0_tlast,
  input  logic [9:0]   pkt0_tuser,
  output logic         pkt0_tready,

  // Packet input 1
  input  logic         pkt1_tvalid,
  input  logic [511:0] pkt1_tdata,
  input  logic [63:0]  pkt1_tkeep,
  input  logic         pkt1_tlast,
  input  logic [9:0]   pkt1_tuser,
  output logic         pkt1_tready,

  // Packet input 2
  input  logic         pkt2_tvalid,
  input  logic [511:0] pkt2_tdata,
  input  logic [63:0]  pkt2_tkeep,
  input  logic         pkt2_tlast,
  input  logic [9:0]   pkt2_tuser,
  output logic         pkt2_tready,

  // Packet input 3
  input  logic         pkt3_tvalid,
  input  logic [511:0] pkt3_tdata,
  input  logic [63:0]  pkt3_tkeep,
  input  logic         pkt3_tlast,
  input  logic [9:0]   pkt3_tuser,
  output logic         pkt3_tready,

  // Cell write 0
  output logic         cw0_valid,
  output logic [12:0]  cw0_addr,
  output logic [1:0]   cw0_beat,
  output logic [511:0] cw0_data,

  // Cell write 1
  output logic         cw1_valid,
  output logic [12:0]  cw1_addr,
  output logic [1:0]   cw1_beat,
  output logic [511:0] cw1_data,

  // Cell write 2
  output logic         cw2_valid,
  output logic [12:0]  cw2_addr,
  output logic [1:0]   cw2_beat,
  output logic [511:0] cw2_data,

  // Cell write 3
  output logic         cw3_valid,
  output logic [12:0]  cw3_addr,
  output logic [1:0]   cw3_beat,
  output logic [511:0] cw3_data,

  // Dequeue
  input  logic         dq_req_valid,
  input  logic [7:0]   dq_req_voq,
  output logic         dq_req_ready,
  output logic         dq_rsp_valid,
  output logic [12:0]  dq_rsp_ptr,
  output logic [7:0]   dq_rsp_bytes,
  output logic [1:0]   dq_rsp_slice,
  output logic         dq_rsp_eop,
  output logic         dq_rsp_trim,
  output logic         dq_rsp_empty,
  output logic         dq_rsp_error,
  input  logic         dq_rel_valid,
  input  logic [12:0]  dq_rel_ptr,
  output logic         dq_rel_ready,
  output logic         dq_enq_valid,
  output logic [7:0]   dq_enq_voq,

  // Register access
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Test
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic       core_rst_n;
  logic [3:0] slice_rst_n;
  logic       admit_rst_n;
  logic       top_rst_n;

  aqm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  aqm_reset_dist u_reset_dist (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n),
    .admit_rst_n (admit_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Core status
  // ---------------------------------------------------------------------------
  logic top_init_done;
  logic admit_init_done;
  logic core_ready;
  logic traffic_en;
  logic slice_enable;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      core_ready   <= 1'b0;
      slice_enable <= 1'b0;
    end else begin
      core_ready   <= top_init_done & admit_init_done;
      slice_enable <= traffic_en & core_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Port slices
  // ---------------------------------------------------------------------------
  logic [3:0]   req_valid;
  logic [31:0]  req_voq;
  logic [7:0]   req_dp;
  logic [3:0]   req_first;
  logic [3:0]   req_last;
  logic [31:0]  req_bytes;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_admit;
  logic [51:0]  rsp_addr;
  logic [3:0]   slice_cw_valid;
  logic [12:0]  slice_cw_addr [4];
  logic [1:0]   slice_cw_beat [4];
  logic [511:0] slice_cw_data [4];

  aqm_slice u_slice0 (
    .clk        (clk),
    .rst_n      (slice_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[0]),
    .scan_out   (scan_out[0]),
    .enable     (slice_enable),
    .pkt_tvalid (pkt0_tvalid),
    .pkt_tdata  (pkt0_tdata),
    .pkt_tkeep  (pkt0_tkeep),
    .pkt_tlast  (pkt0_tlast),
    .pkt_tuser  (pkt0_tuser),
    .pkt_tready (pkt0_tready),
    .req_valid  (req_valid[0]),
    .req_voq    (req_voq[7:0]),
    .req_dp     (req_dp[1:0]),
    .req_first  (req_first[0]),
    .req_last   (req_last[0]),
    .req_bytes  (req_bytes[7:0]),
    .rsp_valid  (rsp_valid[0]),
    .rsp_admit  (rsp_admit[0]),
    .rsp_addr   (rsp_addr[12:0]),
    .cw_valid   (slice_cw_valid[0]),
    .cw_addr    (slice_cw_addr[0]),
    .cw_beat    (slice_cw_beat[0]),
    .cw_data    (slice_cw_data[0])
  );

  aqm_slice u_slice1 (
    .clk        (clk),
    .rst_n      (slice_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1]),
    .scan_out   (scan_out[1]),
    .enable     (slice_enable),
    .pkt_tvalid (pkt1_tvalid),
    .pkt_tdata  (pkt1_tdata),
    .pkt_tkeep  (pkt1_tkeep),
    .pkt_tlast  (pkt1_tlast),
    .pkt_tuser  (pkt1_tuser),
    .pkt_tready (pkt1_tready),
    .req_valid  (req_valid[1]),
    .req_voq    (req_voq[15:8]),
    .req_dp     (req_dp[3:2]),
    .req_first  (req_first[1]),
    .req_last   (req_last[1]),
    .req_bytes  (req_bytes[15:8]),
    .rsp_valid  (rsp_valid[1]),
    .rsp_admit  (rsp_admit[1]),
    .rsp_addr   (rsp_addr[25:13]),
    .cw_valid   (slice_cw_valid[1]),
    .cw_addr    (slice_cw_addr[1]),
    .cw_beat    (slice_cw_beat[1]),
    .cw_data    (slice_cw_data[1])
  );

  aqm_slice u_slice2 (
    .clk        (clk),
    .rst_n      (slice_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[2]),
    .scan_out   (scan_out[2]),
    .enable     (slice_enable),
    .pkt_tvalid (pkt2_tvalid),
    .pkt_tdata  (pkt2_tdata),
    .pkt_tkeep  (pkt2_tkeep),
    .pkt_tlast  (pkt2_tlast),
    .pkt_tuser  (pkt2_tuser),
    .pkt_tready (pkt2_tready),
    .req_valid  (req_valid[2]),
    .req_voq    (req_voq[23:16]),
    .req_dp     (req_dp[5:4]),
    .req_first  (req_first[2]),
    .req_last   (req_last[2]),
    .req_bytes  (req_bytes[23:16]),
    .rsp_valid  (rsp_valid[2]),
    .rsp_admit  (rsp_admit[2]),
    .rsp_addr   (rsp_addr[38:26]),
    .cw_valid   (slice_cw_valid[2]),
    .cw_addr    (slice_cw_addr[2]),
    .cw_beat    (slice_cw_beat[2]),
    .cw_data    (slice_cw_data[2])
  );

  aqm_slice u_slice3 (
    .clk        (clk),
    .rst_n      (slice_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3]),
    .scan_out   (scan_out[3]),
    .enable     (slice_enable),
    .pkt_tvalid (pkt3_tvalid),
    .pkt_tdata  (pkt3_tdata),
    .pkt_tkeep  (pkt3_tkeep),
    .pkt_tlast  (pkt3_tlast),
    .pkt_tuser  (pkt3_tuser),
    .pkt_tready (pkt3_tready),
    .req_valid  (req_valid[3]),
    .req_voq    (req_voq[31:24]),
    .req_dp     (req_dp[7:6]),
    .req_first  (req_first[3]),
    .req_last   (req_last[3]),
    .req_bytes  (req_bytes[31:24]),
    .rsp_valid  (rsp_valid[3]),
    .rsp_admit  (rsp_admit[3]),
    .rsp_addr   (rsp_addr[51:39]),
    .cw_valid   (slice_cw_valid[3]),
    .cw_addr    (slice_cw_addr[3]),
    .cw_beat    (slice_cw_beat[3]),
    .cw_data    (slice_cw_data[3])
  );

  // ---------------------------------------------------------------------------
  // Cell-write stage
  // ---------------------------------------------------------------------------
  aqm_cw_stage u_cw0 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (slice_cw_valid[0]),
    .in_addr  (slice_cw_addr[0]),
    .in_beat  (slice_cw_beat[0]),
    .in_data  (slice_cw_data[0]),
    .cw_valid (cw0_valid),
    .cw_addr  (cw0_addr),
    .cw_beat  (cw0_beat),
    .cw_data  (cw0_data)
  );

  aqm_cw_stage u_cw1 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (slice_cw_valid[1]),
    .in_addr  (slice_cw_addr[1]),
    .in_beat  (slice_cw_beat[1]),
    .in_data  (slice_cw_data[1]),
    .cw_valid (cw1_valid),
    .cw_addr  (cw1_addr),
    .cw_beat  (cw1_beat),
    .cw_data  (cw1_data)
  );

  aqm_cw_stage u_cw2 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (slice_cw_valid[2]),
    .in_addr  (slice_cw_addr[2]),
    .in_beat  (slice_cw_beat[2]),
    .in_data  (slice_cw_data[2]),
    .cw_valid (cw2_valid),
    .cw_addr  (cw2_addr),
    .cw_beat  (cw2_beat),
    .cw_data  (cw2_data)
  );

  aqm_cw_stage u_cw3 (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .scan_en  (scan_en),
    .in_valid (slice_cw_valid[3]),
    .in_addr  (slice_cw_addr[3]),
    .in_beat  (slice_cw_beat[3]),
    .in_data  (slice_cw_data[3]),
    .cw_valid (cw3_valid),
    .cw_addr  (cw3_addr),
    .cw_beat  (cw3_beat),
    .cw_data  (cw3_data)
  );

  // ---------------------------------------------------------------------------
  // Admission partition
  // ---------------------------------------------------------------------------
  logic        ptr_valid;
  logic [12:0] ptr_value;
  logic        ptr_credit;
  logic        ptr_low;
  logic        ptr_return_valid;
  logic [12:0] ptr_return;
  logic        lnk_valid;
  logic [12:0] lnk_addr;
  logic [12:0] lnk_next;
  logic        lnk_eop;
  logic        lnk_trim;
  logic [7:0]  lnk_bytes;
  logic [1:0]  lnk_slice;
  logic [7:0]  lnk_voq;
  logic        dq_valid;
  logic [7:0]  dq_voq;
  logic        hd_valid;
  logic        hd_error;
  logic [12:0] hd_ptr;
  logic        nx_valid;
  logic [12:0] nx_ptr;
  logic        nx_linked;
  logic        nx_uncorr;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_hit;

  aqm_admit u_admit (
    .clk              (clk),
    .rst_n            (admit_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .req_valid        (req_valid),
    .req_voq          (req_voq),
    .req_dp           (req_dp),
    .req_first        (req_first),
    .req_last         (req_last),
    .req_bytes        (req_bytes),
    .rsp_valid        (rsp_valid),
    .rsp_admit        (rsp_admit),
    .rsp_addr         (rsp_addr),
    .ptr_valid        (ptr_valid),
    .ptr_value        (ptr_value),
    .ptr_credit       (ptr_credit),
    .ptr_low          (ptr_low),
    .ptr_return_valid (ptr_return_valid),
    .ptr_return       (ptr_return),
    .lnk_valid        (lnk_valid),
    .lnk_addr         (lnk_addr),
    .lnk_next         (lnk_next),
    .lnk_eop          (lnk_eop),
    .lnk_trim         (lnk_trim),
    .lnk_bytes        (lnk_bytes),
    .lnk_slice        (lnk_slice),
    .lnk_voq          (lnk_voq),
    .dq_valid         (dq_valid),
    .dq_voq           (dq_voq),
    .hd_valid         (hd_valid),
    .hd_error         (hd_error),
    .hd_ptr           (hd_ptr),
    .nx_valid         (nx_valid),
    .nx_ptr           (nx_ptr),
    .nx_linked        (nx_linked),
    .nx_uncorr        (nx_uncorr),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .cfg_hit          (cfg_hit),
    .init_done        (admit_init_done)
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  logic        ecc_write;
  logic [1:0]  ecc_write_bits;
  logic [1:0]  ecc_armed;
  logic        deq_event;
  logic        corr_event;
  logic        uncorr_event;
  logic        refill_uncorrectable;
  logic        refill_uncorrectable_held;
  logic [12:0] free_count;

  // The free lists sit beside the banks, far from the register block, so
  // their error event is registered once before it travels north.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      refill_uncorrectable_held <= 1'b0;
    end else begin
      refill_uncorrectable_held <= refill_uncorrectable;
    end
  end

  aqm_apb_regs u_apb (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (top_rst_n),
    .core_ready      (core_ready),
    .traffic_en      (traffic_en),
    .ecc_write       (ecc_write),
    .ecc_write_bits  (ecc_write_bits),
    .ecc_armed       (ecc_armed),
    .deq_event       (deq_event),
    .corr_event      (corr_event),
    .uncorr_event    (uncorr_event | refill_uncorrectable_held),
    .free_count      (free_count),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_hit         (cfg_hit)
  );

  // ---------------------------------------------------------------------------
  // Link delay line and descriptor writes
  // ---------------------------------------------------------------------------
  logic        early_valid;
  logic        early_cell;
  logic [12:0] early_ptr;
  logic [12:0] early_next;
  logic        early_eop;
  logic        early_trim;
  logic [7:0]  early_bytes;
  logic [1:0]  early_slice;
  logic        link_valid;
  logic        link_cell;
  logic [12:0] link_ptr;
  logic [7:0]  link_voq;
  logic [38:0] list_word [4];
  logic [3:0]  return_listed;
  logic        release_valid;
  logic [12:0] release_ptr;
  logic        init_write;
  logic [10:0] init_index;
  logic [11:0] init_next;
  logic [3:0]  lane_a_valid;
  logic [10:0] lane_a_index [4];
  logic [38:0] lane_a_word  [4];
  logic [1:0]  lane_a_flip  [4];
  logic [3:0]  lane_b_valid;
  logic [3:0]  lane_b_release;
  logic [10:0] lane_b_index;
  logic [38:0] lane_b_word  [4];

  aqm_link_delay u_link_delay (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .lnk_valid        (lnk_valid),
    .lnk_addr         (lnk_addr),
    .lnk_next         (lnk_next),
    .lnk_eop          (lnk_eop),
    .lnk_trim         (lnk_trim),
    .lnk_bytes        (lnk_bytes),
    .lnk_slice        (lnk_slice),
    .lnk_voq          (lnk_voq),
    .ptr_return_valid (ptr_return_valid),
    .ptr_return       (ptr_return),
    .early_valid      (early_valid),
    .early_link       (early_cell),
    .early_ptr        (early_ptr),
    .early_next       (early_next),
    .early_eop        (early_eop),
    .early_trim       (early_trim),
    .early_bytes      (early_bytes),
    .early_slice      (early_slice),
    .out_valid        (link_valid),
    .out_link         (link_cell),
    .out_ptr          (link_ptr),
    .out_voq          (link_voq)
  );

  aqm_desc_writer u_desc_writer (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .early_valid     (early_valid),
    .early_cell      (early_cell),
    .early_ptr       (early_ptr),
    .early_next      (early_next),
    .early_eop       (early_eop),
    .early_trim      (early_trim),
    .early_bytes     (early_bytes),
    .early_slice     (early_slice),
    .link_valid      (link_valid),
    .link_cell       (link_cell),
    .link_voq        (link_voq),
    .list_word       (list_word),
    .return_listed   (return_listed),
    .release_valid   (release_valid),
    .release_ptr     (release_ptr),
    .init_write      (init_write),
    .init_index      (init_index),
    .init_next       (init_next),
    .ecc_write       (ecc_write),
    .ecc_write_bits  (ecc_write_bits),
    .ecc_armed       (ecc_armed),
    .lane_a_valid    (lane_a_valid),
    .lane_a_index    (lane_a_index),
    .lane_a_word     (lane_a_word),
    .lane_a_flip     (lane_a_flip),
    .lane_b_valid    (lane_b_valid),
    .lane_b_release  (lane_b_release),
    .lane_b_index    (lane_b_index),
    .lane_b_word     (lane_b_word),
    .dq_enq_valid    (dq_enq_valid),
    .dq_enq_voq      (dq_enq_voq)
  );

  // ---------------------------------------------------------------------------
  // Descriptor banks
  // ---------------------------------------------------------------------------
  logic [3:0]        dq_read;
  logic [10:0]       dq_index;
  logic [3:0]        refill_read;
  logic [10:0]       refill_index [4];
  logic [3:0]        refill_granted;
  descriptor_t [3:0] bank_data;
  logic [11:0]       bank_next [4];
  logic [3:0]        bank_corrected;
  logic [3:0]        bank_uncorrectable;
  logic [3:0][12:0]  bank_loop_next;
  logic [3:0]        bank_loop_linked;
  logic [3:0]        bank_loop_uncorrectable;
  logic [3:0]        bank_below_without_release;
  logic [3:0]        bank_below_with_release;
  logic [3:0]        bank_refill_ok;

  aqm_bank_ctrl u_bank0 (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .lane_a_valid          (lane_a_valid[0]),
    .lane_a_index          (lane_a_index[0]),
    .lane_a_word           (lane_a_word[0]),
    .lane_a_flip           (lane_a_flip[0]),
    .lane_b_valid          (lane_b_valid[0]),
    .lane_b_index          (lane_b_index),
    .lane_b_word           (lane_b_word[0]),
    .release_valid         (lane_b_release[0]),
    .release_index         (release_ptr[10:0]),
    .dq_read               (dq_read[0]),
    .dq_index              (dq_index),
    .refill_read           (refill_read[0]),
    .refill_index          (refill_index[0]),
    .refill_granted        (refill_granted[0]),
    .read_data             (bank_data[0]),
    .read_corrected        (bank_corrected[0]),
    .read_uncorrectable    (bank_uncorrectable[0]),
    .loop_next             (bank_loop_next[0]),
    .loop_linked           (bank_loop_linked[0]),
    .loop_uncorrectable    (bank_loop_uncorrectable[0]),
    .below_without_release (bank_below_without_release[0]),
    .below_with_release    (bank_below_with_release[0]),
    .refill_ok             (bank_refill_ok[0])
  );

  assign bank_next[0] = bank_data[0].next[11:0];

  aqm_bank_ctrl u_bank1 (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .lane_a_valid          (lane_a_valid[1]),
    .lane_a_index          (lane_a_index[1]),
    .lane_a_word           (lane_a_word[1]),
    .lane_a_flip           (lane_a_flip[1]),
    .lane_b_valid          (lane_b_valid[1]),
    .lane_b_index          (lane_b_index),
    .lane_b_word           (lane_b_word[1]),
    .release_valid         (lane_b_release[1]),
    .release_index         (release_ptr[10:0]),
    .dq_read               (dq_read[1]),
    .dq_index              (dq_index),
    .refill_read           (refill_read[1]),
    .refill_index          (refill_index[1]),
    .refill_granted        (refill_granted[1]),
    .read_data             (bank_data[1]),
    .read_corrected        (bank_corrected[1]),
    .read_uncorrectable    (bank_uncorrectable[1]),
    .loop_next             (bank_loop_next[1]),
    .loop_linked           (bank_loop_linked[1]),
    .loop_uncorrectable    (bank_loop_uncorrectable[1]),
    .below_without_release (bank_below_without_release[1]),
    .below_with_release    (bank_below_with_release[1]),
    .refill_ok             (bank_refill_ok[1])
  );

  assign bank_next[1] = bank_data[1].next[11:0];

  aqm_bank_ctrl u_bank2 (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .lane_a_valid          (lane_a_valid[2]),
    .lane_a_index          (lane_a_index[2]),
    .lane_a_word           (lane_a_word[2]),
    .lane_a_flip           (lane_a_flip[2]),
    .lane_b_valid          (lane_b_valid[2]),
    .lane_b_index          (lane_b_index),
    .lane_b_word           (lane_b_word[2]),
    .release_valid         (lane_b_release[2]),
    .release_index         (release_ptr[10:0]),
    .dq_read               (dq_read[2]),
    .dq_index              (dq_index),
    .refill_read           (refill_read[2]),
    .refill_index          (refill_index[2]),
    .refill_granted        (refill_granted[2]),
    .read_data             (bank_data[2]),
    .read_corrected        (bank_corrected[2]),
    .read_uncorrectable    (bank_uncorrectable[2]),
    .loop_next             (bank_loop_next[2]),
    .loop_linked           (bank_loop_linked[2]),
    .loop_uncorrectable    (bank_loop_uncorrectable[2]),
    .below_without_release (bank_below_without_release[2]),
    .below_with_release    (bank_below_with_release[2]),
    .refill_ok             (bank_refill_ok[2])
  );

  assign bank_next[2] = bank_data[2].next[11:0];

  aqm_bank_ctrl u_bank3 (
    .clk                   (clk),
    .rst_n                 (top_rst_n),
    .lane_a_valid          (lane_a_valid[3]),
    .lane_a_index          (lane_a_index[3]),
    .lane_a_word           (lane_a_word[3]),
    .lane_a_flip           (lane_a_flip[3]),
    .lane_b_valid          (lane_b_valid[3]),
    .lane_b_index          (lane_b_index),
    .lane_b_word           (lane_b_word[3]),
    .release_valid         (lane_b_release[3]),
    .release_index         (release_ptr[10:0]),
    .dq_read               (dq_read[3]),
    .dq_index              (dq_index),
    .refill_read           (refill_read[3]),
    .refill_index          (refill_index[3]),
    .refill_granted        (refill_granted[3]),
    .read_data             (bank_data[3]),
    .read_corrected        (bank_corrected[3]),
    .read_uncorrectable    (bank_uncorrectable[3]),
    .loop_next             (bank_loop_next[3]),
    .loop_linked           (bank_loop_linked[3]),
    .loop_uncorrectable    (bank_loop_uncorrectable[3]),
    .below_without_release (bank_below_without_release[3]),
    .below_with_release    (bank_below_with_release[3]),
    .refill_ok             (bank_refill_ok[3])
  );

  assign bank_next[3] = bank_data[3].next[11:0];

  // ---------------------------------------------------------------------------
  // Free lists and pointer queue
  // ---------------------------------------------------------------------------
  logic [3:0]  queue_count;
  logic        push_release;
  logic        push_refill;
  logic [12:0] refill_ptr;
  logic [12:0] list_total;

  aqm_free_lists u_free_lists (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .init_write           (init_write),
    .init_index           (init_index),
    .init_next            (init_next),
    .init_done            (top_init_done),
    .return_valid         (link_valid & ~link_cell),
    .return_ptr           (link_ptr),
    .release_valid        (release_valid),
    .release_ptr          (release_ptr),
    .list_word            (list_word),
    .return_listed        (return_listed),
    .queue_count          (queue_count),
    .push_release         (push_release),
    .push_refill          (push_refill),
    .refill_ptr           (refill_ptr),
    .bank_refill_ok       (bank_refill_ok),
    .refill_read          (refill_read),
    .refill_index         (refill_index),
    .refill_granted       (refill_granted),
    .bank_next            (bank_next),
    .bank_uncorrectable   (bank_uncorrectable),
    .refill_uncorrectable (refill_uncorrectable),
    .list_total           (list_total)
  );

  aqm_pointer_queue u_pointer_queue (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .core_ready      (core_ready),
    .push_release    (push_release),
    .release_ptr     (release_ptr),
    .push_refill     (push_refill),
    .refill_ptr      (refill_ptr),
    .queue_count     (queue_count),
    .ptr_valid       (ptr_valid),
    .ptr_value       (ptr_value),
    .ptr_credit      (ptr_credit),
    .ptr_low         (ptr_low),
    .list_total      (list_total),
    .link_taken      (lnk_valid),
    .return_resolved (link_valid & ~link_cell),
    .free_count      (free_count)
  );

  // ---------------------------------------------------------------------------
  // Dequeue port
  // ---------------------------------------------------------------------------
  aqm_dequeue_port u_dequeue_port (
    .clk                        (clk),
    .rst_n                      (top_rst_n),
    .core_ready                 (core_ready),
    .traffic_en                 (traffic_en),
    .bank_below_without_release (bank_below_without_release),
    .bank_below_with_release    (bank_below_with_release),
    .dq_req_valid               (dq_req_valid),
    .dq_req_voq                 (dq_req_voq),
    .dq_req_ready               (dq_req_ready),
    .dq_rsp_valid               (dq_rsp_valid),
    .dq_rsp_ptr                 (dq_rsp_ptr),
    .dq_rsp_bytes               (dq_rsp_bytes),
    .dq_rsp_slice               (dq_rsp_slice),
    .dq_rsp_eop                 (dq_rsp_eop),
    .dq_rsp_trim                (dq_rsp_trim),
    .dq_rsp_empty               (dq_rsp_empty),
    .dq_rsp_error               (dq_rsp_error),
    .dq_rel_valid               (dq_rel_valid),
    .dq_rel_ptr                 (dq_rel_ptr),
    .dq_rel_ready               (dq_rel_ready),
    .dq_valid                   (dq_valid),
    .dq_voq                     (dq_voq),
    .hd_valid                   (hd_valid),
    .hd_error                   (hd_error),
    .hd_ptr                     (hd_ptr),
    .nx_valid                   (nx_valid),
    .nx_ptr                     (nx_ptr),
    .nx_linked                  (nx_linked),
    .nx_uncorr                  (nx_uncorr),
    .dq_read                    (dq_read),
    .dq_index                   (dq_index),
    .bank_data                  (bank_data),
    .bank_corrected             (bank_corrected),
    .bank_uncorrectable         (bank_uncorrectable),
    .bank_loop_next             (bank_loop_next),
    .bank_loop_linked           (bank_loop_linked),
    .bank_loop_uncorrectable    (bank_loop_uncorrectable),
    .release_valid              (release_valid),
    .release_ptr                (release_ptr),
    .deq_event                  (deq_event),
    .corr_event                 (corr_event),
    .uncorr_event               (uncorr_event)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Checks start at the first reset of the minimum length (8 cycles). A
  // shorter low can come from the arbitrary start state of the reset
  // registers between the pin and this point.
  bit [3:0] reset_low_cycles = 4'd0;
  bit       checks_armed     = 1'b0;

  always @(posedge clk) begin
    if (top_rst_n == 1'b0) begin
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

  // The write queue limit leaves initialisation writes out
  ready_after_init : assert property (@(posedge clk) disable iff (top_rst_n !== 1'b1 || !checks_armed)
    init_write |-> !core_ready);

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------
  // The top's own chains are stitched by the layout flow.
  assign scan_out[7:6] = 2'b00;

endmodule
