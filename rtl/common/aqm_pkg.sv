// =============================================================================
// aqm_pkg.sv
// Shared widths, constants and register addresses
// =============================================================================

package aqm_pkg;

  // ---------------------------------------------------------------------------
  // Datapath widths
  // ---------------------------------------------------------------------------
  localparam int SLICES        = 4;
  localparam int DATA_WIDTH    = 512;
  localparam int KEEP_WIDTH    = 64;
  localparam int USER_WIDTH    = 10;
  localparam int VOQ_WIDTH     = 8;
  localparam int DP_WIDTH      = 2;
  localparam int BYTES_WIDTH   = 8;
  localparam int PTR_WIDTH     = 13;
  localparam int BANK_WIDTH    = 2;
  localparam int INDEX_WIDTH   = 11;
  localparam int LANE_WIDTH    = 128;
  localparam int LANES         = 4;

  // ---------------------------------------------------------------------------
  // Cell format
  // ---------------------------------------------------------------------------
  localparam int CELL_BEATS    = 4;
  localparam int HEADER_BYTES  = 16;
  localparam int PAYLOAD_BYTES = 240;
  localparam int HOLD_CELLS    = 16;

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  localparam int APB_ADDR_WIDTH = 12;
  localparam int APB_DATA_WIDTH = 32;

  localparam logic [31:0] ID_VALUE = 32'h4151_4D01;

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_SCRATCH      = 12'h004;
  localparam logic [11:0] REG_CTRL         = 12'h008;
  localparam logic [11:0] REG_STATUS       = 12'h00C;
  localparam logic [11:0] REG_COMMIT       = 12'h010;
  localparam logic [11:0] REG_ADMIT_COUNT  = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT   = 12'h018;
  localparam logic [11:0] REG_TRIM_COUNT   = 12'h01C;
  localparam logic [11:0] REG_DEQ_COUNT    = 12'h020;
  localparam logic [11:0] REG_CORR_COUNT   = 12'h024;
  localparam logic [11:0] REG_FREE_COUNT   = 12'h028;
  localparam logic [11:0] REG_WRED_SHIFT   = 12'h02C;
  localparam logic [11:0] REG_ECC_INJECT   = 12'h030;
  localparam logic [11:0] REG_MAP_BASE     = 12'h100;
  localparam logic [11:0] REG_MAP_LAST     = 12'h17C;
  localparam logic [11:0] REG_PROFILE_BASE = 12'h400;

  localparam logic [2:0]  WRED_SHIFT_RESET = 3'd3;

endpackage
