// ----------------------------------------------------------------------------
// feq_table_loader.sv
// Table loader, bank state and macro ready flags
// ----------------------------------------------------------------------------

module feq_table_loader (
  input  logic        clk,
  input  logic        rst,

  // Table queue
  input  logic        head_valid,
  input  logic [73:0] head_data,
  output logic        pop,
  input  logic        push,
  input  logic        push_first,
  input  logic        port_ready,
  output logic        hold,

  // Burst control requests
  input  logic        flip,
  input  logic        discard,

  // Bank state
  output logic        active_bank,
  output logic        active_valid,
  output logic [3:0]  active_terminal,
  output logic [3:0]  active_table_id,
  output logic [1:0]  shadow_state,
  output logic [3:0]  shadow_terminal,
  output logic [3:0]  shadow_table_id,
  output logic [3:0]  macro_ready,
  output logic        active_malformed,
  output logic        evt_table_malformed,

  // Table macro write port
  output logic        wr_en,
  output logic [1:0]  wr_macro,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        table_done
);

  localparam logic [1:0] EMPTY    = 2'd0;
  localparam logic [1:0] LOADING  = 2'd1;
  localparam logic [1:0] COMPLETE = 2'd2;

  // ==========================================================================
  // Word classification
  // ==========================================================================

  logic       head_first;
  logic       head_last;
  logic [3:0] head_terminal;
  logic [3:0] head_table_id;

  assign head_last     = head_data[64];
  assign head_terminal = head_data[68:65];
  assign head_table_id = head_data[72:69];
  assign head_first    = head_data[73];

  logic       loading;
  logic       load_bank;
  logic       active_loading;
  logic [8:0] word;
  logic       in_shadow;
  logic       final_word;

  assign in_shadow  = loading & ~active_loading;
  assign final_word = word == 9'd511;

  logic start;
  logic bad_first;
  logic skip;
  logic early_first;
  logic bad_last;
  logic store;
  logic malformed;
  logic finish;

  // A first word that ends a malformed table is left at the head, so that
  // it starts the next table in the following cycle. A first word with
  // tbl_tlast is a malformed table of its own, and starts none.
  assign start       = head_valid & ~loading & head_first & ~head_last & (shadow_state == EMPTY);
  assign bad_first   = head_valid & ~loading & head_first & head_last & (shadow_state == EMPTY);
  assign skip        = head_valid & ~loading & ~head_first & (shadow_state != COMPLETE);
  assign early_first = head_valid & loading & head_first;
  assign bad_last    = head_valid & loading & ~head_first & (head_last != final_word);
  assign store       = head_valid & loading & ~head_first & (head_last == final_word);
  assign malformed   = early_first | bad_last | bad_first;
  assign finish      = store & final_word;

  assign pop = start | bad_first | skip | bad_last | store;

  // ==========================================================================
  // Loader and bank state
  // ==========================================================================

  logic start_bank;

  assign start_bank = ~active_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading         <= 1'b0;
      load_bank       <= 1'b0;
      word            <= 9'd0;
      active_loading  <= 1'b0;
      active_bank     <= 1'b0;
      active_valid    <= 1'b0;
      active_terminal <= 4'd0;
      active_table_id <= 4'd0;
      shadow_state    <= EMPTY;
      shadow_terminal <= 4'd0;
      shadow_table_id <= 4'd0;
      macro_ready     <= 4'd0;
    end else begin
      // Loader
      if (start) begin
        loading   <= 1'b1;
        load_bank <= start_bank;
        word      <= 9'd1;
      end else begin
        if (store)
          word <= word + 9'd1;
        if (malformed | finish | (discard & in_shadow))
          loading <= 1'b0;
      end

      // Shadow bank
      if (flip | discard) begin
        shadow_state <= EMPTY;
      end else if (start) begin
        shadow_state    <= LOADING;
        shadow_terminal <= head_terminal;
        shadow_table_id <= head_table_id;
      end else if (in_shadow & malformed) begin
        shadow_state <= EMPTY;
      end else if (in_shadow & finish) begin
        shadow_state <= COMPLETE;
      end

      // Active bank, which keeps loading when a burst flips onto a table
      // that is not complete
      if (flip) begin
        active_bank     <= ~active_bank;
        active_terminal <= shadow_terminal;
        active_table_id <= shadow_table_id;
        active_valid    <= ~(in_shadow & malformed);
        active_loading  <= in_shadow & ~malformed & ~finish;
      end else if (active_loading & (malformed | finish)) begin
        active_loading <= 1'b0;
        if (malformed)
          active_valid <= 1'b0;
      end

      // Macro ready flags
      if (start) begin
        macro_ready[{start_bank, 1'b0}] <= 1'b0;
        macro_ready[{start_bank, 1'b1}] <= 1'b0;
      end
      if (store & (word == 9'd255))
        macro_ready[{load_bank, 1'b0}] <= 1'b1;
      if (finish)
        macro_ready[{load_bank, 1'b1}] <= 1'b1;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      active_malformed    <= 1'b0;
      evt_table_malformed <= 1'b0;
    end else begin
      active_malformed    <= malformed & (active_loading | (flip & in_shadow));
      evt_table_malformed <= malformed;
    end
  end

  // ==========================================================================
  // Macro write port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en      <= 1'b0;
      table_done <= 1'b0;
    end else begin
      wr_en      <= start | store;
      table_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      wr_macro <= {start_bank, 1'b0};
      wr_addr  <= 8'd0;
      wr_data  <= head_data[63:0];
    end else if (store) begin
      wr_macro <= {load_bank, word[8]};
      wr_addr  <= word[7:0];
      wr_data  <= head_data[63:0];
    end
  end

  // ==========================================================================
  // Port hold
  // ==========================================================================

  // Words of the current table are counted as they pass the pin register.
  // Ready closes as soon as word 511 may have transferred into a shadow
  // table that no burst has taken, so no word of the next table is taken
  // while the shadow bank is full.
  logic [9:0] port_count;
  logic [9:0] port_count_next;

  always_comb begin
    port_count_next = port_count;
    if (push) begin
      if (push_first)
        port_count_next = 10'd1;
      else if ((port_count != 10'd0) && (port_count != 10'd512))
        port_count_next = port_count + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      port_count <= 10'd0;
    else
      port_count <= port_count_next;
  end

  assign hold = (shadow_state == COMPLETE)
              | (in_shadow & ((port_count_next == 10'd512) | ((port_count_next == 10'd511) & port_ready)));

  // ==========================================================================
  // Checks
  // ==========================================================================

  // The loader only ever loads the shadow bank or an active table that a
  // burst took while it was loading.
  always_ff @(posedge clk) begin
    if (!rst && loading)
      assert (active_loading ? (load_bank == active_bank) : (load_bank != active_bank));
  end

endmodule
