// ----------------------------------------------------------------------------
// feq_demap_lane.sv
// Demapper lane, both axes of one subcarrier
// ----------------------------------------------------------------------------

module feq_demap_lane (
  input  logic               clk,
  input  logic signed [11:0] rot_i,
  input  logic signed [11:0] rot_q,
  input  logic [2:0]         bits_i,
  input  logic [2:0]         bits_q,
  input  logic [3:0]         scale,
  output logic [49:0]        llrs,
  output logic [3:0]         count
);

  // ==========================================================================
  // Axes
  // ==========================================================================

  logic [24:0] llrs_i;
  logic [24:0] llrs_q;

  feq_demap_axis u_axis_i (
    .clk    (clk),
    .sample (rot_i),
    .bits   (bits_i),
    .scale  (scale),
    .llrs   (llrs_i)
  );

  feq_demap_axis u_axis_q (
    .clk    (clk),
    .sample (rot_q),
    .bits   (bits_q),
    .scale  (scale),
    .llrs   (llrs_q)
  );

  // ==========================================================================
  // Counts aligned with the axis outputs
  // ==========================================================================

  logic [2:0] shift_delay [4];
  logic [3:0] count_delay [4];

  always_ff @(posedge clk) begin
    shift_delay[0] <= bits_i;
    count_delay[0] <= {1'b0, bits_i} + {1'b0, bits_q};
    for (int s = 1; s < 4; s++) begin
      shift_delay[s] <= shift_delay[s-1];
      count_delay[s] <= count_delay[s-1];
    end
  end

  // Q follows the I bits, and unused slots are zero
  assign llrs  = {25'd0, llrs_i} | ({25'd0, llrs_q} << (5 * shift_delay[3]));
  assign count = count_delay[3];

endmodule
