// =============================================================================
// aqm_admit_dequeue.sv
// Dequeue side: head state, too-soon check and freeze
// =============================================================================

module aqm_admit_dequeue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        dq_valid,
  input  logic [7:0]  dq_voq,
  output logic        hd_valid,
  output logic        hd_error,
  output logic [12:0] hd_ptr,

  input  logic        nx_valid,
  input  logic [12:0] nx_ptr,
  input  logic        nx_linked,
  input  logic        nx_uncorr,

  // Initialisation
  input  logic        init_write,
  input  logic [6:0]  init_address,
  input  logic [12:0] init_pointer_even,
  input  logic [12:0] init_pointer_odd,

  // Head state SRAMs, index 0 even VOQs and 1 odd VOQs
  output logic [1:0]  head_rd_en,
  output logic [6:0]  head_rd_addr,
  input  logic [63:0] head_rd_data_even,
  input  logic [63:0] head_rd_data_odd,
  output logic [1:0]  head_wr_en,
  output logic [6:0]  head_wr_addr,
  output logic [63:0] head_wr_data_even,
  output logic [63:0] head_wr_data_odd,

  // Dequeue-count copy
  output logic        copy_wr_en,
  output logic [5:0]  copy_wr_addr,
  output logic [63:0] copy_wr_data,
  output logic [63:0] copy_wr_mask,

  output logic [255:0] frozen,
  output logic        uncorrectable_seen,
  output logic [7:0]  frozen_voq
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

  // Head state word: dequeue count[28:13], head pointer[12:0]

  logic        request_valid;
  logic [7:0]  request_voq;

  logic        e0_valid;
  logic        e0_error;
  logic [7:0]  e0_voq;
  logic        e0_pick_even;
  logic        e0_pick_odd;
  logic        e0_pick_forward;

  logic        e1_valid;
  logic        e1_active;
  logic [7:0]  e1_voq;
  logic [15:0] e1_count;

  logic        e2_valid;
  logic        e2_active;
  logic [7:0]  e2_voq;
  logic [15:0] e2_count;

  logic        next_valid;
  logic [12:0] next_ptr;
  logic        next_linked;
  logic        next_uncorr;

  logic        e3_write;
  logic        e3_freeze;
  logic [7:0]  e3_voq;
  logic [12:0] e3_head;
  logic [15:0] e3_count;

  logic [12:0] forward_head;
  logic [15:0] forward_count;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      request_valid <= dq_valid;
      next_valid    <= nx_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_voq <= dq_voq;
    next_ptr    <= nx_ptr;
    next_linked <= nx_linked;
    next_uncorr <= nx_uncorr;
  end

  // ---------------------------------------------------------------------------
  // E-1: head read, too-soon and frozen checks
  // ---------------------------------------------------------------------------
  logic too_soon;
  logic frozen_hit;
  logic forward;

  assign head_rd_en[0] = request_valid & ~request_voq[0];
  assign head_rd_en[1] = request_valid & request_voq[0];
  assign head_rd_addr  = request_voq[7:1];

  // Every request in E0 to E2 counts, answered with an error or not.
  assign too_soon = (e0_valid & (e0_voq == request_voq))
                  | (e1_valid & (e1_voq == request_voq))
                  | (e2_valid & (e2_voq == request_voq));

  assign frozen_hit = frozen[request_voq] | (e3_freeze & (e3_voq == request_voq));

  // The head written in E3 this cycle is missed by this read.
  assign forward = e3_write & (e3_voq == request_voq);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e0_valid <= 1'b0;
      e0_error <= 1'b0;
    end else begin
      e0_valid <= request_valid;
      e0_error <= request_valid & (too_soon | frozen_hit);
    end
  end

  always_ff @(posedge clk) begin
    e0_voq          <= request_voq;
    e0_pick_even    <= ~forward & ~request_voq[0];
    e0_pick_odd     <= ~forward & request_voq[0];
    e0_pick_forward <= forward;
  end

  // ---------------------------------------------------------------------------
  // E0: head out to the bank, unregistered
  // ---------------------------------------------------------------------------
  logic [28:0] head_word;

  // One AND-OR level behind the SRAM, with selects from flops, keeps the
  // path from the head SRAM to the bank short.
  assign head_word = ({29{e0_pick_even}} & head_rd_data_even[28:0])
                   | ({29{e0_pick_odd}} & head_rd_data_odd[28:0])
                   | ({29{e0_pick_forward}} & {forward_count, forward_head});

  assign hd_valid = e0_valid;
  assign hd_error = e0_error;
  assign hd_ptr   = head_word[12:0];

  // ---------------------------------------------------------------------------
  // E1 and E2
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid  <= 1'b0;
      e1_active <= 1'b0;
      e2_valid  <= 1'b0;
      e2_active <= 1'b0;
    end else begin
      e1_valid  <= e0_valid;
      e1_active <= e0_valid & ~e0_error;
      e2_valid  <= e1_valid;
      e2_active <= e1_active;
    end
  end

  always_ff @(posedge clk) begin
    e1_voq   <= e0_voq;
    e1_count <= head_word[28:13];
    e2_voq   <= e1_voq;
    e2_count <= e1_count;
  end

  // ---------------------------------------------------------------------------
  // E3: new head and dequeue count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_write  <= 1'b0;
      e3_freeze <= 1'b0;
    end else begin
      e3_write  <= e2_active & next_valid & next_linked & ~next_uncorr;
      e3_freeze <= e2_active & next_valid & next_uncorr;
    end
  end

  always_ff @(posedge clk) begin
    e3_voq   <= e2_voq;
    e3_head  <= next_ptr;
    e3_count <= e2_count + 16'd1;
  end

  assign head_wr_en[0]     = init_write | (e3_write & ~e3_voq[0]);
  assign head_wr_en[1]     = init_write | (e3_write & e3_voq[0]);
  assign head_wr_addr      = init_write ? init_address : e3_voq[7:1];
  assign head_wr_data_even = init_write ? {51'b0, init_pointer_even} : {35'b0, e3_count, e3_head};
  assign head_wr_data_odd  = init_write ? {51'b0, init_pointer_odd} : {35'b0, e3_count, e3_head};

  // Word VOQ[7:2], field VOQ[1:0]
  assign copy_wr_en   = init_write | e3_write;
  assign copy_wr_addr = init_write ? init_address[5:0] : e3_voq[7:2];
  assign copy_wr_data = init_write ? 64'b0 : {4{e3_count}};
  assign copy_wr_mask = init_write ? {64{1'b1}} : (64'hFFFF << (16 * e3_voq[1:0]));

  always_ff @(posedge clk) begin
    forward_head  <= e3_head;
    forward_count <= e3_count;
  end

  // ---------------------------------------------------------------------------
  // Freeze on an uncorrectable head descriptor
  // ---------------------------------------------------------------------------
  // The frozen flags are flops, not head-word bits, because hd_error leaves
  // registered in E0 and the head word only arrives in E0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frozen             <= '0;
      uncorrectable_seen <= 1'b0;
      frozen_voq         <= '0;
    end else if (e3_freeze) begin
      frozen[e3_voq]     <= 1'b1;
      uncorrectable_seen <= 1'b1;
      if (!uncorrectable_seen) begin
        frozen_voq <= e3_voq;
      end
    end
  end

  next_in_step : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    next_valid == e2_active)
    else $error("bank result out of step with the dequeue pipeline");

endmodule
