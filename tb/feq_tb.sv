// ====================================================================
// feq_tb.sv   Self-checking top-level testbench for feq
// ====================================================================

`timescale 1ns/1ps

module feq_tb;

  // ==================================================================
  // Constants
  // ==================================================================

  localparam int MAX_BEATS    = 65536;
  localparam int MAX_WORDS    = 65536;
  localparam int MAX_OUTPUTS  = 65536;
  localparam int MAX_BURSTS   = 1024;
  localparam int MAX_TABLES   = 1024;
  localparam int MAX_SEGMENTS = 16;
  localparam int MAX_HOLDS    = 16;
  localparam int MAX_PRINTED  = 60;
  localparam int MAX_MISMATCHES_PRINTED = 8;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_BURSTS     = 12'h00C;
  localparam logic [11:0] ADDR_DROPS      = 12'h010;
  localparam logic [11:0] ADDR_ERROR      = 12'h014;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h018;
  localparam logic [11:0] ADDR_PHASE      = 12'h01C;
  localparam logic [11:0] ADDR_UNMAPPED   = 12'h020;
  localparam logic [11:0] ADDR_TOP        = 12'hFFC;

  localparam logic [31:0] ID_VALUE           = 32'h4645_5131;
  localparam logic [31:0] CONTROL_DEFAULT    = 32'h0000_0400;
  localparam logic [31:0] IRQ_ENABLE_DEFAULT = 32'h0000_000F;
  localparam logic [31:0] ERROR_DROPPED      = 32'h0000_0001;
  localparam logic [31:0] ERROR_MALFORMED    = 32'h0000_0002;
  localparam logic [31:0] ERROR_DISCARDED    = 32'h0000_0004;
  localparam logic [31:0] ERROR_FRAMING      = 32'h0000_0008;

  localparam int  SYMBOL_CYCLES_LIMIT  = 512;
  localparam int  LATENCY_CYCLES_LIMIT = 600;
  localparam int  BURST_GAP_LIMIT      = 4;
  localparam int  PORT_CLOSE_CYCLES    = 3;
  localparam int  RESET_SYNC_CYCLES    = 3;
  localparam int  CORE_WAIT_LIMIT      = 8;
  localparam int  POLL_LIMIT           = 16;
  localparam int  RELEASE_PCLK_CYCLES  = 4;
  localparam int  STALL_TIMEOUT_CYCLES = 20000;
  localparam int  TABLE_HOLD_CYCLES    = 20;
  localparam int  DRAIN_LIMIT_CYCLES   = 2000;
  localparam real RESET_MIN_NS         = 40.0;
  localparam real PCLK_PERIOD_NS       = 10.0;
  localparam real IDLE_WINDOW_NS       = 5000.0;

  // ==================================================================
  // Ports and design
  // ==================================================================

  logic         clk        = 1'b0;
  logic         pclk       = 1'b0;
  logic         rst_n      = 1'b0;
  logic         presetn    = 1'b0;

  logic         fft_tvalid = 1'b0;
  logic         fft_tready;
  logic [47:0]  fft_tdata  = '0;
  logic         fft_tlast  = 1'b0;
  logic [9:0]   fft_tuser  = '0;

  logic         tbl_tvalid = 1'b0;
  logic         tbl_tready;
  logic [63:0]  tbl_tdata  = '0;
  logic         tbl_tlast  = 1'b0;
  logic [8:0]   tbl_tuser  = '0;

  logic         llr_valid;
  logic         llr_ready  = 1'b1;
  logic [99:0]  llr_data;
  logic         llr_last;
  logic [4:0]   llr_user;

  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         irq;

  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [8:0]   scan_in    = '0;
  logic [8:0]   scan_out;

  feq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .fft_tvalid (fft_tvalid),
    .fft_tready (fft_tready),
    .fft_tdata  (fft_tdata),
    .fft_tlast  (fft_tlast),
    .fft_tuser  (fft_tuser),
    .tbl_tvalid (tbl_tvalid),
    .tbl_tready (tbl_tready),
    .tbl_tdata  (tbl_tdata),
    .tbl_tlast  (tbl_tlast),
    .tbl_tuser  (tbl_tuser),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .llr_last   (llr_last),
    .llr_user   (llr_user),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  apb_master apb (
    .pclk    (pclk),
    .presetn (presetn),
    .paddr   (paddr),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  // ==================================================================
  // Run settings
  // ==================================================================

  string       test_name;
  string       case_name;
  int unsigned seed;
  real         period_ns;
  real         pclk_phase_ns;
  real         rst_release_ns;
  real         presetn_release_ns;

  bit          hold_figures;
  bit          hold_gap_figure;
  bit          print_figures;
  bit          power_window;
  bit          idle_window;
  bit          stall_output;
  bit          table_gaps;
  bit          reset_test;

  // ==================================================================
  // Vectors
  // ==================================================================

  logic [58:0]  fft_memory    [0:MAX_BEATS-1];
  logic [73:0]  table_memory  [0:MAX_WORDS-1];
  logic [105:0] llr_memory    [0:MAX_OUTPUTS-1];
  logic [31:0]  info_memory   [0:8];
  logic [95:0]  segment_memory[0:MAX_SEGMENTS-1];

  int           fft_count;
  int           table_word_count;
  int           llr_count;
  logic [31:0]  expected_error;
  logic [31:0]  expected_drops;
  logic [31:0]  expected_bursts;
  logic [31:0]  expected_phase;
  logic [31:0]  late_table;
  int           segment_count;

  int           segment_fft_start [0:MAX_SEGMENTS-1];
  int           segment_fft_end   [0:MAX_SEGMENTS-1];
  int           segment_tbl_start [0:MAX_SEGMENTS-1];
  int           segment_tbl_end   [0:MAX_SEGMENTS-1];
  int           segment_llr_start [0:MAX_SEGMENTS-1];
  int           segment_llr_end   [0:MAX_SEGMENTS-1];

  int           burst_count;
  int           burst_beat     [0:MAX_BURSTS-1];
  logic [3:0]   burst_terminal [0:MAX_BURSTS-1];
  logic [3:0]   burst_table_id [0:MAX_BURSTS-1];

  int           table_count;
  int           table_word     [0:MAX_TABLES-1];
  logic [3:0]   table_terminal [0:MAX_TABLES-1];
  logic [3:0]   table_table_id [0:MAX_TABLES-1];

  int           input_symbol_ends;
  int           output_symbol_ends;
  bit           latency_tracking;

  // ==================================================================
  // Bench state
  // ==================================================================

  int           error_count         = 0;
  int           printed_count       = 0;
  int           mismatch_count      = 0;
  int           first_mismatch      = -1;
  int           cycle               = 0;

  int           fft_next            = 0;
  int           fft_limit           = 0;
  int           fft_transfers       = 0;
  int           bursts_offered      = 0;
  int           burst_offer_cycle [0:MAX_BURSTS-1];

  int           tbl_next            = 0;
  int           tbl_limit           = 0;
  int           tbl_transfers       = 0;
  int           table_gap_left      = 0;
  logic [31:0]  table_random;

  int           hold_count          = 0;
  int           hold_word     [0:MAX_HOLDS-1];
  int           hold_burst    [0:MAX_HOLDS-1];
  int           hold_delay    [0:MAX_HOLDS-1];
  bit           hold_released [0:MAX_HOLDS-1];

  logic [73:0]  inject_word         = '0;
  bit           inject_request      = 1'b0;
  bit           injecting           = 1'b0;
  bit           inject_transferred  = 1'b0;

  int           llr_next            = 0;
  int           llr_limit           = 0;
  int           llr_transfers       = 0;
  int           power_up_beats      = 0;
  int           output_stall_left   = 0;
  logic [31:0]  output_random;

  int           rst_low_edges       = 0;
  int           rst_high_edges      = 0;
  bit           rst_released_once   = 1'b0;
  int           presetn_low_edges   = 0;
  int           presetn_high_edges  = 0;
  bit           llr_pending         = 1'b0;
  logic [105:0] llr_pending_beat    = '0;

  logic [31:0]  control_expected    = CONTROL_DEFAULT;
  real          rst_rise_ns         = 0.0;

  // Figures
  int           burst_start_cycle   = 0;
  int           burst_symbols       = 0;
  bit           burst_open          = 1'b0;
  int           burst_end_cycle     = 0;
  bit           gap_armed           = 1'b0;
  int           worst_symbol_cycles = 0;
  int           worst_symbol_burst  = -1;
  int           bursts_started      = 0;
  int           worst_gap_burst     = -1;
  int           symbol_samples      = 0;
  int           worst_gap           = 0;
  int           gap_samples         = 0;
  int           worst_latency       = 0;
  int           latency_samples     = 0;
  int           symbol_end_cycles[$];
  real          first_fft_ns        = 0.0;
  real          last_llr_ns         = 0.0;

  // Directed stimulus
  bit           directed            = 1'b0;
  bit           directed_flush      = 1'b0;
  logic [59:0]  beat_queue[$];
  logic [74:0]  word_queue[$];
  int           word_stall_cycles   = 0;
  real          last_beat_ns        = 0.0;

  // ==================================================================
  // Utilities
  // ==================================================================

  task automatic fail(input string message);
    error_count++;
    printed_count++;
    if (printed_count <= MAX_PRINTED)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (printed_count == MAX_PRINTED)
      $display("ERROR limit of printed errors reached");
  endtask

  task automatic note(input string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (mismatch_count > 0)
      $display("ERROR %0d LLR beats differ from the model, the first at beat %0d", mismatch_count, first_mismatch);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  // The generator state is passed by value and assigned back by the
  // caller, because Verilator 5.046 localizes a module variable that is
  // passed to an inout argument and resets it on every call.
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int unsigned name_hash(input string text);
    int unsigned hash = 32'd2166136261;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ 32'(text[i])) * 32'd16777619;
    return hash;
  endfunction

  // ==================================================================
  // Configuration
  // ==================================================================

  task automatic configure();
    int unsigned hash;
    real         ratio;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.889;
      fail("no +period_ns given, running at 0.889 ns");
    end

    hold_figures    = 1'b0;
    hold_gap_figure = 1'b0;
    print_figures   = 1'b0;
    power_window    = 1'b0;
    idle_window     = 1'b0;
    stall_output    = 1'b0;
    table_gaps      = 1'b0;
    reset_test      = 1'b0;

    if (test_name == "workload" || test_name == "partial" || test_name == "partial4") begin
      case_name       = test_name;
      hold_figures    = 1'b1;
      hold_gap_figure = 1'b1;
      print_figures   = 1'b1;
      power_window    = 1'b1;
    end else if (test_name == "idle") begin
      case_name   = "idle";
      idle_window = 1'b1;
    end else if (test_name == "long") begin
      case_name     = "r2_long";
      hold_figures  = 1'b1;
      print_figures = 1'b1;
    end else if (test_name == "short") begin
      case_name       = "r3_short";
      hold_figures    = 1'b1;
      hold_gap_figure = 1'b1;
      print_figures   = 1'b1;
    end else if (test_name == "short_gaps") begin
      case_name     = "r3_short";
      table_gaps    = 1'b1;
      print_figures = 1'b1;
    end else if (test_name == "tables") begin
      case_name = "r4_tables";
    end else if (test_name == "notch") begin
      case_name = "r7_notch";
    end else if (test_name == "alternate") begin
      case_name = "r9_alternate";
    end else if (test_name == "stalls") begin
      case_name    = "workload";
      stall_output = 1'b1;
    end else if (test_name == "framing") begin
      case_name = "framing";
    end else if (test_name == "resets") begin
      case_name  = "resets";
      reset_test = 1'b1;
    end else begin
      case_name = "workload";
      fail($sformatf("unknown test %s", test_name));
    end

    // Phases and release times differ from run to run
    hash = name_hash(test_name) ^ (seed * 32'd2654435761);
    pclk_phase_ns = 0.5 + real'(hash % 900) / 100.0;
    ratio = pclk_phase_ns / period_ns;
    if (ratio - real'($rtoi(ratio)) < 0.05 || ratio - real'($rtoi(ratio)) > 0.95)
      pclk_phase_ns = pclk_phase_ns + 0.37 * period_ns;
    rst_release_ns     = RESET_MIN_NS + 11.3 + real'((hash >> 8) % 29) * 1.37;
    presetn_release_ns = RESET_MIN_NS + 23.9 + real'((hash >> 16) % 31) * 2.11;

    table_random  = 32'h1234_5679 ^ (seed * 32'd747796405);
    output_random = 32'h9E37_79B9 ^ (seed * 32'd2891336453);
    if (table_random == 0)
      table_random = 32'h1;
    if (output_random == 0)
      output_random = 32'h1;

    $display("feq_tb test %s case %s seed %0d clk %0.3f ns pclk phase %0.3f ns",
             test_name, case_name, seed, period_ns, pclk_phase_ns);
  endtask

  // ==================================================================
  // Vector loading
  // ==================================================================

  task automatic load_vectors();
    string folder;
    int    tlast_count;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "info.hex"}, info_memory);

    fft_count        = int'(info_memory[0]);
    table_word_count = int'(info_memory[1]);
    llr_count        = int'(info_memory[2]);
    expected_error   = info_memory[3];
    expected_drops   = info_memory[4];
    expected_bursts  = info_memory[5];
    late_table       = info_memory[6];
    segment_count    = int'(info_memory[7]);
    expected_phase   = info_memory[8];
    if (segment_count < 1)
      segment_count = 1;

    if (fft_count > MAX_BEATS || table_word_count > MAX_WORDS || llr_count > MAX_OUTPUTS ||
        segment_count > MAX_SEGMENTS) begin
      fail($sformatf("case %s is larger than the bench holds", case_name));
      finish_run();
    end

    $readmemh({folder, "fft.hex"}, fft_memory);
    $readmemh({folder, "tbl.hex"}, table_memory);
    $readmemh({folder, "llr.hex"}, llr_memory);

    // Segments
    if (segment_count > 1) begin
      $readmemh({folder, "segments.hex"}, segment_memory);
      for (int s = 0; s < segment_count; s++) begin
        segment_fft_start[s] = int'(segment_memory[s][95:64]);
        segment_tbl_start[s] = int'(segment_memory[s][63:32]);
        segment_llr_start[s] = int'(segment_memory[s][31:0]);
      end
    end else begin
      segment_fft_start[0] = 0;
      segment_tbl_start[0] = 0;
      segment_llr_start[0] = 0;
    end
    for (int s = 0; s < segment_count; s++) begin
      segment_fft_end[s] = (s + 1 < segment_count) ? segment_fft_start[s + 1] : fft_count;
      segment_tbl_end[s] = (s + 1 < segment_count) ? segment_tbl_start[s + 1] : table_word_count;
      segment_llr_end[s] = (s + 1 < segment_count) ? segment_llr_start[s + 1] : llr_count;
      if (segment_fft_end[s] < segment_fft_start[s] || segment_tbl_end[s] < segment_tbl_start[s] ||
          segment_llr_end[s] < segment_llr_start[s])
        fail($sformatf("segment %0d of case %s is out of order", s, case_name));
    end

    // Bursts
    burst_count = 0;
    tlast_count = 0;
    for (int i = 0; i < fft_count; i++) begin
      if (fft_memory[i][54] && burst_count < MAX_BURSTS) begin
        burst_beat[burst_count]     = i;
        burst_terminal[burst_count] = fft_memory[i][52:49];
        burst_table_id[burst_count] = fft_memory[i][58:55];
        burst_count++;
      end
      if (fft_memory[i][48])
        tlast_count++;
    end
    input_symbol_ends = tlast_count;

    // Tables
    table_count = 0;
    for (int i = 0; i < table_word_count; i++) begin
      if (table_memory[i][73] && table_count < MAX_TABLES) begin
        table_word[table_count]     = i;
        table_terminal[table_count] = table_memory[i][68:65];
        table_table_id[table_count] = table_memory[i][72:69];
        table_count++;
      end
    end

    // Symbol ends on the output
    output_symbol_ends = 0;
    for (int i = 0; i < llr_count; i++)
      if (llr_memory[i][105])
        output_symbol_ends++;

    latency_tracking = (output_symbol_ends == input_symbol_ends) && !stall_output && segment_count == 1;

    $display("case %s: %0d beats in %0d bursts, %0d table words in %0d tables, %0d LLR beats, %0d segments",
             case_name, fft_count, burst_count, table_word_count, table_count, llr_count, segment_count);
  endtask

  // Tables are matched to bursts in stream order by terminal and table ID
  function automatic int matched_burst(input int table_number, input int first_table,
                                       input int first_burst, input int burst_end);
    int next_burst = first_burst;
    int found      = -1;
    for (int t = first_table; t <= table_number; t++) begin
      found = -1;
      for (int b = next_burst; b < burst_end; b++) begin
        if (burst_terminal[b] == table_terminal[t] && burst_table_id[b] == table_table_id[t]) begin
          found = b;
          break;
        end
      end
      if (found >= 0)
        next_burst = found + 1;
    end
    return found;
  endfunction

  task automatic add_hold(input int table_number, input int burst, input int delay);
    if (hold_count < MAX_HOLDS) begin
      hold_word[hold_count]     = table_word[table_number];
      hold_burst[hold_count]    = burst;
      hold_delay[hold_count]    = delay;
      hold_released[hold_count] = 1'b0;
      hold_count++;
    end
  endtask

  function automatic bit word_is_held_start(input int word);
    for (int h = 0; h < hold_count; h++)
      if (hold_word[h] == word)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==================================================================
  // Clocks and watchdog
  // ==================================================================

  task automatic run_clk();
    longint edge_count = 0;
    forever begin
      edge_count++;
      #(real'(edge_count) * period_ns / 2.0 - $realtime);
      clk = ~clk;
    end
  endtask

  task automatic run_pclk();
    longint edge_count = 0;
    forever begin
      #(pclk_phase_ns + real'(edge_count) * PCLK_PERIOD_NS / 2.0 - $realtime);
      pclk = ~pclk;
      edge_count++;
    end
  endtask

  task automatic run_watchdog();
    real limit_ns;
    limit_ns = real'(fft_count + table_word_count + llr_count) * period_ns * 8.0 + 400000.0;
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns at beat %0d of %0d, table word %0d of %0d, LLR beat %0d of %0d",
                   limit_ns, fft_next, fft_count, tbl_next, table_word_count, llr_next, llr_count));
    finish_run();
  endtask

  // ==================================================================
  // Port checks
  // ==================================================================

  // The ports close three clk cycles at most after rst_n falls. They
  // open again three cycles after it rises, except fft_tready while a
  // burst's first beat waits for its table.
  task automatic check_clk_ports();
    logic [105:0] beat;

    beat = {llr_user, llr_last, llr_data};

    if (rst_low_edges >= PORT_CLOSE_CYCLES) begin
      assert (!fft_tready) else fail("fft_tready open while rst_n is low");
      assert (!tbl_tready) else fail("tbl_tready open while rst_n is low");
      assert (!llr_valid)  else fail("llr_valid asserted while rst_n is low");
    end

    if (rst_n && rst_released_once && rst_high_edges == PORT_CLOSE_CYCLES) begin
      assert (tbl_tready) else fail("tbl_tready still closed three cycles after rst_n rose");
      if (!(fft_tvalid && fft_tuser[5]))
        assert (fft_tready) else fail("fft_tready still closed three cycles after rst_n rose");
    end

    if (rst_n && rst_high_edges > PORT_CLOSE_CYCLES) begin
      assert (!$isunknown({fft_tready, tbl_tready, llr_valid}))
        else fail("unknown stream control output after reset");
      if (llr_valid)
        assert (!$isunknown({llr_last, llr_user})) else fail("unknown llr_last or llr_user on a valid beat");
    end

    // Output beat held until accepted
    if (llr_pending && rst_n && rst_low_edges == 0) begin
      assert (llr_valid) else fail("llr_valid dropped before llr_ready");
      assert (beat == llr_pending_beat) else fail("LLR beat changed before llr_ready");
    end
    llr_pending      = llr_valid && !llr_ready;
    llr_pending_beat = beat;

    if (rst_n) begin
      rst_high_edges++;
      rst_low_edges = 0;
    end else begin
      rst_low_edges++;
      rst_high_edges = 0;
    end
  endtask

  always @(posedge pclk) begin
    if (presetn_low_edges >= RESET_SYNC_CYCLES + 2)
      assert (!irq) else fail("irq high while presetn is low");
    if (presetn && presetn_high_edges > RESET_SYNC_CYCLES + 1)
      assert (!$isunknown({pready, pslverr, irq})) else fail("unknown APB control output after reset");

    if (presetn) begin
      presetn_high_edges++;
      presetn_low_edges = 0;
    end else begin
      presetn_low_edges++;
      presetn_high_edges = 0;
    end
  end

  // ==================================================================
  // Streams
  // ==================================================================

  // Returns 1 when the beat ends a burst
  function automatic bit record_fft_transfer(input int index);
    logic [58:0] beat;
    int          span;
    int          per_symbol;
    int          gap;
    bit          ended;

    beat  = fft_memory[index];
    ended = 1'b0;

    if (fft_transfers == 0)
      first_fft_ns = $realtime;
    fft_transfers++;

    if (beat[54]) begin
      if (gap_armed) begin
        gap = cycle - burst_end_cycle - 1;
        if (gap > worst_gap) begin
          worst_gap       = gap;
          worst_gap_burst = bursts_started;
        end
        gap_samples++;
      end
      burst_start_cycle = cycle;
      burst_symbols     = 0;
      burst_open        = 1'b1;
      bursts_started++;
    end
    gap_armed = 1'b0;

    if (beat[48]) begin
      burst_symbols++;
      if (latency_tracking)
        symbol_end_cycles.push_back(cycle);
      if (beat[53] && burst_open) begin
        span       = cycle - burst_start_cycle;
        per_symbol = (span + burst_symbols) / burst_symbols;
        if (per_symbol > worst_symbol_cycles) begin
          worst_symbol_cycles = per_symbol;
          worst_symbol_burst  = bursts_started - 1;
        end
        symbol_samples++;
        burst_end_cycle = cycle;
        burst_open      = 1'b0;
        ended           = 1'b1;
      end
    end
    return ended;
  endfunction

  task automatic drive_fft();
    logic [58:0] beat;
    bit          transferred;
    bit          ended;

    transferred = fft_tvalid && fft_tready;
    ended       = 1'b0;
    if (transferred) begin
      ended = record_fft_transfer(fft_next);
      fft_next++;
    end

    if (!fft_tvalid || transferred) begin
      if (fft_next < fft_limit) begin
        beat = fft_memory[fft_next];
        fft_tvalid <= 1'b1;
        fft_tdata  <= beat[47:0];
        fft_tlast  <= beat[48];
        fft_tuser  <= beat[58:49];
        if (beat[54] && bursts_offered < MAX_BURSTS) begin
          burst_offer_cycle[bursts_offered] = cycle;
          bursts_offered++;
        end
        if (ended)
          gap_armed = 1'b1;
      end else begin
        fft_tvalid <= 1'b0;
      end
    end
  endtask

  function automatic bit table_held(input int word);
    int burst;
    for (int h = 0; h < hold_count; h++) begin
      if (hold_word[h] == word && !hold_released[h]) begin
        burst = hold_burst[h];
        if (bursts_offered > burst && cycle >= burst_offer_cycle[burst] + hold_delay[h]) begin
          hold_released[h] = 1'b1;
          $display("NOTE at %0.3f ns: table at word %0d released %0d cycles after burst %0d was offered",
                   $realtime, word, cycle - burst_offer_cycle[burst], burst);
        end else
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic drive_table();
    logic [73:0] word;
    logic [31:0] draw;
    bit          transferred;

    transferred = tbl_tvalid && tbl_tready;
    if (transferred) begin
      if (injecting) begin
        injecting          = 1'b0;
        inject_transferred = 1'b1;
      end else begin
        tbl_next++;
      end
      tbl_transfers++;
      if (table_gaps) begin
        table_random = xorshift(table_random);
        draw = table_random;
        if (draw[2:0] == 3'd0)
          table_gap_left = 1 + int'(draw[5:4]);
      end
    end

    if (!tbl_tvalid || transferred) begin
      if (table_gap_left > 0) begin
        table_gap_left--;
        tbl_tvalid <= 1'b0;
      end else if (inject_request) begin
        inject_request = 1'b0;
        injecting      = 1'b1;
        tbl_tvalid <= 1'b1;
        tbl_tdata  <= inject_word[63:0];
        tbl_tlast  <= inject_word[64];
        tbl_tuser  <= inject_word[73:65];
      end else if (tbl_next < tbl_limit && !table_held(tbl_next)) begin
        word = table_memory[tbl_next];
        tbl_tvalid <= 1'b1;
        tbl_tdata  <= word[63:0];
        tbl_tlast  <= word[64];
        tbl_tuser  <= word[73:65];
      end else begin
        tbl_tvalid <= 1'b0;
      end
    end
  endtask

  task automatic report_mismatch(input int index, input logic [105:0] got, input logic [105:0] expected);
    int slot = -1;
    mismatch_count++;
    if (first_mismatch < 0)
      first_mismatch = index;
    if (mismatch_count > MAX_MISMATCHES_PRINTED) begin
      error_count++;
      return;
    end
    for (int j = 0; j < 20; j++) begin
      if (got[5*j +: 5] !== expected[5*j +: 5]) begin
        slot = j;
        break;
      end
    end
    fail($sformatf("LLR beat %0d: data %025h expected %025h (first differing LLR %0d), last %0b expected %0b, user %02h expected %02h",
                   index, got[99:0], expected[99:0], slot, got[100], expected[100], got[105:101], expected[105:101]));
  endtask

  function automatic logic next_ready();
    logic [31:0] draw;
    if (output_stall_left > 0) begin
      output_stall_left--;
      return 1'b0;
    end
    output_random = xorshift(output_random);
    draw = output_random;
    if (draw[7:0] == 8'd0) begin
      output_stall_left = 50 + int'(draw[16:8]);
      return 1'b0;
    end
    return draw[10:8] != 3'd0;
  endfunction

  task automatic receive_llr();
    logic [105:0] got;
    int           latency;

    // At power-up the output registers hold their start values until the
    // synchronized reset closes the port, so a beat before the first
    // release of rst_n carries no data.
    if (llr_valid && llr_ready && !rst_n && !rst_released_once)
      power_up_beats++;
    else if (llr_valid && llr_ready) begin
      got = {llr_user, llr_last, llr_data};
      last_llr_ns = $realtime;
      llr_transfers++;
      if (llr_next >= llr_limit) begin
        fail($sformatf("extra LLR beat after beat %0d: data %025h last %0b user %02h",
                       llr_next - 1, got[99:0], got[100], got[105:101]));
      end else begin
        if (got !== llr_memory[llr_next])
          report_mismatch(llr_next, got, llr_memory[llr_next]);
        llr_next++;
      end
      if (got[105] && latency_tracking) begin
        if (symbol_end_cycles.size() == 0) begin
          fail($sformatf("LLR beat %0d ends a symbol before that symbol's input ended", llr_next - 1));
        end else begin
          latency = cycle - symbol_end_cycles.pop_front();
          if (latency > worst_latency)
            worst_latency = latency;
          latency_samples++;
        end
      end
    end

    llr_ready <= stall_output ? next_ready() : 1'b1;
  endtask

  // Queue entries carry a valid bit above the beat or word, so an entry
  // of zeros leaves the port idle for a cycle
  task automatic drive_directed();
    logic [59:0] beat;
    logic [74:0] word;

    if (directed_flush) begin
      beat_queue.delete();
      word_queue.delete();
      fft_tvalid <= 1'b0;
      tbl_tvalid <= 1'b0;
      directed_flush = 1'b0;
    end else begin
      if (fft_tvalid && fft_tready)
        last_beat_ns = $realtime;
      if (!fft_tvalid || fft_tready) begin
        if (beat_queue.size() > 0) begin
          beat = beat_queue.pop_front();
          fft_tvalid <= beat[59];
          fft_tdata  <= beat[47:0];
          fft_tlast  <= beat[48];
          fft_tuser  <= beat[58:49];
        end else begin
          fft_tvalid <= 1'b0;
        end
      end

      if (tbl_tvalid && !tbl_tready)
        word_stall_cycles++;
      if (!tbl_tvalid || tbl_tready) begin
        if (word_queue.size() > 0) begin
          word = word_queue.pop_front();
          tbl_tvalid <= word[74];
          tbl_tdata  <= word[63:0];
          tbl_tlast  <= word[64];
          tbl_tuser  <= word[73:65];
        end else begin
          tbl_tvalid <= 1'b0;
        end
      end
    end

    llr_ready <= 1'b1;
  endtask

  always @(posedge clk) begin
    check_clk_ports();
    if (directed) begin
      drive_directed();
    end else begin
      drive_fft();
      drive_table();
      receive_llr();
    end
    cycle++;
  end

  // ==================================================================
  // APB access
  // ==================================================================

  task automatic apb_access(input  logic        write,
                            input  logic [11:0] address,
                            input  logic [31:0] write_data,
                            output logic [31:0] read_data,
                            output logic        error,
                            input  int          wait_limit);
    int   waits;
    logic aborted;
    logic hung;

    apb.transfer(write, address, write_data, read_data, error, waits, aborted, hung);
    assert (!hung) else fail($sformatf("APB access to %03h never completed", address));
    assert (!aborted) else fail($sformatf("APB access to %03h cut by presetn", address));
    assert (hung || waits <= wait_limit)
      else fail($sformatf("APB access to %03h took %0d wait states, limit %0d", address, waits, wait_limit));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          input int wait_limit);
    apb_access(1'b0, address, 32'h0, data, error, wait_limit);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error,
                           input int wait_limit);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error, wait_limit);
  endtask

  function automatic int register_wait_limit(input logic [11:0] address);
    if (address == ADDR_ID || address == ADDR_ERROR || address == ADDR_IRQ_ENABLE)
      return 0;
    return CORE_WAIT_LIMIT;
  endfunction

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected,
                                 input int wait_limit = -1);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error, (wait_limit < 0) ? register_wait_limit(address) : wait_limit);
    assert (!error) else fail($sformatf("read of %s ended with pslverr", name));
    assert (data == expected) else fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
  endtask

  task automatic write_register(input string name, input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error, register_wait_limit(address));
    assert (!error) else fail($sformatf("write of %s ended with pslverr", name));
    if (address == ADDR_CONTROL)
      control_expected = data;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error, register_wait_limit(address));
    assert (!error) else fail($sformatf("read of %03h ended with pslverr", address));
  endtask

  always @(posedge rst_n)
    rst_rise_ns = $realtime;

  // Core registers answer pslverr until the rst_n release reaches pclk.
  // One pclk period is added to the limit for the edge alignment.
  task automatic poll_control(input string when, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;
    int          tries = 0;
    real         start_ns;
    do begin
      start_ns = $realtime;
      apb_read(ADDR_CONTROL, data, error, CORE_WAIT_LIMIT + RESET_SYNC_CYCLES);
      tries++;
      assert (!error || !rst_n || start_ns < rst_rise_ns + real'(RELEASE_PCLK_CYCLES + 1) * PCLK_PERIOD_NS)
        else fail($sformatf("CONTROL answers pslverr %0.1f ns after rst_n rose, %s", start_ns - rst_rise_ns, when));
    end while (error && tries < POLL_LIMIT);
    assert (!error) else fail($sformatf("CONTROL still answers pslverr %0d reads %s", tries, when));
    assert (error || data == expected)
      else fail($sformatf("CONTROL reads %08h %s, expected %08h", data, when, expected));
  endtask

  task automatic check_irq(input string when);
    logic [31:0] error_bits;
    logic [31:0] enables;
    read_register(ADDR_ERROR, error_bits);
    read_register(ADDR_IRQ_ENABLE, enables);
    repeat (3) @(posedge pclk);
    assert (irq == |(error_bits[3:0] & enables[3:0]))
      else fail($sformatf("irq is %0b %s with ERROR %08h and IRQ_ENABLE %08h", irq, when, error_bits, enables));
  endtask

  // ==================================================================
  // Traffic
  // ==================================================================

  task automatic select_output_segment(input int segment);
    llr_next  = segment_llr_start[segment];
    llr_limit = segment_llr_end[segment];
  endtask

  // The first table goes in ahead of the bursts, as the MAC sends it
  task automatic start_streams(input int segment);
    int first_end = segment_tbl_start[segment];
    int idle      = 0;
    int seen;

    for (int t = 0; t < table_count; t++) begin
      if (table_word[t] >= segment_tbl_start[segment] && table_word[t] < segment_tbl_end[segment]) begin
        first_end = segment_tbl_end[segment];
        if (t + 1 < table_count && table_word[t + 1] < segment_tbl_end[segment])
          first_end = table_word[t + 1];
        if (word_is_held_start(table_word[t]))
          first_end = segment_tbl_start[segment];
        break;
      end
    end

    tbl_limit = segment_tbl_end[segment];
    seen      = tbl_transfers;
    while (tbl_next < first_end && idle < STALL_TIMEOUT_CYCLES) begin
      @(posedge clk);
      idle = (tbl_transfers == seen) ? idle + 1 : 0;
      seen = tbl_transfers;
    end
    assert (tbl_next >= first_end)
      else fail($sformatf("first table of segment %0d not taken, stopped at word %0d", segment, tbl_next));

    fft_limit = segment_fft_end[segment];
  endtask

  task automatic wait_fft_index(input int index, input int segment);
    int idle = 0;
    int seen = fft_transfers;
    while (fft_next < index && fft_next < segment_fft_end[segment] && idle < STALL_TIMEOUT_CYCLES) begin
      @(posedge clk);
      idle = (fft_transfers == seen) ? idle + 1 : 0;
      seen = fft_transfers;
    end
  endtask

  task automatic wait_streams(input int segment, input bit with_output);
    int idle = 0;
    int seen = 0;
    int progress;

    while ((fft_next < segment_fft_end[segment] || tbl_next < segment_tbl_end[segment] ||
            (with_output && llr_next < llr_limit)) && idle < STALL_TIMEOUT_CYCLES) begin
      @(posedge clk);
      progress = fft_transfers + tbl_transfers + llr_transfers;
      idle = (progress == seen) ? idle + 1 : 0;
      seen = progress;
    end

    assert (fft_next == segment_fft_end[segment])
      else fail($sformatf("FFT stream stopped at beat %0d of %0d", fft_next, segment_fft_end[segment]));
    assert (tbl_next == segment_tbl_end[segment])
      else fail($sformatf("table stream stopped at word %0d of %0d", tbl_next, segment_tbl_end[segment]));
    if (with_output)
      assert (llr_next == llr_limit)
        else fail($sformatf("LLR output stopped at beat %0d of %0d, %0d beats missing",
                            llr_next, llr_limit, llr_limit - llr_next));
  endtask

  task automatic run_case();
    int burst;

    select_output_segment(0);
    if (late_table != 32'hFFFF_FFFF) begin
      if (int'(late_table) >= table_count) begin
        fail($sformatf("late table %0d is not in the table stream", late_table));
      end else begin
        burst = matched_burst(int'(late_table), 0, 0, burst_count);
        if (burst >= 0)
          add_hold(int'(late_table), burst, TABLE_HOLD_CYCLES);
        else
          fail($sformatf("late table %0d matches no burst", late_table));
      end
    end

    start_streams(0);
    wait_streams(0, 1'b1);
    repeat (1000) @(posedge clk);
  endtask

  // ==================================================================
  // Reset sequences
  // ==================================================================

  // Accesses in the first pclk cycle after a release. The pclk side may
  // still see rst_n low, so a core register may answer pslverr.
  task automatic accesses_after_release(input string which, input bit id_first, input bit poll = 1'b1);
    logic [31:0] data;
    logic        error;

    @(posedge pclk);
    if (id_first) begin
      apb_read(ADDR_ID, data, error, CORE_WAIT_LIMIT + RESET_SYNC_CYCLES);
      assert (!error && data == ID_VALUE)
        else fail($sformatf("ID read in the first cycle after %s gave %08h, pslverr %0b", which, data, error));
    end
    apb_read(ADDR_CONTROL, data, error, CORE_WAIT_LIMIT + RESET_SYNC_CYCLES);
    assert (error || data == control_expected)
      else fail($sformatf("CONTROL read in the first cycle after %s gave %08h, expected %08h",
                          which, data, control_expected));
    if (!id_first) begin
      apb_read(ADDR_ID, data, error, CORE_WAIT_LIMIT + RESET_SYNC_CYCLES);
      assert (!error && data == ID_VALUE)
        else fail($sformatf("ID read after %s gave %08h, pslverr %0b", which, data, error));
    end
    if (poll)
      poll_control($sformatf("after %s", which), control_expected);
  endtask

  // Both resets fall together and are released apart, so that each
  // release gets its own first-cycle accesses.
  task automatic reset_both(input real rst_length, input real presetn_length, input int next_segment,
                            input string when);
    real start = $realtime;

    rst_n = 1'b0;
    #(1.7);
    presetn = 1'b0;
    control_expected = CONTROL_DEFAULT;

    fork
      begin
        #(start + rst_length - $realtime);
        rst_n = 1'b1;
      end
      begin
        #(start + 1.7 + presetn_length - $realtime);
        presetn = 1'b1;
      end
    join_none

    if (rst_length < presetn_length) begin
      wait (rst_n);
      if (next_segment >= 0)
        select_output_segment(next_segment);
      wait (presetn);
      accesses_after_release($sformatf("presetn, both resets %s", when), 1'b1);
    end else begin
      wait (presetn);
      accesses_after_release($sformatf("presetn with rst_n low, %s", when), 1'b1, 1'b0);
      wait (rst_n);
      if (next_segment >= 0)
        select_output_segment(next_segment);
      accesses_after_release($sformatf("rst_n, both resets %s", when), 1'b0);
    end
  endtask

  task automatic reset_clk_side(input real length, input int next_segment, input string when);
    rst_n = 1'b0;
    control_expected = CONTROL_DEFAULT;
    #(length);
    rst_n = 1'b1;
    if (next_segment >= 0)
      select_output_segment(next_segment);
    accesses_after_release($sformatf("rst_n %s", when), 1'b0);
  endtask

  // presetn alone in mid-traffic, where the datapath must run on
  task automatic presetn_in_traffic(input int segment);
    int  base = segment_fft_start[segment];
    real length;

    for (int p = 0; p < 2; p++) begin
      length = (p == 0) ? RESET_MIN_NS : RESET_MIN_NS + 131.0;
      wait_fft_index(base + 100 + 200 * p, segment);
      #((0.37 + 0.21 * p) * period_ns);
      presetn = 1'b0;
      #(length);
      presetn = 1'b1;
      accesses_after_release($sformatf("presetn alone in traffic (%0.1f ns)", length), p == 0);
    end
  endtask

  // rst_n in the last burst of a segment, at varied cycles of a transfer
  task automatic reset_in_traffic(input int segment);
    int  last_burst = -1;
    int  trigger;
    int  received;
    int  offsets[4]   = '{37, 211, 5, 130};
    real fractions[3] = '{0.23, 0.51, 0.77};

    for (int b = 0; b < burst_count; b++)
      if (burst_beat[b] >= segment_fft_start[segment] && burst_beat[b] < segment_fft_end[segment])
        last_burst = b;
    trigger = (last_burst >= 0) ? burst_beat[last_burst] + offsets[segment % 4] : segment_fft_start[segment];

    wait_fft_index(trigger, segment);
    if (fft_next >= segment_fft_end[segment])
      note($sformatf("segment %0d ended before its reset point", segment));
    #((real'(segment % 3) + fractions[segment % 3]) * period_ns);
    received = llr_next - segment_llr_start[segment];

    if (segment % 2 == 0) begin
      reset_clk_side((segment % 4 == 0) ? RESET_MIN_NS : RESET_MIN_NS + 57.1, segment + 1,
                     $sformatf("alone in segment %0d", segment));
    end else begin
      reset_both(RESET_MIN_NS, RESET_MIN_NS + 150.0, segment + 1, $sformatf("in segment %0d", segment));
    end
    note($sformatf("segment %0d reset after %0d of its %0d expected LLR beats", segment,
                   received, segment_llr_end[segment] - segment_llr_start[segment]));
  endtask

  // CONTROL is written while rst_n falls at several pclk phases of the access
  task automatic control_write_during_rst(input int boundary);
    logic [31:0] data;
    logic        error;
    int          waits;
    logic        aborted;
    logic        hung;
    real         offset;
    real         length;

    for (int p = 0; p < 8; p++) begin
      offset = 1.3 + 5.1 * real'(p) + 0.7 * real'(boundary);
      length = (p % 2 == 0) ? RESET_MIN_NS : RESET_MIN_NS + 33.7;
      @(posedge pclk);
      fork
        apb.transfer(1'b1, ADDR_CONTROL, 32'h0000_0A00 + 32'(p), data, error, waits, aborted, hung);
        begin
          #(offset);
          rst_n = 1'b0;
          #(length);
          rst_n = 1'b1;
        end
      join
      control_expected = CONTROL_DEFAULT;
      assert (!hung) else fail($sformatf("CONTROL write hung with rst_n falling %0.1f ns into it", offset));
      assert (hung || waits <= CORE_WAIT_LIMIT)
        else fail($sformatf("CONTROL write took %0d wait states with rst_n falling %0.1f ns into it", waits, offset));
      poll_control($sformatf("after a write cut by rst_n at %0.1f ns", offset), CONTROL_DEFAULT);
      #(150.0);
      poll_control($sformatf("150 ns after a write cut by rst_n at %0.1f ns", offset), CONTROL_DEFAULT);
    end
  endtask

  // A core access while rst_n is low ends at once with pslverr
  task automatic access_during_rst();
    logic [31:0] data;
    logic        error;
    int          waits;
    logic        aborted;
    logic        hung;

    @(posedge pclk);
    rst_n = 1'b0;
    control_expected = CONTROL_DEFAULT;
    #(100.0);
    @(posedge pclk);
    apb.transfer(1'b1, ADDR_CONTROL, 32'h0000_0777, data, error, waits, aborted, hung);
    assert (error && waits == 0)
      else fail($sformatf("CONTROL write with rst_n low gave pslverr %0b after %0d wait states", error, waits));
    apb.transfer(1'b0, ADDR_CONTROL, 32'h0, data, error, waits, aborted, hung);
    assert (error && waits == 0)
      else fail($sformatf("CONTROL read with rst_n low gave pslverr %0b after %0d wait states", error, waits));
    expect_register("ID with rst_n low", ADDR_ID, ID_VALUE);
    #(60.0);
    rst_n = 1'b1;
    accesses_after_release("a long rst_n", 1'b0);
    #(150.0);
    poll_control("150 ns after a write refused during rst_n", CONTROL_DEFAULT);
  endtask

  // A CONTROL write cut by presetn lands whole or not at all
  task automatic control_write_during_presetn(input int boundary);
    logic [31:0] data;
    logic [31:0] first_read;
    logic [31:0] old_control;
    logic [31:0] new_control;
    logic        error;
    int          waits;
    logic        aborted;
    logic        hung;
    real         offset;
    real         length;
    int          tries;

    for (int p = 0; p < 6; p++) begin
      old_control = 32'h0000_0600 + 32'(p);
      new_control  = 32'h0000_0700 + 32'(p);
      @(posedge pclk);
      write_register("CONTROL", ADDR_CONTROL, old_control);
      expect_register("CONTROL", ADDR_CONTROL, old_control);

      offset = 1.9 + 6.3 * real'(p) + 0.9 * real'(boundary);
      length = (p % 2 == 0) ? RESET_MIN_NS : RESET_MIN_NS + 25.3;
      @(posedge pclk);
      fork
        apb.transfer(1'b1, ADDR_CONTROL, new_control, data, error, waits, aborted, hung);
        begin
          #(offset);
          presetn = 1'b0;
          #(length);
          presetn = 1'b1;
        end
      join
      assert (!hung) else fail($sformatf("CONTROL write hung with presetn falling %0.1f ns into it", offset));

      @(posedge pclk);
      apb_read(ADDR_ID, data, error, CORE_WAIT_LIMIT + RESET_SYNC_CYCLES);
      assert (!error && data == ID_VALUE)
        else fail($sformatf("ID read in the first cycle after presetn gave %08h, pslverr %0b", data, error));
      tries = 0;
      do begin
        apb_read(ADDR_CONTROL, first_read, error, CORE_WAIT_LIMIT + RESET_SYNC_CYCLES);
        tries++;
      end while (error && tries < POLL_LIMIT);
      assert (!error) else fail("CONTROL answers pslverr after presetn alone");
      assert (first_read == old_control || first_read == new_control)
        else fail($sformatf("CONTROL reads %08h after a write cut by presetn, expected %08h or %08h",
                            first_read, old_control, new_control));
      control_expected = first_read;
      #(150.0);
      expect_register("CONTROL 150 ns after a write cut by presetn", ADDR_CONTROL, first_read);
    end
    write_register("CONTROL", ADDR_CONTROL, CONTROL_DEFAULT);
  endtask

  // A table error is raised just before the other domain is reset. The
  // event may be kept or lost, but no second event may appear.
  task automatic event_across_reset(input bit reset_apb_side, input int boundary);
    logic [31:0] error_bits;
    int          idle = 0;

    inject_word        = {1'b1, 4'(boundary), 4'h0, 1'b1, 64'h0};
    inject_transferred = 1'b0;
    inject_request     = 1'b1;
    wait (injecting);
    #((real'(boundary % 3) + 0.4) * period_ns);

    if (reset_apb_side) begin
      presetn = 1'b0;
      #(RESET_MIN_NS);
      presetn = 1'b1;
      @(posedge pclk);
      expect_register("ID in the first cycle after presetn", ADDR_ID, ID_VALUE, RESET_SYNC_CYCLES);
    end else begin
      reset_clk_side(RESET_MIN_NS, -1, "with a table error pending");
    end

    while (!inject_transferred && idle < STALL_TIMEOUT_CYCLES) begin
      @(posedge clk);
      idle++;
    end
    assert (inject_transferred) else fail("malformed table word never taken");
    #(200.0);

    @(posedge pclk);
    read_register(ADDR_ERROR, error_bits);
    assert (error_bits == 0 || error_bits == ERROR_MALFORMED)
      else fail($sformatf("ERROR reads %08h after a table error and a %s reset", error_bits,
                          reset_apb_side ? "presetn" : "rst_n"));
    write_register("ERROR", ADDR_ERROR, 32'hF);
    expect_register("ERROR after clearing", ADDR_ERROR, 32'h0);

    for (int i = 0; i < 40; i++) begin
      @(posedge pclk);
      assert (!irq) else fail($sformatf("spurious irq after a %s reset with an event pending",
                                        reset_apb_side ? "presetn" : "rst_n"));
    end
    expect_register("ERROR 400 ns after clearing", ADDR_ERROR, 32'h0);
  endtask

  task automatic check_after_clk_reset(input string when);
    expect_register({"DROPS ", when}, ADDR_DROPS, 32'h0);
    expect_register({"BURSTS ", when}, ADDR_BURSTS, 32'h0);
  endtask

  task automatic run_resets();
    int first_table;
    int last_table;
    int first_burst;
    int burst_end;
    int burst;

    if (segment_count < 2) begin
      fail("case resets has no segments");
      return;
    end

    // The last table of a segment goes out with its burst, so that the
    // reset finds both streams in flight
    for (int s = 0; s + 1 < segment_count; s++) begin
      first_table = -1;
      last_table  = -1;
      first_burst = -1;
      burst_end   = 0;
      for (int t = 0; t < table_count; t++) begin
        if (table_word[t] >= segment_tbl_start[s] && table_word[t] < segment_tbl_end[s]) begin
          if (first_table < 0)
            first_table = t;
          last_table = t;
        end
      end
      for (int b = 0; b < burst_count; b++) begin
        if (burst_beat[b] >= segment_fft_start[s] && burst_beat[b] < segment_fft_end[s]) begin
          if (first_burst < 0)
            first_burst = b;
          burst_end = b + 1;
        end
      end
      if (last_table >= 0 && first_burst >= 0) begin
        burst = matched_burst(last_table, first_table, first_burst, burst_end);
        if (burst >= 0)
          add_hold(last_table, burst, 0);
      end
    end

    @(posedge pclk);
    write_register("CONTROL", ADDR_CONTROL, 32'h0000_0500);
    expect_register("CONTROL", ADDR_CONTROL, 32'h0000_0500);
    select_output_segment(0);

    for (int s = 0; s < segment_count; s++) begin
      start_streams(s);
      if (s + 1 == segment_count) begin
        wait_streams(s, 1'b1);
        repeat (1000) @(posedge clk);
        break;
      end

      if (s == 0)
        presetn_in_traffic(s);
      reset_in_traffic(s);
      wait_streams(s, 1'b0);
      repeat (200) @(posedge clk);
      assert (llr_next == segment_llr_start[s + 1])
        else fail($sformatf("LLR beat %0d arrived between segments %0d and %0d", llr_next, s, s + 1));
      check_after_clk_reset($sformatf("after the reset in segment %0d", s));
      write_register("ERROR", ADDR_ERROR, 32'hF);
      expect_register("ERROR after clearing", ADDR_ERROR, 32'h0);

      test_mode_reset(s);
      control_write_during_rst(s);
      access_during_rst();
      control_write_during_presetn(s);
      event_across_reset(1'b1, s);
      event_across_reset(1'b0, s);
      if (s % 2 == 0)
        reset_both(RESET_MIN_NS + 150.0, RESET_MIN_NS, -1, $sformatf("between segments %0d and %0d", s, s + 1));
      else
        reset_both(RESET_MIN_NS, RESET_MIN_NS + 150.0, -1, $sformatf("between segments %0d and %0d", s, s + 1));

      check_after_clk_reset($sformatf("before segment %0d", s + 1));
      expect_register("ERROR before the next segment", ADDR_ERROR, 32'h0);
      expect_register("CONTROL before the next segment", ADDR_CONTROL, CONTROL_DEFAULT);
      assert (!irq) else fail($sformatf("irq high before segment %0d", s + 1));
    end
  endtask

  // In test mode rst_n reaches the registers and the port gates without
  // the synchronizer, so the stream ports close within the same cycle.
  task automatic test_mode_reset(input int segment);
    repeat (20) @(posedge clk);
    assert (fft_tready && tbl_tready)
      else fail($sformatf("stream ports not open before the test-mode reset in segment %0d", segment));
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    assert (!fft_tready && !tbl_tready && !llr_valid)
      else fail($sformatf("a stream port is open with rst_n low in test mode, segment %0d", segment));
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    test_mode = 1'b0;
    repeat (20) @(posedge clk);
  endtask

  // ==================================================================
  // Final checks
  // ==================================================================

  task automatic check_interrupts(input logic [31:0] error_bits);
    logic [31:0] lowest;

    if (error_bits[3:0] != 4'h0) begin
      write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h0);
      check_irq("with every enable off");
      write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, error_bits & 32'hF);
      check_irq("with only the set bits enabled");
      if (error_bits[3:0] != 4'hF) begin
        write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, ~error_bits & 32'hF);
        check_irq("with only the clear bits enabled");
      end
      write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);
      expect_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);

      lowest = error_bits & (~error_bits + 32'h1);
      write_register("ERROR", ADDR_ERROR, lowest);
      expect_register("ERROR after clearing one bit", ADDR_ERROR, error_bits & ~lowest);
      write_register("ERROR", ADDR_ERROR, 32'h0);
      expect_register("ERROR after writing zero", ADDR_ERROR, error_bits & ~lowest);
      check_irq("after clearing one bit");
    end else begin
      write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h5);
      expect_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'h5);
      write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);
    end

    write_register("ERROR", ADDR_ERROR, 32'hF);
    expect_register("ERROR after clearing", ADDR_ERROR, 32'h0);
    check_irq("after clearing ERROR");
  endtask

  task automatic check_register_rules();
    logic [31:0] data;
    logic        error;

    apb_write(ADDR_ID, 32'h0, error, 0);
    expect_register("ID after a write", ADDR_ID, ID_VALUE);
    apb_write(ADDR_BURSTS, 32'h0000_5555, error, CORE_WAIT_LIMIT);
    expect_register("BURSTS after a write", ADDR_BURSTS, expected_bursts);

    apb_read(ADDR_UNMAPPED, data, error, CORE_WAIT_LIMIT);
    assert (error) else fail("read of an unmapped address gave no pslverr");
    apb_write(ADDR_TOP, 32'hFFFF_FFFF, error, CORE_WAIT_LIMIT);
    assert (error) else fail("write of an unmapped address gave no pslverr");

    expect_register("ID at a byte offset", ADDR_ID | 12'h3, ID_VALUE);
    write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    expect_register("IRQ_ENABLE after writing only unused bits", ADDR_IRQ_ENABLE, 32'h0);
    write_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);
    write_register("CONTROL", ADDR_CONTROL, 32'hFFFF_1234);
    expect_register("CONTROL", ADDR_CONTROL, 32'h0000_1234);
    expect_register("CONTROL at a byte offset", ADDR_CONTROL | 12'h2, 32'h0000_1234);
    write_register("CONTROL", ADDR_CONTROL, CONTROL_DEFAULT);
    expect_register("CONTROL", ADDR_CONTROL, CONTROL_DEFAULT);
  endtask

  task automatic final_checks();
    logic [31:0] error_bits;
    logic [31:0] status;
    logic [31:0] phase;

    @(posedge pclk);
    expect_register("ID", ADDR_ID, ID_VALUE);
    expect_register("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);
    expect_register("CONTROL", ADDR_CONTROL, control_expected);
    expect_register("DROPS", ADDR_DROPS, expected_drops);
    expect_register("BURSTS", ADDR_BURSTS, expected_bursts);
    read_register(ADDR_ERROR, error_bits);
    assert (error_bits == expected_error)
      else fail($sformatf("ERROR reads %08h, expected %08h", error_bits, expected_error));
    read_register(ADDR_STATUS, status);
    read_register(ADDR_PHASE, phase);
    $display("registers: ERROR %08h STATUS %08h PHASE %08h", error_bits, status, phase);
    assert (phase == expected_phase)
      else fail($sformatf("PHASE reads %08h, expected %08h for the last symbol", phase, expected_phase));

    repeat (3) @(posedge pclk);
    assert (irq == |error_bits[3:0])
      else fail($sformatf("irq is %0b with ERROR %08h and every enable set", irq, error_bits));

    check_interrupts(error_bits);
    check_register_rules();
  endtask

  task automatic report_figures();
    $display("beats: %0d in, %0d table words, %0d LLR beats out of %0d expected",
             fft_transfers, tbl_transfers, llr_transfers, llr_count);
    if (power_up_beats > 0)
      $display("power-up: %0d LLR beats before the first rst_n release, not checked", power_up_beats);

    if (print_figures) begin
      if (symbol_samples > 0)
        $display("FIGURE symbol_cycles %0d", worst_symbol_cycles);
      if (latency_samples > 0)
        $display("FIGURE latency_cycles %0d", worst_latency);
      if (gap_samples > 0)
        $display("FIGURE burst_gap_cycles %0d", worst_gap);
    end

    if (hold_figures) begin
      assert (symbol_samples > 0) else fail("no burst completed, so no symbol cycles measured");
      assert (worst_symbol_cycles <= SYMBOL_CYCLES_LIMIT)
        else fail($sformatf("%0d input cycles a symbol in burst %0d, limit %0d", worst_symbol_cycles,
                            worst_symbol_burst, SYMBOL_CYCLES_LIMIT));
      assert (latency_samples > 0) else fail("no symbol latency measured");
      assert (latency_samples == input_symbol_ends)
        else fail($sformatf("latency measured for %0d of %0d symbols", latency_samples, input_symbol_ends));
      assert (worst_latency <= LATENCY_CYCLES_LIMIT)
        else fail($sformatf("latency of %0d cycles, limit %0d", worst_latency, LATENCY_CYCLES_LIMIT));
    end
    if (hold_gap_figure) begin
      assert (gap_samples > 0) else fail("no burst gap measured");
      assert (worst_gap <= BURST_GAP_LIMIT)
        else fail($sformatf("%0d idle input cycles before burst %0d, limit %0d", worst_gap, worst_gap_burst,
                            BURST_GAP_LIMIT));
    end

    if (power_window) begin
      $display("FIGURE workload_start_ns %0d", $rtoi(first_fft_ns));
      $display("FIGURE workload_end_ns %0d", $rtoi(last_llr_ns) + 1);
    end
  endtask

  // ==================================================================
  // Directed cases
  // ==================================================================

  // Every directed burst is one symbol long, so beat 511 carries both
  // fft_tlast and last_symbol
  function automatic logic [59:0] beat_entry(input bit first, input bit last, input int index,
                                             input logic [3:0] terminal, input logic [3:0] table_id);
    logic [47:0] data;
    data = (fft_count > 0) ? fft_memory[index % fft_count][47:0] : 48'h0;
    return {1'b1, table_id, first, last, terminal, last, data};
  endfunction

  function automatic logic [74:0] word_entry(input bit first, input bit last, input int index,
                                             input logic [3:0] terminal, input logic [3:0] table_id);
    logic [63:0] data;
    data = (table_word_count > 0) ? table_memory[index % table_word_count][63:0] : 64'h0;
    return {1'b1, first, table_id, terminal, last, data};
  endfunction

  task automatic queue_idle(input int beats, input int words);
    repeat (beats) beat_queue.push_back('0);
    repeat (words) word_queue.push_back('0);
  endtask

  task automatic queue_burst(input logic [3:0] terminal, input logic [3:0] table_id, input int start, input int stop);
    for (int i = start; i < stop; i++)
      beat_queue.push_back(beat_entry(i == 0, i == 511, i, terminal, table_id));
  endtask

  task automatic queue_table(input logic [3:0] terminal, input logic [3:0] table_id, input int start, input int stop);
    for (int i = start; i < stop; i++)
      word_queue.push_back(word_entry(i == 0, i == 511, i, terminal, table_id));
  endtask

  task automatic drain_directed(input string what);
    int waited = 0;
    while ((beat_queue.size() > 0 || word_queue.size() > 0 || fft_tvalid || tbl_tvalid) &&
           waited < DRAIN_LIMIT_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT_CYCLES) begin
      fail($sformatf("%s: %0d beats and %0d table words still waiting after %0d cycles", what,
                     beat_queue.size() + int'(fft_tvalid), word_queue.size() + int'(tbl_tvalid), waited));
      directed_flush = 1'b1;
      repeat (2) @(posedge clk);
    end
  endtask

  // Entries queued after the return start on the next clk edge but one,
  // at a fixed distance from a pclk edge
  task automatic align_to_pclk(input int offset);
    @(posedge pclk);
    repeat (offset) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic pulse_rst_n();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    control_expected = CONTROL_DEFAULT;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  task automatic clear_error(input string when);
    write_register("ERROR", ADDR_ERROR, 32'hF);
    expect_register($sformatf("ERROR after clearing %s", when), ADDR_ERROR, 32'h0);
  endtask

  task automatic check_error(input string when, input logic [31:0] required, input logic [31:0] allowed);
    logic [31:0] error_bits;
    read_register(ADDR_ERROR, error_bits);
    if ((error_bits & required) != required || (error_bits & ~allowed) != 32'h0 || irq != |error_bits[3:0])
      fail($sformatf("ERROR reads %08h and irq is %0b %s, expected %08h%s", error_bits, irq, when, required,
                     (allowed != required) ? $sformatf(" within %08h", allowed) : ""));
  endtask

  task automatic start_directed(input string section);
    note($sformatf("directed case: %s", section));
    directed = 1'b1;
    pulse_rst_n();
    clear_error($sformatf("before %s", section));
  endtask

  // ------------------------------------------------------------------
  // Events of one kind close together
  // ------------------------------------------------------------------

  // Each pair is two first beats d cycles apart, each cutting the live
  // burst before it. The second burst stays open for the next pair.
  task automatic framing_pairs(input logic [3:0] terminal, input logic [3:0] table_id);
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] bursts;
    int          pairs = 0;

    start_directed("framing errors close together");

    // Active table
    queue_table(terminal, table_id, 0, 512);
    drain_directed("table for the framing pairs");
    queue_burst(terminal, table_id, 0, 512);
    drain_directed("burst taking the table");
    repeat (4) @(posedge pclk);
    read_register(ADDR_STATUS, status);
    assert (status[8:0] == {1'b1, table_id, terminal} && status[18:17] == 2'd0)
      else fail($sformatf("STATUS reads %08h with the framing table active", status));
    read_register(ADDR_DROPS, drops);
    read_register(ADDR_BURSTS, bursts);

    // Burst left open for the first pair
    queue_burst(terminal, table_id, 0, 3);
    drain_directed("open burst");
    repeat (12) @(posedge pclk);
    check_error("with a burst open", 32'h0, 32'h0);

    for (int d = 1; d <= 8; d++) begin
      for (int offset = 0; offset < 12; offset += 4) begin
        align_to_pclk(offset);
        queue_burst(terminal, table_id, 0, d);
        queue_burst(terminal, table_id, 0, 3);
        drain_directed("framing pair");
        repeat (12) @(posedge pclk);
        check_error($sformatf("after first beats at cycles 0 and %0d, %0d cycles after a pclk edge", d, offset),
                    ERROR_DROPPED | ERROR_FRAMING, ERROR_DROPPED | ERROR_FRAMING);
        clear_error("after a framing pair");
        pairs++;
      end
    end

    // Last burst runs to its end
    queue_burst(terminal, table_id, 3, 512);
    drain_directed("end of the last burst");
    repeat (80) @(posedge pclk);
    check_error("after the framing pairs", 32'h0, 32'h0);
    expect_register("DROPS after the framing pairs", ADDR_DROPS, drops + 32'(2 * pairs));
    expect_register("BURSTS after the framing pairs", ADDR_BURSTS, bursts + 32'h1);
  endtask

  // Each pair is two first words g words apart, each cutting the table
  // before it. The second table stays open for the next pair.
  task automatic table_cut_pairs();
    logic [3:0] terminal = 4'h2;
    logic [3:0] table_id = 4'h0;

    start_directed("tables cut short close together");

    // Table left loading for the first pair
    queue_table(terminal, table_id, 0, 3);
    drain_directed("open table");
    repeat (12) @(posedge pclk);
    check_error("with a table loading", 32'h0, 32'h0);

    for (int g = 1; g <= 7; g++) begin
      for (int offset = 0; offset < 12; offset += 4) begin
        align_to_pclk(offset);
        table_id = table_id + 4'd1;
        queue_table(terminal, table_id, 0, g);
        table_id = table_id + 4'd1;
        queue_table(terminal, table_id, 0, 3);
        drain_directed("table pair");
        repeat (12) @(posedge pclk);
        check_error($sformatf("after first words at words 0 and %0d, %0d cycles after a pclk edge", g, offset),
                    ERROR_MALFORMED, ERROR_MALFORMED);
        clear_error("after a table pair");
      end
    end
  endtask

  // A burst discards the older table in the shadow bank at its first beat
  // and waits. A second older table starts gap cycles later and is
  // discarded in the wait, then the burst's own table arrives.
  task automatic discard_pairs();
    logic [3:0] terminal = 4'h9;
    logic [3:0] table_id;
    int         gaps[2] = '{0, 7};
    int         number  = 0;

    start_directed("older tables discarded close together");

    foreach (gaps[i]) begin
      for (int offset = 0; offset < 12; offset += 4) begin
        number++;
        table_id = 4'(4 * number);

        // Older table in the shadow bank
        queue_table(terminal, table_id - 4'd2, 0, 1);
        drain_directed("older table");
        repeat (4) @(posedge clk);

        // Burst, second older table and the burst's own table
        align_to_pclk(offset);
        queue_burst(terminal, table_id, 0, 512);
        queue_idle(0, 1 + gaps[i]);
        queue_table(terminal, table_id - 4'd1, 0, 1);
        queue_idle(0, 3);
        queue_table(terminal, table_id, 0, 512);
        drain_directed("burst after discarded tables");
        repeat (12) @(posedge pclk);
        check_error($sformatf("after discards at a first beat and %0d cycles later in its wait, %0d cycles after a pclk edge",
                              2 + gaps[i], offset), ERROR_DISCARDED, ERROR_DISCARDED);
        clear_error("after a discarded pair");
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Table with tbl_tlast on its first word
  // ------------------------------------------------------------------

  task automatic table_last_on_first();
    logic [3:0]  terminal = 4'h5;
    logic [3:0]  table_id = 4'hA;
    logic [31:0] status;
    int          closed = 0;

    start_directed("table with tbl_tlast on its first word");
    read_register(ADDR_STATUS, status);
    assert (status[18:17] == 2'd0) else fail($sformatf("STATUS reads %08h before the table, shadow not empty", status));

    // Malformed table of 512 words
    word_stall_cycles = 0;
    word_queue.push_back(word_entry(1'b1, 1'b1, 0, terminal, table_id));
    queue_table(terminal, table_id, 1, 512);
    drain_directed("words after a first word with tbl_tlast");
    repeat (20) begin
      @(posedge clk);
      if (!tbl_tready)
        closed++;
    end
    assert (word_stall_cycles == 0 && closed == 0)
      else fail($sformatf("tbl_tready low for %0d cycles in and %0d of 20 cycles after a table with tbl_tlast on its first word",
                          word_stall_cycles, closed));

    repeat (4) @(posedge pclk);
    read_register(ADDR_STATUS, status);
    assert (status[18:17] == 2'd0)
      else fail($sformatf("STATUS reads %08h after a table with tbl_tlast on its first word, shadow state %0d, expected 0",
                          status, status[18:17]));
    check_error("after a table with tbl_tlast on its first word", ERROR_MALFORMED, ERROR_MALFORMED);
    clear_error("after a table with tbl_tlast on its first word");

    // Next table loads normally
    queue_table(terminal, table_id + 4'd1, 0, 512);
    drain_directed("table after one with tbl_tlast on its first word");
    repeat (4) @(posedge pclk);
    expect_register("STATUS after the next table", ADDR_STATUS, {13'h0, 2'd2, table_id + 4'd1, terminal, 9'h0});
    check_error("after the next table", 32'h0, 32'h0);
  endtask

  // ------------------------------------------------------------------
  // Events just after a release
  // ------------------------------------------------------------------

  // rst_n rises between clk edges, and entries queued then transfer from
  // the edge after the next, so an entry after x - 1 idle ones arrives x
  // cycles after the rise
  task automatic events_after_rst_release();
    logic [31:0] drops;

    start_directed("events just after rst_n rises");

    for (int kind = 0; kind < 2; kind++) begin
      for (int x = 3; x <= 32; x++) begin
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        control_expected = CONTROL_DEFAULT;
        #(RESET_MIN_NS);
        rst_n = 1'b1;

        if (kind == 0) begin
          // Table cut after one word
          queue_idle(0, x - 1);
          queue_table(4'h2, 4'h1, 0, 1);
          queue_table(4'h2, 4'h2, 0, 1);
        end else begin
          // Waiting burst dropped by a newer table
          queue_idle(x - 1, x + 3);
          queue_burst(4'h2, 4'h4, 0, 1);
          queue_table(4'h2, 4'hC, 0, 1);
        end

        repeat (10) @(posedge pclk);
        drain_directed("events after rst_n");
        if (kind == 0) begin
          check_error($sformatf("after a table cut at cycle %0d after rst_n rose", x), ERROR_MALFORMED, ERROR_MALFORMED);
        end else begin
          check_error($sformatf("after a burst at cycle %0d after rst_n rose was dropped", x), ERROR_DROPPED, ERROR_DROPPED);
          read_register(ADDR_DROPS, drops);
          assert (drops == 32'h1)
            else fail($sformatf("DROPS reads %08h after a burst at cycle %0d after rst_n rose was dropped", drops, x));
        end
        clear_error("after an event that followed rst_n");
      end
    end
  endtask

  // A live burst is cut by fft_tlast on an early beat, a framing error
  // that comes one clk cycle later at each step after presetn rises. The
  // APB side leaves reset at the third pclk edge after the rise, and every
  // error from then on must reach ERROR.
  task automatic framing_after_presetn(input logic [3:0] terminal, input logic [3:0] table_id);
    real length;
    real start_ns;
    real rise_ns;
    real left_ns;
    real target_ns;
    int  last_index;
    bit  required;

    note("directed case: framing errors just after presetn rises");

    for (int i = 0; i < 36; i++) begin
      // Burst across the presetn pulse
      length = RESET_MIN_NS + real'((7 * i) % 10);
      @(posedge clk);
      #(period_ns / 4.0);
      start_ns   = $realtime;
      target_ns  = start_ns + 8.0 + length + 20.0 + real'(i) * period_ns;
      last_index = int'($ceil((target_ns - start_ns) / period_ns - 1.75));
      queue_burst(terminal, table_id, 0, last_index);
      beat_queue.push_back(beat_entry(1'b0, 1'b1, last_index, terminal, table_id));

      #(8.0);
      presetn = 1'b0;
      #(length);
      presetn = 1'b1;
      rise_ns = $realtime;
      repeat (3) @(posedge pclk);
      left_ns = $realtime;
      drain_directed("burst across presetn");
      required = last_beat_ns > left_ns;

      repeat (8) @(posedge pclk);
      check_error($sformatf("after a framing error %0.1f ns after presetn rose (%0.1f ns low), %0.1f ns after the APB side left reset",
                            last_beat_ns - rise_ns, length, last_beat_ns - left_ns),
                  required ? (ERROR_DROPPED | ERROR_FRAMING) : 32'h0, ERROR_DROPPED | ERROR_FRAMING);
      clear_error("after a framing error that followed presetn");
    end
  endtask

  // ------------------------------------------------------------------
  // Event crossing under resets
  // ------------------------------------------------------------------

  // A malformed table raises an event and a reset of minimum length
  // starts at each clk cycle of its crossing and return. The event may be
  // kept or lost, no other may appear, and an event after the releases
  // must be reported. presetn acts 20 to 30 ns after it falls, so its
  // table comes later.
  task automatic crossing_under_resets();
    string names[3] = '{"rst_n", "presetn", "both resets"};
    int    lead[3]  = '{0, 28, 0};
    string when;

    start_directed("event crossing under resets");

    for (int r = 0; r < 3; r++) begin
      for (int s = 0; s < 45; s++) begin
        when = $sformatf("with %s falling %0d cycles after a table error was queued", names[r], s);

        // Table error, then the reset
        @(posedge pclk);
        @(posedge clk);
        #(period_ns / 4.0);
        queue_idle(0, lead[r]);
        queue_table(4'h1, 4'(s), 0, 1);
        word_queue.push_back(word_entry(1'b0, 1'b1, 1, 4'h1, 4'(s)));

        #(real'(s) * period_ns);
        if (r != 1) begin
          rst_n = 1'b0;
          control_expected = CONTROL_DEFAULT;
        end
        if (r != 0)
          presetn = 1'b0;
        #(RESET_MIN_NS);
        rst_n   = 1'b1;
        presetn = 1'b1;

        // Kept or lost, and nothing after the clear
        repeat (5) @(posedge pclk);
        drain_directed($sformatf("table error %s", when));
        check_error(when, 32'h0, ERROR_MALFORMED);
        write_register("ERROR", ADDR_ERROR, 32'hF);
        repeat (3) begin
          @(posedge pclk);
          assert (!irq) else fail($sformatf("irq after clearing ERROR, %s", when));
        end

        // Event after both releases
        @(posedge clk);
        #(period_ns / 4.0);
        queue_table(4'h1, 4'(s), 0, 1);
        word_queue.push_back(word_entry(1'b0, 1'b1, 1, 4'h1, 4'(s)));
        repeat (5) @(posedge pclk);
        check_error($sformatf("after a table error that followed %s", when), ERROR_MALFORMED, ERROR_MALFORMED);
      end
    end
    clear_error("after the crossing sweep");
  endtask

  task automatic run_directed_cases();
    if (test_name == "framing") begin
      framing_pairs(4'h6, 4'h3);
      framing_after_presetn(4'h6, 4'h3);
    end else if (test_name == "tables") begin
      table_last_on_first();
      table_cut_pairs();
      discard_pairs();
    end else if (test_name == "resets") begin
      events_after_rst_release();
      crossing_under_resets();
    end
  endtask

  // ==================================================================
  // Main sequence
  // ==================================================================

  initial begin
    real idle_start_ns;

    configure();
    load_vectors();

    fork
      run_clk();
      run_pclk();
      run_watchdog();
    join_none

    // Both resets start low and are released at unrelated times
    fork
      begin
        #(rst_release_ns);
        rst_n = 1'b1;
        rst_released_once = 1'b1;
      end
      begin
        #(presetn_release_ns);
        presetn = 1'b1;
      end
    join
    repeat (8) @(posedge pclk);

    if (reset_test)
      run_resets();
    else
      run_case();

    if (idle_window) begin
      #(200.0);
      idle_start_ns = $realtime;
      #(IDLE_WINDOW_NS);
      $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns) + 1);
      $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
      assert (fft_transfers == fft_count && llr_transfers == llr_count)
        else fail("traffic moved during the idle window");
    end

    report_figures();
    final_checks();
    run_directed_cases();
    finish_run();
  end

endmodule

// ====================================================================
// APB requester
// ====================================================================

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int HANG_CYCLES = 64;

  initial begin
    paddr   = '0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    pwdata  = '0;
  end

  // ------------------------------------------------------------------
  // One transfer
  // ------------------------------------------------------------------

  // The setup phase starts at the call, so call it just after a pclk
  // edge. A transfer is abandoned at the first edge that sees presetn
  // low, as a requester in reset would do, and gives up as hung after
  // HANG_CYCLES wait states.
  task automatic transfer(input  logic        write,
                          input  logic [11:0] address,
                          input  logic [31:0] write_data,
                          output logic [31:0] read_data,
                          output logic        error,
                          output int          waits,
                          output logic        aborted,
                          output logic        hung);
    read_data = '0;
    error     = 1'b0;
    waits     = 0;
    aborted   = 1'b0;
    hung      = 1'b0;

    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write_data;

    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (pready) begin
          read_data = prdata;
          error     = pslverr;
          break;
        end
        waits++;
        if (waits >= HANG_CYCLES) begin
          hung = 1'b1;
          break;
        end
      end
    end

    psel    <= 1'b0;
    penable <= 1'b0;
  endtask

endmodule
