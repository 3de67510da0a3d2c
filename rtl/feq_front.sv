// ----------------------------------------------------------------------------
// feq_front.sv
// Input, tables, equalizer lanes and pilot estimator
// ----------------------------------------------------------------------------

module feq_front (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // FFT input
  input  logic        fft_tvalid,
  output logic        fft_tready,
  input  logic [47:0] fft_tdata,
  input  logic        fft_tlast,
  input  logic [9:0]  fft_tuser,

  // Table stream
  input  logic        tbl_tvalid,
  output logic        tbl_tready,
  input  logic [63:0] tbl_tdata,
  input  logic        tbl_tlast,
  input  logic [8:0]  tbl_tuser,

  // Configuration and status
  input  logic [15:0] cfg_table_wait,
  output logic        evt_burst_dropped,
  output logic        evt_table_malformed,
  output logic        evt_table_discarded,
  output logic        evt_framing,
  output logic        evt_burst_done,
  output logic [18:0] status,
  output logic [31:0] phase_status,

  // Symbol buffer write port
  output logic        sb_wr_en,
  output logic [1:0]  sb_wr_macro,
  output logic [7:0]  sb_wr_addr,
  output logic [63:0] sb_wr_data,
  input  logic [3:0]  sb_release,

  // Symbol descriptor
  output logic        sym_valid,
  output logic        sym_half,
  output logic [19:0] sym_a0,
  output logic [23:0] sym_slope,
  output logic [3:0]  sym_terminal,
  output logic        sym_last
);

  // ==========================================================================
  // Input queues
  // ==========================================================================

  logic        fft_head_valid;
  logic [58:0] fft_head_data;
  logic        fft_pop;

  // The FFT side needs no port-level view
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fft_push;
  logic [58:0] fft_push_data;
  /* verilator lint_on UNUSEDSIGNAL */

  feq_input_fifo #(
    .WIDTH (59)
  ) u_fft_in (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (fft_tvalid),
    .in_ready   (fft_tready),
    .in_data    ({fft_tuser, fft_tlast, fft_tdata}),
    .hold       (1'b0),
    .push       (fft_push),
    .push_data  (fft_push_data),
    .head_valid (fft_head_valid),
    .head_data  (fft_head_data),
    .pop        (fft_pop)
  );

  logic        tbl_head_valid;
  logic [73:0] tbl_head_data;
  logic        tbl_pop;
  logic        tbl_push;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [73:0] tbl_push_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tbl_hold;

  feq_input_fifo #(
    .WIDTH (74)
  ) u_tbl_in (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (tbl_tvalid),
    .in_ready   (tbl_tready),
    .in_data    ({tbl_tuser, tbl_tlast, tbl_tdata}),
    .hold       (tbl_hold),
    .push       (tbl_push),
    .push_data  (tbl_push_data),
    .head_valid (tbl_head_valid),
    .head_data  (tbl_head_data),
    .pop        (tbl_pop)
  );

  // ==========================================================================
  // Table loader and pilot constants
  // ==========================================================================

  logic        flip;
  logic        discard;
  logic        active_bank;
  logic        active_valid;
  logic [3:0]  active_terminal;
  logic [3:0]  active_table_id;
  logic [1:0]  shadow_state;
  logic [3:0]  shadow_terminal;
  logic [3:0]  shadow_table_id;
  logic [3:0]  macro_ready;
  logic        active_malformed;
  logic        tbl_wr_en;
  logic [1:0]  tbl_wr_macro;
  logic [7:0]  tbl_wr_addr;
  logic [63:0] tbl_wr_data;
  logic        table_done;

  feq_table_loader u_loader (
    .clk                 (clk),
    .rst                 (rst),
    .head_valid          (tbl_head_valid),
    .head_data           (tbl_head_data),
    .pop                 (tbl_pop),
    .push                (tbl_push),
    .push_first          (tbl_push_data[73]),
    .port_ready          (tbl_tready),
    .hold                (tbl_hold),
    .flip                (flip),
    .discard             (discard),
    .active_bank         (active_bank),
    .active_valid        (active_valid),
    .active_terminal     (active_terminal),
    .active_table_id     (active_table_id),
    .shadow_state        (shadow_state),
    .shadow_terminal     (shadow_terminal),
    .shadow_table_id     (shadow_table_id),
    .macro_ready         (macro_ready),
    .active_malformed    (active_malformed),
    .evt_table_malformed (evt_table_malformed),
    .wr_en               (tbl_wr_en),
    .wr_macro            (tbl_wr_macro),
    .wr_addr             (tbl_wr_addr),
    .wr_data             (tbl_wr_data),
    .table_done          (table_done)
  );

  assign status = {shadow_state, shadow_table_id, shadow_terminal,
                   active_valid, active_table_id, active_terminal};

  logic        const_bank;
  logic        const_ready;
  logic [12:0] const_f;
  logic [20:0] const_r;
  logic [13:0] const_c;
  logic        const_has_lo;
  logic        const_has_hi;

  feq_pilot_constants u_constants (
    .clk          (clk),
    .rst          (rst),
    .wr_en        (tbl_wr_en),
    .wr_macro     (tbl_wr_macro),
    .wr_addr      (tbl_wr_addr),
    .load_even    (tbl_wr_data[27:24]),
    .load_odd     (tbl_wr_data[59:56]),
    .table_done   (table_done),
    .select_bank  (const_bank),
    .const_ready  (const_ready),
    .const_f      (const_f),
    .const_r      (const_r),
    .const_c      (const_c),
    .const_has_lo (const_has_lo),
    .const_has_hi (const_has_hi)
  );

  // ==========================================================================
  // Burst control
  // ==========================================================================

  logic        write_half;
  logic [3:0]  sbuf_busy;
  logic        symbol_done;
  logic        issue_valid;
  logic [1:0]  issue_macro;
  logic [8:0]  issue_index;
  logic [47:0] issue_data;
  logic        issue_half;
  logic        symbol_bank;
  logic        symbol_half;
  logic        symbol_last;
  logic [3:0]  symbol_terminal;

  feq_burst_control u_control (
    .clk                 (clk),
    .rst                 (rst),
    .head_valid          (fft_head_valid),
    .head_data           (fft_head_data),
    .pop                 (fft_pop),
    .cfg_table_wait      (cfg_table_wait),
    .active_bank         (active_bank),
    .active_valid        (active_valid),
    .active_terminal     (active_terminal),
    .active_table_id     (active_table_id),
    .shadow_state        (shadow_state),
    .shadow_terminal     (shadow_terminal),
    .shadow_table_id     (shadow_table_id),
    .macro_ready         (macro_ready),
    .active_malformed    (active_malformed),
    .flip                (flip),
    .discard             (discard),
    .write_half          (write_half),
    .sbuf_busy           (sbuf_busy),
    .symbol_done         (symbol_done),
    .issue_valid         (issue_valid),
    .issue_macro         (issue_macro),
    .issue_index         (issue_index),
    .issue_data          (issue_data),
    .issue_half          (issue_half),
    .symbol_bank         (symbol_bank),
    .symbol_half         (symbol_half),
    .symbol_last         (symbol_last),
    .symbol_terminal     (symbol_terminal),
    .evt_burst_dropped   (evt_burst_dropped),
    .evt_table_discarded (evt_table_discarded),
    .evt_framing         (evt_framing),
    .evt_burst_done      (evt_burst_done)
  );

  // ==========================================================================
  // Table macros
  // ==========================================================================

  logic [63:0] table_entry;

  feq_table_memory u_tables (
    .clk      (clk),
    .wr_en    (tbl_wr_en),
    .wr_macro (tbl_wr_macro),
    .wr_addr  (tbl_wr_addr),
    .wr_data  (tbl_wr_data),
    .rd_en    (issue_valid),
    .rd_macro (issue_macro),
    .rd_addr  (issue_index[7:0]),
    .rd_data  (table_entry)
  );

  // ==========================================================================
  // Beat pipeline
  // ==========================================================================

  // Valid bits and write addresses follow the beat from the issue register
  // (stage 1) to the equalizer result (stage 7).
  logic [7:2] stage_valid;
  logic [8:0] stage_index [2:7];
  logic       stage_half  [2:7];

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 6'd0;
    else
      stage_valid <= {stage_valid[6:2], issue_valid};
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      stage_index[2] <= issue_index;
      stage_half[2]  <= issue_half;
    end
    for (int s = 3; s <= 7; s++) begin
      if (stage_valid[s-1]) begin
        stage_index[s] <= stage_index[s-1];
        stage_half[s]  <= stage_half[s-1];
      end
    end
  end

  // ==========================================================================
  // Equalizer lanes
  // ==========================================================================

  logic lane_clk;

  feq_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (issue_valid | (|stage_valid) | rst),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  logic [31:0] lane0_word;
  logic [31:0] lane1_word;

  feq_eq_lane u_lane0 (
    .clk        (lane_clk),
    .delay_en   (issue_valid),
    .align_en   (stage_valid[2]),
    .operand_en (stage_valid[3]),
    .product_en (stage_valid[4]),
    .full_en    (stage_valid[5]),
    .sum_en     (stage_valid[6]),
    .result_en  (stage_valid[7]),
    .sample     (issue_data[23:0]),
    .entry      (table_entry[31:0]),
    .word       (lane0_word)
  );

  feq_eq_lane u_lane1 (
    .clk        (lane_clk),
    .delay_en   (issue_valid),
    .align_en   (stage_valid[2]),
    .operand_en (stage_valid[3]),
    .product_en (stage_valid[4]),
    .full_en    (stage_valid[5]),
    .sum_en     (stage_valid[6]),
    .result_en  (stage_valid[7]),
    .sample     (issue_data[47:24]),
    .entry      (table_entry[63:32]),
    .word       (lane1_word)
  );

  // ==========================================================================
  // Symbol buffer writer
  // ==========================================================================

  feq_sbuf_writer u_writer (
    .clk         (clk),
    .rst         (rst),
    .symbol_done (symbol_done),
    .sb_release  (sb_release),
    .write_half  (write_half),
    .busy        (sbuf_busy),
    .beat_valid  (stage_valid[7]),
    .beat_index  (stage_index[7]),
    .beat_half   (stage_half[7]),
    .lane0_word  (lane0_word),
    .lane1_word  (lane1_word),
    .sb_wr_en    (sb_wr_en),
    .sb_wr_macro (sb_wr_macro),
    .sb_wr_addr  (sb_wr_addr),
    .sb_wr_data  (sb_wr_data)
  );

  // ==========================================================================
  // Pilot estimator
  // ==========================================================================

  feq_pilot_estimator u_estimator (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .acc_valid       (sb_wr_en),
    .acc_index       ({sb_wr_macro[0], sb_wr_addr}),
    .lane0_word      (lane0_word[27:0]),
    .lane1_word      (lane1_word[27:0]),
    .symbol_bank     (symbol_bank),
    .symbol_half     (symbol_half),
    .symbol_last     (symbol_last),
    .symbol_terminal (symbol_terminal),
    .const_bank      (const_bank),
    .const_ready     (const_ready),
    .const_f         (const_f),
    .const_r         (const_r),
    .const_c         (const_c),
    .const_has_lo    (const_has_lo),
    .const_has_hi    (const_has_hi),
    .sym_valid       (sym_valid),
    .sym_half        (sym_half),
    .sym_a0          (sym_a0),
    .sym_slope       (sym_slope),
    .sym_terminal    (sym_terminal),
    .sym_last        (sym_last),
    .phase_status    (phase_status)
  );

endmodule
