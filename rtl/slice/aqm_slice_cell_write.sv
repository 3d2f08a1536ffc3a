// =============================================================================
// aqm_slice_cell_write.sv
// Reads admitted cells out to the cell-write port
// =============================================================================

module aqm_slice_cell_write
  import aqm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  rsp_valid,
  input  logic                  rsp_admit,
  input  logic [PTR_WIDTH-1:0]  rsp_addr,

  output logic                  read_valid,
  output logic [3:0]            read_slot,
  output logic [1:0]            read_index,
  input  logic [DATA_WIDTH-1:0] read_data,

  output logic                  slot_release,

  output logic                  cw_valid,
  output logic [PTR_WIDTH-1:0]  cw_addr,
  output logic [1:0]            cw_beat,
  output logic [DATA_WIDTH-1:0] cw_data
);

  // ---------------------------------------------------------------------------
  // Reply register
  // ---------------------------------------------------------------------------
  logic                 reply_valid;
  logic                 reply_admit;
  logic [PTR_WIDTH-1:0] reply_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else begin
      reply_valid <= rsp_valid;
    end
    reply_admit <= rsp_admit;
    reply_addr  <= rsp_addr;
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // Replies of one slice arrive at least four cycles apart, so the four reads
  // of one cell never overlap the next reply.
  logic                 start;
  logic                 reading;
  logic [1:0]           next_index;
  logic [PTR_WIDTH-1:0] cell_addr;

  assign start      = reply_valid && reply_admit;
  assign read_valid = start || reading;
  assign read_index = reading ? next_index : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading    <= 1'b0;
      next_index <= '0;
      read_slot  <= '0;
    end else begin
      if (read_valid) begin
        reading    <= (read_index != 2'd3);
        next_index <= read_index + 2'd1;
      end
      if (slot_release) begin
        read_slot <= read_slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      cell_addr <= reply_addr;
    end
  end

  // A refused cell frees its slot at once, an admitted one after its last read.
  assign slot_release = (reply_valid && !reply_admit) || (read_valid && (read_index == 2'd3));

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------
  logic       data_valid;
  logic [1:0] data_beat;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      cw_valid   <= 1'b0;
    end else begin
      data_valid <= read_valid;
      cw_valid   <= data_valid;
    end
    data_beat <= read_index;
  end

  aqm_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (data_valid || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    cw_data <= read_data;
    cw_addr <= cell_addr;
    cw_beat <= data_beat;
  end

endmodule
