// =============================================================================
// aqm_apb_regs.sv
// APB3 register block with core-domain handshake
// =============================================================================

module aqm_apb_regs
  import aqm_pkg::*;
(
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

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

  // ---------------------------------------------------------------------------
  // APB reset and synchronisers
  // ---------------------------------------------------------------------------
  logic bus_rst_n;
  logic core_ready_bus;
  logic response;
  logic response_bus;

  aqm_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (bus_rst_n)
  );

  aqm_sync #(
    .WIDTH (2)
  ) u_core_to_bus (
    .clk      (apb_clk),
    .async_in ({core_ready, response}),
    .sync_out ({core_ready_bus, response_bus})
  );

  // ---------------------------------------------------------------------------
  // Transfer sequence
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_OPEN,
    BUS_WAIT,
    BUS_DONE
  } bus_state_t;

  bus_state_t  state;
  logic        request;
  logic        request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        response_error;
  logic [31:0] response_rdata;
  logic [31:0] scratch;
  logic        start;
  logic        is_id;
  logic        is_scratch;

  assign start      = (state == BUS_IDLE) && apb_psel;
  assign is_id      = (apb_paddr == REG_ID);
  assign is_scratch = (apb_paddr == REG_SCRATCH);

  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_addr  <= apb_paddr;
      request_wdata <= apb_pwdata;
    end
  end

  // A transfer starts on psel alone, so that one whose setup phase fell in
  // the last cycles of the APB reset is still answered. A core access waits
  // until the last handshake has closed, and ends with pslverr while the
  // core is not ready, also if it drops during the wait.
  always_ff @(posedge apb_clk) begin
    if (!bus_rst_n) begin
      state       <= BUS_IDLE;
      request     <= 1'b0;
      scratch     <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      case (state)
        BUS_IDLE: begin
          if (start && (is_id || is_scratch)) begin
            state       <= BUS_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= apb_pwrite && is_id;
            apb_prdata  <= apb_pwrite ? 32'd0 : is_id ? ID_VALUE : scratch;
            if (apb_pwrite && is_scratch) begin
              scratch <= apb_pwdata;
            end
          end else if (start) begin
            state <= BUS_OPEN;
          end
        end
        BUS_OPEN: begin
          if (!core_ready_bus) begin
            state       <= BUS_DONE;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end else if (!response_bus) begin
            state   <= BUS_WAIT;
            request <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (response_bus) begin
            state       <= BUS_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata  <= response_rdata;
          end else if (!core_ready_bus) begin
            state       <= BUS_DONE;
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= '0;
          end
        end
        default: begin
          state <= BUS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------
  aqm_apb_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .apb_rst_n       (apb_rst_n),
    .bus_rst_n       (bus_rst_n),
    .core_ready      (core_ready),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response        (response),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .traffic_en      (traffic_en),
    .ecc_write       (ecc_write),
    .ecc_write_bits  (ecc_write_bits),
    .ecc_armed       (ecc_armed),
    .deq_event       (deq_event),
    .corr_event      (corr_event),
    .uncorr_event    (uncorr_event),
    .free_count      (free_count),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_hit         (cfg_hit)
  );

endmodule
