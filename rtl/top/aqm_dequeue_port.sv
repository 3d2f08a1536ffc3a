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
  input  logic [3:0]  bank_below,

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

  // Released pointers
  output logic        release_valid,
  output logic [12:0] release_ptr,

  // Counter events
  output logic        deq_event,
  output logic        corr_event,
  output logic        uncorr_event
);

  // Checks start at the first reset, since the state before it is arbitrary.
  bit checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n == 1'b0) begin
      checks_armed <= 1'b1;
    end
  end

  logic all_below;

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
  // E1: decoded descriptor
  // ---------------------------------------------------------------------------
  logic        e1_valid;
  logic        e1_error;
  logic [12:0] e1_ptr;
  descriptor_t head_data;
  logic        head_corrected;
  logic        head_uncorrectable;
  logic        head_error;
  logic        head_cell;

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

  assign head_data          = bank_data[e1_ptr[12:11]];
  assign head_corrected     = bank_corrected[e1_ptr[12:11]];
  assign head_uncorrectable = bank_uncorrectable[e1_ptr[12:11]];

  assign nx_valid  = e1_valid & ~e1_error;
  assign nx_ptr    = head_data.next;
  assign nx_linked = head_data.linked;
  assign nx_uncorr = head_uncorrectable;

  assign head_error = e1_error | head_uncorrectable;
  assign head_cell  = e1_valid & ~head_error & head_data.linked;

  // ---------------------------------------------------------------------------
  // Response, five cycles after the request was accepted
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dq_rsp_valid <= 1'b0;
      deq_event    <= 1'b0;
      corr_event   <= 1'b0;
      uncorr_event <= 1'b0;
    end else begin
      dq_rsp_valid <= e1_valid;
      deq_event    <= head_cell;
      corr_event   <= nx_valid & head_corrected;
      uncorr_event <= nx_valid & head_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    dq_rsp_error <= e1_valid & head_error;
    dq_rsp_empty <= e1_valid & ~head_error & ~head_data.linked;
    dq_rsp_ptr   <= (e1_valid & ~head_error) ? e1_ptr : 13'd0;
    dq_rsp_bytes <= head_cell ? head_data.bytes : 8'd0;
    dq_rsp_slice <= head_cell ? head_data.slice : 2'd0;
    dq_rsp_eop   <= head_cell & head_data.eop;
    dq_rsp_trim  <= head_cell & head_data.trim;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // One head from the admission partition for every request, two cycles on
  head_per_request : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    hd_valid == $past(dq_valid, 2));

endmodule
