// =============================================================================
// aqm_admit.sv
// Admission partition: slot arbiter, admission and dequeue
// =============================================================================

module aqm_admit #(
  parameter int DROP_PROFILES = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // Slice requests and replies
  input  logic [3:0]  req_valid,
  input  logic [31:0] req_voq,
  input  logic [7:0]  req_dp,
  input  logic [3:0]  req_first,
  input  logic [3:0]  req_last,
  input  logic [31:0] req_bytes,
  output logic [3:0]  rsp_valid,
  output logic [3:0]  rsp_admit,
  output logic [51:0] rsp_addr,

  // Free pointers
  input  logic        ptr_valid,
  input  logic [12:0] ptr_value,
  output logic        ptr_credit,
  input  logic        ptr_low,
  output logic        ptr_return_valid,
  output logic [12:0] ptr_return,

  // Descriptor links
  output logic        lnk_valid,
  output logic [12:0] lnk_addr,
  output logic [12:0] lnk_next,
  output logic        lnk_eop,
  output logic        lnk_trim,
  output logic [7:0]  lnk_bytes,
  output logic [1:0]  lnk_slice,
  output logic [7:0]  lnk_voq,

  // Dequeue
  input  logic        dq_valid,
  input  logic [7:0]  dq_voq,
  output logic        hd_valid,
  output logic        hd_error,
  output logic [12:0] hd_ptr,
  input  logic        nx_valid,
  input  logic [12:0] nx_ptr,
  input  logic        nx_linked,
  input  logic        nx_uncorr,

  // Configuration
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_hit,

  output logic        init_done
);

  if (DROP_PROFILES < 4 || DROP_PROFILES > 12) begin : g_range
    $error("DROP_PROFILES must lie from 4 to 12");
  end

  // Chains are stitched in the layout.
  assign scan_out = 2'b00;

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Initialisation
  // ---------------------------------------------------------------------------
  logic        init_write;
  logic [6:0]  init_address;
  logic [12:0] init_pointer_even;
  logic [12:0] init_pointer_odd;

  aqm_admit_init u_init (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_pointer_even (init_pointer_even),
    .init_pointer_odd  (init_pointer_odd),
    .init_done         (init_done)
  );

  // ---------------------------------------------------------------------------
  // Slot arbiter and VOQ map
  // ---------------------------------------------------------------------------
  logic        select_valid;
  logic [1:0]  select_slice;
  logic [7:0]  select_voq;
  logic [1:0]  select_dp;
  logic        select_first;
  logic        select_last;
  logic [7:0]  select_bytes;
  logic [3:0]  select_profile;

  logic        map_write;
  logic [4:0]  map_word;
  logic [31:0] map_read_data;
  logic        map_commit;
  logic [31:0] write_data;

  aqm_admit_slot u_slot (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .req_valid    (req_valid),
    .req_voq      (req_voq),
    .req_dp       (req_dp),
    .req_first    (req_first),
    .req_last     (req_last),
    .req_bytes    (req_bytes),
    .select_valid (select_valid),
    .select_slice (select_slice),
    .select_voq   (select_voq),
    .select_dp    (select_dp),
    .select_first (select_first),
    .select_last  (select_last),
    .select_bytes (select_bytes)
  );

  aqm_admit_map u_map (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .test_enable    (scan_en),
    .lookup_voq     (select_voq),
    .lookup_profile (select_profile),
    .write_enable   (map_write),
    .write_word     (map_word),
    .write_data     (write_data),
    .commit         (map_commit),
    .read_word      (map_word),
    .read_data      (map_read_data)
  );

  // ---------------------------------------------------------------------------
  // Profile table
  // ---------------------------------------------------------------------------
  logic [3:0]  lookup_profile;
  logic [1:0]  lookup_dp;
  logic        lookup_ok;
  logic [15:0] lookup_min;
  logic [15:0] lookup_max;
  logic [7:0]  lookup_slope;
  logic [15:0] lookup_tail;
  logic [2:0]  wred_shift;

  logic        profile_write;
  logic [3:0]  profile_index;
  logic [1:0]  profile_dp;
  logic [1:0]  profile_field;
  logic [31:0] profile_read_data;
  logic        profile_commit;
  logic        shift_write;
  logic [2:0]  shift_shadow;
  logic        shift_commit;

  aqm_admit_profile #(
    .DROP_PROFILES (DROP_PROFILES)
  ) u_profile (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .test_enable    (scan_en),
    .lookup_profile (lookup_profile),
    .lookup_dp      (lookup_dp),
    .lookup_ok      (lookup_ok),
    .lookup_min     (lookup_min),
    .lookup_max     (lookup_max),
    .lookup_slope   (lookup_slope),
    .lookup_tail    (lookup_tail),
    .write_enable   (profile_write),
    .write_profile  (profile_index),
    .write_dp       (profile_dp),
    .write_field    (profile_field),
    .write_data     (write_data),
    .commit         (profile_commit),
    .read_profile   (profile_index),
    .read_dp        (profile_dp),
    .read_field     (profile_field),
    .read_data      (profile_read_data),
    .shift_write    (shift_write),
    .shift_data     (write_data[2:0]),
    .shift_commit   (shift_commit),
    .shift_shadow   (shift_shadow),
    .wred_shift     (wred_shift)
  );

  // ---------------------------------------------------------------------------
  // Pointer buffer
  // ---------------------------------------------------------------------------
  logic        pointer_take;
  logic        pointer_available;
  logic [12:0] pointer_head;
  logic        unused_valid;
  logic [12:0] unused_pointer;

  aqm_admit_pointer_buffer u_pointer (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .ptr_valid        (ptr_valid),
    .ptr_value        (ptr_value),
    .ptr_credit       (ptr_credit),
    .take             (pointer_take),
    .available        (pointer_available),
    .head             (pointer_head),
    .unused_valid     (unused_valid),
    .unused_pointer   (unused_pointer),
    .ptr_return_valid (ptr_return_valid),
    .ptr_return       (ptr_return)
  );

  // ---------------------------------------------------------------------------
  // State SRAMs
  // ---------------------------------------------------------------------------
  logic [1:0]  tail_rd_en;
  logic [6:0]  tail_rd_addr;
  logic [63:0] tail_rd_data_even;
  logic [63:0] tail_rd_data_odd;
  logic [1:0]  tail_wr_en;
  logic [6:0]  tail_wr_addr;
  logic [63:0] tail_wr_data_even;
  logic [63:0] tail_wr_data_odd;

  logic [1:0]  head_rd_en;
  logic [6:0]  head_rd_addr;
  logic [63:0] head_rd_data_even;
  logic [63:0] head_rd_data_odd;
  logic [1:0]  head_wr_en;
  logic [6:0]  head_wr_addr;
  logic [63:0] head_wr_data_even;
  logic [63:0] head_wr_data_odd;

  logic        copy_rd_en;
  logic [5:0]  copy_rd_addr;
  logic [63:0] copy_rd_data;
  logic        copy_wr_en;
  logic [5:0]  copy_wr_addr;
  logic [63:0] copy_wr_data;
  logic [63:0] copy_wr_mask;

  aqm_ram_128x64 u_tail_even (
    .clk     (clk),
    .rd_en   (tail_rd_en[0]),
    .rd_addr (tail_rd_addr),
    .rd_data (tail_rd_data_even),
    .wr_en   (tail_wr_en[0]),
    .wr_addr (tail_wr_addr),
    .wr_data (tail_wr_data_even),
    .wr_mask ({64{1'b1}})
  );

  aqm_ram_128x64 u_tail_odd (
    .clk     (clk),
    .rd_en   (tail_rd_en[1]),
    .rd_addr (tail_rd_addr),
    .rd_data (tail_rd_data_odd),
    .wr_en   (tail_wr_en[1]),
    .wr_addr (tail_wr_addr),
    .wr_data (tail_wr_data_odd),
    .wr_mask ({64{1'b1}})
  );

  aqm_ram_128x64 u_head_even (
    .clk     (clk),
    .rd_en   (head_rd_en[0]),
    .rd_addr (head_rd_addr),
    .rd_data (head_rd_data_even),
    .wr_en   (head_wr_en[0]),
    .wr_addr (head_wr_addr),
    .wr_data (head_wr_data_even),
    .wr_mask ({64{1'b1}})
  );

  aqm_ram_128x64 u_head_odd (
    .clk     (clk),
    .rd_en   (head_rd_en[1]),
    .rd_addr (head_rd_addr),
    .rd_data (head_rd_data_odd),
    .wr_en   (head_wr_en[1]),
    .wr_addr (head_wr_addr),
    .wr_data (head_wr_data_odd),
    .wr_mask ({64{1'b1}})
  );

  aqm_ram_64x64 u_dequeue_copy (
    .clk     (clk),
    .rd_en   (copy_rd_en),
    .rd_addr (copy_rd_addr),
    .rd_data (copy_rd_data),
    .wr_en   (copy_wr_en),
    .wr_addr (copy_wr_addr),
    .wr_data (copy_wr_data),
    .wr_mask (copy_wr_mask)
  );

  // ---------------------------------------------------------------------------
  // Admission pipeline
  // ---------------------------------------------------------------------------
  logic event_admit;
  logic event_drop;
  logic event_trim;
  logic [255:0] frozen;

  aqm_admit_pipe u_pipe (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .select_valid      (select_valid),
    .select_slice      (select_slice),
    .select_voq        (select_voq),
    .select_dp         (select_dp),
    .select_first      (select_first),
    .select_last       (select_last),
    .select_bytes      (select_bytes),
    .select_profile    (select_profile),
    .frozen            (frozen),
    .lookup_profile    (lookup_profile),
    .lookup_dp         (lookup_dp),
    .lookup_ok         (lookup_ok),
    .lookup_min        (lookup_min),
    .lookup_max        (lookup_max),
    .lookup_slope      (lookup_slope),
    .lookup_tail       (lookup_tail),
    .wred_shift        (wred_shift),
    .pointer_take      (pointer_take),
    .pointer_available (pointer_available),
    .pointer_head      (pointer_head),
    .unused_valid      (unused_valid),
    .unused_pointer    (unused_pointer),
    .ptr_low           (ptr_low),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_pointer_even (init_pointer_even),
    .init_pointer_odd  (init_pointer_odd),
    .tail_rd_en        (tail_rd_en),
    .tail_rd_addr      (tail_rd_addr),
    .tail_rd_data_even (tail_rd_data_even),
    .tail_rd_data_odd  (tail_rd_data_odd),
    .tail_wr_en        (tail_wr_en),
    .tail_wr_addr      (tail_wr_addr),
    .tail_wr_data_even (tail_wr_data_even),
    .tail_wr_data_odd  (tail_wr_data_odd),
    .copy_rd_en        (copy_rd_en),
    .copy_rd_addr      (copy_rd_addr),
    .copy_rd_data      (copy_rd_data),
    .rsp_valid         (rsp_valid),
    .rsp_admit         (rsp_admit),
    .rsp_addr          (rsp_addr),
    .lnk_valid         (lnk_valid),
    .lnk_addr          (lnk_addr),
    .lnk_next          (lnk_next),
    .lnk_eop           (lnk_eop),
    .lnk_trim          (lnk_trim),
    .lnk_bytes         (lnk_bytes),
    .lnk_slice         (lnk_slice),
    .lnk_voq           (lnk_voq),
    .event_admit       (event_admit),
    .event_drop        (event_drop),
    .event_trim        (event_trim)
  );

  // ---------------------------------------------------------------------------
  // Dequeue side
  // ---------------------------------------------------------------------------
  logic       uncorrectable_seen;
  logic [7:0] frozen_voq;

  aqm_admit_dequeue u_dequeue (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .dq_valid           (dq_valid),
    .dq_voq             (dq_voq),
    .hd_valid           (hd_valid),
    .hd_error           (hd_error),
    .hd_ptr             (hd_ptr),
    .nx_valid           (nx_valid),
    .nx_ptr             (nx_ptr),
    .nx_linked          (nx_linked),
    .nx_uncorr          (nx_uncorr),
    .init_write         (init_write),
    .init_address       (init_address),
    .init_pointer_even  (init_pointer_even),
    .init_pointer_odd   (init_pointer_odd),
    .head_rd_en         (head_rd_en),
    .head_rd_addr       (head_rd_addr),
    .head_rd_data_even  (head_rd_data_even),
    .head_rd_data_odd   (head_rd_data_odd),
    .head_wr_en         (head_wr_en),
    .head_wr_addr       (head_wr_addr),
    .head_wr_data_even  (head_wr_data_even),
    .head_wr_data_odd   (head_wr_data_odd),
    .copy_wr_en         (copy_wr_en),
    .copy_wr_addr       (copy_wr_addr),
    .copy_wr_data       (copy_wr_data),
    .copy_wr_mask       (copy_wr_mask),
    .frozen             (frozen),
    .uncorrectable_seen (uncorrectable_seen),
    .frozen_voq         (frozen_voq)
  );

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------
  aqm_admit_cfg #(
    .DROP_PROFILES (DROP_PROFILES)
  ) u_cfg (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_hit            (cfg_hit),
    .map_write          (map_write),
    .map_word           (map_word),
    .map_read_data      (map_read_data),
    .map_commit         (map_commit),
    .profile_write      (profile_write),
    .profile_index      (profile_index),
    .profile_dp         (profile_dp),
    .profile_field      (profile_field),
    .profile_read_data  (profile_read_data),
    .profile_commit     (profile_commit),
    .shift_write        (shift_write),
    .shift_shadow       (shift_shadow),
    .shift_commit       (shift_commit),
    .write_data         (write_data),
    .init_done          (init_done),
    .uncorrectable_seen (uncorrectable_seen),
    .frozen_voq         (frozen_voq),
    .event_admit        (event_admit),
    .event_drop         (event_drop),
    .event_trim         (event_trim)
  );

  // Checks start at the first reset of the minimum length (8 cycles). A shorter
  // low can come from the arbitrary start state of the four reset registers
  // between the pin and this point, and the slices need not see it.
  bit [3:0] reset_low_cycles = 4'd0;
  bit       checks_armed     = 1'b0;

  always @(posedge clk) begin
    if (local_rst_n == 1'b0) begin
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

  quiet_during_init : assert property (@(posedge clk) disable iff (local_rst_n !== 1'b1 || !checks_armed)
    !init_done |-> (req_valid == 4'b0) && !dq_valid)
    else $error("request during initialisation");

endmodule
