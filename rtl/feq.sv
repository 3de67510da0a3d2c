// ----------------------------------------------------------------------------
// feq.sv
// Mitchell-FEQ equalizer and soft demapper top level
// ----------------------------------------------------------------------------

module feq #(
  parameter int SINCOS_ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // FFT input
  input  logic         fft_tvalid,
  output logic         fft_tready,
  input  logic [47:0]  fft_tdata,
  input  logic         fft_tlast,
  input  logic [9:0]   fft_tuser,

  // Table stream
  input  logic         tbl_tvalid,
  output logic         tbl_tready,
  input  logic [63:0]  tbl_tdata,
  input  logic         tbl_tlast,
  input  logic [8:0]   tbl_tuser,

  // LLR output
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [99:0]  llr_data,
  output logic         llr_last,
  output logic [4:0]   llr_user,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic prst;

  feq_reset_sync u_rst_clk (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  feq_reset_sync u_rst_pclk (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst       (prst)
  );

  // ==========================================================================
  // Datapath
  // ==========================================================================

  logic        evt_burst_dropped;
  logic        evt_table_malformed;
  logic        evt_table_discarded;
  logic        evt_framing;
  logic        evt_burst_done;
  logic [18:0] status;
  logic [31:0] phase_status;
  logic [15:0] cfg_table_wait;

  logic        sb_wr_en;
  logic [1:0]  sb_wr_macro;
  logic [7:0]  sb_wr_addr;
  logic [63:0] sb_wr_data;
  logic [3:0]  sb_release;

  logic        sym_valid;
  logic        sym_half;
  logic [19:0] sym_a0;
  logic [23:0] sym_slope;
  logic [3:0]  sym_terminal;
  logic        sym_last;

  feq_front u_front (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .fft_tvalid          (fft_tvalid),
    .fft_tready          (fft_tready),
    .fft_tdata           (fft_tdata),
    .fft_tlast           (fft_tlast),
    .fft_tuser           (fft_tuser),
    .tbl_tvalid          (tbl_tvalid),
    .tbl_tready          (tbl_tready),
    .tbl_tdata           (tbl_tdata),
    .tbl_tlast           (tbl_tlast),
    .tbl_tuser           (tbl_tuser),
    .cfg_table_wait      (cfg_table_wait),
    .evt_burst_dropped   (evt_burst_dropped),
    .evt_table_malformed (evt_table_malformed),
    .evt_table_discarded (evt_table_discarded),
    .evt_framing         (evt_framing),
    .evt_burst_done      (evt_burst_done),
    .status              (status),
    .phase_status        (phase_status),
    .sb_wr_en            (sb_wr_en),
    .sb_wr_macro         (sb_wr_macro),
    .sb_wr_addr          (sb_wr_addr),
    .sb_wr_data          (sb_wr_data),
    .sb_release          (sb_release),
    .sym_valid           (sym_valid),
    .sym_half            (sym_half),
    .sym_a0              (sym_a0),
    .sym_slope           (sym_slope),
    .sym_terminal        (sym_terminal),
    .sym_last            (sym_last)
  );

  feq_back #(
    .SINCOS_ENTRIES (SINCOS_ENTRIES)
  ) u_back (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sym_valid    (sym_valid),
    .sym_half     (sym_half),
    .sym_a0       (sym_a0),
    .sym_slope    (sym_slope),
    .sym_terminal (sym_terminal),
    .sym_last     (sym_last),
    .sb_wr_en     (sb_wr_en),
    .sb_wr_macro  (sb_wr_macro),
    .sb_wr_addr   (sb_wr_addr),
    .sb_wr_data   (sb_wr_data),
    .sb_release   (sb_release),
    .llr_valid    (llr_valid),
    .llr_ready    (llr_ready),
    .llr_data     (llr_data),
    .llr_last     (llr_last),
    .llr_user     (llr_user)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  logic        req;
  logic [2:0]  req_index;
  logic        req_write;
  logic [15:0] req_wdata;
  logic        ack;
  logic [31:0] core_rdata;
  logic [3:0]  evt_toggle;
  logic [3:0]  evt_taken;

  feq_apb u_apb (
    .pclk       (pclk),
    .prst       (prst),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .rst_core   (rst),
    .req        (req),
    .req_index  (req_index),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .core_rdata (core_rdata),
    .evt_toggle (evt_toggle),
    .evt_taken  (evt_taken)
  );

  feq_core_regs u_core_regs (
    .clk                 (clk),
    .rst                 (rst),
    .prst                (prst),
    .req                 (req),
    .req_index           (req_index),
    .req_write           (req_write),
    .req_wdata           (req_wdata),
    .ack                 (ack),
    .rdata               (core_rdata),
    .evt_toggle          (evt_toggle),
    .evt_taken           (evt_taken),
    .evt_burst_dropped   (evt_burst_dropped),
    .evt_table_malformed (evt_table_malformed),
    .evt_table_discarded (evt_table_discarded),
    .evt_framing         (evt_framing),
    .evt_burst_done      (evt_burst_done),
    .status              (status),
    .phase_status        (phase_status),
    .cfg_table_wait      (cfg_table_wait)
  );

  // Scan chains are stitched after placement
  assign scan_out = 9'd0;

endmodule
