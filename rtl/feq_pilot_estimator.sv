// ----------------------------------------------------------------------------
// feq_pilot_estimator.sv
// Pilot sums, phase and slope solve per symbol
// ----------------------------------------------------------------------------

module feq_pilot_estimator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Equalized beats as they are written
  input  logic        acc_valid,
  input  logic [8:0]  acc_index,
  input  logic [27:0] lane0_word,
  input  logic [27:0] lane1_word,

  // Tags of the last completed symbol
  input  logic        symbol_bank,
  input  logic        symbol_half,
  input  logic        symbol_last,
  input  logic [3:0]  symbol_terminal,

  // Pilot constants of the symbol's bank
  output logic        const_bank,
  input  logic        const_ready,
  input  logic [12:0] const_f,
  input  logic [20:0] const_r,
  input  logic [13:0] const_c,
  input  logic        const_has_lo,
  input  logic        const_has_hi,

  // Symbol descriptor
  output logic        sym_valid,
  output logic        sym_half,
  output logic [19:0] sym_a0,
  output logic [23:0] sym_slope,
  output logic [3:0]  sym_terminal,
  output logic        sym_last,
  output logic [31:0] phase_status
);

  // ==========================================================================
  // Solve control
  // ==========================================================================

  logic       pair_valid;
  logic [8:0] pair_index;
  logic       start;
  logic       normalize;
  logic       cordic_busy;
  logic [3:0] iteration;
  logic       theta_ready;
  logic       load_delta;
  logic       valid_delta;
  logic       valid_part;
  logic       valid_pair;
  logic       valid_full;
  logic       valid_phase;
  logic       valid_offset_part;
  logic       valid_offset_pair;
  logic       valid_offset;
  logic       solving;

  // The AND never waits. Beats 256 to 511 issue only after the table's last
  // write, so theta_ready follows it by 283 cycles or more, const_ready by 25.
  assign load_delta = theta_ready & const_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid           <= 1'b0;
      start                <= 1'b0;
      normalize            <= 1'b0;
      cordic_busy          <= 1'b0;
      iteration            <= 4'd0;
      theta_ready          <= 1'b0;
      valid_delta          <= 1'b0;
      valid_part           <= 1'b0;
      valid_pair           <= 1'b0;
      valid_full           <= 1'b0;
      valid_phase          <= 1'b0;
      valid_offset_part    <= 1'b0;
      valid_offset_pair    <= 1'b0;
      valid_offset         <= 1'b0;
      sym_valid            <= 1'b0;
    end else begin
      pair_valid <= acc_valid;
      start      <= pair_valid & (pair_index == 9'd511);
      normalize  <= start;

      if (normalize) begin
        cordic_busy <= 1'b1;
        iteration   <= 4'd0;
      end else if (cordic_busy) begin
        if (iteration == 4'd15)
          cordic_busy <= 1'b0;
        else
          iteration <= iteration + 4'd1;
      end

      if (cordic_busy & (iteration == 4'd15))
        theta_ready <= 1'b1;
      else if (load_delta)
        theta_ready <= 1'b0;

      valid_delta          <= load_delta;
      valid_part           <= valid_delta;
      valid_pair           <= valid_part;
      valid_full           <= valid_pair;
      valid_phase          <= valid_full;
      valid_offset_part    <= valid_phase;
      valid_offset_pair    <= valid_offset_part;
      valid_offset         <= valid_offset_pair;
      sym_valid            <= valid_offset;
    end
  end

  assign solving = start | normalize | cordic_busy | theta_ready | valid_delta | valid_part | valid_pair
                 | valid_full | valid_phase | valid_offset_part | valid_offset_pair | valid_offset;

  assign const_bank = symbol_bank;

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================

  logic gclk;

  feq_clock_gate u_gate (
    .clk         (clk),
    .enable      (acc_valid | pair_valid | solving | rst),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // ==========================================================================
  // Pilot sums
  // ==========================================================================

  // The lane pair is summed first and accumulated a cycle later
  logic               pilot0;
  logic               pilot1;
  logic signed [12:0] add_i;
  logic signed [12:0] add_q;
  logic signed [12:0] pair_i;
  logic signed [12:0] pair_q;

  assign pilot0 = lane0_word[27:24] == 4'd15;
  assign pilot1 = lane1_word[27:24] == 4'd15;
  assign add_i  = (pilot0 ? 13'(signed'(lane0_word[11:0]))  : 13'sd0)
                + (pilot1 ? 13'(signed'(lane1_word[11:0]))  : 13'sd0);
  assign add_q  = (pilot0 ? 13'(signed'(lane0_word[23:12])) : 13'sd0)
                + (pilot1 ? 13'(signed'(lane1_word[23:12])) : 13'sd0);

  always_ff @(posedge gclk) begin
    if (acc_valid) begin
      pair_i     <= add_i;
      pair_q     <= add_q;
      pair_index <= acc_index;
    end
  end

  // 512 pilots of magnitude 2047 at most fit in 21 bits
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;
  logic signed [20:0] low_i;
  logic signed [20:0] low_q;
  logic signed [20:0] next_i;
  logic signed [20:0] next_q;

  assign next_i = (pair_index[7:0] == 8'd0) ? 21'(pair_i) : sum_i + 21'(pair_i);
  assign next_q = (pair_index[7:0] == 8'd0) ? 21'(pair_q) : sum_q + 21'(pair_q);

  always_ff @(posedge gclk) begin
    if (pair_valid) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end
    if (pair_valid & (pair_index == 9'd255)) begin
      low_i <= next_i;
      low_q <= next_q;
    end
  end

  // ==========================================================================
  // Angles
  // ==========================================================================

  logic [15:0] theta_lo;
  logic [15:0] theta_hi;

  feq_cordic u_cordic_lo (
    .clk       (gclk),
    .load      (start),
    .normalize (normalize),
    .step      (cordic_busy),
    .x_in      (low_i),
    .y_in      (low_q),
    .angle     (theta_lo)
  );

  feq_cordic u_cordic_hi (
    .clk       (gclk),
    .load      (start),
    .normalize (normalize),
    .step      (cordic_busy),
    .x_in      (sum_i),
    .y_in      (sum_q),
    .angle     (theta_hi)
  );

  // ==========================================================================
  // Phase and slope
  // ==========================================================================

  // Only one symbol is solved at a time, and the next one starts at least
  // 512 cycles later. Every stage register therefore holds its value for
  // the rest of the solve, and later stages read it there instead of
  // copying it along.

  // Stage 1: angle difference and the bank's constants
  logic [15:0]        solve_theta_lo;
  logic [15:0]        solve_theta_hi;
  logic signed [15:0] delta;
  logic [12:0]        solve_f;
  logic [20:0]        solve_r;
  logic [13:0]        solve_c;
  logic               solve_has_lo;
  logic               solve_has_hi;

  always_ff @(posedge gclk) begin
    if (load_delta) begin
      solve_theta_lo <= theta_lo;
      solve_theta_hi <= theta_hi;
      delta          <= signed'(theta_hi - theta_lo);
      solve_f        <= const_f;
      solve_r        <= const_r;
      solve_c        <= const_c;
      solve_has_lo   <= const_has_lo;
      solve_has_hi   <= const_has_hi;
    end
  end

  // Stage 2: partial products. F, R and delta are each split in two, so
  // that every product is at most 11 x 8 bits.
  logic signed [7:0]  delta_high;
  logic signed [8:0]  delta_low;
  logic signed [15:0] f_low_low;
  logic signed [15:0] f_low_high;
  logic signed [14:0] f_high_low;
  logic signed [14:0] f_high_high;
  logic signed [19:0] r_low_low;
  logic signed [19:0] r_low_high;
  logic signed [18:0] r_high_low;
  logic signed [18:0] r_high_high;
  logic               negative_f;
  logic               negative_r;

  assign delta_high = delta[15:8];
  assign delta_low  = {1'b0, delta[7:0]};

  always_ff @(posedge gclk) begin
    if (valid_delta) begin
      f_low_low   <= 16'(signed'({1'b0, solve_f[6:0]}) * delta_low);
      f_low_high  <= 16'(signed'({1'b0, solve_f[6:0]}) * delta_high);
      f_high_low  <= 15'(signed'({1'b0, solve_f[12:7]}) * delta_low);
      f_high_high <= 15'(signed'({1'b0, solve_f[12:7]}) * delta_high);
      r_low_low   <= 20'(signed'({1'b0, solve_r[10:0]}) * delta_low);
      r_low_high  <= 20'(signed'({1'b0, solve_r[10:0]}) * delta_high);
      r_high_low  <= 19'(signed'({1'b0, solve_r[20:11]}) * delta_low);
      r_high_high <= 19'(signed'({1'b0, solve_r[20:11]}) * delta_high);
      negative_f  <= delta[15] & (solve_f != 13'd0);
      negative_r  <= delta[15] & (solve_r != 21'd0);
    end
  end

  // Stage 3: each half of F and R times delta
  logic signed [23:0] f_low;
  logic signed [22:0] f_high;
  logic signed [27:0] r_low;
  logic signed [26:0] r_high;

  always_ff @(posedge gclk) begin
    if (valid_part) begin
      f_low  <= (24'(f_low_high) <<< 8) + 24'(f_low_low);
      f_high <= (23'(f_high_high) <<< 8) + 23'(f_high_low);
      r_low  <= (28'(r_low_high) <<< 8) + 28'(r_low_low);
      r_high <= (27'(r_high_high) <<< 8) + 27'(r_high_low);
    end
  end

  // Stage 4: full products. The rounding of rnd(F * delta, 12) and
  // rnd(delta * R, 16) is left to the next stage, as a carry into its adder.
  logic signed [27:0] f_full;
  logic signed [37:0] r_full;

  always_ff @(posedge gclk) begin
    if (valid_pair) begin
      f_full <= (28'(f_high) <<< 7) + 28'(f_low);
      r_full <= (38'(r_high) <<< 11) + 38'(r_low);
    end
  end

  // Stage 5: phase at the pilot centroid and slope. rnd(x, n) is
  // (x >>> n) plus 1 when the low n bits of x reach 2^(n-1), or pass it for
  // a negative x. |delta * R| stays below 2^36, so the slope always fits 24
  // bits and needs no saturation.
  logic               carry_f;
  logic               carry_r;
  logic [15:0]        phase_step;
  logic signed [21:0] slope_raw;
  logic [15:0]        phi;
  logic signed [23:0] slope;

  assign carry_f    = f_full[11] & (~negative_f | (f_full[10:0] != 11'd0));
  assign carry_r    = r_full[15] & (~negative_r | (r_full[14:0] != 15'd0));
  assign phase_step = solve_theta_lo + f_full[27:12] + {15'd0, carry_f};
  assign slope_raw  = r_full[37:16] + {21'd0, carry_r};

  always_ff @(posedge gclk) begin
    if (valid_full) begin
      case ({solve_has_lo, solve_has_hi})
        2'b11: begin
          phi   <= phase_step;
          slope <= 24'(slope_raw);
        end
        2'b10: begin
          phi   <= solve_theta_lo;
          slope <= 24'sd0;
        end
        2'b01: begin
          phi   <= solve_theta_hi;
          slope <= 24'sd0;
        end
        default: begin
          phi   <= 16'd0;
          slope <= 24'sd0;
        end
      endcase
    end
  end

  // ==========================================================================
  // Start phase
  // ==========================================================================

  // Stage 6: slope times centroid. Only the low 24 bits of s * C reach A0,
  // so the product is taken modulo 2^24 from unsigned 12 x 7 pieces and the
  // sign enters only through the rounding.
  logic [18:0] s_low_low;
  logic [16:0] s_low_high;
  logic [11:0] s_high_low;
  logic [4:0]  s_high_high;
  logic        negative_c;

  always_ff @(posedge gclk) begin
    if (valid_phase) begin
      s_low_low   <= slope[11:0] * solve_c[6:0];
      s_low_high  <= 17'(slope[11:0] * solve_c[13:7]);
      s_high_low  <= 12'(slope[23:12] * solve_c[6:0]);
      s_high_high <= 5'(slope[16:12] * solve_c[11:7]);
      negative_c  <= slope[23] & (solve_c != 14'd0);
    end
  end

  // Stage 7: the low and high halves of the slope
  logic [23:0] offset_low;
  logic [11:0] offset_high;

  always_ff @(posedge gclk) begin
    if (valid_offset_part) begin
      offset_low  <= {5'd0, s_low_low} + {s_low_high, 7'd0};
      offset_high <= s_high_low + {s_high_high, 7'd0};
    end
  end

  // Stage 8: s * C modulo 2^24
  logic [23:0] c_full;

  always_ff @(posedge gclk) begin
    if (valid_offset_pair)
      c_full <= offset_low + {offset_high, 12'd0};
  end

  // Stage 9: descriptor and PHASE register
  logic        carry_c;
  logic [19:0] start_phase;
  logic [19:0] slope_status;
  logic [11:0] phase_rounded;

  // A0 = 16 * phi - rnd(s * C, 4), with the rounding carry folded into the
  // subtraction as 16 * phi + ~offset + ~carry
  assign carry_c     = c_full[3] & (~negative_c | (c_full[2:0] != 3'd0));
  assign start_phase = {phi, 4'd0} + ~c_full[23:4] + {19'd0, ~carry_c};

  assign phase_rounded = phi[15:4] + {11'd0, phi[3]};

  always_comb begin
    if (slope > 24'sd524287)
      slope_status = 20'h7FFFF;
    else if (slope < -24'sd524287)
      slope_status = 20'h80001;
    else
      slope_status = slope[19:0];
  end

  always_ff @(posedge gclk) begin
    if (valid_offset) begin
      sym_a0       <= start_phase;
      sym_slope    <= slope;
      sym_half     <= symbol_half;
      sym_terminal <= symbol_terminal;
      sym_last     <= symbol_last;
    end
  end

  always_ff @(posedge gclk) begin
    if (rst)
      phase_status <= 32'd0;
    else if (valid_offset)
      phase_status <= {slope_status, phase_rounded};
  end

endmodule
