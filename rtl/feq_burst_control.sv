// ----------------------------------------------------------------------------
// feq_burst_control.sv
// Input framing, table choice and beat issue
// ----------------------------------------------------------------------------

module feq_burst_control (
  input  logic        clk,
  input  logic        rst,

  // FFT queue
  input  logic        head_valid,
  input  logic [58:0] head_data,
  output logic        pop,
  input  logic [15:0] cfg_table_wait,

  // Bank state from the loader
  input  logic        active_bank,
  input  logic        active_valid,
  input  logic [3:0]  active_terminal,
  input  logic [3:0]  active_table_id,
  input  logic [1:0]  shadow_state,
  input  logic [3:0]  shadow_terminal,
  input  logic [3:0]  shadow_table_id,
  input  logic [3:0]  macro_ready,
  input  logic        active_malformed,
  output logic        flip,
  output logic        discard,

  // Symbol buffer ownership
  input  logic        write_half,
  input  logic [3:0]  sbuf_busy,
  output logic        symbol_done,

  // Issued beat, also the table read request
  output logic        issue_valid,
  output logic [1:0]  issue_macro,
  output logic [8:0]  issue_index,
  output logic [47:0] issue_data,
  output logic        issue_half,

  // Tags of the last completed symbol
  output logic        symbol_bank,
  output logic        symbol_half,
  output logic        symbol_last,
  output logic [3:0]  symbol_terminal,

  // Events
  output logic        evt_burst_dropped,
  output logic        evt_table_discarded,
  output logic        evt_framing,
  output logic        evt_burst_done
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] BURST = 2'd1;
  localparam logic [1:0] WAIT  = 2'd2;

  // ==========================================================================
  // Head beat
  // ==========================================================================

  logic       head_tlast;
  logic [3:0] head_terminal;
  logic       head_last_symbol;
  logic       head_first;
  logic [3:0] head_table_id;

  assign head_tlast       = head_data[48];
  assign head_terminal    = head_data[52:49];
  assign head_last_symbol = head_data[53];
  assign head_first       = head_data[54];
  assign head_table_id    = head_data[58:55];

  logic [1:0]  mode;
  logic        live;
  logic        first_pending;
  logic [8:0]  count;
  logic        burst_bank;
  logic [3:0]  burst_terminal;
  logic [15:0] wait_left;
  logic        wait_done;

  // ==========================================================================
  // Table choice
  // ==========================================================================

  // Table IDs count modulo 16, so the shadow table is older than the burst
  // when K - K' is 1 to 7 and newer when it is 8 to 15.
  logic [3:0] id_age;
  logic       shadow_present;
  logic       same_id;
  logic       shadow_newer;
  logic       shadow_older;
  logic       terminal_match;
  logic       active_match;

  assign id_age         = head_table_id - shadow_table_id;
  assign shadow_present = shadow_state != 2'd0;
  assign same_id        = shadow_present & (id_age == 4'd0);
  assign shadow_newer   = shadow_present & id_age[3];
  assign shadow_older   = shadow_present & ~id_age[3] & (id_age != 4'd0);
  assign terminal_match = shadow_terminal == head_terminal;
  assign active_match   = active_valid & (active_table_id == head_table_id) & (active_terminal == head_terminal);

  // A first beat is judged in IDLE. While it waits at the head for its
  // table, every table that starts in the shadow bank is judged again.
  logic decide;
  logic judge;
  logic timeout;
  logic take_shadow;
  logic mismatch;
  logic use_active;
  logic missing;
  logic start_wait;
  logic start_live;
  logic start_dropped;

  assign decide  = (mode == IDLE) & head_valid & head_first;
  assign judge   = (mode == WAIT) & shadow_present;
  assign timeout = (mode == WAIT) & ~shadow_present & wait_done;

  assign take_shadow   = (decide | judge) & same_id & terminal_match;
  assign mismatch      = (decide | judge) & same_id & ~terminal_match;
  assign use_active    = decide & ~same_id & active_match;
  assign missing       = (decide & ~same_id & ~active_match & shadow_newer) | (judge & shadow_newer);
  assign start_wait    = decide & ~same_id & ~active_match & ~shadow_newer;
  assign start_live    = take_shadow | use_active;
  assign start_dropped = mismatch | missing | timeout;

  assign flip    = take_shadow;
  assign discard = mismatch | ((start_wait | judge) & shadow_older);

  // ==========================================================================
  // Beats of a burst
  // ==========================================================================

  // The first beat is handled as beat 0 in the cycle that its burst begins,
  // so a burst start costs no input cycle. The beat count is left at 0
  // whenever the input leaves a burst.
  logic begin_burst;
  logic current_live;
  logic current_bank;
  logic current_pending;

  assign begin_burst     = start_live | start_dropped;
  assign current_live    = begin_burst ? start_live : live;
  assign current_bank    = begin_burst ? (take_shadow ? ~active_bank : active_bank) : burst_bank;
  assign current_pending = begin_burst | first_pending;

  logic in_burst;
  logic at_end;
  logic framing_first;
  logic framing_last;
  logic beat;
  logic table_ok;
  logic buffer_ok;
  logic advance;
  logic issue;
  logic malformed_now;
  logic lose_live;

  assign in_burst      = head_valid & ((mode == BURST) | begin_burst);
  assign at_end        = count == 9'd511;
  assign framing_first = in_burst & head_first & ~current_pending;
  assign framing_last  = in_burst & ~framing_first & (head_tlast != at_end);
  assign beat          = in_burst & ~framing_first & ~framing_last;

  // A live beat waits for its table macro and for its symbol buffer macro.
  // A dropped burst is only tracked for framing. A malformed-table report
  // in the cycle that a burst begins belongs to the table used before.
  assign table_ok      = macro_ready[{current_bank, count[8]}];
  assign buffer_ok     = ~sbuf_busy[{write_half, count[8]}];
  assign advance       = beat & (~current_live | (table_ok & buffer_ok));
  assign malformed_now = active_malformed & (mode == BURST);
  assign issue         = advance & current_live & ~malformed_now;
  assign lose_live     = current_live & (framing_first | framing_last | malformed_now);

  assign pop = ((mode == IDLE) & head_valid & ~head_first) | framing_last | advance;

  assign symbol_done = issue & at_end;

  // ==========================================================================
  // State
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      mode          <= IDLE;
      live          <= 1'b0;
      first_pending <= 1'b0;
      count         <= 9'd0;
    end else begin
      if (framing_first | framing_last) begin
        mode  <= IDLE;
        count <= 9'd0;
      end else if (advance) begin
        mode          <= (at_end & head_last_symbol) ? IDLE : BURST;
        first_pending <= 1'b0;
        count         <= count + 9'd1;
      end else if (begin_burst) begin
        mode          <= BURST;
        first_pending <= 1'b1;
      end else if (start_wait) begin
        mode <= WAIT;
      end

      if (begin_burst | (mode == BURST))
        live <= current_live & ~lose_live;
    end
  end

  // The wait counts down from TABLE_WAIT, with its end flag prepared a
  // cycle ahead
  always_ff @(posedge clk) begin
    if (start_wait) begin
      wait_left <= cfg_table_wait;
      wait_done <= cfg_table_wait == 16'd0;
    end else if (mode == WAIT) begin
      wait_left <= wait_left - 16'd1;
      wait_done <= wait_left == 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_burst) begin
      burst_terminal <= head_terminal;
      burst_bank     <= current_bank;
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      issue_valid <= 1'b0;
    else
      issue_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_macro <= {current_bank, count[8]};
      issue_index <= count;
      issue_data  <= head_data[47:0];
      issue_half  <= write_half;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_done) begin
      symbol_bank     <= burst_bank;
      symbol_half     <= write_half;
      symbol_last     <= head_last_symbol;
      symbol_terminal <= burst_terminal;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      evt_burst_dropped   <= 1'b0;
      evt_table_discarded <= 1'b0;
      evt_framing         <= 1'b0;
      evt_burst_done      <= 1'b0;
    end else begin
      evt_burst_dropped   <= start_dropped | lose_live;
      evt_table_discarded <= discard;
      evt_framing         <= framing_first | framing_last;
      evt_burst_done      <= symbol_done & head_last_symbol;
    end
  end

endmodule
