// ----------------------------------------------------------------------------
// feq_back.sv
// Back half, symbol buffer to LLR output
// ----------------------------------------------------------------------------

module feq_back #(
  parameter int SINCOS_ENTRIES = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Symbol descriptor
  input  logic         sym_valid,
  input  logic         sym_half,
  input  logic [19:0]  sym_a0,
  input  logic [23:0]  sym_slope,
  input  logic [3:0]   sym_terminal,
  input  logic         sym_last,

  // Symbol buffer write port
  input  logic         sb_wr_en,
  input  logic [1:0]   sb_wr_macro,
  input  logic [7:0]   sb_wr_addr,
  input  logic [63:0]  sb_wr_data,
  output logic [3:0]   sb_release,

  // LLR output
  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [99:0]  llr_data,
  output logic         llr_last,
  output logic [4:0]   llr_user
);

  localparam int PHASE_BITS = $clog2(SINCOS_ENTRIES) + 2;

  // A credit comes back 14 cycles after its word is issued, and a symbol
  // end takes two. Fifteen entries are the fewest that never stop the
  // reader while llr_ready stays high, and one more is kept in hand.
  localparam int OUTPUT_DEPTH = 16;

  // ==========================================================================
  // Reader
  // ==========================================================================

  // The phase wraps at 2^20, so slope bits above 19 cannot change it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] slope_input;
  /* verilator lint_on UNUSEDSIGNAL */

  assign slope_input = sym_slope;

  logic                  credit_refund;
  logic                  credit_pop;
  logic                  read_enable;
  logic [1:0]            read_macro;
  logic [7:0]            read_address;
  logic [PHASE_BITS-1:0] phase_even;
  logic [PHASE_BITS-1:0] phase_odd;
  logic                  issue_end;
  logic                  issue_last;
  logic [3:0]            issue_terminal;

  feq_sbuf_reader #(
    .CREDITS       (OUTPUT_DEPTH),
    .PHASE_BITS    (PHASE_BITS)
  ) u_reader (
    .clk           (clk),
    .rst           (rst),
    .sym_valid     (sym_valid),
    .sym_half      (sym_half),
    .sym_a0        (sym_a0),
    .sym_slope     (slope_input[19:0]),
    .sym_terminal  (sym_terminal),
    .sym_last      (sym_last),
    .credit_refund (credit_refund),
    .credit_pop    (credit_pop),
    .read_enable   (read_enable),
    .read_macro    (read_macro),
    .read_address  (read_address),
    .phase_even    (phase_even),
    .phase_odd     (phase_odd),
    .word_end      (issue_end),
    .word_last     (issue_last),
    .word_terminal (issue_terminal),
    .sb_release    (sb_release)
  );

  // ==========================================================================
  // Symbol buffer
  // ==========================================================================

  logic [63:0] read_data;

  feq_symbol_buffer u_sbuf (
    .clk          (clk),
    .sb_wr_en     (sb_wr_en),
    .sb_wr_macro  (sb_wr_macro),
    .sb_wr_addr   (sb_wr_addr),
    .sb_wr_data   (sb_wr_data),
    .read_enable  (read_enable),
    .read_macro   (read_macro),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // ==========================================================================
  // Word valid and tags along the pipeline
  // ==========================================================================

  // Stage 0 is the read request. The rotator fills stages 1 to 6, the
  // demapper stages 7 to 10, and the packer merges in stage 11.
  localparam int ROTATOR_LAST  = 6;
  localparam int DEMAPPER_LAST = 10;

  logic [DEMAPPER_LAST:0] stage_valid;

  assign stage_valid[0] = read_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid[DEMAPPER_LAST:1] <= '0;
    end else begin
      stage_valid[DEMAPPER_LAST:1] <= stage_valid[DEMAPPER_LAST-1:0];
    end
  end

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================

  logic rotator_enable;
  logic demapper_enable;
  logic packer_enable;
  logic packer_busy;

  assign rotator_enable  = (stage_valid[ROTATOR_LAST-1:0] != '0) || rst;
  assign demapper_enable = (stage_valid[DEMAPPER_LAST-1:ROTATOR_LAST] != '0) || rst;
  assign packer_enable   = stage_valid[DEMAPPER_LAST] || packer_busy || rst;

  logic [1:0] rotator_clock;
  logic [1:0] demapper_clock;
  logic       packer_clock;

  for (genvar side = 0; side < 2; side++) begin : g_gate
    feq_clock_gate u_rotator_gate (
      .clk         (clk),
      .enable      (rotator_enable),
      .test_enable (scan_en),
      .gclk        (rotator_clock[side])
    );

    feq_clock_gate u_demapper_gate (
      .clk         (clk),
      .enable      (demapper_enable),
      .test_enable (scan_en),
      .gclk        (demapper_clock[side])
    );
  end

  feq_clock_gate u_packer_gate (
    .clk         (clk),
    .enable      (packer_enable),
    .test_enable (scan_en),
    .gclk        (packer_clock)
  );

  // Tags ride on the gated clock of their stage
  logic [5:0] rotator_tag  [ROTATOR_LAST];
  logic [5:0] demapper_tag [DEMAPPER_LAST-ROTATOR_LAST];
  logic       word_end;
  logic       word_last;
  logic [3:0] word_terminal;

  always_ff @(posedge rotator_clock[0]) begin
    rotator_tag[0] <= {issue_end, issue_last, issue_terminal};
    for (int s = 1; s < ROTATOR_LAST; s++) begin
      rotator_tag[s] <= rotator_tag[s-1];
    end
  end

  always_ff @(posedge demapper_clock[0]) begin
    demapper_tag[0] <= rotator_tag[ROTATOR_LAST-1];
    for (int s = 1; s < DEMAPPER_LAST - ROTATOR_LAST; s++) begin
      demapper_tag[s] <= demapper_tag[s-1];
    end
  end

  assign {word_end, word_last, word_terminal} = demapper_tag[DEMAPPER_LAST-ROTATOR_LAST-1];

  // ==========================================================================
  // Rotator and demapper lanes, even subcarrier on lane 0
  // ==========================================================================

  logic [PHASE_BITS-1:0] lane_phase [2];
  logic [49:0]           lane_llrs  [2];
  logic [3:0]            lane_count [2];

  assign lane_phase[0] = phase_even;
  assign lane_phase[1] = phase_odd;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic signed [11:0] rot_i;
    logic signed [11:0] rot_q;
    logic        [2:0]  bits_i;
    logic        [2:0]  bits_q;
    logic        [3:0]  scale;
    logic        [49:0] llrs;
    logic        [3:0]  count;

    feq_rot_lane #(
      .SINCOS_ENTRIES (SINCOS_ENTRIES)
    ) u_rotator (
      .clk            (rotator_clock[lane]),
      .phase_index    (lane_phase[lane]),
      .entry          (read_data[32*lane +: 32]),
      .rot_i          (rot_i),
      .rot_q          (rot_q),
      .bits_i         (bits_i),
      .bits_q         (bits_q),
      .scale          (scale)
    );

    feq_demap_lane u_demapper (
      .clk    (demapper_clock[lane]),
      .rot_i  (rot_i),
      .rot_q  (rot_q),
      .bits_i (bits_i),
      .bits_q (bits_q),
      .scale  (scale),
      .llrs   (llrs),
      .count  (count)
    );

    assign lane_llrs[lane]  = llrs;
    assign lane_count[lane] = count;
  end

  // ==========================================================================
  // Packer and output
  // ==========================================================================

  logic         push;
  logic [105:0] push_beat;

  feq_llr_packer u_packer (
    .clk           (packer_clock),
    .rst           (rst),
    .word_valid    (stage_valid[DEMAPPER_LAST]),
    .word_end      (word_end),
    .word_last     (word_last),
    .word_terminal (word_terminal),
    .even_llrs     (lane_llrs[0]),
    .even_count    (lane_count[0]),
    .odd_llrs      (lane_llrs[1]),
    .odd_count     (lane_count[1]),
    .push          (push),
    .push_beat     (push_beat),
    .refund        (credit_refund),
    .busy          (packer_busy)
  );

  feq_llr_output #(
    .DEPTH     (OUTPUT_DEPTH)
  ) u_output (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_beat (push_beat),
    .pop       (credit_pop),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data  (llr_data),
    .llr_last  (llr_last),
    .llr_user  (llr_user)
  );

endmodule
