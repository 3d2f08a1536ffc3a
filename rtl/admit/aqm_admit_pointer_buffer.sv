// =============================================================================
// aqm_admit_pointer_buffer.sv
// Free-pointer buffer, credits and pointer returns
// =============================================================================

module aqm_admit_pointer_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ptr_valid,
  input  logic [12:0] ptr_value,
  output logic        ptr_credit,

  input  logic        take,
  output logic        available,
  output logic [12:0] head,

  input  logic        unused_valid,
  input  logic [12:0] unused_pointer,
  output logic        ptr_return_valid,
  output logic [12:0] ptr_return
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

  localparam int DEPTH = 6;

  logic        push_valid;
  logic [12:0] push_value;
  logic [12:0] entry [DEPTH];
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic [2:0]  count;
  logic        pop;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= ptr_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_value <= ptr_value;
  end

  // ---------------------------------------------------------------------------
  // Buffer
  // ---------------------------------------------------------------------------
  assign available = (count != 3'd0);
  assign pop       = take && available;

  always_comb begin
    head = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head |= {13{read_index == 3'(index)}} & entry[index];
    end
  end

  always_ff @(posedge clk) begin
    if (push_valid) begin
      entry[write_index] <= push_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      count       <= '0;
    end else begin
      if (pop) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      if (push_valid) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      count <= count + 3'(push_valid) - 3'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Credits and returns
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptr_credit       <= 1'b0;
      ptr_return_valid <= 1'b0;
    end else begin
      ptr_credit       <= pop;
      ptr_return_valid <= unused_valid;
    end
  end

  always_ff @(posedge clk) begin
    ptr_return <= unused_pointer;
  end

  buffer_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(push_valid && count == 3'(DEPTH) && !pop))
    else $error("pointer buffer overflowed");

endmodule
