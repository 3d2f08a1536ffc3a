// =============================================================================
// fourstate_slice_tb.sv
// Four-state reset bench of the port slice
// =============================================================================

`timescale 1ns/1ps

module fourstate_slice_tb;

  // ===========================================================================
  // Clock and reset
  // ===========================================================================

  logic clk     = 1'b0;
  logic rst_n   = 1'b0;
  logic judging = 1'b0;

  always begin
    #0.470 clk = 1'b1;
    #0.471 clk = 1'b0;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         enable     = 1'b0;
  logic         pkt_tvalid = 1'b0;
  logic [511:0] pkt_tdata  = '0;
  logic [63:0]  pkt_tkeep  = '0;
  logic         pkt_tlast  = 1'b0;
  logic [9:0]   pkt_tuser  = '0;
  wire          pkt_tready;
  wire          req_valid;
  wire  [7:0]   req_voq;
  wire  [1:0]   req_dp;
  wire          req_first;
  wire          req_last;
  wire  [7:0]   req_bytes;
  logic         rsp_valid  = 1'b0;
  logic         rsp_admit  = 1'b0;
  logic [12:0]  rsp_addr   = '0;
  wire          cw_valid;
  wire  [12:0]  cw_addr;
  wire  [1:0]   cw_beat;
  wire  [511:0] cw_data;
  wire          scan_out;

  aqm_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (1'b0),
    .scan_out   (scan_out),
    .enable     (enable),
    .pkt_tvalid (pkt_tvalid),
    .pkt_tdata  (pkt_tdata),
    .pkt_tkeep  (pkt_tkeep),
    .pkt_tlast  (pkt_tlast),
    .pkt_tuser  (pkt_tuser),
    .pkt_tready (pkt_tready),
    .req_valid  (req_valid),
    .req_voq    (req_voq),
    .req_dp     (req_dp),
    .req_first  (req_first),
    .req_last   (req_last),
    .req_bytes  (req_bytes),
    .rsp_valid  (rsp_valid),
    .rsp_admit  (rsp_admit),
    .rsp_addr   (rsp_addr),
    .cw_valid   (cw_valid),
    .cw_addr    (cw_addr),
    .cw_beat    (cw_beat),
    .cw_data    (cw_data)
  );

  // ===========================================================================
  // Watched outputs
  // ===========================================================================

  fourstate_watch #(.NAME("pkt_tready")) u_tready (clk, judging, 1'b1, pkt_tready);
  fourstate_watch #(.NAME("req_valid"))  u_req    (clk, judging, 1'b1, req_valid);
  fourstate_watch #(.NAME("cw_valid"))   u_cw     (clk, judging, 1'b1, cw_valid);

  fourstate_watch #(.WIDTH(20), .NAME("req fields with req_valid"))
    u_req_fields (clk, judging, req_valid, {req_voq, req_dp, req_first, req_last, req_bytes});
  fourstate_watch #(.WIDTH(15), .NAME("cw_addr and cw_beat with cw_valid"))
    u_cw_fields (clk, judging, cw_valid, {cw_addr, cw_beat});

  // ===========================================================================
  // Replies
  // ===========================================================================

  // Every request is answered six cycles later, in order, mostly with an
  // admit. Requests in flight when the reset comes are forgotten, as the
  // slice forgets them. Outputs are read and inputs driven on the falling
  // edge, which keeps the bench clear of races with the netlist's flops.
  int          cycle = 0;
  int          due [$];
  logic [12:0] next_addr = 13'd64;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    rsp_valid <= 1'b0;
    if (rst_n !== 1'b1) begin
      due.delete();
    end else begin
      if (req_valid === 1'b1) begin
        due.push_back(cycle + 6);
      end
      if (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        rsp_valid <= 1'b1;
        rsp_admit <= ($urandom_range(7) != 0);
        rsp_addr  <= next_addr;
        next_addr <= next_addr + 13'd1;
      end
    end
  end

  // ===========================================================================
  // Packets
  // ===========================================================================

  task automatic send_packet(input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      int wait_cycles;
      bit accepted;
      pkt_tvalid <= 1'b1;
      pkt_tdata  <= {16{$urandom()}};
      pkt_tlast  <= (beat == beats - 1);
      pkt_tkeep  <= (beat == beats - 1) ? ({64{1'b1}} >> $urandom_range(63)) : {64{1'b1}};
      if (beat == 0) begin
        pkt_tuser <= 10'($urandom());
      end
      wait_cycles = 0;
      do begin
        @(negedge clk);
        accepted = (pkt_tready === 1'b1);
        @(posedge clk);
        wait_cycles++;
      end while (!accepted && wait_cycles < 100);
    end
    pkt_tvalid <= 1'b0;
    repeat ($urandom_range(2)) @(posedge clk);
  endtask

  task automatic reset_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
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

    repeat (20) @(posedge clk);
    enable <= 1'b1;
    repeat (60) send_packet($urandom_range(1, 9));

    // Reset alone in mid-packet
    fork
      send_packet(12);
      begin
        repeat (5) @(posedge clk);
        reset_core();
      end
    join
    repeat (60) send_packet($urandom_range(1, 9));

    repeat (40) @(posedge clk);
    $display("fourstate finished at cycle %0d", cycle);
    $finish;
  end

endmodule
