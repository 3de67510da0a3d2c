// ====================================================================
// xprop_sim.sv   Four-state reset bench for the control outputs
// ====================================================================

`timescale 1ns/1ps

module xprop_sim_tb;

  // Minimum reset length of both resets, and the time watched after it
  localparam real RESET_NS = 40.0;
  localparam real WATCH_NS = 400.0;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  wire fft_tready;
  wire tbl_tready;
  wire llr_valid;
  wire llr_last;
  wire pready;
  wire pslverr;
  wire irq;

  always begin
    #0.444 clk = 1;
    #0.445 clk = 0;
  end

  always #5 pclk = ~pclk;

  feq dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (9'd0),
    .scan_out   (),
    .fft_tvalid (1'b0),
    .fft_tdata  (48'd0),
    .fft_tlast  (1'b0),
    .fft_tuser  (10'd0),
    .fft_tready (fft_tready),
    .tbl_tvalid (1'b0),
    .tbl_tdata  (64'd0),
    .tbl_tlast  (1'b0),
    .tbl_tuser  (9'd0),
    .tbl_tready (tbl_tready),
    .llr_ready  (1'b0),
    .llr_valid  (llr_valid),
    .llr_data   (),
    .llr_last   (llr_last),
    .llr_user   (),
    .paddr      (12'd0),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .pwdata     (32'd0),
    .prdata     (),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq)
  );

  // ------------------------------------------------------------------
  // Reset and watch
  // ------------------------------------------------------------------

  int clk_checks = 0;
  int pclk_checks = 0;
  int unknown = 0;
  bit released = 0;
  bit start_unknown = 0;

  task automatic note(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("%0.3f ns  %s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      clk_checks++;
      note("fft_tready", fft_tready);
      note("tbl_tready", tbl_tready);
      note("llr_valid", llr_valid);
      note("llr_last", llr_last);
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      pclk_checks++;
      note("pready", pready);
      note("pslverr", pslverr);
      note("irq", irq);
    end
  end

  // The outputs must start unknown, or the run proves nothing.
  initial begin
    #0.1;
    start_unknown = $isunknown({fft_tready, tbl_tready, llr_valid, llr_last, pready, pslverr, irq});
  end

  initial begin
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    released = 1;
    #(WATCH_NS);
    $display("checks clk %0d pclk %0d unknown %0d start %0d", clk_checks, pclk_checks, unknown, start_unknown);
    $display("xprop done");
    $finish;
  end

endmodule
