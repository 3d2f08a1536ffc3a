// =============================================================================
// fourstate_admit_tb.sv
// Four-state reset bench of the admission partition
// =============================================================================

`timescale 1ns/1ps

module fourstate_admit_tb;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk        = 1'b0;
  logic rst_n      = 1'b0;
  logic judging    = 1'b0;
  logic traffic_on = 1'b0;
  int   cycle      = 0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  // Inputs change on the falling edge and outputs are read there, which
  // keeps the bench clear of races with the netlist's flops.
  logic [3:0]  req_valid   = '0;
  logic [31:0] req_voq     = '0;
  logic [7:0]  req_dp      = '0;
  logic [3:0]  req_first   = '0;
  logic [3:0]  req_last    = '0;
  logic [31:0] req_bytes   = '0;
  wire  [3:0]  rsp_valid;
  wire  [3:0]  rsp_admit;
  wire  [51:0] rsp_addr;
  logic        ptr_valid   = 1'b0;
  logic [12:0] ptr_value   = '0;
  wire         ptr_credit;
  logic        ptr_low     = 1'b0;
  wire         ptr_return_valid;
  wire  [12:0] ptr_return;
  wire         lnk_valid;
  wire  [12:0] lnk_addr;
  wire  [12:0] lnk_next;
  wire         lnk_eop;
  wire         lnk_trim;
  wire  [7:0]  lnk_bytes;
  wire  [1:0]  lnk_slice;
  wire  [7:0]  lnk_voq;
  logic        dq_valid    = 1'b0;
  logic [7:0]  dq_voq      = '0;
  wire         hd_valid;
  wire         hd_error;
  wire  [12:0] hd_ptr;
  logic        nx_valid    = 1'b0;
  logic [12:0] nx_ptr      = '0;
  logic        nx_linked   = 1'b0;
  logic        nx_uncorr   = 1'b0;
  logic        cfg_valid   = 1'b0;
  logic        cfg_write   = 1'b0;
  logic [11:0] cfg_addr    = '0;
  logic [31:0] cfg_wdata   = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_hit;
  wire         init_done;
  wire  [1:0]  scan_out;

  aqm_admit dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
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
    .init_done        (init_done)
  );

  // ===========================================================================
  // Watched outputs
  // ===========================================================================

  fourstate_watch #(.WIDTH(4), .NAME("rsp_valid"))   u_rsp    (clk, judging, 1'b1, rsp_valid);
  fourstate_watch #(.NAME("ptr_credit"))             u_credit (clk, judging, 1'b1, ptr_credit);
  fourstate_watch #(.NAME("ptr_return_valid"))       u_return (clk, judging, 1'b1, ptr_return_valid);
  fourstate_watch #(.NAME("lnk_valid"))              u_lnk    (clk, judging, 1'b1, lnk_valid);
  fourstate_watch #(.NAME("hd_valid"))               u_hd     (clk, judging, 1'b1, hd_valid);
  fourstate_watch #(.NAME("cfg_ack"))                u_ack    (clk, judging, 1'b1, cfg_ack);
  fourstate_watch #(.NAME("init_done"))              u_init   (clk, judging, 1'b1, init_done);

  for (genvar slice = 0; slice < 4; slice++) begin : g_reply
    fourstate_watch #(.WIDTH(14), .NAME($sformatf("rsp_admit and rsp_addr of slice %0d with rsp_valid", slice)))
      u_reply (clk, judging, rsp_valid[slice], {rsp_admit[slice], rsp_addr[13*slice +: 13]});
  end

  fourstate_watch #(.WIDTH(58), .NAME("lnk fields with lnk_valid"))
    u_lnk_fields (clk, judging, lnk_valid, {lnk_addr, lnk_next, lnk_eop, lnk_trim, lnk_bytes, lnk_slice, lnk_voq});
  fourstate_watch #(.WIDTH(14), .NAME("hd_error and hd_ptr with hd_valid"))
    u_hd_fields (clk, judging, hd_valid, {hd_error, hd_ptr});
  fourstate_watch #(.WIDTH(13), .NAME("ptr_return with ptr_return_valid"))
    u_return_fields (clk, judging, ptr_return_valid, ptr_return);
  fourstate_watch #(.WIDTH(33), .NAME("cfg_hit and cfg_rdata with cfg_ack"))
    u_ack_fields (clk, judging, cfg_ack, {cfg_hit, cfg_rdata});

  // ===========================================================================
  // Free pointers
  // ===========================================================================

  // The top's pointer queue pushes while it holds credits, six after a reset.
  int          credits  = 6;
  int unsigned pointers = 0;

  always @(negedge clk) begin
    ptr_valid <= 1'b0;
    if (rst_n !== 1'b1) begin
      credits = 6;
    end else begin
      if (ptr_credit === 1'b1) begin
        credits++;
      end
      if (traffic_on && credits > 0) begin
        credits--;
        ptr_valid <= 1'b1;
        ptr_value <= {2'(pointers % 4), 11'(64 + (pointers / 4) % 1984)};
        pointers++;
      end
    end
  end

  // ===========================================================================
  // Dequeues
  // ===========================================================================

  // A request every third cycle, answered by the bank in the cycle after the
  // head, as the top's dequeue port does.
  logic head_seen = 1'b0;

  always @(negedge clk) begin
    dq_valid  <= 1'b0;
    head_seen <= (hd_valid === 1'b1) && (hd_error === 1'b0);
    nx_valid  <= head_seen;
    nx_ptr    <= 13'($urandom());
    nx_linked <= $urandom_range(1);
    if (traffic_on && cycle % 3 == 0) begin
      dq_valid <= 1'b1;
      dq_voq   <= 8'($urandom_range(15));
    end
  end

  // ===========================================================================
  // Slice requests
  // ===========================================================================

  // Each slice sends packets of one to four cells, with requests four to
  // seven cycles apart.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    initial begin
      forever begin
        int cells;
        logic [7:0] voq;
        logic [1:0] dp;
        @(negedge clk);
        cells = $urandom_range(1, 4);
        voq   = 8'($urandom_range(15));
        dp    = 2'($urandom());
        for (int index = 0; index < cells && traffic_on; index++) begin
          req_valid[slice]         <= 1'b1;
          req_voq[8*slice +: 8]    <= voq;
          req_dp[2*slice +: 2]     <= dp;
          req_first[slice]         <= (index == 0);
          req_last[slice]          <= (index == cells - 1);
          req_bytes[8*slice +: 8]  <= (index == cells - 1) ? 8'($urandom_range(1, 240)) : 8'd240;
          @(negedge clk);
          req_valid[slice]         <= 1'b0;
          repeat ($urandom_range(3, 6)) @(negedge clk);
        end
      end
    end
  end

  // ===========================================================================
  // Configuration
  // ===========================================================================

  task automatic cfg_access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= addr;
    cfg_wdata <= data;
    @(negedge clk);
    cfg_valid <= 1'b0;
    for (int wait_cycles = 0; wait_cycles < 8 && cfg_ack !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
  endtask

  // Profile 0, to which every VOQ maps after a reset, takes WRED between
  // averages of 16 and 64 and a tail limit of 48.
  task automatic configure();
    for (int dp = 0; dp < 4; dp++) begin
      cfg_access(1'b1, 12'h400 + 12'(16 * dp), 32'h0040_0010);
      cfg_access(1'b1, 12'h404 + 12'(16 * dp), 32'h0000_0040);
      cfg_access(1'b1, 12'h408 + 12'(16 * dp), 32'h0000_0030);
    end
    cfg_access(1'b1, 12'h010, 32'h1);
    repeat (8) @(negedge clk);
    cfg_access(1'b0, 12'h408, 32'h0);
  endtask

  task automatic start_traffic();
    for (int wait_cycles = 0; wait_cycles < 400 && init_done !== 1'b1; wait_cycles++) begin
      @(negedge clk);
    end
    configure();
    traffic_on = 1'b1;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    // Reset at its minimum length from an unknown start
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n   = 1'b1;
    judging = 1'b1;

    start_traffic();
    repeat (600) @(negedge clk);

    // Reset alone in mid-traffic
    traffic_on = 1'b0;
    rst_n      = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    start_traffic();
    repeat (600) @(negedge clk);
    $display("fourstate finished at cycle %0d", cycle);
    $finish;
  end

endmodule
