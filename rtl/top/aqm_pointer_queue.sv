// =============================================================================
// aqm_pointer_queue.sv
// Free pointer queue, credit push and free count
// =============================================================================

module aqm_pointer_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // Pushes, in this order within a cycle
  input  logic        push_release,
  input  logic [12:0] release_ptr,
  input  logic        push_refill,
  input  logic [12:0] refill_ptr,
  output logic [3:0]  queue_count,

  // Admission partition
  output logic        ptr_valid,
  output logic [12:0] ptr_value,
  input  logic        ptr_credit,
  output logic        ptr_low,

  // Free pointer accounting
  input  logic [12:0] list_total,
  input  logic        link_taken,
  input  logic        return_resolved,
  output logic [12:0] free_count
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

  localparam int          QUEUE_SIZE     = 8;
  localparam logic [2:0]  ADMIT_BUFFER   = 3'd6;
  localparam logic [12:0] LOW_WATERMARK  = 13'd8;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [12:0] entry [QUEUE_SIZE];
  logic [2:0]  read_slot;
  logic [2:0]  write_slot;
  logic [2:0]  refill_slot;
  logic [2:0]  credit;
  logic        send;

  assign refill_slot  = write_slot + 3'(push_release);
  assign send         = core_ready & (queue_count != 4'd0) & (credit != 3'd0);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < QUEUE_SIZE; slot++) begin
      if (push_release && write_slot == 3'(slot)) begin
        entry[slot] <= release_ptr;
      end else if (push_refill && refill_slot == 3'(slot)) begin
        entry[slot] <= refill_ptr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot   <= 3'd0;
      write_slot  <= 3'd0;
      queue_count <= 4'd0;
      credit      <= ADMIT_BUFFER;
      ptr_valid   <= 1'b0;
    end else begin
      read_slot   <= read_slot + 3'(send);
      write_slot  <= refill_slot + 3'(push_refill);
      queue_count <= queue_count + 4'(push_release) + 4'(push_refill) - 4'(send);
      credit      <= credit - 3'(send) + 3'(ptr_credit);
      ptr_valid   <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ptr_value <= entry[read_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Free pointers
  // ---------------------------------------------------------------------------
  // Pointers sent to the admission partition stay free, in its buffer or as a
  // slice's end-marker reserve, until a link names one as its next pointer or
  // a return comes out of the delay line.
  logic [4:0]  admit_held;
  logic [12:0] free_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_held <= 5'd0;
    end else begin
      admit_held <= admit_held + 5'(send) - 5'(link_taken) - 5'(return_resolved);
    end
  end

  assign free_total = list_total + 13'(queue_count) + 13'(admit_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 13'd0;
      ptr_low    <= 1'b1;
    end else begin
      free_count <= free_total;
      ptr_low    <= free_total <= LOW_WATERMARK;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  queue_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    queue_count + 4'(push_release) + 4'(push_refill) <= 4'(QUEUE_SIZE));

  credit_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    credit - 3'(send) + 3'(ptr_credit) <= ADMIT_BUFFER);

  held_bound : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    6'(admit_held) + 6'(send) >= 6'(link_taken) + 6'(return_resolved));

endmodule
