// ----------------------------------------------------------------------------
// feq_symbol_buffer.sv
// Symbol buffer macros and their port muxes
// ----------------------------------------------------------------------------

module feq_symbol_buffer (
  input  logic        clk,

  input  logic        sb_wr_en,
  input  logic [1:0]  sb_wr_macro,
  input  logic [7:0]  sb_wr_addr,
  input  logic [63:0] sb_wr_data,

  input  logic        read_enable,
  input  logic [1:0]  read_macro,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data
);

  // ==========================================================================
  // Port muxes, the writer first
  // ==========================================================================

  // Ownership per macro keeps the writer and the reader off the same
  // macro, so the write priority never drops a read.
  logic [3:0] macro_ce;
  logic [3:0] macro_we;
  logic [7:0] macro_address [4];

  for (genvar m = 0; m < 4; m++) begin : g_port
    logic write_here;
    logic read_here;

    assign write_here       = sb_wr_en && (sb_wr_macro == 2'(m));
    assign read_here        = read_enable && (read_macro == 2'(m));
    assign macro_ce[m]      = write_here || read_here;
    assign macro_we[m]      = write_here;
    assign macro_address[m] = write_here ? sb_wr_addr : read_address;
  end

  // ==========================================================================
  // Macros S0 to S3
  // ==========================================================================

  logic [63:0] macro_data [4];

  feq_sram_256x64 sbuf_ram0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_address[0]),
    .wdata (sb_wr_data),
    .rdata (macro_data[0])
  );

  feq_sram_256x64 sbuf_ram1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_address[1]),
    .wdata (sb_wr_data),
    .rdata (macro_data[1])
  );

  feq_sram_256x64 sbuf_ram2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_address[2]),
    .wdata (sb_wr_data),
    .rdata (macro_data[2])
  );

  feq_sram_256x64 sbuf_ram3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_address[3]),
    .wdata (sb_wr_data),
    .rdata (macro_data[3])
  );

  // ==========================================================================
  // Read data select, two cycles after the request
  // ==========================================================================

  logic [1:0] select_first;
  logic [1:0] select_second;

  always_ff @(posedge clk) begin
    select_first  <= read_macro;
    select_second <= select_first;
  end

  assign read_data = macro_data[select_second];

endmodule
