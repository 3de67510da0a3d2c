// ----------------------------------------------------------------------------
// feq_cordic.sv
// Normalized CORDIC vectoring angle, one iteration a cycle
// ----------------------------------------------------------------------------

module feq_cordic (
  input  logic               clk,
  input  logic               load,
  input  logic               normalize,
  input  logic               step,
  input  logic signed [20:0] x_in,
  input  logic signed [20:0] y_in,
  output logic [15:0]        angle
);

  // ==========================================================================
  // Angle table
  // ==========================================================================

  // Each unit counts its own iterations, so the shift select of the two
  // units of the estimator are separate registers.
  logic [3:0] iteration;

  always_ff @(posedge clk) begin
    if (normalize)
      iteration <= 4'd0;
    else if (step)
      iteration <= iteration + 4'd1;
  end

  // A[i] in 2^-20 turn
  logic [19:0] step_angle;

  always_comb begin
    case (iteration)
      4'd0:    step_angle = 20'd131072;
      4'd1:    step_angle = 20'd77376;
      4'd2:    step_angle = 20'd40884;
      4'd3:    step_angle = 20'd20753;
      4'd4:    step_angle = 20'd10417;
      4'd5:    step_angle = 20'd5213;
      4'd6:    step_angle = 20'd2607;
      4'd7:    step_angle = 20'd1304;
      4'd8:    step_angle = 20'd652;
      4'd9:    step_angle = 20'd326;
      4'd10:   step_angle = 20'd163;
      4'd11:   step_angle = 20'd81;
      4'd12:   step_angle = 20'd41;
      4'd13:   step_angle = 20'd20;
      4'd14:   step_angle = 20'd10;
      default: step_angle = 20'd5;
    endcase
  end

  // ==========================================================================
  // Fold into the right half plane
  // ==========================================================================

  // Negation and the magnitudes for the normalization are taken in the load
  // cycle, so that the next cycle only counts zeros and shifts.
  logic signed [21:0] x_wide;
  logic signed [21:0] y_wide;
  logic signed [21:0] x_folded;
  logic signed [21:0] y_folded;
  logic        [20:0] y_absolute;

  assign x_wide      = 22'(x_in);
  assign y_wide      = 22'(y_in);
  assign x_folded    = x_wide[21] ? -x_wide : x_wide;
  assign y_folded    = x_wide[21] ? -y_wide : y_wide;
  assign y_absolute  = 21'(y_wide[21] ? -y_wide : y_wide);

  logic signed [21:0] x_start;
  logic signed [21:0] y_start;
  logic        [20:0] magnitude;
  logic               zero;

  // ==========================================================================
  // Normalization
  // ==========================================================================

  // The shift e makes the larger magnitude land in [2^20, 2^21)
  logic [4:0] shift;

  always_comb begin
    shift = 5'd0;
    for (int b = 0; b <= 20; b++)
      if (magnitude[b])
        shift = 5'(20 - b);
  end

  // ==========================================================================
  // Iterations
  // ==========================================================================

  // The gain of the iterations is 1.647, so 24 bits hold the vector. The
  // angle starts with the rounding 8 of the final division by 16 and is kept
  // modulo 2^20.
  logic signed [23:0] x;
  logic signed [23:0] y;
  logic        [19:0] a;
  logic signed [23:0] x_shifted;
  logic signed [23:0] y_shifted;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  // Each step is one adder per register. The direction comes from the sign
  // of y, a register bit, and a subtraction is an inverted operand with the
  // carry into an extra low bit.
  logic        turn_down;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] x_sum;
  logic [24:0] y_sum;
  logic [20:0] a_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign turn_down = y[23];
  assign x_sum     = {x, 1'b1} + {y_shifted ^ {24{turn_down}}, turn_down};
  assign y_sum     = {y, 1'b1} + {x_shifted ^ {24{~turn_down}}, ~turn_down};
  assign a_sum     = {a, 1'b1} + {step_angle ^ {20{turn_down}}, turn_down};

  always_ff @(posedge clk) begin
    if (load) begin
      x_start   <= x_folded;
      y_start   <= y_folded;
      magnitude <= x_folded[20:0] | y_absolute;
      zero      <= (x_in == 21'sd0) & (y_in == 21'sd0);
      a         <= x_wide[21] ? 20'h80008 : 20'h00008;
    end else if (normalize) begin
      x <= 24'(x_start) <<< shift;
      y <= 24'(y_start) <<< shift;
    end else if (step) begin
      x <= x_sum[24:1];
      y <= y_sum[24:1];
      a <= a_sum[20:1];
    end
  end

  assign angle = zero ? 16'd0 : a[19:4];

endmodule
