// ----------------------------------------------------------------------------
// feq_eq_lane.sv
// One-tap complex equalizer lane
// ----------------------------------------------------------------------------

module feq_eq_lane (
  input  logic        clk,

  // Stage enables, one per register stage
  input  logic        delay_en,
  input  logic        align_en,
  input  logic        operand_en,
  input  logic        product_en,
  input  logic        full_en,
  input  logic        sum_en,
  input  logic        result_en,

  input  logic [23:0] sample,
  input  logic [31:0] entry,
  output logic [31:0] word
);

  // ==========================================================================
  // Sample delay
  // ==========================================================================

  // The sample waits two cycles for its table entry to come out of the macro
  logic [23:0] sample_delay;
  logic [23:0] sample_align;

  always_ff @(posedge clk) begin
    if (delay_en)
      sample_delay <= sample;
    if (align_en)
      sample_align <= sample_delay;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Unused subcarriers (load 0 and 11 to 14) load zero operands, so the
  // multipliers stay quiet and the result is zero.
  logic [3:0] load;
  logic       used;

  assign load = entry[27:24];
  assign used = ((load != 4'd0) & (load <= 4'd10)) | (load == 4'd15);

  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [11:0] coef_i;
  logic signed [11:0] coef_q;
  logic        [7:0]  tag_operand;

  always_ff @(posedge clk) begin
    if (operand_en) begin
      sample_i    <= used ? sample_align[11:0] : 12'd0;
      sample_q    <= used ? sample_align[23:12] : 12'd0;
      coef_i      <= used ? entry[11:0] : 12'd0;
      coef_q      <= used ? entry[23:12] : 12'd0;
      tag_operand <= entry[31:24];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each 12 x 12 product is split on the coefficient into a signed upper
  // six bits and an unsigned lower six bits, one half-size multiply each.
  logic signed [6:0] coef_i_low;
  logic signed [6:0] coef_q_low;
  logic signed [5:0] coef_i_high;
  logic signed [5:0] coef_q_high;

  assign coef_i_low  = {1'b0, coef_i[5:0]};
  assign coef_q_low  = {1'b0, coef_q[5:0]};
  assign coef_i_high = coef_i[11:6];
  assign coef_q_high = coef_q[11:6];

  logic signed [17:0] i_ci_high;
  logic signed [17:0] i_ci_low;
  logic signed [17:0] q_cq_high;
  logic signed [17:0] q_cq_low;
  logic signed [17:0] i_cq_high;
  logic signed [17:0] i_cq_low;
  logic signed [17:0] q_ci_high;
  logic signed [17:0] q_ci_low;
  logic        [7:0]  tag_product;

  always_ff @(posedge clk) begin
    if (product_en) begin
      i_ci_high   <= 18'(sample_i * coef_i_high);
      i_ci_low    <= 18'(sample_i * coef_i_low);
      q_cq_high   <= 18'(sample_q * coef_q_high);
      q_cq_low    <= 18'(sample_q * coef_q_low);
      i_cq_high   <= 18'(sample_i * coef_q_high);
      i_cq_low    <= 18'(sample_i * coef_q_low);
      q_ci_high   <= 18'(sample_q * coef_i_high);
      q_ci_low    <= 18'(sample_q * coef_i_low);
      tag_product <= tag_operand;
    end
  end

  // ==========================================================================
  // Full products
  // ==========================================================================

  logic signed [23:0] i_ci;
  logic signed [23:0] q_cq;
  logic signed [23:0] i_cq;
  logic signed [23:0] q_ci;
  logic        [7:0]  tag_full;

  always_ff @(posedge clk) begin
    if (full_en) begin
      i_ci     <= (24'(i_ci_high) <<< 6) + 24'(i_ci_low);
      q_cq     <= (24'(q_cq_high) <<< 6) + 24'(q_cq_low);
      i_cq     <= (24'(i_cq_high) <<< 6) + 24'(i_cq_low);
      q_ci     <= (24'(q_ci_high) <<< 6) + 24'(q_ci_low);
      tag_full <= tag_product;
    end
  end

  // ==========================================================================
  // Complex sums
  // ==========================================================================

  // The sums carry 511 of the rounding already, so rnd(x, 10) only needs
  // the last 1 for x >= 0 in the next stage.
  logic signed [24:0] sum_i;
  logic signed [24:0] sum_q;
  logic        [7:0]  tag_sum;

  always_ff @(posedge clk) begin
    if (sum_en) begin
      sum_i   <= 25'(i_ci) - 25'(q_cq) + 25'sd511;
      sum_q   <= 25'(i_cq) + 25'(q_ci) + 25'sd511;
      tag_sum <= tag_full;
    end
  end

  // ==========================================================================
  // Round and saturate
  // ==========================================================================

  // With s = x + 511, rnd(x, 10) is s >>> 10, plus 1 when x >= 0 and the low
  // ten bits of s are all ones. Both hold exactly when s >= 0 and s[9:0] is
  // all ones.
  logic               carry_i;
  logic               carry_q;
  logic signed [14:0] scaled_i;
  logic signed [14:0] scaled_q;
  logic signed [11:0] eq_i;
  logic signed [11:0] eq_q;
  logic        [7:0]  tag_result;

  assign carry_i  = ~sum_i[24] & (&sum_i[9:0]);
  assign carry_q  = ~sum_q[24] & (&sum_q[9:0]);
  assign scaled_i = sum_i[24:10] + {14'd0, carry_i};
  assign scaled_q = sum_q[24:10] + {14'd0, carry_q};

  function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047)
      return 12'sd2047;
    if (value < -15'sd2047)
      return -12'sd2047;
    return value[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (result_en) begin
      eq_i       <= saturate(scaled_i);
      eq_q       <= saturate(scaled_q);
      tag_result <= tag_sum;
    end
  end

  assign word = {tag_result, eq_q, eq_i};

endmodule
