// ----------------------------------------------------------------------------
// feq_demap_axis.sv
// Max-log LLRs of one Gray-coded PAM axis
// ----------------------------------------------------------------------------

module feq_demap_axis (
  input  logic               clk,
  input  logic signed [11:0] sample,
  input  logic [2:0]         bits,
  input  logic [3:0]         scale,
  output logic [24:0]        llrs
);

  // ==========================================================================
  // Stage tags and gain
  // ==========================================================================

  // Label bits of the sample in each stage. The slot registers hold
  // while their slot is inactive, so a slot's own active flag also masks
  // its output. Each slot keeps its own copy of the gain, because a
  // shared gain would keep the idle slots' multipliers switching.
  logic [2:0] bits_stage [4];

  always_ff @(posedge clk) begin
    bits_stage[0] <= bits;
    for (int s = 1; s < 4; s++) begin
      bits_stage[s] <= bits_stage[s-1];
    end
  end

  logic [3:0] gain_first;

  always_ff @(posedge clk) begin
    if (bits != 3'd0) begin
      gain_first <= scale;
    end
  end

  // Distance beyond the outer level, shared by the slots
  logic [9:0] overshoot;

  assign overshoot = sample[10] ? sample[9:0] : (~sample[9:0] + 10'd1);

  // ==========================================================================
  // One slot for each label bit, slot 0 being the MSB
  // ==========================================================================

  // Slot k serves bit j = bits - 1 - k of the label. Inside the outer
  // levels, with z = 2 * (y + 1024), bit j of the nearest level t is
  // z[11-k], and the distance D of the specification reduces to
  // 4096 * a * (a - 1) + 2 * a * f, where a is the level distance to the
  // nearest competitor and f the position of z inside its level on a
  // 4096 scale. A distance a of 5 or more always saturates.
  //
  // Beyond +-1024 the nearest level is an outer one, a is 2^j, and the
  // result is 8192 for j = 0 or 24576 for j = 1 plus the overshoot d
  // shifted by m + 2 + j. Larger j always saturates there.
  for (genvar k = 0; k < 5; k++) begin : g_slot

    logic               active;
    logic signed [11:0] value;
    logic               above;
    logic               below;
    logic [11:0]        offset;
    logic               side;
    logic               upper;
    logic [11:0]        low_part;
    logic [2:0]         low_bits;
    logic [15:0]        aligned;
    logic [3:0]         low_mask;
    logic [3:0]         level;
    logic [12:0]        fraction;
    logic [9:0]         slot_overshoot;
    logic [3:0]         clip_shift;
    logic [17:0]        spread;

    assign active = (bits > 3'(k));
    assign value  = active ? sample : 12'sd0;
    assign above  = !value[11] && value[10];
    assign below  = value[11] && !value[10];
    assign offset = {~value[10], value[9:0], 1'b0};
    assign side   = offset[11-k];
    if (k == 0) begin : g_top
      assign upper = 1'b0;
    end else begin : g_inner
      assign upper = offset[12-k];
    end

    // Bits of z below the label bit, then aligned by the low label bits
    assign low_part = 12'(offset << (k + 1));
    assign low_bits = active ? bits - 3'd1 - 3'(k) : 3'd0;
    assign aligned  = {4'b0000, low_part} << low_bits;
    assign low_mask = 4'((5'd1 << low_bits) - 5'd1);

    // The competitor lies below when the label bit is 1, else above
    assign level    = side ? aligned[15:12] : (aligned[15:12] ^ low_mask);
    assign fraction = side ? {1'b0, aligned[11:0]} : ({1'b0, ~aligned[11:0]} + 13'd1);

    // Overshoot beyond the outer level
    assign slot_overshoot = active ? overshoot : 10'd0;
    assign clip_shift     = {bits, 1'b1} - 4'(k);
    assign spread         = {8'd0, slot_overshoot} << clip_shift;

    // Slot activity in each stage
    logic active_first;
    logic active_second;
    logic active_third;
    logic active_output;

    assign active_first  = (bits_stage[0] > 3'(k));
    assign active_second = (bits_stage[1] > 3'(k));
    assign active_third  = (bits_stage[2] > 3'(k));
    assign active_output = (bits_stage[3] > 3'(k));

    // First stage
    logic [15:0] weight;
    logic [1:0]  distance;
    logic        clipped;
    logic        far;
    logic        negative;

    always_ff @(posedge clk) begin
      if (active) begin
        if (above || below) begin
          weight   <= spread[15:0];
          distance <= {1'b0, low_bits[0]};
          clipped  <= 1'b1;
          far      <= (low_bits > 3'd1) || (spread[17:16] != 2'd0);
          negative <= above && (k == 0);
        end else begin
          weight   <= {2'b00, level[1:0], 12'd0} + {2'b00, fraction, 1'b0};
          distance <= level[1:0];
          clipped  <= 1'b0;
          far      <= (level[3:2] != 2'd0);
          negative <= side ^ upper;
        end
      end
    end

    // Weight times the level distance, or the outer level offset
    logic [16:0] multiple;
    logic [15:0] product_input;
    logic [3:0]  product_gain;
    logic        product_far;
    logic        product_negative;

    always_comb begin
      if (clipped) begin
        multiple = {1'b0, weight} + (distance[0] ? 17'd24576 : 17'd8192);
      end else begin
        case (distance)
          2'd0:    multiple = {1'b0, weight};
          2'd1:    multiple = {weight, 1'b0};
          2'd2:    multiple = {1'b0, weight} + {weight, 1'b0};
          default: multiple = {weight[14:0], 2'b00};
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (active_first) begin
        product_input    <= multiple[15:0];
        product_gain     <= gain_first;
        product_far      <= far || multiple[16];
        product_negative <= negative;
      end
    end

    // Gain of scale + 1 and rounding at bit 12
    logic [8:0]  product_top;
    logic [8:0]  product_high;
    logic        result_far;
    logic        result_negative;

    assign product_top = 9'((product_input * product_gain + 21'(product_input) + 21'd2048) >> 12);

    always_ff @(posedge clk) begin
      if (active_second) begin
        product_high    <= product_top;
        result_far      <= product_far;
        result_negative <= product_negative;
      end
    end

    // Saturate to 15 and apply the label sign
    logic [4:0] magnitude;
    logic [4:0] slot_llr;

    assign magnitude = (result_far || (product_high[8:4] != 5'd0)) ? 5'd15 : {1'b0, product_high[3:0]};

    always_ff @(posedge clk) begin
      if (active_third) begin
        slot_llr <= result_negative ? -magnitude : magnitude;
      end
    end

    // Lanes and packer merge with OR, so an inactive slot gives zero
    assign llrs[5*k +: 5] = active_output ? slot_llr : 5'd0;

  end

endmodule
