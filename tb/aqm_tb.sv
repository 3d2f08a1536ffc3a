// =============================================================================
// aqm_tb.sv
// Self-checking top-level testbench of aqm_top
// =============================================================================

`timescale 1ns/1ps

module aqm_tb;

  import aqm_tb_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  real    period_ns = 0.941;
  logic   clk       = 1'b0;
  logic   apb_clk   = 1'b0;
  logic   rst_n     = 1'b0;
  logic   apb_rst_n = 1'b0;

  initial begin : core_clock
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    #0.2;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // The APB clock starts at an odd offset and drifts against clk.
  initial begin : apb_clock
    #3.7;
    forever begin
      #5.0 apb_clk = ~apb_clk;
    end
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic [3:0]         pkt_tvalid = '0;
  logic [3:0][511:0]  pkt_tdata  = '0;
  logic [3:0][63:0]   pkt_tkeep  = '0;
  logic [3:0]         pkt_tlast  = '0;
  logic [3:0][9:0]    pkt_tuser  = '0;
  wire  [3:0]         pkt_tready;
  wire  [3:0]         cw_valid;
  wire  [3:0][12:0]   cw_addr;
  wire  [3:0][1:0]    cw_beat;
  wire  [3:0][511:0]  cw_data;

  logic               dq_req_valid = 1'b0;
  logic [7:0]         dq_req_voq   = '0;
  wire                dq_req_ready;
  wire                dq_rsp_valid;
  wire  [12:0]        dq_rsp_ptr;
  wire  [7:0]         dq_rsp_bytes;
  wire  [1:0]         dq_rsp_slice;
  wire                dq_rsp_eop;
  wire                dq_rsp_trim;
  wire                dq_rsp_empty;
  wire                dq_rsp_error;
  logic               dq_rel_valid = 1'b0;
  logic [12:0]        dq_rel_ptr   = '0;
  wire                dq_rel_ready;
  wire                dq_enq_valid;
  wire  [7:0]         dq_enq_voq;

  logic               apb_psel    = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite  = 1'b0;
  logic [11:0]        apb_paddr   = '0;
  logic [31:0]        apb_pwdata  = '0;
  wire  [31:0]        apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;

  logic               scan_en = 1'b0;
  logic [7:0]         scan_in = '0;
  wire  [7:0]         scan_out;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Run state and reporting
  // ===========================================================================

  string       test_name = "workload";
  int          seed_value = 1;
  longint      cycle = 0;
  int          errors = 0;
  string       first_error = "";
  logic [31:0] random_state = 32'h1234_5678;
  string       figures [$];

  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    end
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("INFO cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  // Packet drivers
  packet_t     send_queue [SLICES][$];
  bit          driver_active [SLICES];
  packet_t     driver_packet [SLICES];
  int          driver_beat [SLICES];
  int          driver_gap [SLICES];
  bit          discard [SLICES];
  int          idle_reason [SLICES];
  int          idle_count [SLICES];
  int          gap_idle_max = 0;
  int          tlast_idle_max = 0;
  bit          starts_barred = 1'b0;
  int          valid_percent = 100;
  int          packet_number = 0;

  // Feeders that keep the drivers busy
  bit          feed_on [SLICES];
  int          feed_min_length = 64;
  int          feed_max_length = 1500;
  int          feed_voq_base [SLICES];
  int          feed_voq_count = 1;
  int          feed_voq_stride = 1;
  int          feed_gap_max = 0;
  int          feed_dp = -1;

  // Expected cells and packet records
  expected_t   expected_queue [SLICES][$];
  record_t     records [int];
  longint      beat_accepted [longint];
  longint      request_model [SLICES];
  int          request_delay [longint];
  int          latency_max = 0;
  int          latency_single_max = 0;
  bit          refusals_allowed = 1'b1;

  // Cell-write monitors
  bit            cw_in_cell [SLICES];
  int            cw_next_beat [SLICES];
  logic [12:0]   cw_cell_addr [SLICES];
  logic [2047:0] cw_cell_data [SLICES];
  longint        cw_cell_beat0 [SLICES];
  bit            cw_hold_known [SLICES];
  logic [12:0]   cw_hold_addr [SLICES];
  logic [1:0]    cw_hold_beat [SLICES];
  logic [511:0]  cw_hold_data [SLICES];
  longint        last_activity = 0;

  // Refill order
  bit            refill_watch = 1'b0;
  int            refill_slice = 0;
  logic [7:0]    refill_voq   = '0;
  int            refill_seen  = 0;

  // Written cells waiting for their announcement, in decision order
  written_t    written_queue [$];

  // Queues as the fabric sees them
  entry_t      voq_queue [VOQS][$];
  bit          head_known [VOQS];
  logic [12:0] head_pointer [VOQS];
  bit          frozen [VOQS];
  longint      frozen_since [VOQS];
  int          in_flight [VOQS];
  longint      last_accept [VOQS];
  kind_t       last_kind [VOQS];
  int          responses_seen = 0;

  // Pointer ownership
  owner_t      owner [POINTERS];
  longint      owner_since [POINTERS];

  // Dequeue requests in flight
  request_t    request_queue [$];

  // Releases
  held_t       held_queue [$];
  held_t       stale_queue [$];
  int          release_min = 16;
  int          release_max = 64;
  bit          release_hold = 1'b0;
  bit          release_bank0_burst = 1'b0;
  bit          bank0_bursting = 1'b0;
  int          release_bank = -1;
  bit          release_stale = 1'b0;
  bit          drop_release = 1'b0;
  bit          release_busy = 1'b0;
  held_t       release_current;

  // Scheduler
  localparam int SCHED_OFF    = 0;
  localparam int SCHED_AUTO   = 1;
  localparam int SCHED_DIRECT = 2;
  localparam int SCHED_SWEEP  = 3;
  int          sched_mode = SCHED_OFF;
  bit [255:0]  sched_mask = '1;
  int          sched_percent = 100;
  int          probe_percent = 20;
  int          sched_next = 0;
  int          sweep_base = 0;
  int          sweep_count = 4;
  int          sweep_stride = 1;
  logic [7:0]  direct_voq [$];
  int          direct_delay [$];
  longint      direct_last = 0;
  int          direct_issued = 0;
  int          requests_taken = 0;

  // Counts since the last core reset
  int          cells_admitted = 0;
  int          cells_refused = 0;
  int          markers_announced = 0;
  int          descriptors_dequeued = 0;
  int          markers_expected [VOQS];
  int          markers_seen [VOQS];
  int          marker_slices [SLICES][VOQS];
  int          marker_slices_expected [SLICES][VOQS];
  int          announce_meetings [1:2 * DEQUEUE_SPACING];

  // Throughput window
  bit          measuring = 1'b0;
  longint      window_cycles = 0;
  int          window_admitted = 0;
  int          window_dequeued = 0;
  int          ready_low_cycles = 0;

  // Runs of dq_req_ready low
  bit          ready_watch = 1'b0;
  string       ready_watch_step = "";
  string       ready_low_step = "";
  int          ready_low_run = 0;
  int          ready_low_longest = 0;
  longint      ready_low_from = 0;

  // Reset tracking
  longint      reset_fall = -1;
  longint      reset_rise = -1;
  bit          last_rst_n = 1'b1;
  bit          outputs_judged = 1'b0;
  bit          traffic_written = 1'b0;
  bit          release_open = 1'b0;
  bit          core_ready_seen = 1'b0;

  // reset_fall and reset_rise are the cycles of the first edge that sees the
  // new level of rst_n. Transfers at the first RESET_ENTRY edges are lost, and
  // dq_req_ready is seen high from the edge after the one that raised it.
  function automatic bit in_blackout();
    return reset_fall >= 0 && cycle >= reset_fall && cycle < reset_fall + RESET_ENTRY;
  endfunction

  function automatic longint ready_cycle();
    return reset_rise + READY_EDGE + 1;
  endfunction

  function automatic bit core_in_reset();
    return reset_fall >= 0 && (!rst_n || reset_rise < reset_fall || cycle < ready_cycle());
  endfunction

  // ===========================================================================
  // Packet registration and decisions
  // ===========================================================================

  function automatic void register_packet(int s, packet_t packet);
    expected_t expected;
    record_t   record;
    expected.number    = packet.number;
    expected.seed      = packet.seed;
    expected.length    = packet.length;
    expected.voq       = packet.voq;
    expected.dp        = packet.dp;
    expected.cells     = cell_count(packet.length);
    expected.next_cell = 0;
    expected_queue[s].push_back(expected);
    record.number       = packet.number;
    record.slice        = s;
    record.voq          = packet.voq;
    record.length       = packet.length;
    record.cells        = expected.cells;
    record.admitted     = 0;
    record.decided      = 1'b0;
    record.expect_cells = packet.expect_cells;
    record.group        = packet.group;
    records[packet.number] = record;
  endfunction

  function automatic void decide_packet(int number, int admitted);
    record_t record;
    if (!records.exists(number)) begin
      return;
    end
    record = records[number];
    record.admitted = admitted;
    record.decided  = 1'b1;
    records[number] = record;
    for (int beat = 0; beat < beat_count(record.length); beat++) begin
      beat_accepted.delete(longint'(number) * 256 + beat);
    end
    for (int index = 0; index < record.cells; index++) begin
      request_delay.delete(longint'(number) * 256 + index);
    end
    cells_refused += record.cells - admitted;
    if (admitted > 0 && admitted < record.cells) begin
      markers_expected[record.voq]++;
      marker_slices_expected[record.slice][record.voq]++;
    end
  endfunction

  // ===========================================================================
  // Cell-write checks
  // ===========================================================================

  function automatic string header_text(logic [511:0] beat);
    return $sformatf("voq %0d dp %0d first %0d last %0d bytes %0d index %0d crc %h",
                     beat[7:0], beat[9:8], beat[10], beat[11], beat[23:16], beat[31:24],
                     beat[63:32]);
  endfunction

  // Header fields and CRC name a cell, and the CRC stands for its payload.
  function automatic bit same_identity(logic [2047:0] expected, logic [2047:0] got);
    return expected[63:0] == got[63:0];
  endfunction

  function automatic void report_content(int s, logic [2047:0] expected, logic [2047:0] got);
    for (int i = 0; i < 256; i++) begin
      if (expected[8*i +: 8] !== got[8*i +: 8]) begin
        fail($sformatf("cw%0d cell at 0x%h: beat %0d byte %0d expected %h got %h (%s)", s,
                       cw_cell_addr[s], i / 64, i % 64, expected[8*i +: 8], got[8*i +: 8],
                       i < 16 ? "header" : "payload"));
        return;
      end
    end
  endfunction

  // A slice's request leaves the cycle after the beat that completes its
  // cell, or four cycles after the request before it if that is later. Beat 0
  // then reaches the pins at most CELL_LATENCY_1 cycles after the request's
  // earliest cycle, and never more than CELL_LATENCY after the beat.
  function automatic void note_cell_requests(int s, packet_t packet, int beat);
    longint request;
    int     last_byte;
    for (int index = BEAT_BYTES * beat / PAYLOAD_BYTES;
         index <= (BEAT_BYTES * beat + BEAT_BYTES - 1) / PAYLOAD_BYTES; index++) begin
      last_byte = PAYLOAD_BYTES * (index + 1);
      if (last_byte > packet.length) begin
        last_byte = packet.length;
      end
      if (index < cell_count(packet.length) && (last_byte - 1) / BEAT_BYTES == beat) begin
        request = cycle + 1;
        if (request < request_model[s] + SLOT_PERIOD) begin
          request = request_model[s] + SLOT_PERIOD;
        end
        request_model[s] = request;
        request_delay[longint'(packet.number) * 256 + index] = int'(request - cycle - 1);
      end
    end
  endfunction

  function automatic void check_latency(int s, expected_t front);
    int     last_byte;
    int     last_beat;
    longint key;
    longint cell_key;
    int     latency;
    int     limit;
    last_byte = PAYLOAD_BYTES * (front.next_cell + 1);
    if (last_byte > front.length) begin
      last_byte = front.length;
    end
    last_beat = (last_byte - 1) / BEAT_BYTES;
    key = longint'(front.number) * 256 + last_beat;
    if (!beat_accepted.exists(key)) begin
      return;
    end
    cell_key = longint'(front.number) * 256 + front.next_cell;
    limit = CELL_LATENCY_1;
    if (request_delay.exists(cell_key)) begin
      limit += request_delay[cell_key];
      request_delay.delete(cell_key);
    end
    if (limit > CELL_LATENCY) begin
      limit = CELL_LATENCY;
    end
    latency = int'(cw_cell_beat0[s] - beat_accepted[key]);
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (limit == CELL_LATENCY_1 && latency > latency_single_max) begin
      latency_single_max = latency;
    end
    if (latency > limit) begin
      fail($sformatf("cw%0d cell %0d of voq %0d left %0d cycles after its last input beat, over %0d",
                     s, front.next_cell, front.voq, latency, limit));
    end
  endfunction

  // A cell of a frozen VOQ whose last beat was accepted FREEZE_LEAD cycles
  // before the error answer that froze it, or later, must be refused. The
  // outcome of an earlier cell is free.
  function automatic void check_frozen_admission(int s, expected_t front);
    int     last_byte;
    longint key;
    if (!frozen[front.voq]) begin
      return;
    end
    last_byte = PAYLOAD_BYTES * (front.next_cell + 1);
    if (last_byte > front.length) begin
      last_byte = front.length;
    end
    key = longint'(front.number) * 256 + (last_byte - 1) / BEAT_BYTES;
    if (beat_accepted.exists(key) && beat_accepted[key] >= frozen_since[front.voq] - FREEZE_LEAD) begin
      fail($sformatf("cw%0d cell %0d of voq %0d admitted, its last input beat came in cycle %0d and the error answer that froze the voq in %0d",
                     s, front.next_cell, front.voq, beat_accepted[key], frozen_since[front.voq]));
    end
  endfunction

  // Cell 0 is written at its VOQ's placeholder and cell k at pointer
  // k + SLICES - 1, because the reserves took the first SLICES pointers and
  // each cell's pointer becomes the next placeholder. Round n / 4 takes one
  // pointer from every bank, and a list gives rising indices with two held
  // ahead in no fixed order, so an index runs at most one ahead of its round.
  function automatic void check_refill_address(int s);
    int          n;
    logic [1:0]  bank;
    int          highest;
    logic [12:0] got;
    if (!refill_watch || s != refill_slice) begin
      return;
    end
    got = cw_cell_addr[s];
    if (refill_seen == 0) begin
      if (got !== placeholder(refill_voq)) begin
        fail($sformatf("refill order: cell 0 of voq %0d on cw%0d expected at its placeholder 0x%h, got 0x%h",
                       refill_voq, s, placeholder(refill_voq), got));
      end
    end else begin
      n       = refill_seen + SLICES - 1;
      bank    = refill_bank(n);
      highest = FIRST_FREE + n / 4 + 1;
      if (got[12:11] !== bank || int'(got[10:0]) < FIRST_FREE || int'(got[10:0]) > highest) begin
        fail($sformatf("refill order: cell %0d of voq %0d on cw%0d expected in bank %0d at index %0d to %0d, got 0x%h (bank %0d index %0d)",
                       refill_seen, refill_voq, s, bank, FIRST_FREE, highest, got, got[12:11],
                       got[10:0]));
      end
    end
    refill_seen++;
  endfunction

  // The cell must be the next one of the front packet, or the first cell of
  // a later packet when the cells between them were refused.
  function automatic void cell_complete(int s);
    logic [2047:0] expected;
    expected_t     front;
    written_t      written;
    int            match;
    last_activity = cycle;

    if (expected_queue[s].size() == 0) begin
      fail($sformatf("cw%0d: cell at 0x%h with no packet left to send it (%s)", s,
                     cw_cell_addr[s], header_text(cw_cell_data[s][511:0])));
      return;
    end
    match = -1;
    for (int i = 0; i < expected_queue[s].size(); i++) begin
      front    = expected_queue[s][i];
      expected = build_cell(front.seed, front.length, front.voq, front.dp,
                            i == 0 ? front.next_cell : 0);
      if (same_identity(expected, cw_cell_data[s])) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      front    = expected_queue[s][0];
      expected = build_cell(front.seed, front.length, front.voq, front.dp, front.next_cell);
      fail($sformatf("cw%0d cell at 0x%h matches no cell sent: expected %s, got %s", s,
                     cw_cell_addr[s], header_text(expected[511:0]),
                     header_text(cw_cell_data[s][511:0])));
      return;
    end
    if (match > 0 && !refusals_allowed) begin
      front    = expected_queue[s][0];
      expected = build_cell(front.seed, front.length, front.voq, front.dp, front.next_cell);
      fail($sformatf("cw%0d cell at 0x%h: expected %s, got %s", s, cw_cell_addr[s],
                     header_text(expected[511:0]), header_text(cw_cell_data[s][511:0])));
    end
    for (int i = 0; i < match; i++) begin
      front = expected_queue[s].pop_front();
      decide_packet(front.number, front.next_cell);
    end
    if (match > 0) begin
      front = expected_queue[s][0];
      expected = build_cell(front.seed, front.length, front.voq, front.dp, 0);
    end
    if (expected !== cw_cell_data[s]) begin
      report_content(s, expected, cw_cell_data[s]);
    end

    front = expected_queue[s][0];
    check_latency(s, front);
    check_frozen_admission(s, front);
    front.next_cell++;
    expected_queue[s][0] = front;
    cells_admitted++;
    if (measuring) begin
      window_admitted++;
    end

    written.voq    = front.voq;
    written.ptr    = cw_cell_addr[s];
    written.slice  = s;
    written.nbytes = cw_cell_data[s][23:16];
    written.last   = cw_cell_data[s][11];
    written.beat0  = cw_cell_beat0[s];
    written.number = front.number;
    written_queue.push_back(written);
    check_refill_address(s);

    if (front.next_cell == front.cells) begin
      decide_packet(front.number, front.cells);
      void'(expected_queue[s].pop_front());
    end
  endfunction

  function automatic string owner_name(owner_t value);
    case (value)
      OWNER_CORE:    return "free or a placeholder";
      OWNER_WRITTEN: return "a queued cell";
      default:       return "held by the fabric";
    endcase
  endfunction

  // A written cell not yet announced sits at its VOQ's placeholder, which
  // an empty answer may name.
  function automatic bit unannounced_cell(logic [7:0] voq, logic [12:0] ptr, longint accepted);
    for (int s = 0; s < SLICES; s++) begin
      if (cw_in_cell[s] && cw_cell_addr[s] == ptr) begin
        return 1'b1;
      end
    end
    foreach (written_queue[i]) begin
      if (written_queue[i].voq == voq && written_queue[i].ptr == ptr) begin
        return 1'b1;
      end
    end
    for (int i = 0; i < voq_queue[voq].size(); i++) begin
      if (voq_queue[voq][i].ptr == ptr
          && voq_queue[voq][i].announced > accepted + ANNOUNCE_SEEN) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void cell_write_owner(int s, logic [12:0] addr, int beat);
    if (owner[addr] == OWNER_FABRIC) begin
      fail($sformatf("cw%0d beat %0d writes 0x%h, held by the fabric since cycle %0d", s, beat,
                     addr, owner_since[addr]));
    end else if (beat == 0 && owner[addr] == OWNER_WRITTEN) begin
      fail($sformatf("cw%0d writes 0x%h, which holds a cell queued since cycle %0d", s, addr,
                     owner_since[addr]));
    end
    if (beat == 0) begin
      owner[addr]       = OWNER_WRITTEN;
      owner_since[addr] = cycle;
    end
  endfunction

  // Between beats the address, beat number and data hold the last beat's values.
  function automatic void check_cell_write_hold(int s);
    if (core_in_reset()) begin
      cw_hold_known[s] = 1'b0;
    end else if (cw_valid[s] === 1'b1) begin
      cw_hold_known[s] = 1'b1;
      cw_hold_addr[s]  = cw_addr[s];
      cw_hold_beat[s]  = cw_beat[s];
      cw_hold_data[s]  = cw_data[s];
    end else if (cw_hold_known[s] && (cw_addr[s] !== cw_hold_addr[s]
                                      || cw_beat[s] !== cw_hold_beat[s]
                                      || cw_data[s] !== cw_hold_data[s])) begin
      fail($sformatf("cw%0d: address, beat or data changed with valid 0 (addr 0x%h beat %0d, held 0x%h beat %0d)",
                     s, cw_addr[s], cw_beat[s], cw_hold_addr[s], cw_hold_beat[s]));
      cw_hold_known[s] = 1'b0;
    end
  endfunction

  function automatic void monitor_cell_writes();
    for (int s = 0; s < SLICES; s++) begin
      check_cell_write_hold(s);
      if (cw_valid[s] === 1'b1) begin
        if (cw_beat[s] == 2'd0) begin
          if (cw_in_cell[s]) begin
            fail($sformatf("cw%0d: beat 0 at 0x%h while beat %0d of the cell at 0x%h is due", s,
                           cw_addr[s], cw_next_beat[s], cw_cell_addr[s]));
          end
          cw_in_cell[s]    = 1'b1;
          cw_next_beat[s]  = 1;
          cw_cell_addr[s]  = cw_addr[s];
          cw_cell_beat0[s] = cycle;
          cw_cell_data[s][511:0] = cw_data[s];
          cell_write_owner(s, cw_addr[s], 0);
        end else if (!cw_in_cell[s] || int'(cw_beat[s]) != cw_next_beat[s]
                     || cw_addr[s] != cw_cell_addr[s]) begin
          if (cw_in_cell[s]) begin
            fail($sformatf("cw%0d: beat %0d at 0x%h, expected beat %0d at 0x%h", s, cw_beat[s],
                           cw_addr[s], cw_next_beat[s], cw_cell_addr[s]));
          end else begin
            fail($sformatf("cw%0d: beat %0d at 0x%h with no cell open, valid did not fall", s,
                           cw_beat[s], cw_addr[s]));
          end
          cw_in_cell[s] = 1'b0;
        end else begin
          cw_cell_data[s][512*cw_next_beat[s] +: 512] = cw_data[s];
          cell_write_owner(s, cw_addr[s], cw_next_beat[s]);
          cw_next_beat[s]++;
          if (cw_next_beat[s] == 4) begin
            cw_in_cell[s] = 1'b0;
            cell_complete(s);
          end
        end
      end else if (cw_in_cell[s]) begin
        fail($sformatf("cw%0d: valid fell before beat %0d of the cell at 0x%h", s,
                       cw_next_beat[s], cw_cell_addr[s]));
        cw_in_cell[s] = 1'b0;
      end
    end
  endfunction

  // ===========================================================================
  // Announcements
  // ===========================================================================

  function automatic void push_entry(logic [7:0] voq, entry_t entry);
    voq_queue[voq].push_back(entry);
  endfunction

  function automatic void monitor_announcements();
    entry_t   entry;
    written_t written;
    if (dq_enq_valid === 1'b1) begin
      last_activity = cycle;
      entry.announced = cycle;
      entry.corrupt   = 1'b0;
      entry.suspect   = 1'b0;
      if (written_queue.size() > 0 && written_queue[0].beat0 + ANNOUNCE_DELAY == cycle) begin
        written = written_queue.pop_front();
        if (written.voq != dq_enq_voq) begin
          fail($sformatf("dq_enq_voq %0d, the cell at 0x%h written in cycle %0d is for voq %0d",
                         dq_enq_voq, written.ptr, written.beat0, written.voq));
        end
        entry.kind   = KIND_DATA;
        entry.ptr    = written.ptr;
        entry.slice  = written.slice;
        entry.nbytes = written.nbytes;
        entry.eop    = written.last;
        push_entry(written.voq, entry);
      end else begin
        entry.kind   = KIND_MARKER;
        entry.ptr    = '0;
        entry.slice  = 0;
        entry.nbytes = '0;
        entry.eop    = 1'b1;
        markers_announced++;
        markers_seen[dq_enq_voq]++;
        push_entry(dq_enq_voq, entry);
      end
    end

    if (written_queue.size() > 0 && written_queue[0].beat0 + ANNOUNCE_DELAY <= cycle) begin
      written = written_queue.pop_front();
      fail($sformatf("cell at 0x%h for voq %0d written from cycle %0d not announced in cycle %0d",
                     written.ptr, written.voq, written.beat0, written.beat0 + ANNOUNCE_DELAY));
    end
  endfunction

  // ===========================================================================
  // Dequeue responses
  // ===========================================================================

  function automatic kind_t response_kind();
    if (dq_rsp_error) begin
      return KIND_ERROR;
    end
    if (dq_rsp_empty) begin
      return KIND_EMPTY;
    end
    if (dq_rsp_trim) begin
      return KIND_MARKER;
    end
    return KIND_DATA;
  endfunction

  function automatic string response_text();
    return $sformatf("ptr 0x%h bytes %0d slice %0d eop %0d trim %0d empty %0d error %0d",
                     dq_rsp_ptr, dq_rsp_bytes, dq_rsp_slice, dq_rsp_eop, dq_rsp_trim,
                     dq_rsp_empty, dq_rsp_error);
  endfunction

  function automatic void hold_pointer(logic [12:0] ptr);
    held_t held;
    held.ptr = ptr;
    held.due = cycle + random_range(release_min, release_max);
    held_queue.push_back(held);
  endfunction

  function automatic string queue_text(logic [7:0] voq);
    if (voq_queue[voq].size() > 0) begin
      return $sformatf(", its next %s at 0x%h was announced in cycle %0d",
                       kind_name(voq_queue[voq][0].kind), voq_queue[voq][0].ptr,
                       voq_queue[voq][0].announced);
    end
    foreach (written_queue[i]) begin
      if (written_queue[i].voq == voq) begin
        return $sformatf(", its cell at 0x%h was written from cycle %0d and not yet announced",
                         written_queue[i].ptr, written_queue[i].beat0);
      end
    end
    return ", nothing announced for it";
  endfunction

  function automatic void check_response(request_t request);
    logic [7:0] voq;
    kind_t      expected;
    kind_t      got;
    entry_t     entry;
    bit         has_entry;
    string      where;

    voq       = request.voq;
    got       = response_kind();
    has_entry = voq_queue[voq].size() > 0;
    where     = $sformatf("dq response for voq %0d accepted in cycle %0d", voq,
                          request.accepted);
    responses_seen++;

    if ($isunknown({dq_rsp_ptr, dq_rsp_bytes, dq_rsp_slice, dq_rsp_eop, dq_rsp_trim,
                    dq_rsp_empty, dq_rsp_error})) begin
      fail($sformatf("%s: unknown bits (%s)", where, response_text()));
      return;
    end
    if (dq_rsp_error + dq_rsp_empty + dq_rsp_trim > 1) begin
      fail($sformatf("%s: more than one of error, empty and trim (%s)", where, response_text()));
    end

    if (has_entry) begin
      entry = voq_queue[voq][0];
    end
    if (request.too_soon || frozen[voq]) begin
      expected = KIND_ERROR;
    end else if (has_entry && entry.announced <= request.accepted + ANNOUNCE_SEEN) begin
      expected = entry.corrupt || entry.suspect && got == KIND_ERROR ? KIND_ERROR : entry.kind;
      if (entry.announced > request.accepted) begin
        announce_meetings[entry.announced - request.accepted]++;
      end
    end else begin
      expected = KIND_EMPTY;
      if (has_entry && entry.announced <= request.accepted + 2 * DEQUEUE_SPACING) begin
        announce_meetings[entry.announced - request.accepted]++;
      end
    end
    last_kind[voq] = got;

    if (got != expected) begin
      fail($sformatf("%s: expected %s, got %s (%s)%s", where, kind_name(expected), kind_name(got),
                     response_text(), queue_text(voq)));
      // Follow the answer given where the queue allows it, to report the
      // first fault only.
      if (has_entry && got == entry.kind && !entry.corrupt) begin
        expected = got;
      end else begin
        return;
      end
    end

    case (expected)
      KIND_ERROR: begin
        if ({dq_rsp_ptr, dq_rsp_bytes, dq_rsp_slice, dq_rsp_eop, dq_rsp_trim} != '0) begin
          fail($sformatf("%s: error answer with fields set (%s)", where, response_text()));
        end
        if (!request.too_soon && !frozen[voq] && has_entry && (entry.corrupt || entry.suspect)) begin
          frozen[voq]       = 1'b1;
          frozen_since[voq] = cycle;
        end
      end

      KIND_EMPTY: begin
        if ({dq_rsp_bytes, dq_rsp_slice, dq_rsp_eop, dq_rsp_trim} != '0) begin
          fail($sformatf("%s: empty answer with fields set (%s)", where, response_text()));
        end
        if (head_known[voq] && dq_rsp_ptr != head_pointer[voq]) begin
          fail($sformatf("%s: empty with head 0x%h, the head is 0x%h", where, dq_rsp_ptr,
                         head_pointer[voq]));
        end
        if (owner[dq_rsp_ptr] == OWNER_FABRIC
            || owner[dq_rsp_ptr] == OWNER_WRITTEN
               && !unannounced_cell(voq, dq_rsp_ptr, request.accepted)) begin
          fail($sformatf("%s: empty head 0x%h is %s", where, dq_rsp_ptr,
                         owner_name(owner[dq_rsp_ptr])));
        end
        head_known[voq]   = 1'b1;
        head_pointer[voq] = dq_rsp_ptr;
      end

      KIND_DATA: begin
        void'(voq_queue[voq].pop_front());
        if (dq_rsp_ptr != entry.ptr || dq_rsp_bytes != entry.nbytes
            || int'(dq_rsp_slice) != entry.slice || dq_rsp_eop != entry.eop) begin
          fail($sformatf("%s: expected ptr 0x%h bytes %0d slice %0d eop %0d, got %s", where,
                         entry.ptr, entry.nbytes, entry.slice, entry.eop, response_text()));
        end
        if (head_known[voq] && entry.ptr != head_pointer[voq]) begin
          fail($sformatf("%s: cell at 0x%h linked where the head was 0x%h", where, entry.ptr,
                         head_pointer[voq]));
        end
        if (owner[dq_rsp_ptr] != OWNER_WRITTEN) begin
          fail($sformatf("%s: pointer 0x%h returned twice or never written", where, dq_rsp_ptr));
        end
        owner[dq_rsp_ptr]       = OWNER_FABRIC;
        owner_since[dq_rsp_ptr] = cycle;
        head_known[voq] = 1'b0;
        hold_pointer(dq_rsp_ptr);
        descriptors_dequeued++;
        if (measuring) begin
          window_dequeued++;
        end
      end

      KIND_MARKER: begin
        void'(voq_queue[voq].pop_front());
        if (!dq_rsp_eop || dq_rsp_bytes != 0) begin
          fail($sformatf("%s: end-marker needs eop 1 and bytes 0 (%s)", where, response_text()));
        end
        if (head_known[voq] && dq_rsp_ptr != head_pointer[voq]) begin
          fail($sformatf("%s: end-marker at 0x%h where the head was 0x%h", where, dq_rsp_ptr,
                         head_pointer[voq]));
        end
        if (owner[dq_rsp_ptr] != OWNER_CORE) begin
          fail($sformatf("%s: end-marker pointer 0x%h is %s", where, dq_rsp_ptr,
                         owner_name(owner[dq_rsp_ptr])));
        end
        marker_slices[dq_rsp_slice][voq]++;
        owner[dq_rsp_ptr]       = OWNER_FABRIC;
        owner_since[dq_rsp_ptr] = cycle;
        head_known[voq] = 1'b0;
        hold_pointer(dq_rsp_ptr);
        descriptors_dequeued++;
        if (measuring) begin
          window_dequeued++;
        end
      end

      default: ;
    endcase
  endfunction

  function automatic void monitor_responses();
    request_t request;
    if (request_queue.size() > 0 && request_queue[0].due == cycle) begin
      request = request_queue.pop_front();
      in_flight[request.voq]--;
      if (dq_rsp_valid !== 1'b1) begin
        fail($sformatf("no dq response in cycle %0d for voq %0d accepted in cycle %0d", cycle,
                       request.voq, request.accepted));
      end else begin
        check_response(request);
      end
    end else if (dq_rsp_valid === 1'b1) begin
      fail($sformatf("dq response (%s) with no request accepted %0d cycles before",
                     response_text(), RESPONSE_DELAY));
    end
  endfunction

  // ===========================================================================
  // Scheduler and releases
  // ===========================================================================

  function automatic bit eligible(int voq);
    return sched_mask[voq] && !frozen[voq] && voq_queue[voq].size() > in_flight[voq]
           && cycle + 1 - last_accept[voq] >= 4;
  endfunction

  function automatic void drive_requests();
    bit accepted;
    int voq;
    accepted = dq_req_valid && dq_req_ready === 1'b1;
    if (accepted && !in_blackout()) begin
      request_t request;
      request.voq      = dq_req_voq;
      request.accepted = cycle;
      request.due      = cycle + RESPONSE_DELAY;
      request.too_soon = cycle - last_accept[dq_req_voq] < 4;
      last_accept[dq_req_voq] = cycle;
      in_flight[dq_req_voq]++;
      request_queue.push_back(request);
      direct_last = cycle;
      requests_taken++;
    end
    if (dq_req_valid && !accepted) begin
      return;
    end
    dq_req_valid <= 1'b0;

    case (sched_mode)
      SCHED_AUTO: begin
        bit found;
        found = 1'b0;
        if (chance(sched_percent)) begin
          for (int i = 0; i < VOQS; i++) begin
            voq = (sched_next + i) % VOQS;
            if (eligible(voq)) begin
              dq_req_valid <= 1'b1;
              dq_req_voq   <= 8'(voq);
              sched_next   = (voq + 1) % VOQS;
              found        = 1'b1;
              break;
            end
          end
        end

        // Idle cycles probe a queue at random, often an empty one, whose
        // placeholder may be a pointer released before.
        if (!found && chance(probe_percent)) begin
          voq = random_range(0, VOQS - 1);
          if (sched_mask[voq] && !frozen[voq] && cycle + 1 - last_accept[voq] >= 4) begin
            dq_req_valid <= 1'b1;
            dq_req_voq   <= 8'(voq);
          end
        end
      end

      SCHED_DIRECT: begin
        if (direct_voq.size() > 0 && cycle + 1 >= direct_last + direct_delay[0]) begin
          dq_req_valid <= 1'b1;
          dq_req_voq   <= direct_voq.pop_front();
          void'(direct_delay.pop_front());
          direct_issued++;
        end
      end

      SCHED_SWEEP: begin
        dq_req_valid <= 1'b1;
        dq_req_voq   <= 8'(sweep_base + sweep_stride * int'((cycle + 1) % sweep_count));
      end

      default: ;
    endcase
  endfunction

  function automatic void drive_releases();
    bit accepted;
    int pick;
    accepted = dq_rel_valid && dq_rel_ready === 1'b1;
    if (accepted && !in_blackout()) begin
      if (release_stale) begin
        void'(stale_queue.pop_front());
        if (traffic_written) begin
          fail($sformatf("dq_rel took 0x%h, held from before the core reset", dq_rel_ptr));
        end
      end else begin
        if (owner[dq_rel_ptr] != OWNER_FABRIC) begin
          fail($sformatf("release of 0x%h accepted, but the fabric does not hold it",
                         dq_rel_ptr));
        end
        owner[dq_rel_ptr]       = OWNER_CORE;
        owner_since[dq_rel_ptr] = cycle;
      end
    end
    if (accepted) begin
      release_busy = 1'b0;
    end
    if (dq_rel_valid && !accepted && !drop_release) begin
      return;
    end
    dq_rel_valid <= 1'b0;
    if (drop_release) begin
      release_busy = 1'b0;
      return;
    end

    if (release_stale) begin
      if (stale_queue.size() > 0) begin
        dq_rel_valid <= 1'b1;
        dq_rel_ptr   <= stale_queue[0].ptr;
      end
      return;
    end
    if (release_hold) begin
      return;
    end

    if (release_bank0_burst) begin
      int bank0;
      bank0 = 0;
      foreach (held_queue[i]) begin
        bank0 += (held_queue[i].ptr[12:11] == 2'd0);
      end
      if (bank0 >= 48) begin
        bank0_bursting = 1'b1;
      end else if (bank0 == 0) begin
        bank0_bursting = 1'b0;
      end
    end

    pick = -1;
    foreach (held_queue[i]) begin
      if (release_bank >= 0 && held_queue[i].ptr[12:11] != 2'(release_bank)) begin
        continue;
      end
      if (release_bank0_burst && held_queue[i].ptr[12:11] == 2'd0) begin
        if (bank0_bursting) begin
          pick = i;
          break;
        end
      end else if (held_queue[i].due <= cycle && !bank0_bursting) begin
        pick = i;
        if (!release_bank0_burst) begin
          break;
        end
      end
    end
    if (pick >= 0) begin
      dq_rel_valid    <= 1'b1;
      dq_rel_ptr      <= held_queue[pick].ptr;
      release_current = held_queue[pick];
      release_busy    = 1'b1;
      held_queue.delete(pick);
    end
  endfunction

  // ===========================================================================
  // Packet drivers and feeders
  // ===========================================================================

  function automatic void feed_packets();
    packet_t packet;
    for (int s = 0; s < SLICES; s++) begin
      if (feed_on[s] && send_queue[s].size() < 2) begin
        packet.number       = packet_number++;
        packet.voq          = 8'(feed_voq_base[s]
                                 + feed_voq_stride * random_range(0, feed_voq_count - 1));
        packet.dp           = feed_dp >= 0 ? 2'(feed_dp) : 2'(random_range(0, 3));
        packet.length       = random_range(feed_min_length, feed_max_length);
        packet.seed         = random32();
        packet.gap          = feed_gap_max > 0 ? random_range(0, feed_gap_max) : 0;
        packet.group        = 0;
        packet.expect_cells = ANY;
        send_queue[s].push_back(packet);
      end
    end
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random32();
    end
    return value;
  endfunction

  function automatic logic [511:0] keep_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      mask[8*i +: 8] = {8{keep[i]}};
    end
    return mask;
  endfunction

  // tready idles for exactly one cycle after beat 12 of every 15 and for up
  // to TLAST_IDLE cycles after a tlast beat.
  localparam int IDLE_NONE  = 0;
  localparam int IDLE_GAP   = 1;
  localparam int IDLE_TLAST = 2;

  function automatic void check_input_idle(int s);
    bit ready;
    ready = pkt_tready[s] === 1'b1;
    if (idle_reason[s] == IDLE_NONE) begin
      return;
    end
    if (!ready) begin
      idle_count[s]++;
      return;
    end
    if (idle_reason[s] == IDLE_GAP) begin
      if (idle_count[s] == 0) begin
        fail($sformatf("pkt%0d_tready stayed 1 in the cycle after beat %0d of a packet", s,
                       driver_beat[s]));
      end
      gap_idle_max = idle_count[s] > gap_idle_max ? idle_count[s] : gap_idle_max;
    end else begin
      tlast_idle_max = idle_count[s] > tlast_idle_max ? idle_count[s] : tlast_idle_max;
    end
    idle_reason[s] = IDLE_NONE;
  endfunction

  function automatic void drive_packets();
    bit     accepted;
    packet_t packet;
    for (int s = 0; s < SLICES; s++) begin
      accepted = pkt_tvalid[s] && pkt_tready[s] === 1'b1;
      if (!in_blackout() && !core_in_reset() && !discard[s]) begin
        check_input_idle(s);
      end else begin
        idle_reason[s] = IDLE_NONE;
      end
      if (accepted) begin
        last_activity = cycle;
        if (in_blackout()) begin
          // lost with the reset
        end else if (discard[s]) begin
          if (pkt_tlast[s]) begin
            discard[s] = 1'b0;
          end
        end else begin
          if (driver_beat[s] == 0) begin
            register_packet(s, driver_packet[s]);
            if (starts_barred) begin
              fail($sformatf("pkt%0d took the first beat of a packet with TRAFFIC_EN cleared", s));
            end
          end
          beat_accepted[longint'(driver_packet[s].number) * 256 + driver_beat[s]] = cycle;
          note_cell_requests(s, driver_packet[s], driver_beat[s]);
          idle_count[s] = 0;
          if (pkt_tlast[s]) begin
            idle_reason[s] = IDLE_TLAST;
          end else if (driver_beat[s] % 15 == INPUT_GAP_BEAT - 1) begin
            idle_reason[s] = IDLE_GAP;
          end
        end
        driver_beat[s]++;
        if (pkt_tlast[s]) begin
          driver_active[s] = 1'b0;
        end
      end
      if (pkt_tvalid[s] && !accepted) begin
        continue;
      end

      if (!driver_active[s] && send_queue[s].size() > 0) begin
        driver_packet[s] = send_queue[s].pop_front();
        driver_active[s] = 1'b1;
        driver_beat[s]   = 0;
        driver_gap[s]    = driver_packet[s].gap;
      end
      packet = driver_packet[s];

      // Fields that the port ignores carry noise: the data of every idle
      // cycle and of bytes without tkeep, and tuser after the first beat.
      if (driver_active[s] && driver_gap[s] == 0 && chance(valid_percent)) begin
        logic [63:0] keep;
        keep = input_keep(packet.length, driver_beat[s]);
        pkt_tvalid[s] <= 1'b1;
        pkt_tdata[s]  <= input_beat(packet.seed, packet.length, driver_beat[s])
                         | random512() & ~keep_mask(keep);
        pkt_tkeep[s]  <= keep;
        pkt_tlast[s]  <= driver_beat[s] == beat_count(packet.length) - 1;
        pkt_tuser[s]  <= driver_beat[s] == 0 ? {packet.dp, packet.voq} : 10'(random32());
      end else begin
        if (driver_active[s] && driver_gap[s] > 0) begin
          driver_gap[s]--;
        end
        pkt_tvalid[s] <= 1'b0;
        pkt_tdata[s]  <= random512();
        pkt_tkeep[s]  <= {random32(), random32()};
        pkt_tlast[s]  <= random32() & 1;
        pkt_tuser[s]  <= 10'(random32());
      end
    end
  endfunction

  function automatic bit drivers_idle();
    for (int s = 0; s < SLICES; s++) begin
      if (send_queue[s].size() > 0 || driver_active[s] || pkt_tvalid[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ===========================================================================
  // Core reset of the scoreboard
  // ===========================================================================

  function automatic void scoreboard_reset();
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < expected_queue[s].size(); i++) begin
        if (records.exists(expected_queue[s][i].number)) begin
          records.delete(expected_queue[s][i].number);
        end
      end
      expected_queue[s].delete();
      cw_in_cell[s]    = 1'b0;
      discard[s]       = 1'b1;
      request_model[s] = -100;
      for (int voq = 0; voq < VOQS; voq++) begin
        marker_slices[s][voq]          = 0;
        marker_slices_expected[s][voq] = 0;
      end
    end
    written_queue.delete();
    request_queue.delete();
    for (int voq = 0; voq < VOQS; voq++) begin
      voq_queue[voq].delete();
      head_known[voq]       = 1'b1;
      head_pointer[voq]     = placeholder(8'(voq));
      frozen[voq]           = 1'b0;
      frozen_since[voq]     = 0;
      in_flight[voq]        = 0;
      last_accept[voq]      = -100;
      markers_expected[voq] = 0;
      markers_seen[voq]     = 0;
    end
    if (release_busy && !release_stale) begin
      stale_queue.push_back(release_current);
    end
    foreach (held_queue[i]) begin
      stale_queue.push_back(held_queue[i]);
    end
    held_queue.delete();
    release_stale = stale_queue.size() > 0;
    for (int ptr = 0; ptr < POINTERS; ptr++) begin
      owner[ptr]       = OWNER_CORE;
      owner_since[ptr] = cycle;
    end
    cells_admitted       = 0;
    cells_refused        = 0;
    markers_announced    = 0;
    descriptors_dequeued = 0;
    traffic_written      = 1'b0;
    release_open         = 1'b0;
    core_ready_seen      = 1'b0;
  endfunction

  // ===========================================================================
  // Port rules around resets
  // ===========================================================================

  function automatic void check_reset_rules();
    bit in_window;
    if (!rst_n && last_rst_n) begin
      reset_fall = cycle;
      scoreboard_reset();
    end
    if (rst_n && !last_rst_n) begin
      reset_rise = cycle;
    end
    last_rst_n = rst_n;
    if (reset_fall < 0 || in_blackout()) begin
      return;
    end

    in_window = core_in_reset();
    outputs_judged = 1'b1;
    if (in_window) begin
      if (pkt_tready !== 4'b0000 || dq_req_ready !== 1'b0 || dq_rel_ready !== 1'b0) begin
        fail($sformatf("a ready is not 0 in reset or initialisation (tready %b req %b rel %b)",
                       pkt_tready, dq_req_ready, dq_rel_ready));
      end
      if (cw_valid !== 4'b0000 || dq_rsp_valid !== 1'b0 || dq_enq_valid !== 1'b0) begin
        fail($sformatf("a valid is not 0 in reset or initialisation (cw %b rsp %b enq %b)",
                       cw_valid, dq_rsp_valid, dq_enq_valid));
      end
      return;
    end

    if (cycle == ready_cycle() && dq_req_ready !== 1'b1) begin
      fail($sformatf("dq_req_ready is %b at the edge %0d after the rise of rst_n", dq_req_ready,
                     READY_EDGE + 2));
    end
    if ($isunknown({pkt_tready, cw_valid, dq_req_ready, dq_rsp_valid, dq_rel_ready,
                    dq_enq_valid})) begin
      fail($sformatf("unknown control output (tready %b cw %b req %b rsp %b rel %b enq %b)",
                     pkt_tready, cw_valid, dq_req_ready, dq_rsp_valid, dq_rel_ready,
                     dq_enq_valid));
    end
    if (!traffic_written && (pkt_tready !== 4'b0000 || dq_rel_ready !== 1'b0)) begin
      fail($sformatf("tready %b or dq_rel_ready %b rose before TRAFFIC_EN was written",
                     pkt_tready, dq_rel_ready));
    end
    if (dq_rel_ready === 1'b1) begin
      release_open = 1'b1;
    end
    if (release_open && dq_rel_ready !== dq_req_ready) begin
      fail($sformatf("dq_rel_ready %b differs from dq_req_ready %b once releases are open",
                     dq_rel_ready, dq_req_ready));
    end
  endfunction

  // ===========================================================================
  // Runs of dq_req_ready low
  // ===========================================================================

  function automatic void end_ready_low_run();
    if (ready_low_run > READY_LOW_LIMIT) begin
      fail($sformatf("%s: dq_req_ready low for %0d cycles in a row, from cycle %0d to %0d, over the limit of %0d",
                     ready_low_step, ready_low_run, ready_low_from, cycle - 1, READY_LOW_LIMIT));
    end
    ready_low_run = 0;
  endfunction

  function automatic void watch_ready_low();
    if (!ready_watch || core_in_reset()) begin
      ready_low_run = 0;
      return;
    end
    if (dq_req_ready === 1'b1) begin
      end_ready_low_run();
      return;
    end
    if (ready_low_run == 0) begin
      ready_low_from = cycle;
      ready_low_step = ready_watch_step;
    end
    ready_low_run++;
    if (ready_low_run > ready_low_longest) begin
      ready_low_longest = ready_low_run;
    end
  endfunction

  // ===========================================================================
  // Clock tick
  // ===========================================================================

  always @(posedge clk) begin
    cycle <= cycle + 1;
    check_reset_rules();
    if (outputs_judged && !in_blackout()) begin
      monitor_cell_writes();
      monitor_announcements();
      monitor_responses();
    end
    if (measuring) begin
      window_cycles++;
      ready_low_cycles += (dq_req_ready !== 1'b1);
    end
    watch_ready_low();
    drive_requests();
    drive_releases();
    feed_packets();
    drive_packets();
  end

  // ===========================================================================
  // APB master
  // ===========================================================================

  // The pin reaches the APB logic through two synchroniser stages, so pready
  // is judged from the fourth edge of a reset on.
  int apb_reset_edges = 0;

  always @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
      if (apb_reset_edges >= 4 && apb_pready === 1'b1) begin
        fail("apb_pready is 1 during the APB reset");
      end
    end else begin
      apb_reset_edges = 0;
    end
  end

  // The wait states of an access are judged only where the core's state
  // is settled: ready, or in reset, for APB_SETTLE core cycles on both sides
  // of the access. The first access after an APB reset may wait longer.
  localparam int APB_SETTLE = 60;
  bit apb_first_after_reset = 1'b1;

  always @(negedge apb_rst_n) begin
    apb_first_after_reset = 1'b1;
  end

  function automatic void check_wait_states(logic [11:0] addr, bit write, bit error,
                                            int waited, longint start, longint fall_at_start);
    bit    settled;
    bit    ready;
    string access;
    access = $sformatf("APB %s of 0x%h", write ? "write" : "read ", addr);
    if (apb_register(addr)) begin
      if (waited != 0) begin
        fail($sformatf("%s took %0d wait states, none expected", access, waited));
      end
      return;
    end
    if (!core_register(addr) || reset_fall != fall_at_start) begin
      return;
    end
    ready   = reset_rise > reset_fall && start >= ready_cycle() + APB_SETTLE;
    settled = ready || start >= reset_fall + RESET_ENTRY + APB_SETTLE
                       && (reset_rise < reset_fall || cycle + APB_SETTLE < ready_cycle());
    if (!settled) begin
      return;
    end
    if (ready && (waited < 4 || waited > 5)) begin
      fail($sformatf("%s took %0d wait states with the core ready, 4 or 5 expected", access,
                     waited));
    end
    if (!ready && (waited != 1 || !error)) begin
      fail($sformatf("%s took %0d wait states (pslverr %b) with the core in reset, 1 expected",
                     access, waited, error));
    end
  endfunction

  // Inputs change 1 ns after a rising edge and pready is sampled at the
  // falling edge, so no result depends on the order of processes at an edge.
  // With hold_in_reset the access stays presented through an APB reset, and
  // the answer after the reset is the one returned.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit hold_in_reset = 1'b0);
    int     waited;
    bit     judged;
    longint start;
    longint fall_at_start;
    aborted = 1'b0;
    rdata   = '0;
    error   = 1'b0;
    @(posedge apb_clk);
    #1.0;
    judged        = apb_rst_n && !apb_first_after_reset;
    start         = cycle;
    fall_at_start = reset_fall;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    #1.0;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (!apb_rst_n) begin
        judged = 1'b0;
        if (!hold_in_reset) begin
          aborted = 1'b1;
          break;
        end
      end else if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (apb_rst_n && $isunknown(apb_pready)) begin
        fail($sformatf("apb_pready unknown in an access to 0x%h", addr));
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB %s of 0x%h never ended", write ? "write" : "read", addr));
        aborted = 1'b1;
        break;
      end
    end
    if (!aborted) begin
      apb_first_after_reset = 1'b0;
      if (judged) begin
        check_wait_states(addr, write, error, waited, start, fall_at_start);
      end
    end
    @(posedge apb_clk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data,
                           input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    if (addr == REG_CTRL && data[0]) begin
      traffic_written = 1'b1;
    end
    apb_access(1'b1, addr, data, rdata, error, aborted);
    if (!aborted && error !== expect_error) begin
      fail($sformatf("APB write of 0x%h to 0x%h: pslverr %b, expected %b", data, addr, error,
                     expect_error));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    bit error;
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, aborted);
    if (!aborted && error !== expect_error) begin
      fail($sformatf("APB read of 0x%h: pslverr %b, expected %b", addr, error, expect_error));
    end
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected,
                           input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register 0x%h reads 0x%h, expected 0x%h (mask 0x%h)", addr, data,
                     expected, mask));
    end
  endtask

  // ===========================================================================
  // Sequencing helpers
  // ===========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    longint      start;
    start = cycle;
    forever begin
      apb_access(1'b0, REG_STATUS, '0, data, error, aborted);
      if (!aborted && error === 1'b0 && data[0] === 1'b1) begin
        break;
      end
      if (cycle - start > 3 * READY_EDGE) begin
        fail("STATUS never showed core ready after the core reset");
        break;
      end
    end
    if (reset_rise >= 0 && cycle < reset_rise + READY_EDGE) begin
      fail($sformatf("core ready %0d cycles after the reset, before initialisation can end",
                     cycle - reset_rise));
    end
    core_ready_seen = 1'b1;
    @(negedge clk);
  endtask

  task automatic core_reset(input int length);
    @(negedge clk);
    #0.13;
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.29;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length);
    @(negedge apb_clk);
    #1.3;
    apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #2.1;
    apb_rst_n = 1'b1;
  endtask

  task automatic power_up(input int core_length = 16, input int apb_length = 6);
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge clk);
        #0.29;
        rst_n = 1'b1;
      end
      begin
        repeat (apb_length) @(posedge apb_clk);
        #2.1;
        apb_rst_n = 1'b1;
      end
    join
    wait_core_ready();
  endtask

  task automatic set_profile(input int profile, input int dp, input logic [15:0] min_th,
                             input logic [15:0] max_th, input logic [7:0] slope,
                             input logic [15:0] tail_limit);
    logic [11:0] base;
    base = REG_PROFILE + 12'(64 * profile + 16 * dp);
    reg_write(base, {max_th, min_th});
    reg_write(base + 12'd4, {24'd0, slope});
    reg_write(base + 12'd8, {16'd0, tail_limit});
  endtask

  task automatic base_config(input bit enable = 1'b1);
    for (int dp = 0; dp < 4; dp++) begin
      reg_write(REG_PROFILE + 12'(16 * dp), 32'hFFFF_FFFF);
      reg_write(REG_PROFILE + 12'(16 * dp) + 12'd8, 32'h0000_FFFF);
    end
    reg_write(REG_COMMIT, 32'd1);
    if (enable) begin
      reg_write(REG_CTRL, 32'd1);
    end
  endtask

  task automatic send(input int s, input logic [7:0] voq, input logic [1:0] dp,
                      input int length, input int gap = 0, input int expect_cells = ANY,
                      input int group = 0, input logic [31:0] seed = 0);
    packet_t packet;
    packet.number       = packet_number++;
    packet.voq          = voq;
    packet.dp           = dp;
    packet.length       = length;
    packet.seed         = seed != 0 ? seed : random32();
    packet.gap          = gap;
    packet.group        = group;
    packet.expect_cells = expect_cells;
    send_queue[s].push_back(packet);
  endtask

  task automatic wait_drivers_idle(input int limit = 40000);
    longint start;
    start = cycle;
    while (!drivers_idle()) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("packet drivers did not finish");
        break;
      end
    end
  endtask

  // Waits until every cell written has been announced and nothing has moved
  // for 64 cycles, then takes every cell not written as refused.
  task automatic settle();
    longint start;
    wait_drivers_idle();
    start = cycle;
    forever begin
      @(negedge clk);
      if (written_queue.size() == 0 && cycle - last_activity > 64) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail("traffic did not settle");
        break;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      while (expected_queue[s].size() > 0) begin
        expected_t front;
        front = expected_queue[s].pop_front();
        decide_packet(front.number, front.next_cell);
      end
    end
    check_settled();
  endtask

  task automatic check_settled();
    foreach (records[number]) begin
      record_t record;
      record = records[number];
      if (!record.decided) begin
        fail($sformatf("packet %0d was never decided", number));
      end
      if (record.expect_cells != ANY && record.admitted != record.expect_cells) begin
        fail($sformatf("packet %0d (slice %0d, voq %0d, %0d cells): %0d cells admitted, %0d expected",
                       number, record.slice, record.voq, record.cells, record.admitted,
                       record.expect_cells));
      end
    end
    for (int voq = 0; voq < VOQS; voq++) begin
      if (markers_seen[voq] != markers_expected[voq]) begin
        fail($sformatf("voq %0d: %0d end-markers announced, %0d trimmed packets", voq,
                       markers_seen[voq], markers_expected[voq]));
      end
    end
  endtask

  task automatic wait_responses();
    longint start;
    start = cycle;
    while (request_queue.size() > 0 || dq_req_valid || direct_voq.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("dequeue requests were not answered");
        break;
      end
    end
  endtask

  task automatic dequeue_once(input logic [7:0] voq, input int delay = 4);
    int mode;
    mode = sched_mode;
    sched_mode = SCHED_DIRECT;
    direct_voq.push_back(voq);
    direct_delay.push_back(delay);
    wait_responses();
    sched_mode = mode;
  endtask

  task automatic drain(input logic [7:0] voq, input int expected = ANY);
    int count;
    count = 0;
    forever begin
      dequeue_once(voq);
      if (last_kind[voq] != KIND_DATA && last_kind[voq] != KIND_MARKER) begin
        break;
      end
      count++;
      if (count > POINTERS) begin
        break;
      end
    end
    if (expected != ANY && count != expected) begin
      fail($sformatf("voq %0d drained %0d descriptors, %0d expected", voq, count, expected));
    end
  endtask

  task automatic burst(input logic [7:0] voq, input int count, input int gap);
    int mode;
    int queued;
    mode = sched_mode;
    sched_mode = SCHED_DIRECT;
    queued = voq_queue[voq].size();
    for (int i = 0; i < count; i++) begin
      direct_voq.push_back(voq);
      direct_delay.push_back(gap);
    end
    wait_responses();
    sched_mode = mode;
    if (queued - voq_queue[voq].size() != count) begin
      fail($sformatf("voq %0d: %0d of %0d requests %0d cycles apart dequeued", voq,
                     queued - voq_queue[voq].size(), count, gap));
    end
  endtask

  task automatic drain_all();
    int mode;
    longint start;
    mode = sched_mode;
    sched_mode = SCHED_AUTO;
    sched_mask = '1;
    start = cycle;
    forever begin
      int left;
      left = 0;
      for (int voq = 0; voq < VOQS; voq++) begin
        if (!frozen[voq]) begin
          left += voq_queue[voq].size();
        end
      end
      if (left == 0 && request_queue.size() == 0 && !dq_req_valid) begin
        break;
      end
      @(negedge clk);
      if (cycle - start > 40000) begin
        fail("queues did not drain");
        break;
      end
    end
    sched_mode = mode;
  endtask

  task automatic release_all();
    longint start;
    release_hold        = 1'b0;
    release_bank0_burst = 1'b0;
    bank0_bursting      = 1'b0;
    release_bank        = -1;
    release_min         = 0;
    release_max         = 0;
    foreach (held_queue[i]) begin
      held_queue[i].due = cycle;
    end
    start = cycle;
    while (held_queue.size() > 0 || dq_rel_valid) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("released pointers were not taken");
        break;
      end
    end
  endtask

  task automatic discard_stale();
    drop_release = 1'b1;
    wait_cycles(2);
    stale_queue.delete();
    release_stale = 1'b0;
    drop_release  = 1'b0;
  endtask

  // The first packet after a core reset is discarded whole, and the second
  // leaves each slice's end-marker reserve filled.
  task automatic primers();
    for (int s = 0; s < SLICES; s++) begin
      send(s, 8'd255, 2'd0, 64);
      send(s, 8'd255, 2'd0, 64);
    end
    settle();
    drain(8'd255);
  endtask

  // Core reset between two parts of one run. The scheduler is stopped first,
  // because the part before may leave it requesting on its own.
  task automatic restart_core();
    sched_mode = SCHED_OFF;
    core_reset(16);
    wait_core_ready();
  endtask

  // Drains every queue, returns every pointer and compares the counters
  task automatic final_checks(input bit check_corrections = 1'b1,
                              input bit return_pointers = 1'b1);
    int linked;
    logic [31:0] status;
    for (int s = 0; s < SLICES; s++) begin
      feed_on[s] = 1'b0;
    end
    settle();
    drain_all();
    if (return_pointers) begin
      release_all();
    end else begin
      release_hold = 1'b1;
    end
    wait_cycles(32);
    linked = 0;
    for (int voq = 0; voq < VOQS; voq++) begin
      linked += voq_queue[voq].size();
      for (int s = 0; s < SLICES; s++) begin
        if (!frozen[voq] && marker_slices[s][voq] != marker_slices_expected[s][voq]) begin
          fail($sformatf("voq %0d: %0d end-markers from slice %0d, %0d trimmed packets", voq,
                         marker_slices[s][voq], s, marker_slices_expected[s][voq]));
        end
      end
    end
    reg_check(REG_ADMIT_COUNT, 32'(cells_admitted));
    reg_check(REG_DROP_COUNT, 32'(cells_refused));
    reg_check(REG_TRIM_COUNT, 32'(markers_announced));
    reg_check(REG_DEQ_COUNT, 32'(descriptors_dequeued));
    reg_check(REG_FREE_COUNT, 32'(FREE_AT_IDLE - linked - held_queue.size()));
    if (check_corrections) begin
      reg_check(REG_CORR_COUNT, 32'd0);
      reg_check(REG_STATUS, 32'd1, 32'h0000_0003);
    end
    note($sformatf("%0d cells admitted, %0d refused, %0d end-markers, %0d dequeued, %0d responses",
                   cells_admitted, cells_refused, markers_announced, descriptors_dequeued,
                   responses_seen));
    note($sformatf("longest wait from a cell's last input beat to its beat 0: %0d cycles, %0d for requests not held back",
                   latency_max, latency_single_max));
  endtask

  task automatic start_traffic(input int min_length, input int max_length, input int voq_count,
                               input int gap_max = 0);
    feed_min_length = min_length;
    feed_max_length = max_length;
    feed_voq_count  = voq_count;
    feed_gap_max    = gap_max;
    for (int s = 0; s < SLICES; s++) begin
      feed_voq_base[s] = s * voq_count;
      feed_on[s]       = 1'b1;
    end
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < SLICES; s++) begin
      feed_on[s] = 1'b0;
    end
  endtask

  function automatic void figure(string name, real value);
    figures.push_back($sformatf("FIGURE %s %0.3f", name, value));
  endfunction

  // ===========================================================================
  // Programs from the model
  // ===========================================================================

  localparam int PROGRAM_WORDS = 4096;

  logic [127:0] program_words [0:PROGRAM_WORDS-1];

  task automatic run_program(input string name);
    logic [127:0] op_word;
    logic [31:0]  data;
    bit           error;
    bit           aborted;
    int           index;
    string        path;

    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < PROGRAM_WORDS; i++) begin
      program_words[i] = '0;
    end
    $readmemh(path, program_words);
    if (program_words[0] == '0) begin
      fail($sformatf("program %s is empty or missing", path));
      return;
    end
    sched_mode = SCHED_DIRECT;

    for (index = 0; index < PROGRAM_WORDS; index++) begin
      op_word = program_words[index];
      @(negedge clk);
      case (op_word[127:120])
        OP_END: break;

        OP_APB_WRITE: begin
          reg_write(op_word[107:96], op_word[31:0], op_word[112]);
        end

        OP_APB_READ: begin
          apb_access(1'b0, op_word[107:96], '0, data, error, aborted);
          if (error !== op_word[112]) begin
            fail($sformatf("%s step %0d: read of 0x%h pslverr %b, expected %b", name, index,
                           op_word[107:96], error, op_word[112]));
          end else if (!error && (data & op_word[31:0]) !== op_word[63:32]) begin
            fail($sformatf("%s step %0d: read of 0x%h gives 0x%h, expected 0x%h", name, index,
                           op_word[107:96], data & op_word[31:0], op_word[63:32]));
          end
        end

        OP_PACKET: begin
          send(int'(op_word[113:112]), op_word[111:104], op_word[97:96], int'(op_word[95:80]),
               int'(op_word[47:40]), int'(op_word[31:16]), int'(op_word[39:32]),
               op_word[79:48]);
        end

        OP_SETTLE: begin
          settle();
        end

        OP_GROUP: begin
          int total;
          total = 0;
          foreach (records[number]) begin
            if (records[number].group == int'(op_word[39:32])) begin
              total += records[number].admitted;
            end
          end
          if (total != int'(op_word[15:0])) begin
            fail($sformatf("%s step %0d: group %0d admitted %0d cells, %0d expected", name,
                           index, op_word[39:32], total, op_word[15:0]));
          end
        end

        // Admitted total of a group whose decisions the LFSR takes
        OP_RANGE: begin
          int total;
          total = 0;
          foreach (records[number]) begin
            if (records[number].group == int'(op_word[39:32])) begin
              total += records[number].admitted;
            end
          end
          note($sformatf("%s step %0d: group %0d admitted %0d cells, %0d to %0d allowed", name,
                         index, op_word[39:32], total, op_word[15:0], op_word[31:16]));
          if (total < int'(op_word[15:0]) || total > int'(op_word[31:16])) begin
            fail($sformatf("%s step %0d: group %0d admitted %0d cells, %0d to %0d expected",
                           name, index, op_word[39:32], total, op_word[15:0], op_word[31:16]));
          end
        end

        // Requests for one VOQ closer than the four-cycle limit
        OP_RAPID: begin
          logic [7:0] voq;
          int         queued;
          voq    = op_word[111:104];
          queued = voq_queue[voq].size();
          for (int i = 0; i < int'(op_word[31:16]); i++) begin
            direct_voq.push_back(voq);
            direct_delay.push_back(i == 0 ? 2 * DEQUEUE_SPACING : int'(op_word[47:40]));
          end
          wait_responses();
          if (queued - voq_queue[voq].size() != int'(op_word[15:0])) begin
            fail($sformatf("%s step %0d: %0d requests %0d cycles apart for voq %0d dequeued %0d, %0d expected",
                           name, index, op_word[31:16], op_word[47:40], voq,
                           queued - voq_queue[voq].size(), op_word[15:0]));
          end
        end

        OP_DRAIN: begin
          if (op_word[47:40] != 8'd0) begin
            burst(op_word[111:104], int'(op_word[15:0]), int'(op_word[47:40]));
          end else begin
            drain(op_word[111:104], int'(op_word[15:0]));
          end
        end

        OP_DEQUEUE: begin
          dequeue_once(op_word[111:104]);
          if (last_kind[op_word[111:104]] != kind_t'(op_word[2:0])) begin
            fail($sformatf("%s step %0d: dequeue of voq %0d answered %s, expected %s", name,
                           index, op_word[111:104], kind_name(last_kind[op_word[111:104]]),
                           kind_name(kind_t'(op_word[2:0]))));
          end
        end

        OP_CORRUPT: begin
          if (voq_queue[op_word[111:104]].size() == 0) begin
            fail($sformatf("%s step %0d: voq %0d has no cell to corrupt", name, index,
                           op_word[111:104]));
          end else begin
            voq_queue[op_word[111:104]][0].corrupt = 1'b1;
          end
        end

        OP_WAIT: begin
          wait_cycles(int'(op_word[31:0]));
        end

        OP_SYNC: begin
          wait_drivers_idle();
        end

        // Requests in every cycle over count VOQs, stride apart, until a
        // sweep of count 0
        OP_SWEEP: begin
          if (op_word[15:0] == 0) begin
            sched_mode = SCHED_DIRECT;
            wait_responses();
          end else begin
            sweep_base   = int'(op_word[111:104]);
            sweep_stride = int'(op_word[23:16]);
            sweep_count  = int'(op_word[15:0]);
            sched_mode   = SCHED_SWEEP;
          end
        end

        default: begin
          fail($sformatf("%s step %0d: unknown operation %h", name, index, op_word[127:120]));
        end
      endcase
    end
  endtask

  // Bench cell builder against the model's cells
  task automatic check_cell_vectors();
    logic [127:0]  table_words [0:15];
    logic [511:0]  beats [0:255];
    logic [2047:0] cell_bits;
    int            checked;
    for (int i = 0; i < 16; i++) begin
      table_words[i] = '0;
    end
    $readmemh("tests/cases/cell_packets.hex", table_words);
    $readmemh("tests/cases/cells.hex", beats);
    checked = 0;
    for (int p = 0; p < 16; p++) begin
      int length;
      length = int'(table_words[p][63:48]);
      if (length == 0) begin
        continue;
      end
      for (int c = 0; c < cell_count(length); c++) begin
        cell_bits = build_cell(table_words[p][47:16], length, table_words[p][79:72],
                          table_words[p][65:64], c);
        for (int b = 0; b < 4; b++) begin
          if (cell_bits[512*b +: 512] !== beats[4 * (int'(table_words[p][15:0]) + c) + b]) begin
            fail($sformatf("bench cell builder differs from the model: packet %0d cell %0d beat %0d",
                           p, c, b));
          end
        end
        checked++;
      end
    end
    if (checked == 0) begin
      fail("tests/cases/cells.hex holds no cells");
    end
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  task automatic test_workload();
    int  backlog;
    int  target;
    longint start;
    real rate;

    power_up();
    base_config();
    primers();

    refusals_allowed = 1'b0;
    sched_mode    = SCHED_AUTO;
    release_min   = 16;
    release_max   = 96;
    start_traffic(1500, 9000, 8);
    wait_cycles(700);

    measuring      = 1'b1;
    gap_idle_max   = 0;
    tlast_idle_max = 0;
    wait_cycles(2000);
    measuring = 1'b0;
    note($sformatf("tready idle for up to %0d cycles after beat 12 of 15, %0d after tlast",
                   gap_idle_max, tlast_idle_max));
    if (gap_idle_max != 1) begin
      fail($sformatf("tready idled for %0d cycles after beat 12 of 15, exactly 1 expected",
                     gap_idle_max));
    end
    if (tlast_idle_max > TLAST_IDLE) begin
      fail($sformatf("tready idled for %0d cycles after a tlast beat, at most %0d expected",
                     tlast_idle_max, TLAST_IDLE));
    end
    figure("cells_admitted_per_cycle", real'(window_admitted) / real'(window_cycles));
    figure("cells_dequeued_per_cycle", real'(window_dequeued) / real'(window_cycles));
    note($sformatf("window of %0d cycles: %0d admitted, %0d dequeued, dq_req_ready low %0d",
                   window_cycles, window_admitted, window_dequeued, ready_low_cycles));
    if (real'(window_admitted) < 0.80 * real'(window_cycles)) begin
      fail($sformatf("%0d cells admitted in %0d cycles, below 0.80 a cycle", window_admitted,
                     window_cycles));
    end
    if (real'(window_dequeued) < 0.80 * real'(window_cycles)) begin
      fail($sformatf("%0d cells dequeued in %0d cycles, below 0.80 a cycle", window_dequeued,
                     window_cycles));
    end

    // Slice 0 alone fills its queues while the others drain
    for (int s = 1; s < SLICES; s++) begin
      feed_on[s] = 1'b0;
    end
    sched_mask = '0;
    for (int voq = 8; voq < 32; voq++) begin
      sched_mask[voq] = 1'b1;
    end
    wait_cycles(1000);
    feed_on[0] = 1'b0;
    wait_drivers_idle();
    wait_cycles(40);
    backlog = 0;
    for (int voq = 0; voq < 8; voq++) begin
      backlog += voq_queue[voq].size();
    end

    // Drain them with nothing else queued
    sched_mask = '0;
    for (int voq = 0; voq < 8; voq++) begin
      sched_mask[voq] = 1'b1;
    end
    target = descriptors_dequeued + backlog / 2;
    start  = cycle;
    while (descriptors_dequeued < target && cycle - start < 4000) begin
      @(negedge clk);
    end
    rate = real'(backlog / 2) / real'(cycle - start);
    figure("one_slice_dequeued_per_cycle", rate);
    note($sformatf("one slice: %0d of %0d queued cells dequeued in %0d cycles", backlog / 2,
                   backlog, cycle - start));
    if (backlog < 64) begin
      fail($sformatf("slice 0 queued only %0d cells for its drain phase", backlog));
    end else if (rate < 0.80) begin
      fail($sformatf("one slice's queues drain at %0.3f cells a cycle, below 0.80", rate));
    end
    sched_mask = '1;
    final_checks();
  endtask

  task automatic test_program(input string name, input bit check_corrections = 1'b1);
    power_up();
    run_program(name);
    final_checks(check_corrections);
  endtask

  function automatic bit word_in_flight(int word);
    for (int s = 0; s < SLICES; s++) begin
      if (driver_active[s] && int'(driver_packet[s].voq) / 8 == word) begin
        return 1'b1;
      end
      foreach (send_queue[s][i]) begin
        if (int'(send_queue[s][i].voq) / 8 == word) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Each commit moves one map word between profiles 1 and 2 and swaps their
  // tail limits of 0 and 65,535, while all four slices send to that word. A
  // cell decided with the new map and the old profiles, or the reverse, is
  // refused, and one decided wholly with either set is admitted.
  task automatic commit_swaps();
    int     refused;
    int     from;
    int     to;
    longint start;
    set_profile(1, 0, 16'hFFFF, 16'hFFFF, 8'd0, 16'hFFFF);
    set_profile(2, 0, 16'hFFFF, 16'hFFFF, 8'd0, 16'd0);
    for (int word = 0; word < 32; word++) begin
      reg_write(REG_MAP + 12'(4 * word), word % 2 == 0 ? 32'h1111_1111 : 32'h2222_2222);
    end
    reg_write(REG_COMMIT, 32'd1);

    refused          = cells_refused;
    refusals_allowed = 1'b0;
    feed_dp          = 0;
    feed_voq_count   = 2;
    feed_min_length  = 500;
    feed_max_length  = 2500;
    sched_mode       = SCHED_AUTO;
    release_min      = 16;
    release_max      = 64;
    for (int word = 0; word < 32; word++) begin
      from = word % 2 == 0 ? 1 : 2;
      to   = 3 - from;
      for (int s = 0; s < SLICES; s++) begin
        feed_voq_base[s] = 8 * word + 2 * s;
        feed_on[s]       = 1'b1;
      end
      start = cycle;
      while (word > 0 && word_in_flight(word - 1) && cycle - start < 2000) begin
        @(negedge clk);
      end
      wait_cycles(40);
      reg_write(REG_MAP + 12'(4 * word), to == 1 ? 32'h1111_1111 : 32'h2222_2222);
      reg_write(REG_PROFILE + 12'(64 * from + 8), 32'd0);
      reg_write(REG_PROFILE + 12'(64 * to + 8), 32'h0000_FFFF);
      reg_write(REG_COMMIT, 32'd1);
    end
    stop_traffic();
    settle();
    if (cells_refused != refused) begin
      fail($sformatf("%0d cells refused across commits that swap a map word and its profiles",
                     cells_refused - refused));
    end
    refusals_allowed = 1'b1;
    feed_dp          = -1;
    feed_voq_count   = 1;
  endtask

  task automatic test_apb();
    logic [31:0] data;
    test_program("apb");

    // Core registers during a core reset
    reg_write(REG_SCRATCH, 32'h600D_CAFE);
    reg_write(REG_CTRL, 32'd1);
    fork
      core_reset(40);
      begin
        wait_cycles(10);
        reg_read(REG_CTRL, data, 1'b1);
        reg_check(REG_ID, ID_VALUE);
        reg_write(REG_WRED_SHIFT, 32'd2, 1'b1);
        reg_read(REG_ADMIT_COUNT, data, 1'b1);
      end
    join
    reg_read(REG_STATUS, data, 1'b1);
    reg_check(REG_SCRATCH, 32'h600D_CAFE);
    wait_core_ready();
    reg_check(REG_CTRL, 32'd0);
    reg_check(REG_WRED_SHIFT, 32'd3);
    reg_check(REG_ADMIT_COUNT, 32'd0);
    reg_check(REG_FREE_COUNT, 32'(FREE_AT_IDLE));

    // The reset clears every shadow that the program left set
    for (int word = 0; word < 32; word++) begin
      reg_check(REG_MAP + 12'(4 * word), 32'd0);
    end
    for (int entry = 0; entry < 4 * DROP_PROFILES; entry++) begin
      for (int offset = 0; offset < 12; offset += 4) begin
        reg_check(REG_PROFILE + 12'(16 * entry + offset), 32'd0);
      end
    end
    base_config();
    primers();
    send(0, 8'd9, 2'd1, 1000, 0, 5);
    settle();
    commit_swaps();
    final_checks();

    // Re-armed injections from a clean core
    restart_core();
    run_ecc_rearm();
  endtask

  // Every VOQ takes one cell from the free lists and is read once more
  // when empty, so its new placeholder's descriptor is decoded. The fabric
  // holds its pointers meanwhile, so each round reaches deeper into the
  // lists. No run but ecc may count a corrected error.
  task automatic read_placeholders(input int rounds);
    int         mode;
    bit [255:0] mask;
    mode = sched_mode;
    mask = sched_mask;
    for (int round = 0; round < rounds; round++) begin
      for (int voq = 0; voq < VOQS; voq++) begin
        send(voq % SLICES, 8'(voq), 2'(round), 64, 0, 1);
      end
      settle();
      drain_all();
      sched_mode   = SCHED_SWEEP;
      sweep_base   = 0;
      sweep_stride = 1;
      sweep_count  = VOQS;
      wait_cycles(VOQS);
      sched_mode = SCHED_OFF;
      wait_responses();
    end
    sched_mode = mode;
    sched_mask = mask;
  endtask

  task automatic test_bank_stress();
    power_up();
    base_config();

    // Half of the VOQs trim at two cells, so unused slot pointers return
    // to the free lists while the fabric releases into the same banks
    for (int dp = 0; dp < 4; dp++) begin
      set_profile(1, dp, 16'hFFFF, 16'hFFFF, 8'd0, 16'd2);
    end
    for (int word = 0; word < 8; word++) begin
      reg_write(REG_MAP + 12'(4 * word), 32'h0000_0001);
    end
    reg_write(REG_COMMIT, 32'd1);
    primers();
    probe_percent = 50;
    sched_mode  = SCHED_AUTO;
    sched_mask  = '0;
    for (int i = 0; i < 16; i++) begin
      sched_mask[4 * i] = 1'b1;
    end
    release_bank0_burst = 1'b1;
    refusals_allowed    = 1'b1;
    release_min         = 8;
    release_max         = 40;
    feed_voq_stride     = 4;
    measuring           = 1'b1;
    start_traffic(64, 480, 16);
    for (int s = 0; s < SLICES; s++) begin
      feed_voq_base[s] = 0;
    end
    wait_cycles(2400);
    measuring = 1'b0;
    note($sformatf("bank stress: %0d dequeued in %0d cycles, dq_req_ready low %0d cycles",
                   window_dequeued, window_cycles, ready_low_cycles));

    // Every cell refused while the fabric returns a backlog at full rate, so
    // returns and releases meet on the free lists
    release_hold = 1'b1;
    wait_cycles(500);
    for (int dp = 0; dp < 4; dp++) begin
      set_profile(0, dp, 16'd0, 16'd0, 8'd0, 16'hFFFF);
      set_profile(1, dp, 16'd0, 16'd0, 8'd0, 16'hFFFF);
    end
    reg_write(REG_COMMIT, 32'd1);
    release_bank0_burst = 1'b0;
    release_hold        = 1'b0;
    release_min         = 0;
    release_max         = 0;
    foreach (held_queue[i]) begin
      held_queue[i].due = cycle;
    end
    wait_cycles(600);

    // A second backlog, of which bank 0's pointers come back first and back
    // to back while the refused traffic pauses. The pointer queue fills in
    // each pause, so a release and the return of a cell refused just before
    // it are listed on bank 0 in one cycle, and the release links to the
    // return.
    for (int dp = 0; dp < 4; dp++) begin
      set_profile(0, dp, 16'hFFFF, 16'hFFFF, 8'd0, 16'hFFFF);
      set_profile(1, dp, 16'hFFFF, 16'hFFFF, 8'd0, 16'd2);
    end
    reg_write(REG_COMMIT, 32'd1);
    release_hold = 1'b1;
    wait_cycles(1200);
    for (int dp = 0; dp < 4; dp++) begin
      set_profile(0, dp, 16'd0, 16'd0, 8'd0, 16'hFFFF);
      set_profile(1, dp, 16'd0, 16'd0, 8'd0, 16'hFFFF);
    end
    reg_write(REG_COMMIT, 32'd1);
    release_bank0_burst = 1'b1;
    bank0_bursting      = 1'b1;
    release_hold        = 1'b0;
    foreach (held_queue[i]) begin
      held_queue[i].due = cycle;
    end
    for (int pause = 0; pause < 8; pause++) begin
      stop_traffic();
      wait_cycles(40);
      start_traffic(64, 480, 16);
      for (int s = 0; s < SLICES; s++) begin
        feed_voq_base[s] = 0;
      end
      wait_cycles(24);
    end

    // Open again, so the pointers released last become placeholders that
    // the scheduler's probes read while their VOQs are empty
    stop_traffic();
    release_hold = 1'b1;
    settle();
    for (int dp = 0; dp < 4; dp++) begin
      set_profile(0, dp, 16'hFFFF, 16'hFFFF, 8'd0, 16'hFFFF);
      set_profile(1, dp, 16'hFFFF, 16'hFFFF, 8'd0, 16'd2);
    end
    reg_write(REG_COMMIT, 32'd1);
    read_placeholders(4);
    release_hold = 1'b0;
    release_min  = 8;
    release_max  = 40;
    start_traffic(64, 480, 16);
    for (int s = 0; s < SLICES; s++) begin
      feed_voq_base[s] = 0;
    end
    wait_cycles(1500);
    stop_traffic();
    feed_voq_stride = 1;
    final_checks();
  endtask

  task automatic test_empty();
    logic [7:0] voqs [7];
    voqs = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd5, 8'd128, 8'd255};
    power_up();

    // Never-used queues after the reset, before any traffic
    foreach (voqs[i]) begin
      dequeue_once(voqs[i]);
      dequeue_once(voqs[i]);
      if (last_kind[voqs[i]] != KIND_EMPTY) begin
        fail($sformatf("never-used voq %0d did not answer empty", voqs[i]));
      end
    end
    base_config();
    primers();

    // A drained queue stays empty and keeps its head
    send(1, 8'd10, 2'd2, 3 * 240, 0, 3);
    settle();
    drain(8'd10, 3);
    dequeue_once(8'd10);
    dequeue_once(8'd10);
    send(2, 8'd10, 2'd3, 100, 0, 1);
    settle();
    drain(8'd10, 1);

    // Requests meet cells just admitted
    sched_mode  = SCHED_SWEEP;
    sweep_base  = 20;
    sweep_count = 4;
    for (int i = 0; i < 32; i++) begin
      int voq;
      int length;
      int gap;
      voq    = 20 + random_range(0, 3);
      length = random_range(1, 300);
      gap    = random_range(4, 40);
      send(i % SLICES, 8'(voq), 2'd0, length, gap);
    end
    settle();
    sched_mode = SCHED_OFF;
    wait_responses();
    for (int offset = 1; offset <= 2 * DEQUEUE_SPACING; offset++) begin
      note($sformatf("%0d requests accepted %0d cycles before the announcement of their head",
                     announce_meetings[offset], offset));
    end
    if (announce_meetings[ANNOUNCE_SEEN] == 0 || announce_meetings[ANNOUNCE_SEEN + 1] == 0) begin
      fail($sformatf("no request met a cell %0d or %0d cycles before its announcement",
                     ANNOUNCE_SEEN, ANNOUNCE_SEEN + 1));
    end
    final_checks();
  endtask

  // A stream of refused cells whose pointers all come from one bank. The
  // fabric keeps every pointer of the other three banks, so each slot
  // pointer, return and release lands in bank b while the backlog of cells
  // on bank b is dequeued.
  localparam int REFUSAL_STEP_CYCLES = 1500;

  function automatic int held_in_bank(int bank);
    int count;
    count = 0;
    foreach (held_queue[i]) begin
      count += held_queue[i].ptr[12:11] == 2'(bank);
    end
    return count;
  endfunction

  function automatic int queued_descriptors();
    int count;
    count = 0;
    for (int voq = 0; voq < VOQS; voq++) begin
      if (!frozen[voq]) begin
        count += voq_queue[voq].size();
      end
    end
    return count;
  endfunction

  // One step of the backlog's dequeue, with dq_req_ready watched
  task automatic refusal_step(input string step, output int longest, output int dequeued,
                              output int taken);
    int dequeued_before;
    int taken_before;
    @(negedge clk);
    dequeued_before   = descriptors_dequeued;
    taken_before      = requests_taken;
    ready_watch_step  = step;
    ready_low_longest = ready_low_run;
    window_cycles     = 0;
    ready_low_cycles  = 0;
    measuring         = 1'b1;
    ready_watch       = 1'b1;
    wait_cycles(REFUSAL_STEP_CYCLES);
    measuring = 1'b0;
    longest   = ready_low_longest;
    dequeued  = descriptors_dequeued - dequeued_before;
    taken     = requests_taken - taken_before;
    note($sformatf("%s: %0d requests taken, %0d cells dequeued, dq_req_ready low %0d of %0d cycles, at most %0d in a row",
                   step, taken, dequeued, ready_low_cycles, window_cycles, longest));
  endtask

  task automatic run_one_bank_refusals();
    int          bank;
    int          probes;
    int          queued;
    int          on_bank;
    int          backlog;
    int          longest [2];
    int          dequeued [2];
    int          taken [2];
    int          least_taken;
    logic [31:0] free_count;
    logic [31:0] map_word;
    longint      start;

    base_config();
    primers();
    release_all();
    probes        = probe_percent;
    probe_percent = 0;

    // Free pointers used up by one-cell packets, nothing dequeued
    sched_mode   = SCHED_OFF;
    release_hold = 1'b1;
    start_traffic(1, PAYLOAD_BYTES, VOQS);
    for (int s = 0; s < SLICES; s++) begin
      feed_voq_base[s] = 0;
    end
    start = cycle;
    do begin
      reg_read(REG_FREE_COUNT, free_count);
      if (cycle - start > 40000) begin
        fail($sformatf("FREE_COUNT still reads %0d after %0d cycles of one-cell packets",
                       free_count, cycle - start));
        break;
      end
    end while (free_count > SHORTAGE_FREE);
    stop_traffic();
    settle();
    reg_read(REG_FREE_COUNT, free_count);
    note($sformatf("free pointers used up: %0d cells queued, FREE_COUNT %0d",
                   queued_descriptors(), free_count));

    // Every cell dequeued and its pointer held
    sched_mode = SCHED_AUTO;
    sched_mask = '1;
    wait_cycles(12000);
    sched_mode = SCHED_OFF;
    wait_responses();
    note($sformatf("the fabric holds %0d pointers, %0d cells still queued", held_queue.size(),
                   queued_descriptors()));

    // Bank b's pointers come back and the others stay held
    bank         = random_range(0, 3);
    release_bank = bank;
    release_min  = 0;
    release_max  = 0;
    foreach (held_queue[i]) begin
      held_queue[i].due = cycle;
    end
    release_hold = 1'b0;
    start = cycle;
    while (held_in_bank(bank) > 0 || dq_rel_valid) begin
      wait_cycles(16);
      if (cycle - start > 20000) begin
        fail($sformatf("bank %0d pointers were not taken back", bank));
        break;
      end
    end
    release_hold = 1'b1;
    reg_read(REG_FREE_COUNT, free_count);
    note($sformatf("bank %0d released, %0d pointers still held, FREE_COUNT %0d", bank,
                   held_queue.size(), free_count));

    // A backlog of one-cell packets on bank b, a beat offered in 40% of cycles
    valid_percent = 40;
    for (int i = 0; i < 2400; i++) begin
      send(i % SLICES, 8'(random_range(0, VOQS - 1)), 2'(random_range(0, 3)),
           random_range(1, PAYLOAD_BYTES));
    end
    settle();
    valid_percent = 100;
    queued  = 0;
    on_bank = 0;
    for (int voq = 0; voq < VOQS; voq++) begin
      for (int i = 0; i < voq_queue[voq].size(); i++) begin
        queued++;
        on_bank += voq_queue[voq][i].ptr[12:11] == 2'(bank);
      end
    end
    reg_read(REG_FREE_COUNT, free_count);
    note($sformatf("%0d cells queued, %0d of them on bank %0d, FREE_COUNT %0d", queued, on_bank,
                   bank, free_count));

    // The backlog must outlast the quiet step, which can dequeue one cell a
    // cycle at most, or the refusal stream meets no dequeues.
    if (on_bank <= REFUSAL_STEP_CYCLES) begin
      fail($sformatf("only %0d cells queued on bank %0d, %0d or more needed for the refusal stream",
                     on_bank, bank, REFUSAL_STEP_CYCLES + 1));
    end

    // Every VOQ mapped to a profile that refuses
    for (int word = 0; word < 32; word++) begin
      for (int i = 0; i < 8; i++) begin
        map_word[4*i +: 4] = 4'(random_range(DROP_PROFILES, 15));
      end
      reg_write(REG_MAP + 12'(4 * word), map_word);
    end
    reg_write(REG_COMMIT, 32'd1);

    // Backlog dequeued and released 0 to 8 cycles late, nothing arriving
    release_min  = 0;
    release_max  = 8;
    release_hold = 1'b0;
    sched_mode   = SCHED_AUTO;
    refusal_step("one-bank backlog with nothing arriving", longest[0], dequeued[0], taken[0]);

    // The same while four ports send long packets and every cell is refused
    backlog = queued_descriptors();
    start_traffic(2000, 9000, VOQS);
    for (int s = 0; s < SLICES; s++) begin
      feed_voq_base[s] = 0;
    end
    refusal_step("one-bank backlog with every cell refused", longest[1], dequeued[1], taken[1]);
    ready_watch = 1'b0;
    end_ready_low_run();
    stop_traffic();

    figure("one_bank_ready_low_longest_no_input", real'(longest[0]));
    figure("one_bank_dequeued_per_cycle_no_input", real'(dequeued[0]) / REFUSAL_STEP_CYCLES);
    figure("one_bank_ready_low_longest_refused_input", real'(longest[1]));
    figure("one_bank_dequeued_per_cycle_refused_input", real'(dequeued[1]) / REFUSAL_STEP_CYCLES);

    // The ready rises at least once in every READY_LOW_LIMIT + 1 cycles, and
    // the scheduler holds a request up while cells are queued
    least_taken = REFUSAL_STEP_CYCLES / (READY_LOW_LIMIT + 1);
    if (least_taken > backlog) begin
      least_taken = backlog;
    end
    if (taken[1] < least_taken || backlog > 0 && dequeued[1] == 0) begin
      fail($sformatf("with every cell refused, %0d requests taken and %0d cells dequeued in %0d cycles with %0d queued, at least %0d requests expected",
                     taken[1], dequeued[1], REFUSAL_STEP_CYCLES, backlog, least_taken));
    end

    final_checks();
    probe_percent = probes;
  endtask

  task automatic test_dq_limit();
    power_up();
    base_config();
    primers();
    send(0, 8'd30, 2'd0, 40 * 240, 0, 40);
    send(1, 8'd31, 2'd1, 30 * 240, 0, 30);
    send(2, 8'd32, 2'd2, 30 * 240, 0, 30);
    send(3, 8'd33, 2'd3, 30 * 240, 0, 30);
    settle();
    sched_mode = SCHED_DIRECT;

    // One queue at the four-cycle limit
    for (int i = 0; i < 12; i++) begin
      direct_voq.push_back(8'd30);
      direct_delay.push_back(4);
    end
    wait_responses();

    // Sooner requests answer error and dequeue nothing
    for (int gap = 1; gap < 4; gap++) begin
      direct_voq.push_back(8'd30);
      direct_delay.push_back(8);
      direct_voq.push_back(8'd30);
      direct_delay.push_back(gap);
      direct_voq.push_back(8'd30);
      direct_delay.push_back(4);
      wait_responses();
    end

    // Four queues in turn, each at its limit
    for (int i = 0; i < 64; i++) begin
      direct_voq.push_back(8'(30 + i % 4));
      direct_delay.push_back(1);
    end
    wait_responses();

    // Back to back for one queue
    for (int i = 0; i < 4; i++) begin
      direct_voq.push_back(8'd31);
      direct_delay.push_back(1);
    end
    wait_responses();
    final_checks();

    // Refusals on one bank's pointers from a clean core
    restart_core();
    run_one_bank_refusals();
  endtask

  task automatic test_one_bank_refusals();
    power_up();
    run_one_bank_refusals();
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    power_up();
    base_config();
    primers();
    sched_mode  = SCHED_AUTO;
    release_min = 60;
    release_max = 200;
    valid_percent = 90;
    start_traffic(64, 3000, 16, 3);
    wait_cycles(1500);

    // Core reset alone, with packets and held pointers in flight
    if (held_queue.size() == 0) begin
      fail("the fabric held no pointer when the core reset came");
    end
    note($sformatf("core reset with %0d pointers held by the fabric", held_queue.size()));
    fork
      core_reset(12);
      begin
        @(posedge rst_n);
        @(posedge apb_clk);
        reg_read(REG_CTRL, data, 1'b1);
      end
      begin
        sched_mode = SCHED_DIRECT;
        @(posedge rst_n);
        direct_voq.push_back(8'd0);
        direct_delay.push_back(0);
      end
    join
    sched_mode = SCHED_OFF;
    wait_core_ready();
    reg_check(REG_CTRL, 32'd0);
    reg_check(REG_ADMIT_COUNT, 32'd0);
    reg_check(REG_FREE_COUNT, 32'(FREE_AT_IDLE));
    base_config(1'b0);
    wait_cycles(50);

    // The fabric discards its old pointers before traffic is enabled
    discard_stale();
    reg_write(REG_CTRL, 32'd1);
    wait_responses();
    sched_mode = SCHED_AUTO;
    wait_cycles(1500);

    // A second reset while the inputs are stalled in mid-packet
    valid_percent = 40;
    wait_cycles(200);
    core_reset(9);
    wait_core_ready();
    base_config(1'b0);
    discard_stale();
    valid_percent = 100;
    reg_write(REG_CTRL, 32'd1);
    wait_cycles(1200);
    final_checks();
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          start;
    power_up();
    base_config();
    primers();
    sched_mode  = SCHED_AUTO;
    start_traffic(64, 2000, 16);
    reg_write(REG_SCRATCH, 32'h1357_9BDF);

    // APB resets at several points of an access to a core register
    for (int phase = 0; phase < 6; phase++) begin
      fork
        apb_access(phase % 2, phase < 2 ? REG_ADMIT_COUNT : REG_WRED_SHIFT, 32'd3, data, error,
                   aborted);
        begin
          repeat (phase) @(posedge apb_clk);
          apb_reset(4 + phase % 2);
        end
      join
      reg_check(REG_ID, ID_VALUE);
      reg_check(REG_SCRATCH, 32'd0);
      reg_check(REG_CTRL, 32'd1);
      reg_check(REG_STATUS, 32'd1, 32'h0000_0003);
      reg_write(REG_SCRATCH, 32'(phase));
      wait_cycles(random_range(50, 200));
    end

    // APB reset while idle, then an access in the first cycle after
    apb_reset(7);
    reg_check(REG_CTRL, 32'd1);
    wait_cycles(500);

    // Accesses still presented when the reset ends are taken afresh
    fork
      apb_access(1'b1, REG_WRED_SHIFT, 32'd5, data, error, aborted, 1'b1);
      begin
        repeat (3) @(posedge apb_clk);
        apb_reset(4);
      end
    join
    if (aborted || error) begin
      fail($sformatf("write held through an APB reset: aborted %b pslverr %b", aborted, error));
    end
    reg_check(REG_WRED_SHIFT, 32'd5);
    fork
      apb_access(1'b0, REG_CTRL, '0, data, error, aborted, 1'b1);
      begin
        repeat (2) @(posedge apb_clk);
        apb_reset(5);
      end
    join
    if (aborted || error || data !== 32'd1) begin
      fail($sformatf("read of CTRL held through an APB reset: aborted %b pslverr %b data 0x%h",
                     aborted, error, data));
    end
    reg_write(REG_WRED_SHIFT, 32'd3);

    // Clearing TRAFFIC_EN stops each port at its next packet start, and
    // the dequeue port and releases carry on
    refusals_allowed = 1'b0;
    reg_write(REG_CTRL, 32'd0);
    wait_cycles(4);
    starts_barred = 1'b1;
    start = descriptors_dequeued;
    wait_cycles(400);
    for (int s = 0; s < SLICES; s++) begin
      if (driver_active[s] && driver_beat[s] > 0) begin
        fail($sformatf("pkt%0d did not finish its packet after TRAFFIC_EN was cleared", s));
      end
    end
    if (descriptors_dequeued == start) begin
      fail("nothing was dequeued while TRAFFIC_EN was cleared");
    end
    reg_check(REG_CTRL, 32'd0);
    starts_barred = 1'b0;

    // Traffic resumes with no packet discarded
    reg_write(REG_CTRL, 32'd1);
    wait_cycles(600);
    final_checks();
  endtask

  task automatic test_reset_min();
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          transfer_cycles;
    longint      start;

    // Minimum resets from the power-up state
    power_up(8, 4);
    base_config();
    primers();
    sched_mode  = SCHED_AUTO;
    start_traffic(64, 2000, 16, 5);
    wait_cycles(600);

    // Each alone and both together in mid-traffic
    core_reset(8);
    wait_core_ready();
    base_config(1'b0);
    discard_stale();
    reg_write(REG_CTRL, 32'd1);
    wait_cycles(400);
    apb_reset(4);
    reg_check(REG_CTRL, 32'd1);
    wait_cycles(300);
    fork
      core_reset(8);
      apb_reset(4);
    join
    wait_core_ready();
    base_config(1'b0);
    discard_stale();
    reg_write(REG_CTRL, 32'd1);
    wait_cycles(300);
    stop_traffic();
    settle();
    drain_all();
    release_all();

    // Length of one transfer to a core register
    start = cycle;
    reg_check(REG_CTRL, 32'd1);
    transfer_cycles = int'(cycle - start);
    note($sformatf("a core register read takes %0d core cycles", transfer_cycles));

    // A minimum core reset in each cycle of that transfer
    sched_mode = SCHED_OFF;
    for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
      fork
        begin
          apb_access(1'b0, REG_CTRL, '0, data, error, aborted);
          if (!aborted && !error && data !== 32'd1 && data !== 32'd0) begin
            fail($sformatf("CTRL read across a core reset at offset %0d gives 0x%h", offset,
                           data));
          end
        end
        begin
          @(posedge apb_clk);
          repeat (offset) @(posedge clk);
          #0.1;
          rst_n = 1'b0;
          repeat (8) @(posedge clk);
          #0.29;
          rst_n = 1'b1;
        end
      join
      reg_check(REG_ID, ID_VALUE);
      reg_read(REG_CTRL, data, 1'b1);
    end
    wait_core_ready();
    reg_check(REG_CTRL, 32'd0);

    // A minimum APB reset in each APB cycle of a core register access
    for (int offset = 0; offset <= transfer_cycles / 10 + 3; offset++) begin
      fork
        apb_access(1'b1, REG_WRED_SHIFT, 32'(offset % 8), data, error, aborted);
        begin
          repeat (offset + 1) @(posedge apb_clk);
          #1.1;
          apb_rst_n = 1'b0;
          repeat (4) @(posedge apb_clk);
          #2.1;
          apb_rst_n = 1'b1;
        end
      join
      reg_check(REG_ID, ID_VALUE);
      reg_read(REG_WRED_SHIFT, data);
      if (data > 32'd7) begin
        fail($sformatf("WRED_SHIFT reads 0x%h after an APB reset", data));
      end
      reg_write(REG_WRED_SHIFT, 32'd3);
      reg_check(REG_WRED_SHIFT, 32'd3);
    end

    // Traffic again after the last reset
    base_config();
    primers();
    send(3, 8'd77, 2'd0, 2500, 0, 11);
    settle();
    final_checks();
  endtask

  // One slice sends the first cells after a core reset to one VOQ, all
  // admitted, with nothing refused, dequeued or released before them.
  localparam int REFILL_CELLS = 48;

  task automatic run_refill_order();
    longint start;
    start        = cycle;
    refill_slice = random_range(0, SLICES - 1);
    refill_voq   = 8'(random_range(0, VOQS - 1));
    refill_seen  = 0;
    refill_watch = 1'b1;

    // The slice discards up to its first tlast after TRAFFIC_EN
    send(refill_slice, refill_voq, 2'd0, BEAT_BYTES);
    send(refill_slice, refill_voq, 2'd0, REFILL_CELLS * PAYLOAD_BYTES, 0, REFILL_CELLS);
    settle();
    refill_watch = 1'b0;
    if (refill_seen != REFILL_CELLS) begin
      fail($sformatf("refill order: %0d of %0d cells of voq %0d written on cw%0d", refill_seen,
                     REFILL_CELLS, refill_voq, refill_slice));
    end

    drain(refill_voq, REFILL_CELLS);
    release_all();
    note($sformatf("refill order: %0d cells of voq %0d from slice %0d checked in %0d cycles",
                   refill_seen, refill_voq, refill_slice, cycle - start));
  endtask

  task automatic test_refill_order();
    power_up();
    base_config();
    run_refill_order();
    final_checks();
  endtask

  task automatic test_ptr_low();
    int          admitted_before;
    real         rate;
    logic [31:0] free_count;
    longint      start;
    power_up();
    base_config();
    run_refill_order();
    primers();
    sched_mode   = SCHED_AUTO;
    release_hold = 1'b1;
    start_traffic(1500, 6000, 16);

    // Admission rate with every pointer taken from the free lists
    wait_cycles(300);
    admitted_before = cells_admitted;
    wait_cycles(3000);
    rate = real'(cells_admitted - admitted_before) / 3000.0;
    figure("cells_admitted_per_cycle_from_free_lists", rate);
    if (rate < 0.80) begin
      fail($sformatf("with no pointer released, %0d cells admitted in 3000 cycles (%0.3f a cycle), below 0.80",
                     cells_admitted - admitted_before, rate));
    end

    // Hold every dequeued pointer until the free pointers run out
    start = cycle;
    while (held_queue.size() < FREE_AT_IDLE - 64 && cycle - start < 30000) begin
      @(negedge clk);
    end
    if (held_queue.size() < FREE_AT_IDLE - 64) begin
      fail($sformatf("the fabric holds only %0d pointers after %0d cycles", held_queue.size(),
                     cycle - start));
    end
    wait_cycles(600);
    reg_read(REG_FREE_COUNT, free_count);
    note($sformatf("%0d pointers held by the fabric, FREE_COUNT %0d", held_queue.size(),
                   free_count));
    if (free_count > 32'd16) begin
      fail($sformatf("FREE_COUNT reads %0d with every other pointer held", free_count));
    end

    // Return them at full rate while the slices keep sending
    release_hold = 1'b0;
    release_min  = 0;
    release_max  = 0;
    foreach (held_queue[i]) begin
      held_queue[i].due = cycle;
    end
    wait_cycles(1500);
    stop_traffic();
    settle();
    note($sformatf("%0d cells refused, %0d end-markers", cells_refused, markers_announced));
    if (markers_announced == 0) begin
      fail("no packet was trimmed by the pointer shortage");
    end
    final_checks(1'b1, 1'b0);
  endtask

  // An uncorrectable head freezes its VOQ. Every cell of that VOQ whose last
  // beat comes FREEZE_LEAD cycles before the error answer or later is refused
  // and takes no pointer, a packet in progress is trimmed, and other VOQs are
  // admitted.
  task automatic run_frozen_voq();
    logic [7:0]  voq;
    logic [7:0]  other;
    int          spanning;
    int          length;
    int          admitted;
    int          refused;
    logic [31:0] admit_count;
    logic [31:0] drop_count;
    logic [31:0] free_count;
    longint      start;

    base_config();
    primers();

    // Head linked with bits 0 and 1 flipped
    voq = 8'(random_range(0, 254));
    reg_write(REG_ECC_INJECT, 32'd2);
    send(0, voq, 2'd0, random_range(1, PAYLOAD_BYTES), 0, 1);
    settle();
    reg_check(REG_ECC_INJECT, 32'd0);
    voq_queue[voq][0].corrupt = 1'b1;

    // A long packet decided across the freeze
    spanning = packet_number;
    send(1, voq, 2'd1, 40 * PAYLOAD_BYTES);
    start = cycle;
    while (voq_queue[voq].size() < 4 && cycle - start < 2000) begin
      @(negedge clk);
    end
    dequeue_once(voq);
    if (!frozen[voq]) begin
      fail($sformatf("voq %0d answered %s to its uncorrectable head", voq,
                     kind_name(last_kind[voq])));
    end
    reg_check(REG_STATUS, 32'h0000_0003 | 32'(voq) << 8);
    settle();
    if (records.exists(spanning) && records[spanning].admitted == records[spanning].cells) begin
      fail($sformatf("voq %0d: all %0d cells of the packet in progress at the freeze admitted",
                     voq, records[spanning].cells));
    end

    // Cells of the frozen VOQ alone take no pointer
    release_all();
    reg_read(REG_ADMIT_COUNT, admit_count);
    reg_read(REG_DROP_COUNT, drop_count);
    reg_read(REG_FREE_COUNT, free_count);
    refused = 0;
    for (int i = 0; i < 8; i++) begin
      length = random_range(1, 4 * PAYLOAD_BYTES);
      send(i % SLICES, voq, 2'(i), length, random_range(0, 20), 0);
      refused += cell_count(length);
    end
    settle();
    reg_check(REG_ADMIT_COUNT, admit_count);
    reg_check(REG_DROP_COUNT, drop_count + 32'(refused));
    reg_check(REG_FREE_COUNT, free_count);

    // Other VOQs beside it are admitted in full
    admitted = 0;
    for (int i = 0; i < 16; i++) begin
      length = random_range(1, 4 * PAYLOAD_BYTES);
      other  = 8'((int'(voq) + 1 + i) % 255);
      if (i % 2 == 0) begin
        send(i % SLICES, voq, 2'd0, length, 0, 0);
        refused += cell_count(length);
      end else begin
        send(i % SLICES, other, 2'd0, length, 0, cell_count(length));
        admitted += cell_count(length);
      end
    end
    settle();
    reg_check(REG_ADMIT_COUNT, admit_count + 32'(admitted));
    reg_check(REG_DROP_COUNT, drop_count + 32'(refused));
    final_checks(1'b0);
    reg_check(REG_STATUS, 32'h0000_0003 | 32'(voq) << 8);
  endtask

  // ECC_INJECT rewritten while the cell that takes the first injection is
  // being linked. Each trial must end with the register at 0 and with either
  // one injection of the second value on the first cell (the second write
  // came first) or the first value on it and the second on the next cell.
  localparam int REARM_TRIALS = 160;

  function automatic logic [7:0] unfrozen_voq(logic [7:0] taken [$]);
    int voq;
    bit free;
    for (int attempt = 0; attempt < 4 * VOQS; attempt++) begin
      voq  = random_range(0, 254);
      free = !frozen[voq] && voq_queue[voq].size() == 0;
      foreach (taken[i]) begin
        free &= int'(taken[i]) != voq;
      end
      if (free) begin
        return 8'(voq);
      end
    end
    fail("no VOQ left that is empty and not frozen");
    return 8'd0;
  endfunction

  task automatic wait_announced(input logic [7:0] voq);
    longint start;
    start = cycle;
    while (voq_queue[voq].size() == 0) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("the cell for voq %0d was never announced", voq));
        break;
      end
    end
  endtask

  // 0 for a clean cell, else the ECC_INJECT value that it took
  task automatic injection_seen(input logic [7:0] voq, inout logic [31:0] corrections,
                                output int value);
    logic [31:0] count;
    value = 0;
    if (voq_queue[voq].size() == 0) begin
      return;
    end
    voq_queue[voq][0].suspect = 1'b1;
    dequeue_once(voq);
    if (last_kind[voq] == KIND_ERROR) begin
      value = 2;
      return;
    end
    reg_read(REG_CORR_COUNT, count);
    if (count - corrections > 1) begin
      fail($sformatf("one dequeue of voq %0d took CORR_COUNT from %0d to %0d", voq,
                     corrections, count));
    end
    value = count != corrections ? 1 : 0;
    corrections = count;
  endtask

  task automatic run_ecc_rearm();
    logic [31:0] data;
    logic [31:0] corrections;
    logic [7:0]  voqs [$];
    int          first_value;
    int          second_value;
    int          cell_offset;
    int          write_offset;
    int          cell_slice;
    int          cell_length;
    int          seen [3];
    longint      sent;
    longint      second_start;
    longint      second_done;
    longint      announced;
    bit          replaced;
    bit          kept;
    int          replaced_trials;
    int          kept_trials;
    int          first_frozen;

    base_config();
    primers();

    // A write of 0 disarms
    reg_write(REG_ECC_INJECT, 32'd1);
    reg_check(REG_ECC_INJECT, 32'd1);
    reg_write(REG_ECC_INJECT, 32'd0);
    reg_check(REG_ECC_INJECT, 32'd0);
    send(0, 8'd0, 2'd0, 100, 0, 1);
    wait_announced(8'd0);
    corrections = 0;
    injection_seen(8'd0, corrections, seen[0]);
    if (seen[0] != 0) begin
      fail("a cell linked after ECC_INJECT was written 0 took an injection");
    end

    replaced_trials = 0;
    kept_trials     = 0;
    first_frozen    = -1;
    for (int trial = 0; trial < REARM_TRIALS; trial++) begin
      voqs.delete();
      for (int i = 0; i < 3; i++) begin
        voqs.push_back(unfrozen_voq(voqs));
      end
      first_value  = random_range(1, 2);
      second_value = random_range(1, 2);
      cell_offset  = random_range(0, 60);
      write_offset = random_range(0, 40);
      cell_slice   = random_range(0, SLICES - 1);
      cell_length  = random_range(1, PAYLOAD_BYTES);

      // Second write against the link of the first cell
      reg_write(REG_ECC_INJECT, 32'(first_value));
      fork
        begin
          wait_cycles(cell_offset);
          sent = cycle;
          send(cell_slice, voqs[0], 2'd0, cell_length, 0, 1);
        end
        begin
          wait_cycles(write_offset);
          second_start = cycle;
          reg_write(REG_ECC_INJECT, 32'(second_value));
          second_done = cycle;
        end
      join
      wait_announced(voqs[0]);
      announced = voq_queue[voqs[0]][0].announced;

      // Two more links, in this order
      cell_slice = random_range(0, SLICES - 1);
      send(cell_slice, voqs[1], 2'd0, random_range(1, PAYLOAD_BYTES), 0, 1);
      send(cell_slice, voqs[2], 2'd0, random_range(1, PAYLOAD_BYTES), 0, 1);
      wait_announced(voqs[1]);
      wait_announced(voqs[2]);
      reg_read(REG_ECC_INJECT, data);
      if (data != 0) begin
        fail($sformatf("trial %0d: ECC_INJECT reads %0d after three links (writes of %0d and %0d, cell %0d and second write %0d cycles after the first)",
                       trial, data, first_value, second_value, cell_offset, write_offset));
        reg_write(REG_ECC_INJECT, 32'd0);
      end

      // Which cells took which bits
      for (int i = 0; i < 3; i++) begin
        injection_seen(voqs[i], corrections, seen[i]);
        if (seen[i] == 2 && first_frozen < 0) begin
          first_frozen = voqs[i];
        end
      end
      replaced = seen[0] == second_value && seen[1] == 0 && seen[2] == 0;
      kept     = seen[0] == first_value && seen[1] == second_value && seen[2] == 0;
      if (second_start > announced) begin
        replaced = 1'b0;
      end
      if (second_done < sent) begin
        kept = 1'b0;
      end
      replaced_trials += replaced;
      kept_trials     += kept;
      if (!replaced && !kept) begin
        fail($sformatf("trial %0d: cells took %0d, %0d and %0d after writes of %0d and %0d (cell %0d and second write %0d cycles after the first, write from cycle %0d to %0d, cell announced in %0d)",
                       trial, seen[0], seen[1], seen[2], first_value, second_value, cell_offset,
                       write_offset, second_start, second_done, announced));
      end
    end
    note($sformatf("%0d trials: the second write replaced the first in %0d, both injected in %0d",
                   REARM_TRIALS, replaced_trials, kept_trials));
    if (replaced_trials == 0 || kept_trials == 0) begin
      fail("the trials did not reach both orders of the second write and the first link");
    end

    final_checks(1'b0);
    reg_check(REG_CORR_COUNT, corrections);
    if (first_frozen >= 0) begin
      reg_check(REG_STATUS, 32'h0000_0003 | 32'(first_frozen) << 8);
    end
  endtask

  task automatic test_ecc();
    test_program("ecc", 1'b0);

    // Frozen VOQ admission from a clean core
    restart_core();
    run_frozen_voq();
  endtask

  task automatic test_frozen_voq();
    power_up();
    run_frozen_voq();
  endtask

  task automatic test_ecc_rearm();
    power_up();
    run_ecc_rearm();
  endtask

  // A packet has no length limit, so its cell index wraps past 255.
  task automatic test_long_packet();
    power_up();
    base_config();
    primers();
    send(0, 8'd40, 2'd0, 300 * PAYLOAD_BYTES, 0, 300);
    send(1, 8'd41, 2'd1, 257 * PAYLOAD_BYTES + 1, 0, 258);
    settle();
    final_checks();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin : main
    int limit_cycles;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    random_state = 32'h9E37_79B9 ^ (32'(seed_value) * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    for (int ptr = 0; ptr < POINTERS; ptr++) begin
      owner[ptr] = OWNER_CORE;
    end
    for (int voq = 0; voq < VOQS; voq++) begin
      last_accept[voq] = -100;
      head_known[voq]  = 1'b1;
      head_pointer[voq] = placeholder(8'(voq));
    end
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed_value, period_ns);
    check_cell_vectors();

    case (test_name)
      "workload":          test_workload();
      "trim":              test_program("trim");
      "incast":            test_program("incast");
      "bank_stress":       test_bank_stress();
      "empty":             test_empty();
      "dq_limit":          test_dq_limit();
      "apb":               test_apb();
      "ecc":               test_ecc();
      "reset_core":        test_reset_core();
      "reset_apb":         test_reset_apb();
      "reset_min":         test_reset_min();
      "ptr_low":           test_ptr_low();
      "frozen_voq":        test_frozen_voq();
      "ecc_rearm":         test_ecc_rearm();
      "long_packet":       test_long_packet();
      "one_bank_refusals": test_one_bank_refusals();
      "refill_order":      test_refill_order();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin : watchdog
    #(400_000.0);
    fail("watchdog: the run passed 400 us of simulated time");
    finish_run();
  end

  task automatic finish_run();
    foreach (figures[i]) begin
      $display("%s", figures[i]);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s, first at %s", errors, test_name, first_error);
    end
    $finish;
  endtask

endmodule
