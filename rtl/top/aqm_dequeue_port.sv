// =============================================================================
// aqm_dequeue_port.sv
// Dequeue requests, responses and pointer releases
// =============================================================================

module aqm_dequeue_port
  import aqm_desc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,
  input  logic        traffic_en,
  input  logic [3:0]  bank_below_without_release,
  input  logic [3:0]  bank_below_with_release,

  // Fabric scheduler
  input  logic        dq_req_valid,
  input  logic [7:0]  dq_req_voq,
  output logic        dq_req_ready,
  output logic        dq_rsp_valid,
  output logic [12:0] dq_rsp_ptr,
  output logic [7:0]  dq_rsp_bytes,
  output logic [1:0]  dq_rsp_slice,
  output logic        dq_rsp_eop,
  output logic        dq_rsp_trim,
  output logic        dq_rsp_empty,
  output logic        dq_rsp_error,
  input  logic        dq_rel_valid,
  input  logic [12:0] dq_rel_ptr,
  output logic        dq_rel_ready,

  // Admission partition
  output logic        dq_valid,
  output logic [7:0]  dq_voq,
  input  logic        hd_valid,
  input  logic        hd_error,
  input  logic [12:0] hd_ptr,
  output logic        nx_valid,
  output logic [12:0] nx_ptr,
  output logic        nx_linked,
  output logic        nx_uncorr,

  // Banks
  output logic [3:0]  dq_read,
  output logic [10:0] dq_index,
  input  descriptor_t [3:0] bank_data,
  input  logic [3:0]  bank_corrected,
  input  logic [3:0]  bank_uncorrectable,
  input  logic [3:0][12:0] bank_loop_next,
  input  logic [3:0]  bank_loop_linked,
  input  logic [3:0]  bank_loop_uncorrectable,

  // Released pointers
  output logic        release_valid,
  output logic [12:0] release_ptr,

  // Counter events
  output logic        deq_event,
  output logic        corr_event,
  output logic        uncorr_event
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

  // ---------------------------------------------------------------------------
  // Write queue limit
  // ---------------------------------------------------------------------------
  // A bank counts a release arriving in this cycle, and the release register
  // stands here, so the bank's two results are picked here. Initialisation
  // writes are not counted, because core_ready and release_open are 0 while
  // they run.
  logic [3:0] bank_below;
  logic       all_below;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (release_valid && release_ptr[12:11] == 2'(bank)) begin
        bank_below[bank] = bank_below_with_release[bank];
      end else begin
        bank_below[bank] = bank_below_without_release[bank];
      end
    end
  end

  assign all_below = &bank_below;

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_req_ready <= 1'b0;
      dq_valid     <= 1'b0;
    end else begin
      dq_req_ready <= core_ready & all_below;
      dq_valid     <= dq_req_valid & dq_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    dq_voq <= dq_req_voq;
  end

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------
  // Releases stay closed after a core reset until traffic is first enabled,
  // so pointers handed out before the reset cannot come back into the lists.
  logic release_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_open  <= 1'b0;
      dq_rel_ready  <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      release_open  <= release_open | (core_ready & traffic_en);
      dq_rel_ready  <= release_open & all_below;
      release_valid <= dq_rel_valid & dq_rel_ready;
    end
  end

  always_ff @(posedge clk) begin
    release_ptr <= dq_rel_ptr;
  end

  // ---------------------------------------------------------------------------
  // E0: bank read from the unregistered head
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      dq_read[bank] = hd_valid & ~hd_error & (hd_ptr[12:11] == 2'(bank));
    end
  end

  assign dq_index = hd_ptr[10:0];

  // ---------------------------------------------------------------------------
  // E1: loop fields to the admission partition
  // ---------------------------------------------------------------------------
  logic        e1_valid;
  logic        e1_error;
  logic [12:0] e1_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= hd_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_error <= hd_error;
    e1_ptr   <= hd_ptr;
  end

  always_comb begin
    nx_ptr    = '0;
    nx_linked = 1'b0;
    nx_uncorr = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      nx_ptr    = nx_ptr | bank_loop_next[bank];
      nx_linked = nx_linked | bank_loop_linked[bank];
      nx_uncorr = nx_uncorr | bank_loop_uncorrectable[bank];
    end
  end

  assign nx_valid = e1_valid & ~e1_error;

  // ---------------------------------------------------------------------------
  // E2: decoded descriptor, held per bank
  // ---------------------------------------------------------------------------
  // Every bank's result is registered and the bank is chosen after the
  // register, so the response does not follow the decoder in one cycle.
  logic        e2_valid;
  logic        e2_error;
  logic [12:0] e2_ptr;
  logic [7:0]  held_bytes         [4];
  logic [1:0]  held_slice         [4];
  logic [3:0]  held_eop;
  logic [3:0]  held_trim;
  logic [3:0]  held_linked;
  logic [3:0]  held_corrected;
  logic [3:0]  held_uncorrectable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_error <= e1_error;
    e2_ptr   <= e1_ptr;
    for (int bank = 0; bank < 4; bank++) begin
      held_bytes[bank]         <= bank_data[bank].bytes;
      held_slice[bank]         <= bank_data[bank].slice;
      held_eop[bank]           <= bank_data[bank].eop;
      held_trim[bank]          <= bank_data[bank].trim;
      held_linked[bank]        <= bank_data[bank].linked;
      held_corrected[bank]     <= bank_corrected[bank];
      held_uncorrectable[bank] <= bank_uncorrectable[bank];
    end
  end

  logic [1:0] e2_bank;
  logic       head_valid;
  logic       head_linked;
  logic       head_corrected;
  logic       head_uncorrectable;
  logic       head_error;
  logic       head_cell;

  assign e2_bank            = e2_ptr[12:11];
  assign head_valid         = e2_valid & ~e2_error;
  assign head_linked        = held_linked[e2_bank];
  assign head_corrected     = held_corrected[e2_bank];
  assign head_uncorrectable = held_uncorrectable[e2_bank];
  assign head_error         = e2_error | head_uncorrectable;
  assign head_cell          = e2_valid & ~head_error & head_linked;

  // ---------------------------------------------------------------------------
  // E3: response, six cycles after the request was accepted
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_rsp_valid <= 1'b0;
      deq_event    <= 1'b0;
      corr_event   <= 1'b0;
      uncorr_event <= 1'b0;
    end else begin
      dq_rsp_valid <= e2_valid;
      deq_event    <= head_cell;
      corr_event   <= head_valid & head_corrected;
      uncorr_event <= head_valid & head_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    dq_rsp_error <= e2_valid & head_error;
    dq_rsp_empty <= e2_valid & ~head_error & ~head_linked;
    dq_rsp_ptr   <= (e2_valid & ~head_error) ? e2_ptr : 13'd0;
    dq_rsp_bytes <= head_cell ? held_bytes[e2_bank] : 8'd0;
    dq_rsp_slice <= head_cell ? held_slice[e2_bank] : 2'd0;
    dq_rsp_eop   <= head_cell & held_eop[e2_bank];
    dq_rsp_trim  <= head_cell & held_trim[e2_bank];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // One head from the admission partition for every request, two cycles on
  head_per_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    hd_valid == $past(dq_valid, 2));

  // The write queue limit leaves initialisation writes out
  release_after_init : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    release_open |-> core_ready);

endmodule
