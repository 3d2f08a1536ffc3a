// =============================================================================
// fourstate_top_tb.sv
// Four-state reset bench of the top level
// =============================================================================

`timescale 1ns/1ps

module fourstate_top_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk          = 1'b0;
  logic apb_clk      = 1'b0;
  logic rst_n        = 1'b0;
  logic apb_rst_n    = 1'b0;
  logic judging      = 1'b0;
  logic traffic_on   = 1'b0;
  int   cycle        = 0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // The APB clock starts at an odd offset, so its phase drifts against clk.
  initial begin
    #3.3;
    forever #5.0 apb_clk = ~apb_clk;
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // A run that hangs on an unknown ready ends here and is judged unfinished.
  initial begin
    #20000;
    $display("fourstate stopped at the time limit, cycle %0d", cycle);
    $finish;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  // Inputs change on a falling edge and outputs are read there, which keeps
  // the bench clear of races with the netlist's flops.
  logic [3:0]        pkt_tvalid = '0;
  logic [3:0][511:0] pkt_tdata  = '0;
  logic [3:0][63:0]  pkt_tkeep  = '0;
  logic [3:0]        pkt_tlast  = '0;
  logic [3:0][9:0]   pkt_tuser  = '0;
  wire  [3:0]        pkt_tready;
  wire  [3:0]        cw_valid;
  wire  [3:0][12:0]  cw_addr;
  wire  [3:0][1:0]   cw_beat;
  wire  [3:0][511:0] cw_data;

  logic        dq_req_valid = 1'b0;
  logic [7:0]  dq_req_voq   = '0;
  wire         dq_req_ready;
  wire         dq_rsp_valid;
  wire  [12:0] dq_rsp_ptr;
  wire  [7:0]  dq_rsp_bytes;
  wire  [1:0]  dq_rsp_slice;
  wire         dq_rsp_eop;
  wire         dq_rsp_trim;
  wire         dq_rsp_empty;
  wire         dq_rsp_error;
  logic        dq_rel_valid = 1'b0;
  logic [12:0] dq_rel_ptr   = '0;
  wire         dq_rel_ready;
  wire         dq_enq_valid;
  wire  [7:0]  dq_enq_voq;

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

  aqm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .pkt0_tvalid  (pkt_tvalid[0]),
    .pkt0_tdata   (pkt_tdata[0]),
    .pkt0_tkeep   (pkt_tkeep[0]),
    .pkt0_tlast   (pkt_tlast[0]),
    .pkt0_tuser   (pkt_tuser[0]),
    .pkt0_tready  (pkt_tready[0]),
    .pkt1_tvalid  (pkt_tvalid[1]),
    .pkt1_tdata   (pkt_tdata[1]),
    .pkt1_tkeep   (pkt_tkeep[1]),
    .pkt1_tlast   (pkt_tlast[1]),
    .pkt1_tuser   (pkt_tuser[1]),
    .pkt1_tready  (pkt_tready[1]),
    .pkt2_tvalid  (pkt_tvalid[2]),
    .pkt2_tdata   (pkt_tdata[2]),
    .pkt2_tkeep   (pkt_tkeep[2]),
    .pkt2_tlast   (pkt_tlast[2]),
    .pkt2_tuser   (pkt_tuser[2]),
    .pkt2_tready  (pkt_tready[2]),
    .pkt3_tvalid  (pkt_tvalid[3]),
    .pkt3_tdata   (pkt_tdata[3]),
    .pkt3_tkeep   (pkt_tkeep[3]),
    .pkt3_tlast   (pkt_tlast[3]),
    .pkt3_tuser   (pkt_tuser[3]),
    .pkt3_tready  (pkt_tready[3]),
    .cw0_valid    (cw_valid[0]),
    .cw0_addr     (cw_addr[0]),
    .cw0_beat     (cw_beat[0]),
    .cw0_data     (cw_data[0]),
    .cw1_valid    (cw_valid[1]),
    .cw1_addr     (cw_addr[1]),
    .cw1_beat     (cw_beat[1]),
    .cw1_data     (cw_data[1]),
    .cw2_valid    (cw_valid[2]),
    .cw2_addr     (cw_addr[2]),
    .cw2_beat     (cw_beat[2]),
    .cw2_data     (cw_data[2]),
    .cw3_valid    (cw_valid[3]),
    .cw3_addr     (cw_addr[3]),
    .cw3_beat     (cw_beat[3]),
    .cw3_data     (cw_data[3]),
    .dq_req_valid (dq_req_valid),
    .dq_req_voq   (dq_req_voq),
    .dq_req_ready (dq_req_ready),
    .dq_rsp_valid (dq_rsp_valid),
    .dq_rsp_ptr   (dq_rsp_ptr),
    .dq_rsp_bytes (dq_rsp_bytes),
    .dq_rsp_slice (dq_rsp_slice),
    .dq_rsp_eop   (dq_rsp_eop),
    .dq_rsp_trim  (dq_rsp_trim),
    .dq_rsp_empty (dq_rsp_empty),
    .dq_rsp_error (dq_rsp_error),
    .dq_rel_valid (dq_rel_valid),
    .dq_rel_ptr   (dq_rel_ptr),
    .dq_rel_ready (dq_rel_ready),
    .dq_enq_valid (dq_enq_valid),
    .dq_enq_voq   (dq_enq_voq),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Watched outputs
  // ===========================================================================

  fourstate_watch #(.WIDTH(4), .NAME("pkt<n>_tready")) u_tready  (clk, judging, 1'b1, pkt_tready);
  fourstate_watch #(.WIDTH(4), .NAME("cw<n>_valid"))   u_cw      (clk, judging, 1'b1, cw_valid);
  fourstate_watch #(.NAME("dq_req_ready"))             u_req     (clk, judging, 1'b1, dq_req_ready);
  fourstate_watch #(.NAME("dq_rsp_valid"))             u_rsp     (clk, judging, 1'b1, dq_rsp_valid);
  fourstate_watch #(.NAME("dq_rel_ready"))             u_rel     (clk, judging, 1'b1, dq_rel_ready);
  fourstate_watch #(.NAME("dq_enq_valid"))             u_enq     (clk, judging, 1'b1, dq_enq_valid);
  fourstate_watch #(.NAME("apb_pready"))               u_pready  (apb_clk, judging, 1'b1, apb_pready);

  for (genvar port = 0; port < 4; port++) begin : g_cell_write
    fourstate_watch #(.WIDTH(15), .NAME($sformatf("cw%0d_addr and cw%0d_beat with cw%0d_valid", port, port, port)))
      u_fields (clk, judging, cw_valid[port], {cw_addr[port], cw_beat[port]});
  end

  fourstate_watch #(.WIDTH(28), .NAME("dq_rsp fields with dq_rsp_valid"))
    u_rsp_fields (clk, judging, dq_rsp_valid,
                  {dq_rsp_ptr, dq_rsp_bytes, dq_rsp_slice, dq_rsp_eop, dq_rsp_trim, dq_rsp_empty, dq_rsp_error});
  fourstate_watch #(.WIDTH(8), .NAME("dq_enq_voq with dq_enq_valid"))
    u_enq_fields (clk, judging, dq_enq_valid, dq_enq_voq);
  fourstate_watch #(.NAME("apb_pslverr with apb_pready"))
    u_pslverr (apb_clk, judging, apb_pready & apb_psel & apb_penable, apb_pslverr);
  fourstate_watch #(.WIDTH(32), .NAME("apb_prdata with a read's apb_pready"))
    u_prdata (apb_clk, judging, apb_pready & apb_psel & apb_penable & ~apb_pwrite, apb_prdata);

  // ===========================================================================
  // Register access
  // ===========================================================================

  // The completer's outputs are read 1 ns after the falling edge, where they
  // hold their value for the next rising edge.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic error);
    bit complete;
    @(negedge apb_clk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= data;
    @(negedge apb_clk);
    apb_penable <= 1'b1;
    error = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      #1.0;
      complete = (apb_pready === 1'b1);
      error    = (apb_pslverr !== 1'b0);
      @(negedge apb_clk);
      if (complete) break;
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic error;
    apb_access(1'b1, addr, data, error);
  endtask

  // STATUS answers without an error once the core is ready. Profile 0, to
  // which every VOQ maps after a reset, takes WRED between averages of 16
  // and 64 and a tail limit of 48.
  task automatic start_traffic();
    logic error;
    error = 1'b1;
    for (int attempt = 0; attempt < 400 && error; attempt++) begin
      apb_access(1'b0, 12'h00C, 32'h0, error);
    end
    for (int dp = 0; dp < 4; dp++) begin
      apb_write(12'h400 + 12'(16 * dp), 32'h0040_0010);
      apb_write(12'h404 + 12'(16 * dp), 32'h0000_0040);
      apb_write(12'h408 + 12'(16 * dp), 32'h0000_0030);
    end
    apb_write(12'h010, 32'h1);
    apb_write(12'h008, 32'h1);
    traffic_on = 1'b1;
  endtask

  // ===========================================================================
  // Packets
  // ===========================================================================

  for (genvar port = 0; port < 4; port++) begin : g_port
    initial begin
      forever begin
        int beats;
        @(negedge clk);
        if (traffic_on) begin
          beats = $urandom_range(1, 9);
          pkt_tuser[port] <= 10'($urandom_range(15)) | (10'($urandom()) & 10'h300);
          for (int beat = 0; beat < beats; beat++) begin
            bit accepted;
            pkt_tvalid[port] <= 1'b1;
            pkt_tdata[port]  <= {16{$urandom()}};
            pkt_tlast[port]  <= (beat == beats - 1);
            pkt_tkeep[port]  <= (beat == beats - 1) ? ({64{1'b1}} >> $urandom_range(63)) : {64{1'b1}};
            for (int wait_cycles = 0; wait_cycles < 3000; wait_cycles++) begin
              @(negedge clk);
              accepted = (pkt_tready[port] === 1'b1);
              if (accepted) break;
            end
          end
          pkt_tvalid[port] <= 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  // Announced VOQs are requested, and each dequeued cell or end-marker is
  // released some cycles later. A core reset voids every pointer held.
  logic [7:0]  announced [$];
  logic [12:0] held      [$];

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      announced.delete();
      held.delete();
    end else begin
      if (dq_enq_valid === 1'b1) begin
        announced.push_back(dq_enq_voq);
      end
      if (dq_rsp_valid === 1'b1 && dq_rsp_empty === 1'b0 && dq_rsp_error === 1'b0) begin
        held.push_back(dq_rsp_ptr);
      end
    end
  end

  // A request or release stays up until the cycle in which ready is 1.
  always @(negedge clk) begin
    if (dq_req_valid && dq_req_ready === 1'b1) begin
      dq_req_valid <= 1'b0;
    end
    if (dq_rel_valid && dq_rel_ready === 1'b1) begin
      dq_rel_valid <= 1'b0;
    end
    if (rst_n !== 1'b1) begin
      dq_req_valid <= 1'b0;
      dq_rel_valid <= 1'b0;
    end else if (traffic_on) begin
      if ((!dq_req_valid || dq_req_ready === 1'b1) && announced.size() > 0 && cycle % 2 == 0) begin
        dq_req_valid <= 1'b1;
        dq_req_voq   <= announced.pop_front();
      end
      if ((!dq_rel_valid || dq_rel_ready === 1'b1) && held.size() > 8) begin
        dq_rel_valid <= 1'b1;
        dq_rel_ptr   <= held.pop_front();
      end
    end
  end

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic error;

    // Both resets at their minimum lengths from an unknown start
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    judging = 1'b1;

    start_traffic();
    repeat (1500) @(negedge clk);

    // Core reset alone in mid-traffic
    traffic_on = 1'b0;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    start_traffic();
    repeat (800) @(negedge clk);

    // APB reset alone during an access, then an access at once
    fork
      apb_access(1'b0, 12'h014, 32'h0, error);
      begin
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b1;
      end
    join
    apb_access(1'b0, 12'h004, 32'h0, error);
    apb_access(1'b0, 12'h018, 32'h0, error);

    repeat (800) @(negedge clk);
    $display("fourstate finished at cycle %0d", cycle);
    $finish;
  end

endmodule
