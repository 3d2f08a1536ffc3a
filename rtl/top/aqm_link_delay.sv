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

  // Delayed entry
  output logic        out_valid,
  output logic        out_link,
  output logic [12:0] out_ptr,
  output logic [12:0] out_next,
  output logic        out_eop,
  output logic        out_trim,
  output logic [7:0]  out_bytes,
  output logic [1:0]  out_slice,
  output logic [7:0]  out_voq
);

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
  entry_t              stage_entry [STAGES];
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
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_entry[stage] <= stage_entry[stage-1];
    end
  end

  assign out_valid = stage_valid[STAGES-1];
  assign out_link  = stage_entry[STAGES-1].link;
  assign out_ptr   = stage_entry[STAGES-1].ptr;
  assign out_next  = stage_entry[STAGES-1].next;
  assign out_eop   = stage_entry[STAGES-1].eop;
  assign out_trim  = stage_entry[STAGES-1].trim;
  assign out_bytes = stage_entry[STAGES-1].bytes;
  assign out_slice = stage_entry[STAGES-1].slice;
  assign out_voq   = stage_entry[STAGES-1].voq;

  // One pointer outcome per admission slot
  link_or_return : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(lnk_valid && ptr_return_valid));

endmodule
