// =============================================================================
// aqm_link_delay.sv
// Delay line for link writes and pointer returns
// =============================================================================

module aqm_link_delay (
  input  logic        clk,
  input  logic        rst_n,

  // From the admission partition
  input  logic        lnk_valid,
  input  logic [12:0] lnk_addr,
  input  logic [12:0] lnk_next,
  input  logic        lnk_eop,
  input  logic        lnk_trim,
  input  logic [7:0]  lnk_bytes,
  input  logic [1:0]  lnk_slice,
  input  logic [7:0]  lnk_voq,
  input  logic        ptr_return_valid,
  input  logic [12:0] ptr_return,

  // Entry one stage before the output
  output logic        early_valid,
  output logic        early_link,
  output logic [12:0] early_ptr,
  output logic [12:0] early_next,
  output logic        early_eop,
  output logic        early_trim,
  output logic [7:0]  early_bytes,
  output logic [1:0]  early_slice,

  // Delayed entry
  output logic        out_valid,
  output logic        out_link,
  output logic [12:0] out_ptr,
  output logic [7:0]  out_voq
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

  // A link at the port in cycle d+1 (d = A3) leaves here in d+8, so its write
  // and announcement are registered in d+8 and seen in d+9, one cycle after
  // the cell's last beat has left the cell-write pins. Returns take the same
  // path, so a cycle carries at most one of the two into a bank.
  localparam int STAGES = 7;

  typedef struct packed {
    logic        link;
    logic [12:0] ptr;
    logic [12:0] next;
    logic        eop;
    logic        trim;
    logic [7:0]  bytes;
    logic [1:0]  slice;
    logic [7:0]  voq;
  } entry_t;

  logic   [STAGES-1:0] stage_valid;
  entry_t              stage_entry [STAGES-1];
  entry_t              port_entry;

  assign port_entry = '{
    link:  lnk_valid,
    ptr:   lnk_valid ? lnk_addr : ptr_return,
    next:  lnk_next,
    eop:   lnk_eop,
    trim:  lnk_trim,
    bytes: lnk_bytes,
    slice: lnk_slice,
    voq:   lnk_voq
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], lnk_valid | ptr_return_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_entry[0] <= port_entry;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      stage_entry[stage] <= stage_entry[stage-1];
    end
  end

  // Last stage
  // The descriptor fields leave one stage early for encoding, so only what
  // the free lists and the announcement use is kept here.
  always_ff @(posedge clk) begin
    out_link <= stage_entry[STAGES-2].link;
    out_ptr  <= stage_entry[STAGES-2].ptr;
    out_voq  <= stage_entry[STAGES-2].voq;
  end

  assign early_valid = stage_valid[STAGES-2];
  assign early_link  = stage_entry[STAGES-2].link;
  assign early_ptr   = stage_entry[STAGES-2].ptr;
  assign early_next  = stage_entry[STAGES-2].next;
  assign early_eop   = stage_entry[STAGES-2].eop;
  assign early_trim  = stage_entry[STAGES-2].trim;
  assign early_bytes = stage_entry[STAGES-2].bytes;
  assign early_slice = stage_entry[STAGES-2].slice;

  assign out_valid = stage_valid[STAGES-1];

  // One pointer outcome per admission slot
  link_or_return : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(lnk_valid && ptr_return_valid));

endmodule
