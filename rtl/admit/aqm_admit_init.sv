// =============================================================================
// aqm_admit_init.sv
// VOQ state initialisation after a core reset
// =============================================================================

module aqm_admit_init (
  input  logic        clk,
  input  logic        rst_n,

  output logic        init_write,
  output logic [6:0]  init_address,
  output logic [12:0] init_pointer_even,
  output logic [12:0] init_pointer_odd,
  output logic        init_done
);

  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count     <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      count     <= count + 7'd1;
      init_done <= (count == 7'd127);
    end
  end

  // Address i holds VOQ 2i in the even SRAM and VOQ 2i+1 in the odd one.
  // Placeholder of VOQ v: bank v[1:0], index v[7:2].
  assign init_write        = ~init_done;
  assign init_address      = count;
  assign init_pointer_even = {count[0], 1'b0, 5'b0, count[6:1]};
  assign init_pointer_odd  = {count[0], 1'b1, 5'b0, count[6:1]};

endmodule
