// =============================================================================
// aqm_admit_cfg.sv
// Configuration register block and admission counters
// =============================================================================

module aqm_admit_cfg #(
  parameter int DROP_PROFILES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_hit,

  // VOQ map
  output logic        map_write,
  output logic [4:0]  map_word,
  input  logic [31:0] map_read_data,
  output logic        map_commit,

  // Profiles and WRED shift
  output logic        profile_write,
  output logic [3:0]  profile_index,
  output logic [1:0]  profile_dp,
  output logic [1:0]  profile_field,
  input  logic [31:0] profile_read_data,
  output logic        profile_commit,
  output logic        shift_write,
  input  logic [2:0]  shift_shadow,
  output logic        shift_commit,
  output logic [31:0] write_data,

  // Status and counters
  input  logic        init_done,
  input  logic        uncorrectable_seen,
  input  logic [7:0]  frozen_voq,
  input  logic        event_admit,
  input  logic        event_drop,
  input  logic        event_trim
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

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_data;

  logic [31:0] admit_count;
  logic [31:0] drop_count;
  logic [31:0] trim_count;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_addr  <= cfg_addr;
    request_data  <= cfg_wdata;
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic is_status;
  logic is_commit;
  logic is_admit;
  logic is_drop;
  logic is_trim;
  logic is_shift;
  logic is_map;
  logic is_profile;
  logic readable;
  logic writable;
  logic hit;

  assign is_status  = (request_addr == aqm_pkg::REG_STATUS);
  assign is_commit  = (request_addr == aqm_pkg::REG_COMMIT);
  assign is_admit   = (request_addr == aqm_pkg::REG_ADMIT_COUNT);
  assign is_drop    = (request_addr == aqm_pkg::REG_DROP_COUNT);
  assign is_trim    = (request_addr == aqm_pkg::REG_TRIM_COUNT);
  assign is_shift   = (request_addr == aqm_pkg::REG_WRED_SHIFT);
  assign is_map     = (request_addr[11:7] == aqm_pkg::REG_MAP_BASE[11:7]) && (request_addr[1:0] == 2'b00);
  assign is_profile = (request_addr[11:10] == aqm_pkg::REG_PROFILE_BASE[11:10])
                   && (request_addr[9:6] < 4'(DROP_PROFILES))
                   && (request_addr[3:2] != 2'b11)
                   && (request_addr[1:0] == 2'b00);

  // A write to a read-only register is not a hit, so the top answers pslverr.
  assign readable = is_status | is_commit | is_admit | is_drop | is_trim | is_shift | is_map | is_profile;
  assign writable = is_commit | is_shift | is_map | is_profile;
  assign hit      = request_write ? writable : readable;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  logic [4:0] commit_delay;

  assign map_write     = request_valid & request_write & is_map;
  assign map_word      = request_addr[6:2];
  assign profile_write = request_valid & request_write & is_profile;
  assign profile_index = request_addr[9:6];
  assign profile_dp    = request_addr[5:4];
  assign profile_field = request_addr[3:2];
  assign shift_write   = request_valid & request_write & is_shift;
  assign write_data    = request_data;

  // A cell reads the map when it is selected for A1, its profile one cycle
  // later and the shift three cycles after that. The copies are applied with
  // the same spacing, so every cell uses one committed set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_delay <= '0;
    end else begin
      commit_delay <= {commit_delay[3:0], request_valid & request_write & is_commit & request_data[0]};
    end
  end

  assign map_commit     = commit_delay[0];
  assign profile_commit = commit_delay[1];
  assign shift_commit   = commit_delay[4];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_count <= '0;
      drop_count  <= '0;
      trim_count  <= '0;
    end else begin
      admit_count <= admit_count + 32'(event_admit);
      drop_count  <= drop_count + 32'(event_drop);
      trim_count  <= trim_count + 32'(event_trim);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and acknowledge
  // ---------------------------------------------------------------------------
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    if (is_status) begin
      read_data = {16'b0, frozen_voq, 6'b0, uncorrectable_seen, init_done};
    end
    if (is_admit) begin
      read_data = admit_count;
    end
    if (is_drop) begin
      read_data = drop_count;
    end
    if (is_trim) begin
      read_data = trim_count;
    end
    if (is_shift) begin
      read_data = {29'b0, shift_shadow};
    end
    if (is_map) begin
      read_data = map_read_data;
    end
    if (is_profile) begin
      read_data = profile_read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_hit <= 1'b0;
    end else begin
      cfg_ack <= request_valid;
      cfg_hit <= request_valid & hit;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= request_write ? 32'b0 : read_data;
  end

  commit_settled : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    (commit_delay != 5'b0) |-> !request_valid)
    else $error("register access while a commit is being applied");

endmodule
