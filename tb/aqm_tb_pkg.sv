// =============================================================================
// aqm_tb_pkg.sv
// Testbench types, packet pattern and cell builder
// =============================================================================

package aqm_tb_pkg;

  localparam int SLICES        = 4;
  localparam int VOQS          = 256;
  localparam int POINTERS      = 8192;
  localparam int PAYLOAD_BYTES = 240;
  localparam int BEAT_BYTES    = 64;
  localparam int FREE_AT_IDLE  = POINTERS - VOQS;
  localparam int SHORTAGE_FREE = 8;       // FREE_COUNT at or below which every cell is refused
  localparam int ANY           = 16'hFFFF;
  localparam int DROP_PROFILES = 9;
  localparam int FIRST_FREE    = 64;      // lowest index on a free list after a core reset

  // ===========================================================================
  // Timing at the pins, in clk cycles
  // ===========================================================================

  localparam int RESET_ENTRY     = 5;     // edges from the fall of rst_n to the core in reset
  localparam int READY_EDGE      = 2053;  // edge with rst_n high at which core_ready rises
  localparam int CELL_LATENCY    = 18;    // last beat of a cell to its beat 0
  localparam int CELL_LATENCY_1  = 14;    // the same for a request not held back
  localparam int SLOT_PERIOD     = 4;     // least spacing of one slice's requests
  localparam int ANNOUNCE_DELAY  = 4;     // beat 0 to the announcement
  localparam int ANNOUNCE_SEEN   = 3;     // latest request before it that sees the cell
  localparam int RESPONSE_DELAY  = 6;     // accepted request to its response
  localparam int DEQUEUE_SPACING = 4;
  localparam int INPUT_GAP_BEAT  = 12;    // of every 15 beats, followed by one idle cycle
  localparam int TLAST_IDLE      = 4;
  localparam int FREEZE_LEAD     = 3;     // cycles before the freezing error answer from which a last beat is refused

  // Longest run of dq_req_ready low (Aeolian-AQM Interface Specification, section 6.2)
  localparam int READY_LOW_LIMIT = 327;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_SCRATCH     = 12'h004;
  localparam logic [11:0] REG_CTRL        = 12'h008;
  localparam logic [11:0] REG_STATUS      = 12'h00C;
  localparam logic [11:0] REG_COMMIT      = 12'h010;
  localparam logic [11:0] REG_ADMIT_COUNT = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT  = 12'h018;
  localparam logic [11:0] REG_TRIM_COUNT  = 12'h01C;
  localparam logic [11:0] REG_DEQ_COUNT   = 12'h020;
  localparam logic [11:0] REG_CORR_COUNT  = 12'h024;
  localparam logic [11:0] REG_FREE_COUNT  = 12'h028;
  localparam logic [11:0] REG_WRED_SHIFT  = 12'h02C;
  localparam logic [11:0] REG_ECC_INJECT  = 12'h030;
  localparam logic [11:0] REG_MAP         = 12'h100;
  localparam logic [11:0] REG_PROFILE     = 12'h400;
  localparam logic [31:0] ID_VALUE        = 32'h41514D01;

  // ===========================================================================
  // Program words from the model
  // ===========================================================================

  localparam logic [7:0] OP_END       = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ  = 8'h02;
  localparam logic [7:0] OP_PACKET    = 8'h03;
  localparam logic [7:0] OP_SETTLE    = 8'h04;
  localparam logic [7:0] OP_DRAIN     = 8'h05;
  localparam logic [7:0] OP_GROUP     = 8'h06;
  localparam logic [7:0] OP_DEQUEUE   = 8'h07;
  localparam logic [7:0] OP_CORRUPT   = 8'h08;
  localparam logic [7:0] OP_WAIT      = 8'h09;
  localparam logic [7:0] OP_SYNC      = 8'h0A;
  localparam logic [7:0] OP_SWEEP     = 8'h0B;
  localparam logic [7:0] OP_RANGE     = 8'h0C;
  localparam logic [7:0] OP_RAPID     = 8'h0D;

  // ===========================================================================
  // Scoreboard types
  // ===========================================================================

  typedef enum logic [2:0] {
    KIND_DATA   = 3'd0,
    KIND_MARKER = 3'd1,
    KIND_EMPTY  = 3'd2,
    KIND_ERROR  = 3'd3
  } kind_t;

  typedef enum logic [1:0] {
    OWNER_CORE    = 2'd0,
    OWNER_WRITTEN = 2'd1,
    OWNER_FABRIC  = 2'd2
  } owner_t;

  typedef struct {
    int          number;
    logic [7:0]  voq;
    logic [1:0]  dp;
    int          length;
    logic [31:0] seed;
    int          gap;
    int          group;
    int          expect_cells;
  } packet_t;

  typedef struct {
    int          number;
    int          slice;
    logic [7:0]  voq;
    int          length;
    int          cells;
    int          admitted;
    bit          decided;
    int          expect_cells;
    int          group;
  } record_t;

  typedef struct {
    int          number;
    logic [31:0] seed;
    int          length;
    logic [7:0]  voq;
    logic [1:0]  dp;
    int          cells;
    int          next_cell;
  } expected_t;

  typedef struct {
    logic [7:0]  voq;
    logic [12:0] ptr;
    int          slice;
    logic [7:0]  nbytes;
    bit          last;
    longint      beat0;
    int          number;
  } written_t;

  typedef struct {
    kind_t       kind;
    logic [12:0] ptr;
    int          slice;
    logic [7:0]  nbytes;
    bit          eop;
    longint      announced;
    bit          corrupt;
    bit          suspect;
  } entry_t;

  typedef struct {
    longint      due;
    longint      accepted;
    logic [7:0]  voq;
    bit          too_soon;
  } request_t;

  typedef struct {
    logic [12:0] ptr;
    longint      due;
  } held_t;

  // ===========================================================================
  // Packet pattern and cells
  // ===========================================================================

  function automatic logic [7:0] pattern_byte(logic [31:0] seed, int index);
    logic [31:0] value;
    value = seed * 32'h9E3779B1 + 32'(index) * 32'h85EBCA77;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7:0];
  endfunction

  function automatic int beat_count(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int cell_count(int length);
    return (length + PAYLOAD_BYTES - 1) / PAYLOAD_BYTES;
  endfunction

  function automatic logic [511:0] input_beat(logic [31:0] seed, int length, int beat);
    logic [511:0] data;
    data = '0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      if (BEAT_BYTES * beat + i < length) begin
        data[8*i +: 8] = pattern_byte(seed, BEAT_BYTES * beat + i);
      end
    end
    return data;
  endfunction

  function automatic logic [63:0] input_keep(int length, int beat);
    int remaining;
    remaining = length - BEAT_BYTES * beat;
    if (remaining >= BEAT_BYTES) begin
      return '1;
    end
    return (64'd1 << remaining) - 64'd1;
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return crc;
  endfunction

  // Four beats of one cell, beat b in bits [512b+511:512b]
  function automatic logic [2047:0] build_cell(logic [31:0] seed, int length, logic [7:0] voq,
                                               logic [1:0] dp, int index);
    logic [2047:0] cell_bits;
    logic [31:0]   crc;
    int            cells;
    int            nbytes;
    int            start;
    logic [7:0]    value;

    cells  = cell_count(length);
    start  = PAYLOAD_BYTES * index;
    nbytes = length - start;
    if (nbytes > PAYLOAD_BYTES) begin
      nbytes = PAYLOAD_BYTES;
    end

    cell_bits = '0;
    crc  = 32'hFFFFFFFF;
    for (int i = 0; i < PAYLOAD_BYTES; i++) begin
      value = (i < nbytes) ? pattern_byte(seed, start + i) : 8'd0;
      cell_bits[8*(16+i) +: 8] = value;
      crc = crc32_byte(crc, value);
    end
    crc = ~crc;

    cell_bits[7:0]   = voq;
    cell_bits[9:8]   = dp;
    cell_bits[10]    = (index == 0);
    cell_bits[11]    = (index == cells - 1);
    cell_bits[23:16] = 8'(nbytes);
    cell_bits[31:24] = 8'(index);
    cell_bits[63:32] = crc;
    return cell_bits;
  endfunction

  // Register decode of the map, for the wait-state rules
  function automatic bit apb_register(logic [11:0] addr);
    return addr == REG_ID || addr == REG_SCRATCH;
  endfunction

  function automatic bit core_register(logic [11:0] addr);
    int profile;
    if (addr[1:0] != 2'b00) begin
      return 1'b0;
    end
    if (addr >= REG_CTRL && addr <= REG_ECC_INJECT) begin
      return 1'b1;
    end
    if (addr >= REG_MAP && addr < REG_MAP + 12'h080) begin
      return 1'b1;
    end
    profile = int'(addr - REG_PROFILE) / 64;
    return addr >= REG_PROFILE && profile < DROP_PROFILES && addr[3:2] != 2'b11;
  endfunction

  function automatic logic [12:0] placeholder(logic [7:0] voq);
    return {voq[1:0], 5'd0, voq[7:2]};
  endfunction

  // Bank of pointer n taken by the pointer queue after a core reset, while
  // every bank holds one at its turn. Round n / 4 starts at bank n / 4 mod 4.
  function automatic logic [1:0] refill_bank(int n);
    return 2'((n / 4 + n % 4) % 4);
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_DATA:   return "cell";
      KIND_MARKER: return "end-marker";
      KIND_EMPTY:  return "empty";
      default:     return "error";
    endcase
  endfunction

endpackage
