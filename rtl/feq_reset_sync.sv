// ----------------------------------------------------------------------------
// feq_reset_sync.sv
// Reset synchronizer for both edges, with test bypass
// ----------------------------------------------------------------------------

module feq_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst
);

  logic [2:0] stage;

  // Assertion is synchronized as well as release, because the scan flops of
  // the kit have no asynchronous pins. The clock must run during reset.
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], ~arst_n};
  end

  // Scan bypass
  assign rst = test_mode ? ~arst_n : stage[2];

endmodule
