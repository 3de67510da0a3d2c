// ----------------------------------------------------------------------------
// feq_rot_lane.sv
// Rotator lane, table lookup and complex rotate
// ----------------------------------------------------------------------------

module feq_rot_lane #(
  parameter  int SINCOS_ENTRIES = 128,
  localparam int INDEX_BITS     = $clog2(SINCOS_ENTRIES),
  localparam int PHASE_BITS     = INDEX_BITS + 2
) (
  input  logic                    clk,
  input  logic [PHASE_BITS-1:0]   phase_index,
  input  logic [31:0]             entry,
  output logic signed [11:0]      rot_i,
  output logic signed [11:0]      rot_q,
  output logic [2:0]              bits_i,
  output logic [2:0]              bits_q,
  output logic [3:0]              scale
);

  // ==========================================================================
  // Sine and cosine, three stages beside the symbol buffer read
  // ==========================================================================

  logic [10:0] direct_value;
  logic [10:0] mirror_value;

  feq_sincos_rom #(
    .ENTRIES (SINCOS_ENTRIES)
  ) u_rom (
    .index   (phase_index[INDEX_BITS-1:0]),
    .direct  (direct_value),
    .mirror  (mirror_value)
  );

  logic [10:0] table_direct;
  logic [10:0] table_mirror;
  logic [1:0]  table_quadrant;

  always_ff @(posedge clk) begin
    table_direct   <= direct_value;
    table_mirror   <= mirror_value;
    table_quadrant <= phase_index[PHASE_BITS-1 -: 2];
  end

  // Quadrant swap and signs
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;
  logic        sine_negative;
  logic        cosine_negative;

  always_ff @(posedge clk) begin
    sine_magnitude   <= table_quadrant[0] ? table_mirror : table_direct;
    cosine_magnitude <= table_quadrant[0] ? table_direct : table_mirror;
    sine_negative    <= table_quadrant[1];
    cosine_negative  <= table_quadrant[1] ^ table_quadrant[0];
  end

  // Both precisions are prepared here, because the load is known only
  // once the symbol buffer word arrives in the next stage. The reduced
  // value clears the magnitude bits before the sign is applied.
  logic [11:0] sine_wide;
  logic [11:0] cosine_wide;
  logic [11:0] sine_narrow;
  logic [11:0] cosine_narrow;

  assign sine_wide     = {1'b0, sine_magnitude};
  assign cosine_wide   = {1'b0, cosine_magnitude};
  assign sine_narrow   = {1'b0, sine_magnitude[10:4], 4'b0000};
  assign cosine_narrow = {1'b0, cosine_magnitude[10:4], 4'b0000};

  logic signed [11:0] sine_full;
  logic signed [11:0] cosine_full;
  logic signed [11:0] sine_reduced;
  logic signed [11:0] cosine_reduced;
  logic        [31:0] entry_word;

  always_ff @(posedge clk) begin
    sine_full      <= sine_negative ? -sine_wide : sine_wide;
    cosine_full    <= cosine_negative ? -cosine_wide : cosine_wide;
    sine_reduced   <= sine_negative ? -sine_narrow : sine_narrow;
    cosine_reduced <= cosine_negative ? -cosine_narrow : cosine_narrow;
    entry_word     <= entry;
  end

  // ==========================================================================
  // Operand select and isolation
  // ==========================================================================

  logic [3:0]         entry_load;
  logic               data_carrier;
  logic               reduced;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign entry_load   = entry_word[27:24];
  assign data_carrier = (entry_load != 4'd0) && (entry_load <= 4'd10);
  assign reduced      = (entry_load != 4'd0) && (entry_load <= 4'd4);

  // Pilots and unused subcarriers give no LLRs, so their samples are
  // held at zero to keep the multipliers still.
  logic signed [11:0] stored_i;
  logic signed [11:0] stored_q;

  assign stored_i = entry_word[11:0];
  assign stored_q = entry_word[23:12];
  assign sample_i = !data_carrier ? 12'sd0 : reduced ? {stored_i[11:4], 4'b0000} : stored_i;
  assign sample_q = !data_carrier ? 12'sd0 : reduced ? {stored_q[11:4], 4'b0000} : stored_q;

  assign cosine = reduced ? cosine_reduced : cosine_full;
  assign sine   = reduced ? sine_reduced : sine_full;

  // ==========================================================================
  // Products, split on bit 6 of the table value
  // ==========================================================================

  logic signed [5:0]  cosine_high;
  logic signed [6:0]  cosine_low;
  logic signed [5:0]  sine_high;
  logic signed [6:0]  sine_low;

  assign cosine_high = cosine[11:6];
  assign cosine_low  = {1'b0, cosine[5:0]};
  assign sine_high   = sine[11:6];
  assign sine_low    = {1'b0, sine[5:0]};

  logic signed [17:0] ic_high;
  logic signed [17:0] ic_low;
  logic signed [17:0] qs_high;
  logic signed [17:0] qs_low;
  logic signed [17:0] qc_high;
  logic signed [17:0] qc_low;
  logic signed [17:0] is_high;
  logic signed [17:0] is_low;
  logic        [3:0]  product_load;
  logic        [3:0]  product_scale;

  always_ff @(posedge clk) begin
    ic_high       <= sample_i * cosine_high;
    ic_low        <= sample_i * cosine_low;
    qs_high       <= sample_q * sine_high;
    qs_low        <= sample_q * sine_low;
    qc_high       <= sample_q * cosine_high;
    qc_low        <= sample_q * cosine_low;
    is_high       <= sample_i * sine_high;
    is_low        <= sample_i * sine_low;
    product_load  <= entry_load;
    product_scale <= entry_word[31:28];
  end

  // ==========================================================================
  // Sums of products
  // ==========================================================================

  logic signed [23:0] ic_term_high;
  logic signed [23:0] qs_term_high;
  logic signed [23:0] qc_term_high;
  logic signed [23:0] is_term_high;

  assign ic_term_high = 24'(ic_high) <<< 6;
  assign qs_term_high = 24'(qs_high) <<< 6;
  assign qc_term_high = 24'(qc_high) <<< 6;
  assign is_term_high = 24'(is_high) <<< 6;

  logic signed [23:0] sum_i;
  logic signed [23:0] sum_q;
  logic        [3:0]  sum_load;
  logic        [3:0]  sum_scale;

  always_ff @(posedge clk) begin
    sum_i     <= ic_term_high + 24'(ic_low) + qs_term_high + 24'(qs_low);
    sum_q     <= qc_term_high + 24'(qc_low) - is_term_high - 24'(is_low);
    sum_load  <= product_load;
    sum_scale <= product_scale;
  end

  // ==========================================================================
  // Round half away from zero at bit 11, saturate to 12 bits
  // ==========================================================================

  // The low bits only decide the carry into bit 11. A negative sum
  // rounds up only strictly above the half, to round ties away from zero.
  logic               carry_i;
  logic               carry_q;
  logic signed [12:0] rounded_i;
  logic signed [12:0] rounded_q;

  assign carry_i   = sum_i[10] && (!sum_i[23] || (sum_i[9:0] != 10'd0));
  assign carry_q   = sum_q[10] && (!sum_q[23] || (sum_q[9:0] != 10'd0));
  assign rounded_i = sum_i[23:11] + 13'(carry_i);
  assign rounded_q = sum_q[23:11] + 13'(carry_q);

  function automatic logic signed [11:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd2047) begin
      return 12'sd2047;
    end
    if (value < -13'sd2047) begin
      return -12'sd2047;
    end
    return value[11:0];
  endfunction

  // Label bits per axis, decoded here to keep the decode out of the
  // demapper's first stage. The odd bit goes on I, and pilots and unused
  // subcarriers get none.
  logic sum_data;

  assign sum_data = (sum_load != 4'd0) && (sum_load <= 4'd10);

  always_ff @(posedge clk) begin
    rot_i  <= saturate(rounded_i);
    rot_q  <= saturate(rounded_q);
    bits_i <= sum_data ? 3'((sum_load + 4'd1) >> 1) : 3'd0;
    bits_q <= sum_data ? 3'(sum_load >> 1) : 3'd0;
    scale  <= sum_scale;
  end

endmodule
