// ----------------------------------------------------------------------------
// feq_sbuf_reader.sv
// Symbol descriptor queue and buffer reader
// ----------------------------------------------------------------------------

module feq_sbuf_reader #(
  parameter  int CREDITS     = 16,
  parameter  int PHASE_BITS  = 10,
  localparam int CREDIT_BITS = $clog2(CREDITS + 1)
) (
  input  logic                  clk,
  input  logic                  rst,

  // Symbol descriptor
  input  logic                  sym_valid,
  input  logic                  sym_half,
  input  logic [19:0]           sym_a0,
  input  logic [19:0]           sym_slope,
  input  logic [3:0]            sym_terminal,
  input  logic                  sym_last,

  // Credit returns
  input  logic                  credit_refund,
  input  logic                  credit_pop,

  // Read request and word tags
  output logic                  read_enable,
  output logic [1:0]            read_macro,
  output logic [7:0]            read_address,
  output logic [PHASE_BITS-1:0] phase_even,
  output logic [PHASE_BITS-1:0] phase_odd,
  output logic                  word_end,
  output logic                  word_last,
  output logic [3:0]            word_terminal,
  output logic [3:0]            sb_release
);

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================

  // The head stays in the queue until its last word is issued, so two
  // entries cover the symbol being read and the next one.
  logic        queue_half     [2];
  logic [19:0] queue_a0       [2];
  logic [19:0] queue_slope    [2];
  logic [3:0]  queue_terminal [2];
  logic        queue_last     [2];
  logic        queue_head;
  logic        queue_tail;
  logic [1:0]  queue_count;

  logic        issue;
  logic [8:0]  word;
  logic        final_word;

  assign final_word = (word == 9'd511);

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      queue_half[queue_tail]     <= sym_half;
      queue_a0[queue_tail]       <= sym_a0;
      queue_slope[queue_tail]    <= sym_slope;
      queue_terminal[queue_tail] <= sym_terminal;
      queue_last[queue_tail]     <= sym_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (sym_valid) begin
        queue_tail <= ~queue_tail;
      end
      if (issue && final_word) begin
        queue_head <= ~queue_head;
      end
      queue_count <= queue_count + 2'(sym_valid) - 2'(issue && final_word);
    end
  end

  // ==========================================================================
  // Credits for the output queue
  // ==========================================================================

  // A word yields at most one beat and the last word of a symbol at
  // most two. The packer returns the unused part, the output queue the
  // rest as it drains.
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credit_need;

  assign credit_need = final_word ? CREDIT_BITS'(2) : CREDIT_BITS'(1);
  assign issue       = (queue_count != 2'd0) && (credits >= credit_need);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits - (issue ? credit_need : '0) + CREDIT_BITS'(credit_refund) + CREDIT_BITS'(credit_pop);
    end
  end

  // ==========================================================================
  // Word issue
  // ==========================================================================

  logic        head_half;
  logic [19:0] head_a0;
  logic [19:0] head_slope;

  assign head_half  = queue_half[queue_head];
  assign head_a0    = queue_a0[queue_head];
  assign head_slope = queue_slope[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      word        <= '0;
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        word <= word + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_macro    <= {head_half, word[8]};
      read_address  <= word[7:0];
      word_end      <= final_word;
      word_last     <= final_word && queue_last[queue_head];
      word_terminal <= queue_terminal[queue_head];
    end
  end

  // Phase accumulators, offset by 128 for the rounding to 12 bits
  logic [19:0] accumulator_even;
  logic [19:0] accumulator_odd;

  always_ff @(posedge clk) begin
    if (issue) begin
      if (word == 9'd0) begin
        accumulator_even <= head_a0 + 20'd128;
        accumulator_odd  <= head_a0 + head_slope + 20'd128;
      end else begin
        accumulator_even <= accumulator_even + {head_slope[18:0], 1'b0};
        accumulator_odd  <= accumulator_odd + {head_slope[18:0], 1'b0};
      end
    end
  end

  assign phase_even = accumulator_even[19 -: PHASE_BITS];
  assign phase_odd  = accumulator_odd[19 -: PHASE_BITS];

  // ==========================================================================
  // Macro release after its last read
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_release <= '0;
    end else begin
      sb_release <= (read_enable && (read_address == 8'hff)) ? (4'b0001 << read_macro) : 4'b0000;
    end
  end

endmodule
