// ----------------------------------------------------------------------------
// feq_divider.sv
// Non-restoring divider, one quotient bit a cycle
// ----------------------------------------------------------------------------

module feq_divider #(
  parameter int NUMERATOR_WIDTH   = 24,
  parameter int DENOMINATOR_WIDTH = 12,
  parameter int QUOTIENT_WIDTH    = 12
) (
  input  logic                         clk,
  input  logic                         load,
  input  logic                         step,
  input  logic [NUMERATOR_WIDTH-1:0]   numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] denominator,
  output logic [QUOTIENT_WIDTH-1:0]    quotient
);

  // Non-restoring division keeps a signed remainder in [-D, D). The sign of
  // the remainder chooses add or subtract for the next step, so the adder
  // result goes straight into the register with no select behind it.
  logic signed [DENOMINATOR_WIDTH:0]   remainder;
  logic        [DENOMINATOR_WIDTH-1:0] divisor;
  logic        [QUOTIENT_WIDTH-1:0]    work;

  // ==========================================================================
  // Step
  // ==========================================================================

  logic signed [DENOMINATOR_WIDTH+1:0] shifted;
  logic signed [DENOMINATOR_WIDTH+1:0] operand;
  logic signed [DENOMINATOR_WIDTH+1:0] trial;

  assign shifted = {remainder, work[QUOTIENT_WIDTH-1]};
  assign operand = remainder[DENOMINATOR_WIDTH] ? signed'({2'b00, divisor}) : -signed'({2'b00, divisor});
  assign trial   = shifted + operand;

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The caller guarantees numerator < denominator * 2^QUOTIENT_WIDTH, so the
  // high part of the numerator starts below the divisor.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= (DENOMINATOR_WIDTH + 1)'(numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH]);
      work      <= numerator[QUOTIENT_WIDTH-1:0];
      divisor   <= denominator;
    end else if (step) begin
      remainder <= trial[DENOMINATOR_WIDTH:0];
      work      <= {work[QUOTIENT_WIDTH-2:0], ~trial[DENOMINATOR_WIDTH+1]};
    end
  end

  assign quotient = work;

endmodule
