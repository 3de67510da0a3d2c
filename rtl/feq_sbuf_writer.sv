// ----------------------------------------------------------------------------
// feq_sbuf_writer.sv
// Symbol buffer write port and macro ownership
// ----------------------------------------------------------------------------

module feq_sbuf_writer (
  input  logic        clk,
  input  logic        rst,

  // Ownership
  input  logic        symbol_done,
  input  logic [3:0]  sb_release,
  output logic        write_half,
  output logic [3:0]  busy,

  // Equalized beat
  input  logic        beat_valid,
  input  logic [8:0]  beat_index,
  input  logic        beat_half,
  input  logic [31:0] lane0_word,
  input  logic [31:0] lane1_word,

  // Write port
  output logic        sb_wr_en,
  output logic [1:0]  sb_wr_macro,
  output logic [7:0]  sb_wr_addr,
  output logic [63:0] sb_wr_data
);

  // ==========================================================================
  // Ownership
  // ==========================================================================

  // Both macros of a half are marked busy once the last word of its symbol
  // is written, and each is freed by its own release. An abandoned symbol
  // never writes word 511 and marks nothing, so the next symbol starts
  // again in the same half.
  logic       last_write;
  logic [3:0] claim;

  assign last_write = sb_wr_en & sb_wr_macro[0] & (sb_wr_addr == 8'd255);
  assign claim      = last_write ? (sb_wr_macro[1] ? 4'b1100 : 4'b0011) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_half <= 1'b0;
      busy       <= 4'd0;
    end else begin
      busy <= (busy & ~sb_release) | claim;
      if (symbol_done)
        write_half <= ~write_half;
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst)
      sb_wr_en <= 1'b0;
    else
      sb_wr_en <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      sb_wr_macro <= {beat_half, beat_index[8]};
      sb_wr_addr  <= beat_index[7:0];
    end
  end

  assign sb_wr_data = {lane1_word, lane0_word};

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst && sb_wr_en)
      assert (!busy[sb_wr_macro]);
  end

endmodule
