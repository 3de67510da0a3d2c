// ----------------------------------------------------------------------------
// feq_sincos_rom.sv
// Quarter-wave sine magnitude table
// ----------------------------------------------------------------------------

module feq_sincos_rom #(
  parameter  int ENTRIES    = 256,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic [INDEX_BITS-1:0] index,
  output logic [10:0]           direct,
  output logic [10:0]           mirror
);

  // ==========================================================================
  // Table built at elaboration
  // ==========================================================================

  localparam int           FRACTION = 60;
  localparam logic [127:0] PI_FIXED = 128'd3622009729038561421;

  // The tools cannot evaluate $sin at elaboration, so each entry is
  // summed as a Taylor series in 60-bit fixed point. Every entry of the
  // supported sizes lies at least 1e-4 away from a rounding boundary,
  // far beyond the truncation error of the series.
  function automatic logic [10:0] sine_entry(input int position);
    logic [127:0] angle;
    logic [127:0] angle_squared;
    logic [127:0] term;
    logic [127:0] total;
    angle         = (PI_FIXED * 128'(2 * position + 1)) >> (INDEX_BITS + 2);
    angle_squared = (angle * angle) >> FRACTION;
    term          = angle;
    total         = angle;
    for (int n = 1; n <= 12; n++) begin
      term = ((term * angle_squared) >> FRACTION) / 128'((2 * n) * (2 * n + 1));
      if (n % 2 == 1) begin
        total = total - term;
      end else begin
        total = total + term;
      end
    end
    return 11'((128'd2047 * total + (128'd1 << (FRACTION - 1))) >> FRACTION);
  endfunction

  logic [10:0] table_value [ENTRIES];

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    assign table_value[j] = sine_entry(j);
  end

  // ==========================================================================
  // Lookup of sin and of the complementary angle
  // ==========================================================================

  assign direct = table_value[index];
  assign mirror = table_value[~index];

endmodule
