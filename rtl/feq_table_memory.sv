// ----------------------------------------------------------------------------
// feq_table_memory.sv
// Four table macros and their port multiplexers
// ----------------------------------------------------------------------------

module feq_table_memory (
  input  logic        clk,

  // Loader write port
  input  logic        wr_en,
  input  logic [1:0]  wr_macro,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  // Equalizer read port, data two cycles after the request
  input  logic        rd_en,
  input  logic [1:0]  rd_macro,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  // ==========================================================================
  // Port multiplexers
  // ==========================================================================

  // The loader writes only macros whose ready flag is clear and the reader
  // reads only macros whose flag is set, so the two never meet on a macro.
  logic [3:0] write_select;
  logic [3:0] read_select;
  logic [3:0] ce;
  logic [7:0] addr [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      write_select[m] = wr_en & (wr_macro == 2'(m));
      read_select[m]  = rd_en & (rd_macro == 2'(m));
      ce[m]           = write_select[m] | read_select[m];
      addr[m]         = write_select[m] ? wr_addr : rd_addr;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [63:0] rdata [4];

  feq_sram_256x64 tbl_ram0 (
    .clk   (clk),
    .ce    (ce[0]),
    .we    (write_select[0]),
    .addr  (addr[0]),
    .wdata (wr_data),
    .rdata (rdata[0])
  );

  feq_sram_256x64 tbl_ram1 (
    .clk   (clk),
    .ce    (ce[1]),
    .we    (write_select[1]),
    .addr  (addr[1]),
    .wdata (wr_data),
    .rdata (rdata[1])
  );

  feq_sram_256x64 tbl_ram2 (
    .clk   (clk),
    .ce    (ce[2]),
    .we    (write_select[2]),
    .addr  (addr[2]),
    .wdata (wr_data),
    .rdata (rdata[2])
  );

  feq_sram_256x64 tbl_ram3 (
    .clk   (clk),
    .ce    (ce[3]),
    .we    (write_select[3]),
    .addr  (addr[3]),
    .wdata (wr_data),
    .rdata (rdata[3])
  );

  // ==========================================================================
  // Read select
  // ==========================================================================

  logic [1:0] select_macro;
  logic [1:0] select_data;

  always_ff @(posedge clk) begin
    if (rd_en)
      select_macro <= rd_macro;
    select_data <= select_macro;
  end

  assign rd_data = rdata[select_data];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (wr_en && rd_en)
      assert (wr_macro != rd_macro);
  end

endmodule
