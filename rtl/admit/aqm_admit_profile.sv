// =============================================================================
// aqm_admit_profile.sv
// Drop-profile table and WRED shift with shadow copies
// =============================================================================

module aqm_admit_profile #(
  parameter int DROP_PROFILES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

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

  localparam int ENTRIES    = 4 * DROP_PROFILES;
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [15:0] shadow_min   [ENTRIES];
  logic [15:0] shadow_max   [ENTRIES];
  logic [7:0]  shadow_slope [ENTRIES];
  logic [15:0] shadow_tail  [ENTRIES];
  logic [15:0] active_min   [ENTRIES];
  logic [15:0] active_max   [ENTRIES];
  logic [7:0]  active_slope [ENTRIES];
  logic [15:0] active_tail  [ENTRIES];

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] lookup_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_ok;

  // ---------------------------------------------------------------------------
  // Shadow writes
  // ---------------------------------------------------------------------------
  assign write_index = INDEX_BITS'(4 * write_profile + write_dp);

  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (!rst_n) begin
        shadow_min[index]   <= '0;
        shadow_max[index]   <= '0;
        shadow_slope[index] <= '0;
        shadow_tail[index]  <= '0;
      end else if (write_enable && write_index == INDEX_BITS'(index)) begin
        if (write_field == 2'd0) begin
          shadow_min[index] <= write_data[15:0];
          shadow_max[index] <= write_data[31:16];
        end
        if (write_field == 2'd1) begin
          shadow_slope[index] <= write_data[7:0];
        end
        if (write_field == 2'd2) begin
          shadow_tail[index] <= write_data[15:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commit
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (!rst_n) begin
        active_min[index]   <= '0;
        active_max[index]   <= '0;
        active_slope[index] <= '0;
        active_tail[index]  <= '0;
      end else if (commit) begin
        active_min[index]   <= shadow_min[index];
        active_max[index]   <= shadow_max[index];
        active_slope[index] <= shadow_slope[index];
        active_tail[index]  <= shadow_tail[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------
  // An index past the table reads entry 0 and the cell is refused on lookup_ok.
  assign lookup_ok    = (lookup_profile < 4'(DROP_PROFILES));
  assign lookup_index = lookup_ok ? INDEX_BITS'(4 * lookup_profile + lookup_dp) : '0;
  assign lookup_min   = active_min[lookup_index];
  assign lookup_max   = active_max[lookup_index];
  assign lookup_slope = active_slope[lookup_index];
  assign lookup_tail  = active_tail[lookup_index];

  // ---------------------------------------------------------------------------
  // Register read
  // ---------------------------------------------------------------------------
  assign read_ok    = (read_profile < 4'(DROP_PROFILES));
  assign read_index = read_ok ? INDEX_BITS'(4 * read_profile + read_dp) : '0;

  always_comb begin
    case (read_field)
      2'd0:    read_data = {shadow_max[read_index], shadow_min[read_index]};
      2'd1:    read_data = {24'b0, shadow_slope[read_index]};
      2'd2:    read_data = {16'b0, shadow_tail[read_index]};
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
