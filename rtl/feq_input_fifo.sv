// ----------------------------------------------------------------------------
// feq_input_fifo.sv
// Stream pin registers and four-entry input queue
// ----------------------------------------------------------------------------

module feq_input_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  // Stream port
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // Port-level view for the consumer
  input  logic             hold,
  output logic             push,
  output logic [WIDTH-1:0] push_data,

  // Queue head
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  input  logic             pop
);

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic             valid_pin;
  logic [WIDTH-1:0] data_pin;
  logic             ready_reg;
  logic             ready_seen;

  always_ff @(posedge clk) begin
    valid_pin <= in_valid;
    data_pin  <= in_data;
  end

  // The ready register comes out of reset high, so the port opens in the
  // cycle that rst falls.
  assign in_ready = ready_reg & ~rst;

  // A beat transferred if ready was high at the port in that cycle
  always_ff @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= in_ready;
  end

  assign push      = valid_pin & ready_seen;
  assign push_data = data_pin;

  // ==========================================================================
  // Queue
  // ==========================================================================

  // Entry 0 is the head, so the consumer decodes a register and not a read
  // multiplexer. A pop moves the entries up by one, and only entries that
  // hold a beat are loaded.
  logic [WIDTH-1:0] entry [4];
  logic [2:0]       count;
  logic [2:0]       count_next;
  logic [2:0]       fill;

  assign count_next = count + {2'd0, push} - {2'd0, pop};
  assign fill       = count - {2'd0, pop};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && (fill == 3'(i)))
        entry[i] <= data_pin;
      else if (pop && (3'(i + 1) < count))
        entry[i] <= entry[(i + 1) % 4];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      count <= 3'd0;
    else
      count <= count_next;
  end

  assign head_valid = count != 3'd0;
  assign head_data  = entry[0];

  // ==========================================================================
  // Ready credit
  // ==========================================================================

  // Room is kept for the beat that may transfer in this cycle and for one
  // more in the next, because the source sees ready one cycle late.
  always_ff @(posedge clk) begin
    if (rst)
      ready_reg <= 1'b1;
    else
      ready_reg <= ~hold & (count_next + {2'd0, in_ready} <= 3'd3);
  end

endmodule
