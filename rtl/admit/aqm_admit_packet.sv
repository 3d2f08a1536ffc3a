// =============================================================================
// aqm_admit_packet.sv
// Per-slice packet state, end-marker reserves and decision
// =============================================================================

module aqm_admit_packet (
  input  logic        clk,
  input  logic        rst_n,

  // Reserve top-up in A1 of a slot without a request
  input  logic [1:0]  idle_slice,
  input  logic        idle_fill,
  input  logic [12:0] idle_pointer,
  output logic [3:0]  reserve_empty,

  // A3
  input  logic        cell_valid,
  input  logic [1:0]  cell_slice,
  input  logic        cell_first,
  input  logic        cell_last,
  input  logic        profile_ok,
  input  logic        has_pointer,
  input  logic [12:0] slot_pointer,
  input  logic        pointer_low,
  input  logic        wred_refuse,
  input  logic        tail_full,

  output logic        admit,
  output logic        refuse,
  output logic        endmarker,
  output logic [12:0] link_next,
  output logic        unused_valid,
  output logic [12:0] unused_pointer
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

  logic [3:0]  open;
  logic [3:0]  linked;
  logic [3:0]  refused;
  logic [3:0]  reserve_valid;
  logic [12:0] reserve [4];

  logic        packet_refused;
  logic        packet_linked;
  logic        reserve_ok;
  logic        check_refuse;
  logic        use_reserve;
  logic        slot_unused;
  logic        fill_from_slot;

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------
  assign packet_refused = ~cell_first & refused[cell_slice];
  assign packet_linked  = ~cell_first & linked[cell_slice];
  assign reserve_ok     = reserve_valid[cell_slice];

  assign check_refuse = ~profile_ok
                      | ~has_pointer
                      | pointer_low
                      | (cell_first & ~reserve_ok)
                      | (cell_first & wred_refuse)
                      | tail_full;

  assign admit     = cell_valid & ~packet_refused & ~check_refuse;
  assign refuse    = cell_valid & (packet_refused | check_refuse);
  assign endmarker = cell_valid & ~packet_refused & check_refuse & packet_linked;
  assign link_next = has_pointer ? slot_pointer : reserve[cell_slice];

  // ---------------------------------------------------------------------------
  // Slot pointer and reserve
  // ---------------------------------------------------------------------------
  assign use_reserve    = endmarker & ~has_pointer;
  assign slot_unused    = cell_valid & has_pointer & ~admit & ~endmarker;
  assign fill_from_slot = slot_unused & ~reserve_ok;
  assign unused_valid   = slot_unused & reserve_ok;
  assign unused_pointer = slot_pointer;
  assign reserve_empty  = ~reserve_valid;

  // The top-up in A1 and the cell in A3 always belong to different slices,
  // because the slot of A1 is two ahead of the slot of A3.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        reserve_valid[s] <= 1'b0;
      end else if (cell_valid && cell_slice == 2'(s)) begin
        reserve_valid[s] <= (reserve_valid[s] & ~use_reserve) | fill_from_slot;
      end else if (idle_fill && idle_slice == 2'(s)) begin
        reserve_valid[s] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (cell_valid && cell_slice == 2'(s) && fill_from_slot) begin
        reserve[s] <= slot_pointer;
      end else if (idle_fill && idle_slice == 2'(s)) begin
        reserve[s] <= idle_pointer;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packet state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        open[s]    <= 1'b0;
        linked[s]  <= 1'b0;
        refused[s] <= 1'b0;
      end else if (cell_valid && cell_slice == 2'(s)) begin
        open[s]    <= ~cell_last;
        linked[s]  <= packet_linked | admit;
        refused[s] <= refuse;
      end
    end
  end

  packet_order : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    cell_valid |-> (cell_first == ~open[cell_slice]))
    else $error("slice %0d broke packet order", cell_slice);

  reserve_present : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    use_reserve |-> reserve_valid[cell_slice])
    else $error("end-marker of slice %0d found no reserve", cell_slice);

  idle_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (idle_fill && cell_valid) |-> (idle_slice != cell_slice))
    else $error("reserve top-up met a cell of its slice");

endmodule
