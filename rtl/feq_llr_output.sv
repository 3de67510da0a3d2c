// ----------------------------------------------------------------------------
// feq_llr_output.sv
// LLR beat queue, skid and output register
// ----------------------------------------------------------------------------

module feq_llr_output #(
  parameter  int DEPTH         = 16,
  localparam int POINTER_BITS  = $clog2(DEPTH)
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         push,
  input  logic [105:0] push_beat,
  output logic         pop,

  output logic         llr_valid,
  input  logic         llr_ready,
  output logic [99:0]  llr_data,
  output logic         llr_last,
  output logic [4:0]   llr_user
);

  // ==========================================================================
  // Beat queue, one clock gate per entry
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   occupancy;
  logic [105:0]            entry_beat [DEPTH];
  logic                    skid_valid;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [105:0] stored;

    feq_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && (write_pointer == POINTER_BITS'(e))) || rst),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_beat;
    end

    assign entry_beat[e] = stored;
  end

  // The queue never overflows, because the reader holds a credit for
  // every beat that can still arrive.
  assign pop = (occupancy != '0) && !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      occupancy     <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // ==========================================================================
  // Skid and output register at the pins
  // ==========================================================================

  // Only these registers see llr_ready, through one mux. The queue
  // pops on skid_valid alone, so the skid takes the one beat that is
  // already on its way when llr_ready falls.
  logic [105:0] head_beat;
  logic [105:0] skid_beat;
  logic         output_valid;
  logic         advance;

  assign head_beat = entry_beat[read_pointer];
  assign advance   = llr_ready || !output_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (advance) begin
      output_valid <= skid_valid || pop;
      skid_valid   <= 1'b0;
    end else if (pop) begin
      skid_valid   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && pop) begin
      skid_beat <= head_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      llr_last <= 1'b0;
      llr_user <= '0;
    end else if (advance && (skid_valid || pop)) begin
      {llr_last, llr_user} <= skid_valid ? skid_beat[105:100] : head_beat[105:100];
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (skid_valid || pop)) begin
      llr_data <= skid_valid ? skid_beat[99:0] : head_beat[99:0];
    end
  end

  assign llr_valid = output_valid && !rst;

endmodule
