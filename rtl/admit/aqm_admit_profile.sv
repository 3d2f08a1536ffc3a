// =============================================================================
// aqm_admit_profile.sv
// Drop-profile table and WRED shift with shadow copies
// =============================================================================

module aqm_admit_profile #(
  parameter int DROP_PROFILES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [3:0]  lookup_profile,
  input  logic [1:0]  lookup_dp,
  output logic        lookup_ok,
  output logic [15:0] lookup_min,
  output logic [15:0] lookup_max,
  output logic [7:0]  lookup_slope,
  output logic [15:0] lookup_tail,

  input  logic        write_enable,
  input  logic [3:0]  write_profile,
  input  logic [1:0]  write_dp,
  input  logic [1:0]  write_field,
  input  logic [31:0] write_data,
  input  logic        commit,

  input  logic [3:0]  read_profile,
  input  logic [1:0]  read_dp,
  input  logic [1:0]  read_field,
  output logic [31:0] read_data,

  input  logic        shift_write,
  input  logic [2:0]  shift_data,
  input  logic        shift_commit,
  output logic [2:0]  shift_shadow,
  output logic [2:0]  wred_shift
);

  localparam int ENTRIES = 4 * DROP_PROFILES;

  logic [15:0] shadow_min   [ENTRIES];
  logic [15:0] shadow_max   [ENTRIES];
  logic [7:0]  shadow_slope [ENTRIES];
  logic [15:0] shadow_tail  [ENTRIES];
  logic [15:0] active_min   [ENTRIES];
  logic [15:0] active_max   [ENTRIES];
  logic [7:0]  active_slope [ENTRIES];
  logic [15:0] active_tail  [ENTRIES];

  // Entry index {profile, dp}
  logic [5:0] write_index;
  logic [5:0] lookup_index;
  logic [5:0] read_index;

  // ---------------------------------------------------------------------------
  // Shadow writes and commit
  // ---------------------------------------------------------------------------
  logic [31:0] write_value;

  // Each field of an entry sits behind its own clock gate, and so does each
  // active entry. The gates are open during reset, when the shadow loads
  // zero and the active copy then loads the cleared shadow.
  assign write_index = {write_profile, write_dp};
  assign write_value = rst_n ? write_data : '0;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        selected;
    logic        threshold_clk;
    logic        slope_clk;
    logic        tail_clk;
    logic        active_clk;
    logic [15:0] min_q;
    logic [15:0] max_q;
    logic [7:0]  slope_q;
    logic [15:0] tail_q;
    logic [55:0] active_q;

    assign selected = write_enable && (write_index == 6'(index));

    aqm_clock_gate u_threshold_gate (
      .clk         (clk),
      .enable      ((selected && write_field == 2'd0) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (threshold_clk)
    );

    aqm_clock_gate u_slope_gate (
      .clk         (clk),
      .enable      ((selected && write_field == 2'd1) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (slope_clk)
    );

    aqm_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      ((selected && write_field == 2'd2) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (tail_clk)
    );

    aqm_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (commit || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge threshold_clk) begin
      min_q <= write_value[15:0];
      max_q <= write_value[31:16];
    end

    always_ff @(posedge slope_clk) begin
      slope_q <= write_value[7:0];
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= write_value[15:0];
    end

    always_ff @(posedge active_clk) begin
      active_q <= {tail_q, slope_q, max_q, min_q};
    end

    assign shadow_min[index]   = min_q;
    assign shadow_max[index]   = max_q;
    assign shadow_slope[index] = slope_q;
    assign shadow_tail[index]  = tail_q;
    assign active_min[index]   = active_q[15:0];
    assign active_max[index]   = active_q[31:16];
    assign active_slope[index] = active_q[39:32];
    assign active_tail[index]  = active_q[55:40];
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  // The selects are written out, so an index past the table reads zero; the
  // cell is refused on lookup_ok then.
  assign lookup_ok    = (lookup_profile < 4'(DROP_PROFILES));
  assign lookup_index = {lookup_profile, lookup_dp};

  always_comb begin
    lookup_min   = '0;
    lookup_max   = '0;
    lookup_slope = '0;
    lookup_tail  = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (lookup_index == 6'(index)) begin
        lookup_min   |= active_min[index];
        lookup_max   |= active_max[index];
        lookup_slope |= active_slope[index];
        lookup_tail  |= active_tail[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  logic [15:0] read_min;
  logic [15:0] read_max;
  logic [7:0]  read_slope;
  logic [15:0] read_tail;

  assign read_index = {read_profile, read_dp};

  always_comb begin
    read_min   = '0;
    read_max   = '0;
    read_slope = '0;
    read_tail  = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_index == 6'(index)) begin
        read_min   |= shadow_min[index];
        read_max   |= shadow_max[index];
        read_slope |= shadow_slope[index];
        read_tail  |= shadow_tail[index];
      end
    end
  end

  always_comb begin
    case (read_field)
      2'd0:    read_data = {read_max, read_min};
      2'd1:    read_data = {24'b0, read_slope};
      2'd2:    read_data = {16'b0, read_tail};
      default: read_data = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // WRED shift
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_shadow <= aqm_pkg::WRED_SHIFT_RESET;
      wred_shift   <= aqm_pkg::WRED_SHIFT_RESET;
    end else begin
      if (shift_write) begin
        shift_shadow <= shift_data;
      end
      if (shift_commit) begin
        wred_shift <= shift_shadow;
      end
    end
  end

endmodule
