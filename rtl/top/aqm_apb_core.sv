// =============================================================================
// aqm_apb_core.sv
// Core-side register block behind the APB handshake
// =============================================================================

module aqm_apb_core
  import aqm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        bus_rst_n,
  input  logic        core_ready,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_rdata,

  output logic        traffic_en,
  output logic        ecc_write,
  output logic [1:0]  ecc_write_bits,
  input  logic [1:0]  ecc_armed,
  input  logic        deq_event,
  input  logic        corr_event,
  input  logic        uncorr_event,
  input  logic [12:0] free_count,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [11:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_hit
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

  // ---------------------------------------------------------------------------
  // APB reset in the core domain
  // ---------------------------------------------------------------------------
  // Only the handshake is held idle while the APB side is in reset, and the
  // core's own registers keep their values. The pin starts the hold two cycles
  // after it falls, before the APB side has caught its reset. The APB side's
  // synchronised reset ends it, because its request is cleared by then.
  logic apb_rst_core_n;
  logic bus_rst_core_n;
  logic bus_side_rst_n;
  logic handshake_rst_n;

  aqm_reset_sync u_apb_reset_sync (
    .clk         (clk),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (apb_rst_core_n)
  );

  aqm_reset_sync u_bus_reset_sync (
    .clk         (clk),
    .async_rst_n (bus_rst_n),
    .sync_rst_n  (bus_rst_core_n)
  );

  assign bus_side_rst_n  = apb_rst_core_n && bus_rst_core_n;
  assign handshake_rst_n = rst_n && bus_side_rst_n;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic request_core;

  aqm_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_core)
  );

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_FORWARD,
    CORE_ANSWER
  } core_state_t;

  core_state_t state;
  logic        armed;
  logic        take;

  // A request still raised from before a core reset is never taken, because
  // the block must first see the request low.
  assign take = (state == CORE_IDLE) && armed && request_core;

  always_ff @(posedge clk) begin
    if (take) begin
      cfg_write <= request_write;
      cfg_addr  <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Own registers
  // ---------------------------------------------------------------------------
  logic        is_ctrl;
  logic        is_status;
  logic        is_ecc;
  logic        is_deq;
  logic        is_corr;
  logic        is_free;
  logic        is_own;
  logic        own_write;
  logic        deq_pulse;
  logic        corr_pulse;
  logic        uncorr_pulse;
  logic        uncorrectable_seen;
  logic [31:0] deq_count;
  logic [31:0] corr_count;
  logic [12:0] free_pointers;
  logic [31:0] own_rdata;
  logic        own_error;

  assign is_ctrl   = (cfg_addr == REG_CTRL);
  assign is_status = (cfg_addr == REG_STATUS);
  assign is_ecc    = (cfg_addr == REG_ECC_INJECT);
  assign is_deq    = (cfg_addr == REG_DEQ_COUNT);
  assign is_free   = (cfg_addr == REG_FREE_COUNT);
  assign is_corr   = (cfg_addr == REG_CORR_COUNT);
  assign is_own    = is_ctrl || is_ecc || is_deq || is_corr || is_free;
  assign own_write = (state == CORE_DECODE) && core_ready && cfg_write;

  // Event inputs, registered next to the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deq_pulse    <= 1'b0;
      corr_pulse   <= 1'b0;
      uncorr_pulse <= 1'b0;
    end else begin
      deq_pulse    <= deq_event;
      corr_pulse   <= corr_event;
      uncorr_pulse <= uncorr_event;
    end
    free_pointers <= free_count;
  end

  // ECC_INJECT is held by the descriptor writer, which each write arms once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_write <= 1'b0;
    end else begin
      ecc_write <= own_write && is_ecc;
    end
    if (own_write && is_ecc) begin
      ecc_write_bits <= cfg_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      traffic_en         <= 1'b0;
      uncorrectable_seen <= 1'b0;
      deq_count          <= '0;
      corr_count         <= '0;
    end else begin
      if (own_write && is_ctrl) begin
        traffic_en <= cfg_wdata[0];
      end
      if (uncorr_pulse) begin
        uncorrectable_seen <= 1'b1;
      end
      deq_count  <= deq_count + 32'(deq_pulse);
      corr_count <= corr_count + 32'(corr_pulse);
    end
  end

  always_comb begin
    own_rdata = '0;
    if (is_ctrl) begin
      own_rdata = {31'd0, traffic_en};
    end
    if (is_ecc) begin
      own_rdata = {30'd0, ecc_armed};
    end
    if (is_deq) begin
      own_rdata = deq_count;
    end
    if (is_corr) begin
      own_rdata = corr_count;
    end
    if (is_free) begin
      own_rdata = {19'd0, free_pointers};
    end
    own_error = cfg_write && (is_deq || is_corr || is_free);
  end

  // ---------------------------------------------------------------------------
  // Access sequence
  // ---------------------------------------------------------------------------
  // STATUS goes to the admission partition, which holds the frozen VOQ, and
  // its low bits are merged with the top's own.
  logic merge_status;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      state     <= CORE_IDLE;
      armed     <= 1'b0;
      cfg_valid <= 1'b0;
      response  <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      if (!request_core) begin
        armed <= 1'b1;
      end
      case (state)
        CORE_IDLE: begin
          if (take) begin
            state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (!core_ready || is_own || (is_status && cfg_write)) begin
            state    <= CORE_ANSWER;
            response <= 1'b1;
          end else begin
            state     <= CORE_FORWARD;
            cfg_valid <= 1'b1;
          end
        end
        CORE_FORWARD: begin
          if (cfg_ack) begin
            state    <= CORE_ANSWER;
            response <= 1'b1;
          end
        end
        CORE_ANSWER: begin
          if (!request_core) begin
            state    <= CORE_IDLE;
            response <= 1'b0;
          end
        end
        default: begin
          state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_DECODE) begin
      merge_status   <= is_status;
      response_error <= !core_ready || own_error || (is_status && cfg_write);
      response_rdata <= core_ready ? own_rdata : 32'd0;
    end
    if (state == CORE_FORWARD && cfg_ack) begin
      response_error <= !cfg_hit;
      response_rdata <= merge_status ? cfg_rdata | {30'd0, uncorrectable_seen, core_ready} : cfg_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // The APB side clears its request before its own reset ends
  request_low_after_bus_reset : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    $rose(bus_side_rst_n) |-> request_core === 1'b0);

endmodule
