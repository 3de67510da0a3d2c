// ====================================================================
// power_dump.sv   VCD of the dut from the power window start
// ====================================================================

`timescale 1ns/1ps

module power_dump;

  string file;
  real   from_ns;

  // The dump runs on to the end of the run and the script cuts it at the
  // window end, because $dumpoff would write X on every net.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns))
        $fatal(1, "power_dump: +power_vcd needs +power_from_ns");
      $dumpfile(file);
      #(from_ns);
      $dumpvars(0, feq_tb.dut);
    end
  end

endmodule
