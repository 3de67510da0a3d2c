// ----------------------------------------------------------------------------
// feq_sram_256x64.sv
// 256x64 SRAM macro with registered read data
// ----------------------------------------------------------------------------

module feq_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;
  logic        read_done;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // Register the macro output before any logic, to keep the macro access
  // time out of the datapath cycles. The register loads only after a read,
  // so it holds its word otherwise and sits behind an inferred clock gate.
  always_ff @(posedge clk) begin
    read_done <= ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
