// ====================================================================
// scan_shift.sv   Shift bench for the nine scan chains
// ====================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  logic clk = 0;
  logic pclk = 0;
  logic [8:0] scan_in = '0;
  wire  [8:0] scan_out;

  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  feq dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .fft_tvalid (1'b0),
    .fft_tdata  (48'd0),
    .fft_tlast  (1'b0),
    .fft_tuser  (10'd0),
    .fft_tready (),
    .tbl_tvalid (1'b0),
    .tbl_tdata  (64'd0),
    .tbl_tlast  (1'b0),
    .tbl_tuser  (9'd0),
    .tbl_tready (),
    .llr_ready  (1'b1),
    .llr_valid  (),
    .llr_data   (),
    .llr_last   (),
    .llr_user   (),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (),
    .pslverr    (),
    .irq        ()
  );

  // ------------------------------------------------------------------
  // Pattern and comparison
  // ------------------------------------------------------------------

  bit history [9][CYCLES];
  int errors [9];
  int checked [9];
  int first_error [9];
  int unsigned state = SEED;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  initial begin
    for (int chain = 0; chain < 9; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < 9; chain++) begin
        history[chain][cycle] = next_bit();
        scan_in[chain] = history[chain][cycle];
      end

      // The bit shifted in at the first edge leaves after LENGTH edges,
      // so it is seen after edge LENGTH - 1.
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < 9; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== (history[chain][cycle - LENGTH[chain] + 1] ^ INVERTING[chain])) begin
            errors[chain]++;
            if (first_error[chain] < 0) first_error[chain] = cycle;
          end
        end
      end
    end

    for (int chain = 0; chain < 9; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= PATTERN)
        $display("chain %0d  length %5d  pass  %0d bits, inverting %0d", chain, LENGTH[chain], checked[chain],
                 INVERTING[chain]);
      else
        $display("chain %0d  length %5d  fail  %0d of %0d bits wrong, first after edge %0d", chain, LENGTH[chain],
                 errors[chain], checked[chain], first_error[chain]);
    end
    $display("scan shift done");
    $finish;
  end

endmodule
