// ----------------------------------------------------------------------------
// feq_divider.sv
// Restoring divider, one quotient bit a cycle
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

  logic [DENOMINATOR_WIDTH-1:0] remainder;
  logic [DENOMINATOR_WIDTH-1:0] divisor;
  logic [QUOTIENT_WIDTH-1:0]    work;

  // ==========================================================================
  // Trial subtraction
  // ==========================================================================

  logic [DENOMINATOR_WIDTH:0]   shifted;
  logic [DENOMINATOR_WIDTH+1:0] trial;
  logic                         fits;

  assign shifted = {remainder, work[QUOTIENT_WIDTH-1]};
  assign trial   = {1'b0, shifted} - {2'b00, divisor};
  assign fits    = ~trial[DENOMINATOR_WIDTH+1];

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The caller guarantees numerator < denominator * 2^QUOTIENT_WIDTH, so the
  // high part of the numerator starts below the divisor and the remainder
  // never needs more than DENOMINATOR_WIDTH bits.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= DENOMINATOR_WIDTH'(numerator[NUMERATOR_WIDTH-1:QUOTIENT_WIDTH]);
      work      <= numerator[QUOTIENT_WIDTH-1:0];
      divisor   <= denominator;
    end else if (step) begin
      remainder <= fits ? trial[DENOMINATOR_WIDTH-1:0] : shifted[DENOMINATOR_WIDTH-1:0];
      work      <= {work[QUOTIENT_WIDTH-2:0], fits};
    end
  end

  assign quotient = work;

endmodule
