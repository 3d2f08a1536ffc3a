// =============================================================================
// aqm_admit_pipe.sv
// Admission pipeline A1 to A4 with state forwarding
// =============================================================================

module aqm_admit_pipe (
  input  logic        clk,
  input  logic        rst_n,

  // Slot selection
  input  logic        select_valid,
  input  logic [1:0]  select_slice,
  input  logic [7:0]  select_voq,
  input  logic [1:0]  select_dp,
  input  logic        select_first,
  input  logic        select_last,
  input  logic [7:0]  select_bytes,
  input  logic [3:0]  select_profile,

  // Frozen VOQs, refused like an unknown profile
  input  logic [255:0] frozen,

  // Profile lookup
  output logic [3:0]  lookup_profile,
  output logic [1:0]  lookup_dp,
  input  logic        lookup_ok,
  input  logic [15:0] lookup_min,
  input  logic [15:0] lookup_max,
  input  logic [7:0]  lookup_slope,
  input  logic [15:0] lookup_tail,
  input  logic [2:0]  wred_shift,

  // Pointer buffer
  output logic        pointer_take,
  input  logic        pointer_available,
  input  logic [12:0] pointer_head,
  output logic        unused_valid,
  output logic [12:0] unused_pointer,
  input  logic        ptr_low,

  // Initialisation
  input  logic        init_write,
  input  logic [6:0]  init_address,
  input  logic [12:0] init_pointer_even,
  input  logic [12:0] init_pointer_odd,

  // Tail state SRAMs, index 0 even VOQs and 1 odd VOQs
  output logic [1:0]  tail_rd_en,
  output logic [6:0]  tail_rd_addr,
  input  logic [63:0] tail_rd_data_even,
  input  logic [63:0] tail_rd_data_odd,
  output logic [1:0]  tail_wr_en,
  output logic [6:0]  tail_wr_addr,
  output logic [63:0] tail_wr_data_even,
  output logic [63:0] tail_wr_data_odd,

  // Dequeue-count copy
  output logic        copy_rd_en,
  output logic [5:0]  copy_rd_addr,
  input  logic [63:0] copy_rd_data,

  // Replies
  output logic [3:0]  rsp_valid,
  output logic [3:0]  rsp_admit,
  output logic [51:0] rsp_addr,

  // Descriptor links
  output logic        lnk_valid,
  output logic [12:0] lnk_addr,
  output logic [12:0] lnk_next,
  output logic        lnk_eop,
  output logic        lnk_trim,
  output logic [7:0]  lnk_bytes,
  output logic [1:0]  lnk_slice,
  output logic [7:0]  lnk_voq,

  // Counter events
  output logic        event_admit,
  output logic        event_drop,
  output logic        event_trim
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

  // Tail state word: average[44:29], enqueue count[28:13], tail pointer[12:0]

  // ---------------------------------------------------------------------------
  // Stage registers
  // ---------------------------------------------------------------------------
  logic        a1_valid;
  logic [1:0]  a1_slice;
  logic [7:0]  a1_voq;
  logic [1:0]  a1_dp;
  logic        a1_first;
  logic        a1_last;
  logic [7:0]  a1_bytes;
  logic [3:0]  a1_profile;

  logic        a2_valid;
  logic [1:0]  a2_slice;
  logic [7:0]  a2_voq;
  logic        a2_first;
  logic        a2_last;
  logic [7:0]  a2_bytes;
  logic        a2_profile_ok;
  logic        a2_frozen;
  logic [15:0] a2_min;
  logic [15:0] a2_max;
  logic [7:0]  a2_slope;
  logic [15:0] a2_tail_limit;
  logic        a2_has_pointer;
  logic [12:0] a2_pointer;

  logic        a3_valid;
  logic [1:0]  a3_slice;
  logic [7:0]  a3_voq;
  logic        a3_first;
  logic        a3_last;
  logic [7:0]  a3_bytes;
  logic        a3_profile_ok;
  logic [15:0] a3_tail_limit;
  logic        a3_has_pointer;
  logic [12:0] a3_pointer;
  logic [15:0] a3_dequeue_count;
  logic [12:0] a3_base_tail;
  logic [15:0] a3_base_count;
  logic [15:0] a3_sram_average;
  logic        a3_match1;
  logic        a3_match2;
  logic        a3_match3;

  logic        a4_valid;
  logic [7:0]  a4_voq;
  logic        a4_first;
  logic        a4_write;
  logic [12:0] a4_tail;
  logic [15:0] a4_count;
  logic [15:0] a4_occupancy;
  logic        a4_match1;
  logic [15:0] a4_average_partial;

  // State written one and two cycles ago
  logic        written1_valid;
  logic [7:0]  written1_voq;
  logic [12:0] written1_tail;
  logic [15:0] written1_count;
  logic [15:0] written1_average;
  logic [15:0] written2_average;

  logic        pointer_low;

  // ---------------------------------------------------------------------------
  // A1
  // ---------------------------------------------------------------------------
  logic [3:0] reserve_empty;
  logic       idle_want;
  logic       idle_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
    end else begin
      a1_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    a1_slice   <= select_slice;
    a1_voq     <= select_voq;
    a1_dp      <= select_dp;
    a1_first   <= select_first;
    a1_last    <= select_last;
    a1_bytes   <= select_bytes;
    a1_profile <= select_profile;
  end

  assign tail_rd_en[0]  = a1_valid & ~a1_voq[0];
  assign tail_rd_en[1]  = a1_valid & a1_voq[0];
  assign tail_rd_addr   = a1_voq[7:1];
  assign copy_rd_en     = a1_valid;
  assign copy_rd_addr   = a1_voq[7:2];
  assign lookup_profile = a1_profile;
  assign lookup_dp      = a1_dp;

  // A slot without a request tops up its slice's empty reserve.
  assign idle_want    = ~a1_valid & reserve_empty[a1_slice];
  assign idle_fill    = idle_want & pointer_available;
  assign pointer_take = a1_valid | idle_want;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a2_valid <= 1'b0;
    end else begin
      a2_valid <= a1_valid;
    end
  end

  always_ff @(posedge clk) begin
    a2_slice       <= a1_slice;
    a2_voq         <= a1_voq;
    a2_first       <= a1_first;
    a2_last        <= a1_last;
    a2_bytes       <= a1_bytes;
    a2_profile_ok  <= lookup_ok;
    a2_frozen      <= frozen[a1_voq];
    a2_min         <= lookup_min;
    a2_max         <= lookup_max;
    a2_slope       <= lookup_slope;
    a2_tail_limit  <= lookup_tail;
    a2_has_pointer <= pointer_available;
    a2_pointer     <= pointer_head;
  end

  // ---------------------------------------------------------------------------
  // A2
  // ---------------------------------------------------------------------------
  logic [63:0] tail_word;
  logic [15:0] dequeue_count;
  logic        match1;
  logic        match2;
  logic        match3;
  logic [12:0] base_tail;
  logic [15:0] base_count;
  logic        wred_refuse;

  assign tail_word     = a2_voq[0] ? tail_rd_data_odd : tail_rd_data_even;
  assign dequeue_count = copy_rd_data[16 * a2_voq[1:0] +: 16];

  // Older cells whose writes the A1 read missed: match1 is still in A3,
  // match2 in A4, match3 wrote on the edge of the read.
  assign match1 = a3_valid & (a3_voq == a2_voq);
  assign match2 = a4_valid & (a4_voq == a2_voq);
  assign match3 = written1_valid & (written1_voq == a2_voq);

  always_comb begin
    if (match2) begin
      base_tail  = a4_tail;
      base_count = a4_count;
    end else if (match3) begin
      base_tail  = written1_tail;
      base_count = written1_count;
    end else begin
      base_tail  = tail_word[12:0];
      base_count = tail_word[28:13];
    end
  end

  aqm_admit_wred u_wred (
    .clk           (clk),
    .rst_n         (rst_n),
    .average       (tail_word[44:29]),
    .min_threshold (a2_min),
    .max_threshold (a2_max),
    .slope         (a2_slope),
    .refuse        (wred_refuse)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a3_valid <= 1'b0;
    end else begin
      a3_valid <= a2_valid;
    end
  end

  always_ff @(posedge clk) begin
    a3_slice         <= a2_slice;
    a3_voq           <= a2_voq;
    a3_first         <= a2_first;
    a3_last          <= a2_last;
    a3_bytes         <= a2_bytes;
    a3_profile_ok    <= a2_profile_ok & ~a2_frozen;
    a3_tail_limit    <= a2_tail_limit;
    a3_has_pointer   <= a2_has_pointer;
    a3_pointer       <= a2_pointer;
    a3_dequeue_count <= dequeue_count;
    a3_base_tail     <= base_tail;
    a3_base_count    <= base_count;
    a3_sram_average  <= tail_word[44:29];
    a3_match1        <= match1;
    a3_match2        <= match2;
    a3_match3        <= match3;
  end

  // ---------------------------------------------------------------------------
  // A3
  // ---------------------------------------------------------------------------
  logic [12:0] tail_in;
  logic [15:0] count_in;
  logic [15:0] occupancy;
  logic        tail_full;
  logic        admit;
  logic        refuse;
  logic        endmarker;
  logic        link;
  logic [12:0] link_next;
  logic [12:0] tail_out;
  logic [15:0] count_out;
  logic [15:0] average_partial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_low <= 1'b1;
    end else begin
      pointer_low <= ptr_low;
    end
  end

  assign tail_in = a3_match1 ? a4_tail : a3_base_tail;

  aqm_admit_tail_drop u_tail_drop (
    .forward       (a3_match1),
    .forward_count (a4_count),
    .base_count    (a3_base_count),
    .dequeue_count (a3_dequeue_count),
    .tail_limit    (a3_tail_limit),
    .count         (count_in),
    .occupancy     (occupancy),
    .full          (tail_full)
  );

  aqm_admit_packet u_packet (
    .clk            (clk),
    .rst_n          (rst_n),
    .idle_slice     (a1_slice),
    .idle_fill      (idle_fill),
    .idle_pointer   (pointer_head),
    .reserve_empty  (reserve_empty),
    .cell_valid     (a3_valid),
    .cell_slice     (a3_slice),
    .cell_first     (a3_first),
    .cell_last      (a3_last),
    .profile_ok     (a3_profile_ok),
    .has_pointer    (a3_has_pointer),
    .slot_pointer   (a3_pointer),
    .pointer_low    (pointer_low),
    .wred_refuse    (wred_refuse),
    .tail_full      (tail_full),
    .admit          (admit),
    .refuse         (refuse),
    .endmarker      (endmarker),
    .link_next      (link_next),
    .unused_valid   (unused_valid),
    .unused_pointer (unused_pointer)
  );

  assign link      = admit | endmarker;
  assign tail_out  = link ? link_next : tail_in;
  assign count_out = link ? count_in + 16'd1 : count_in;

  always_comb begin
    if (a3_match2) begin
      average_partial = written1_average;
    end else if (a3_match3) begin
      average_partial = written2_average;
    end else begin
      average_partial = a3_sram_average;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a4_valid <= 1'b0;
      a4_write <= 1'b0;
    end else begin
      a4_valid <= a3_valid;
      a4_write <= a3_valid & (link | a3_first);
    end
  end

  always_ff @(posedge clk) begin
    a4_voq             <= a3_voq;
    a4_first           <= a3_first;
    a4_tail            <= tail_out;
    a4_count           <= count_out;
    a4_occupancy       <= occupancy;
    a4_match1          <= a3_match1;
    a4_average_partial <= average_partial;
  end

  // ---------------------------------------------------------------------------
  // Replies and links, registered from A3
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        rsp_valid[s] <= 1'b0;
        rsp_admit[s] <= 1'b0;
      end else begin
        rsp_valid[s] <= a3_valid & (a3_slice == 2'(s));
        rsp_admit[s] <= admit & (a3_slice == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (a3_valid && a3_slice == 2'(s)) begin
        rsp_addr[13*s +: 13] <= tail_in;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid   <= 1'b0;
      event_admit <= 1'b0;
      event_drop  <= 1'b0;
      event_trim  <= 1'b0;
    end else begin
      lnk_valid   <= link;
      event_admit <= admit;
      event_drop  <= refuse;
      event_trim  <= endmarker;
    end
  end

  always_ff @(posedge clk) begin
    lnk_addr  <= tail_in;
    lnk_next  <= link_next;
    lnk_eop   <= endmarker | a3_last;
    lnk_trim  <= endmarker;
    lnk_bytes <= endmarker ? 8'd0 : a3_bytes;
    lnk_slice <= a3_slice;
    lnk_voq   <= a3_voq;
  end

  // ---------------------------------------------------------------------------
  // A4
  // ---------------------------------------------------------------------------
  logic        [15:0] average_in;
  logic signed [16:0] difference;
  logic signed [16:0] step;
  logic        [15:0] average_new;
  logic        [63:0] state_word;

  assign average_in  = a4_match1 ? written1_average : a4_average_partial;
  assign difference  = $signed({1'b0, a4_occupancy}) - $signed({1'b0, average_in});
  assign step        = difference >>> wred_shift;
  assign average_new = a4_first ? average_in + step[15:0] : average_in;
  assign state_word  = {19'b0, average_new, a4_count, a4_tail};

  assign tail_wr_en[0]     = init_write | (a4_write & ~a4_voq[0]);
  assign tail_wr_en[1]     = init_write | (a4_write & a4_voq[0]);
  assign tail_wr_addr      = init_write ? init_address : a4_voq[7:1];
  assign tail_wr_data_even = init_write ? {51'b0, init_pointer_even} : state_word;
  assign tail_wr_data_odd  = init_write ? {51'b0, init_pointer_odd} : state_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written1_valid <= 1'b0;
    end else begin
      written1_valid <= a4_valid;
    end
  end

  always_ff @(posedge clk) begin
    written1_voq     <= a4_voq;
    written1_tail    <= a4_tail;
    written1_count   <= a4_count;
    written1_average <= average_new;
    written2_average <= written1_average;
  end

  // ---------------------------------------------------------------------------
  // Forwarding check against a copy of every tail-state write
  // ---------------------------------------------------------------------------
  logic [44:0] written_state [256];
  logic [44:0] expected_a3;
  logic [44:0] expected_a4;

  always_ff @(posedge clk) begin
    if (tail_wr_en[0]) begin
      written_state[{tail_wr_addr, 1'b0}] <= tail_wr_data_even[44:0];
    end
    if (tail_wr_en[1]) begin
      written_state[{tail_wr_addr, 1'b1}] <= tail_wr_data_odd[44:0];
    end
  end

  // A write to the same VOQ in this cycle comes from the cell one ahead.
  assign expected_a3 = (a4_write && a4_voq == a3_voq) ? state_word[44:0] : written_state[a3_voq];
  assign expected_a4 = written_state[a4_voq];

  forwarded_count : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    a3_valid |-> (count_in == expected_a3[28:13]) && (tail_in == expected_a3[12:0]))
    else $error("VOQ %0d: A3 saw count %0d, last written %0d", a3_voq, count_in,
                expected_a3[28:13]);

  forwarded_average : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    a4_valid |-> (average_in == expected_a4[44:29]))
    else $error("VOQ %0d: A4 saw average %0d, last written %0d", a4_voq, average_in,
                expected_a4[44:29]);

endmodule
