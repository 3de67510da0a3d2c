// ----------------------------------------------------------------------------
// feq_apb.sv
// APB slave, pclk registers and pclk side of the crossings
// ----------------------------------------------------------------------------

module feq_apb (
  input  logic        pclk,
  input  logic        prst,

  // APB
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  // Core side
  input  logic        rst_core,
  output logic        req,
  output logic [2:0]  req_index,
  output logic        req_write,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] core_rdata,
  input  logic [3:0]  evt_toggle,
  output logic [3:0]  evt_taken
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [2:0]  INDEX_ID         = 3'd0;
  localparam logic [2:0]  INDEX_ERROR      = 3'd5;
  localparam logic [2:0]  INDEX_IRQ_ENABLE = 3'd6;

  localparam logic [31:0] ID_VALUE         = 32'h4645_5131;
  localparam logic [3:0]  IRQ_ENABLE_RESET = 4'hF;

  logic       start;
  logic       complete;
  logic [2:0] index;
  logic       mapped;
  logic       is_local;

  assign complete = psel && penable && pready;
  assign index    = paddr[4:2];
  assign mapped   = (paddr[11:5] == 7'd0);
  assign is_local = (index == INDEX_ID) || (index == INDEX_ERROR) || (index == INDEX_IRQ_ENABLE);

  // ==========================================================================
  // Synchronizers from clk
  // ==========================================================================

  logic       core_in_reset;
  logic       ack_sync;
  logic [3:0] evt_sync;

  feq_sync u_sync_rst (
    .clk (pclk),
    .d   (rst_core),
    .q   (core_in_reset)
  );

  feq_sync u_sync_ack (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  feq_sync #(
    .WIDTH (4)
  ) u_sync_evt (
    .clk (pclk),
    .d   (evt_toggle),
    .q   (evt_sync)
  );

  // ==========================================================================
  // Error events
  // ==========================================================================

  logic       tracking;
  logic [3:0] evt_reference;
  logic [3:0] event_seen;

  // A reset of clk alone clears the toggles, so they are taken as the
  // reference while either side is in reset. The change that the clear
  // makes reaches evt_sync no earlier than core_in_reset rises.
  assign tracking = prst || core_in_reset;

  always_ff @(posedge pclk) begin
    evt_reference <= evt_sync;
  end

  assign event_seen = tracking ? 4'd0 : (evt_sync ^ evt_reference);

  // Each toggle taken is returned to clk, which flips a toggle again only
  // once its return matches. While either side is in reset the return is
  // the inverse of the toggle, so clk holds its events until pclk counts
  // flips again.
  always_ff @(posedge pclk) begin
    evt_taken <= tracking ? ~evt_sync : evt_sync;
  end

  // ==========================================================================
  // ERROR, IRQ_ENABLE and irq
  // ==========================================================================

  logic [3:0] error;
  logic [3:0] irq_enable;
  logic [3:0] error_clear;
  logic [3:0] error_next;
  logic [3:0] irq_enable_next;

  assign error_clear = (complete && pwrite && mapped && (index == INDEX_ERROR)) ? pwdata[3:0] : 4'd0;

  // An event in the cycle of a clearing write keeps its bit set
  assign error_next = (error & ~error_clear) | event_seen;

  assign irq_enable_next = (complete && pwrite && mapped && (index == INDEX_IRQ_ENABLE)) ? pwdata[3:0] : irq_enable;

  always_ff @(posedge pclk) begin
    if (prst) begin
      error      <= 4'd0;
      irq_enable <= IRQ_ENABLE_RESET;
      irq        <= 1'b0;
    end else begin
      error      <= error_next;
      irq_enable <= irq_enable_next;
      irq        <= |(error_next & irq_enable_next);
    end
  end

  // ==========================================================================
  // Core register handshake
  // ==========================================================================

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_PENDING,
    CORE_WAITING
  } core_state_t;

  core_state_t core_state;
  logic        core_start;
  logic        can_issue;

  // An access is started from psel rather than from the setup phase, so an
  // access that began while prst was still asserted waits instead of hanging.
  assign start      = psel && !pready && (core_state == CORE_IDLE);
  assign core_start = start && mapped && !is_local;

  // A new request waits for the acknowledge of the previous one to fall
  assign can_issue = !core_in_reset && !ack_sync;

  always_ff @(posedge pclk) begin
    if (core_start) begin
      req_index <= index;
      req_write <= pwrite;
      req_wdata <= pwdata[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      core_state <= CORE_IDLE;
      req        <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE : begin
          if (core_start && can_issue) begin
            core_state <= CORE_WAITING;
            req        <= 1'b1;
          end else if (core_start && !core_in_reset) begin
            core_state <= CORE_PENDING;
          end
        end
        CORE_PENDING : begin
          if (core_in_reset) begin
            core_state <= CORE_IDLE;
          end else if (can_issue) begin
            core_state <= CORE_WAITING;
            req        <= 1'b1;
          end
        end
        CORE_WAITING : begin
          if (core_in_reset || ack_sync) begin
            core_state <= CORE_IDLE;
            req        <= 1'b0;
          end
        end
        default : begin
          core_state <= CORE_IDLE;
          req        <= 1'b0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  logic        local_done;
  logic        core_abort;
  logic        core_done;
  logic [31:0] local_rdata;

  assign local_done = start && (!mapped || is_local);
  assign core_abort = core_in_reset && (core_start || (core_state != CORE_IDLE));
  assign core_done  = (core_state == CORE_WAITING) && ack_sync && !core_in_reset;

  always_comb begin
    case (index)
      INDEX_ID         : local_rdata = ID_VALUE;
      INDEX_ERROR      : local_rdata = {28'd0, error};
      INDEX_IRQ_ENABLE : local_rdata = {28'd0, irq_enable};
      default          : local_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= local_done || core_abort || core_done;
      pslverr <= (local_done && !mapped) || core_abort;
      if (local_done) begin
        prdata <= mapped ? local_rdata : 32'd0;
      end else if (core_done) begin
        prdata <= core_rdata;
      end
    end
  end

endmodule
