// =============================================================================
// aqm_admit_slot.sv
// Slot arbiter and per-slice request queues
// =============================================================================

module aqm_admit_slot (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  req_valid,
  input  logic [31:0] req_voq,
  input  logic [7:0]  req_dp,
  input  logic [3:0]  req_first,
  input  logic [3:0]  req_last,
  input  logic [31:0] req_bytes,

  output logic        select_valid,
  output logic [1:0]  select_slice,
  output logic [7:0]  select_voq,
  output logic [1:0]  select_dp,
  output logic        select_first,
  output logic        select_last,
  output logic [7:0]  select_bytes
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

  // Entry: bytes[19:12], last[11], first[10], dp[9:8], voq[7:0]
  localparam int ENTRY_BITS = 20;

  logic [1:0]            slot;
  logic [ENTRY_BITS-1:0] entry       [4][2];
  logic [1:0]            count       [4];
  logic                  read_index  [4];
  logic                  write_index [4];
  logic [3:0]            read;
  logic [ENTRY_BITS-1:0] head;

  // ---------------------------------------------------------------------------
  // Slot counter
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Request queues
  // ---------------------------------------------------------------------------
  for (genvar s = 0; s < 4; s++) begin : g_queue
    assign read[s] = (slot == 2'(s)) && (count[s] != 2'd0);

    always_ff @(posedge clk) begin
      if (req_valid[s]) begin
        entry[s][write_index[s]] <= {req_bytes[8*s +: 8], req_last[s], req_first[s],
                                     req_dp[2*s +: 2], req_voq[8*s +: 8]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[s]       <= 2'd0;
        read_index[s]  <= 1'b0;
        write_index[s] <= 1'b0;
      end else begin
        count[s]       <= count[s] + 2'(req_valid[s]) - 2'(read[s]);
        read_index[s]  <= read_index[s] ^ read[s];
        write_index[s] <= write_index[s] ^ req_valid[s];
      end
    end

    queue_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
      !(req_valid[s] && count[s] == 2'd2 && !read[s]))
      else $error("request queue of slice %0d overflowed", s);
  end

  // ---------------------------------------------------------------------------
  // Selection for A1
  // ---------------------------------------------------------------------------
  assign head         = entry[slot][read_index[slot]];
  assign select_valid = read[slot];
  assign select_slice = slot;
  assign select_voq   = head[7:0];
  assign select_dp    = head[9:8];
  assign select_first = head[10];
  assign select_last  = head[11];
  assign select_bytes = head[19:12];

endmodule
