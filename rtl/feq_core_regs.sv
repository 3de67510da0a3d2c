// ----------------------------------------------------------------------------
// feq_core_regs.sv
// Core register file and clk side of the crossings
// ----------------------------------------------------------------------------

module feq_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        prst,

  // Register request from pclk
  input  logic        req,
  input  logic [2:0]  req_index,
  input  logic        req_write,
  input  logic [15:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,

  // Error events towards pclk
  output logic [3:0]  evt_toggle,
  input  logic [3:0]  evt_taken,

  // Front status and events
  input  logic        evt_burst_dropped,
  input  logic        evt_table_malformed,
  input  logic        evt_table_discarded,
  input  logic        evt_framing,
  input  logic        evt_burst_done,
  input  logic [18:0] status,
  input  logic [31:0] phase_status,
  output logic [15:0] cfg_table_wait
);

  // ==========================================================================
  // Register indices (paddr[4:2])
  // ==========================================================================

  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_STATUS  = 3'd2;
  localparam logic [2:0] INDEX_BURSTS  = 3'd3;
  localparam logic [2:0] INDEX_DROPS   = 3'd4;
  localparam logic [2:0] INDEX_PHASE   = 3'd7;

  localparam logic [15:0] TABLE_WAIT_RESET = 16'h0400;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================

  logic       req_sync;
  logic       prst_sync;
  logic [1:0] hold_count;
  logic       tracking;

  feq_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  feq_sync u_sync_prst (
    .clk (clk),
    .d   (prst),
    .q   (prst_sync)
  );

  // Requests are ignored while either side is in reset and for three cycles
  // after, so a request left standing by a reset is never executed.
  always_ff @(posedge clk) begin
    if (rst || prst_sync) begin
      hold_count <= 2'd3;
    end else if (hold_count != 2'd0) begin
      hold_count <= hold_count - 2'd1;
    end
  end

  assign tracking = rst || prst_sync || (hold_count != 2'd0);

  // ==========================================================================
  // Request capture
  // ==========================================================================

  logic        req_reference;
  logic        capture;
  logic        access;
  logic [2:0]  index_held;
  logic        write_held;
  logic [15:0] wdata_held;

  always_ff @(posedge clk) begin
    req_reference <= req_sync;
  end

  assign capture = req_sync && !req_reference && !tracking;

  always_ff @(posedge clk) begin
    if (capture) begin
      index_held <= req_index;
      write_held <= req_write;
      wdata_held <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  // Four-phase acknowledge, cleared when the request falls
  always_ff @(posedge clk) begin
    if (tracking) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [15:0] table_wait;
  logic [31:0] bursts;
  logic [15:0] drops;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_wait <= TABLE_WAIT_RESET;
    end else if (access && write_held && (index_held == INDEX_CONTROL)) begin
      table_wait <= wdata_held;
    end
  end

  assign cfg_table_wait = table_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      bursts <= 32'd0;
      drops  <= 16'd0;
    end else begin
      bursts <= bursts + {31'd0, evt_burst_done};
      drops  <= drops + {15'd0, evt_burst_dropped};
    end
  end

  // Read data, held until the next request
  always_ff @(posedge clk) begin
    if (access) begin
      case (index_held)
        INDEX_CONTROL : rdata <= {16'd0, table_wait};
        INDEX_STATUS  : rdata <= {13'd0, status};
        INDEX_BURSTS  : rdata <= bursts;
        INDEX_DROPS   : rdata <= {16'd0, drops};
        INDEX_PHASE   : rdata <= phase_status;
        default       : rdata <= 32'd0;
      endcase
    end
  end

  // ==========================================================================
  // Error event toggles
  // ==========================================================================

  // A kind's toggle flips once for its events and not again until pclk
  // returns it (evt_taken), so no two flips fall between two pclk samples.
  // Events meanwhile are held as pending. Events raised while pclk is in
  // reset are lost, as its ERROR register is.
  logic [3:0] evt_taken_sync;
  logic [3:0] evt_raised;
  logic [3:0] evt_pending;
  logic [3:0] evt_free;

  feq_sync #(
    .WIDTH (4)
  ) u_sync_taken (
    .clk (clk),
    .d   (evt_taken),
    .q   (evt_taken_sync)
  );

  assign evt_raised = {evt_framing, evt_table_discarded, evt_table_malformed, evt_burst_dropped};
  assign evt_free   = ~(evt_toggle ^ evt_taken_sync);

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_toggle  <= 4'd0;
      evt_pending <= 4'd0;
    end else if (prst_sync) begin
      evt_pending <= 4'd0;
    end else begin
      evt_toggle  <= evt_toggle ^ ((evt_raised | evt_pending) & evt_free);
      evt_pending <= (evt_raised | evt_pending) & ~evt_free;
    end
  end

endmodule
