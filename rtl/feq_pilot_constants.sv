// ----------------------------------------------------------------------------
// feq_pilot_constants.sv
// Pilot constants F, R and C of each table bank
// ----------------------------------------------------------------------------

module feq_pilot_constants (
  input  logic        clk,
  input  logic        rst,

  // Table words as they are written
  input  logic        wr_en,
  input  logic [1:0]  wr_macro,
  input  logic [7:0]  wr_addr,
  input  logic [3:0]  load_even,
  input  logic [3:0]  load_odd,
  input  logic        table_done,

  // Constants of the selected bank
  input  logic        select_bank,
  output logic        const_ready,
  output logic [12:0] const_f,
  output logic [20:0] const_r,
  output logic [13:0] const_c,
  output logic        const_has_lo,
  output logic        const_has_hi
);

  // ==========================================================================
  // Pilot sums
  // ==========================================================================

  logic [8:0]  index;
  logic        upper;
  logic        restart;
  logic        pilot_even;
  logic        pilot_odd;
  logic [1:0]  pilots;
  logic [9:0]  even;
  logic [10:0] index_sum;
  logic [9:0]  gap;
  logic [10:0] gap_sum;

  assign index      = {wr_macro[0], wr_addr};
  assign upper      = wr_macro[0];
  assign restart    = index == 9'd0;
  assign pilot_even = load_even == 4'd15;
  assign pilot_odd  = load_odd == 4'd15;
  assign pilots     = {1'b0, pilot_even} + {1'b0, pilot_odd};
  assign even       = {index, 1'b0};
  assign gap        = 10'd512 - even;

  // Sum of 2w over the word's pilots, to which the odd pilot adds 1
  always_comb begin
    case (pilots)
      2'd1:    index_sum = {1'b0, even};
      2'd2:    index_sum = {even, 1'b0};
      default: index_sum = 11'd0;
    endcase
  end

  // Sum of 512 - 2w over the word's pilots, from which the odd pilot takes 1
  always_comb begin
    case (pilots)
      2'd1:    gap_sum = {1'b0, gap};
      2'd2:    gap_sum = {gap, 1'b0};
      default: gap_sum = 11'd0;
    endcase
  end

  // The spread den = n_lo * P_hi - n_hi * P_lo is built as the upper half
  // arrives, from distance = n_lo * 2w - P_lo. distance ends the lower half
  // at 512 * n_lo - P_lo and grows by 2 * n_lo a word after that.
  logic [9:0]  count_lo;
  logic [9:0]  count_hi;
  logic [10:0] count_total;
  logic [18:0] index_total;
  logic [18:0] distance;
  logic [18:0] product;
  logic [19:0] term;
  logic        term_valid;
  logic        term_restart;
  logic [27:0] spread;
  logic [19:0] term_next;
  logic [18:0] product_step;

  always_comb begin
    case (pilots)
      2'd1:    term_next = {1'b0, distance};
      2'd2:    term_next = {distance, 1'b0};
      default: term_next = 20'd0;
    endcase
    if (pilot_odd)
      term_next = term_next + {10'd0, count_lo};
  end

  always_comb begin
    case (pilots)
      2'd1:    product_step = {9'd0, count_lo};
      2'd2:    product_step = {8'd0, count_lo, 1'b0};
      default: product_step = 19'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (wr_en) begin
      if (restart) begin
        count_lo    <= {8'd0, pilots};
        count_hi    <= 10'd0;
        count_total <= {9'd0, pilots};
        index_total <= {8'd0, index_sum} + {18'd0, pilot_odd};
        distance    <= {8'd0, gap_sum} - {18'd0, pilot_odd};
        product     <= 19'd0;
        term        <= 20'd0;
      end else if (!upper) begin
        count_lo    <= count_lo + {8'd0, pilots};
        count_total <= count_total + {9'd0, pilots};
        index_total <= index_total + {8'd0, index_sum} + {18'd0, pilot_odd};
        distance    <= distance + {8'd0, gap_sum} - {18'd0, pilot_odd};
        term        <= 20'd0;
      end else begin
        count_hi    <= count_hi + {8'd0, pilots};
        count_total <= count_total + {9'd0, pilots};
        index_total <= index_total + {8'd0, index_sum} + {18'd0, pilot_odd};
        distance    <= distance + {8'd0, count_lo, 1'b0};
        product     <= product + product_step;
        term        <= term_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid   <= 1'b0;
      term_restart <= 1'b0;
    end else begin
      term_valid   <= wr_en;
      term_restart <= wr_en & restart;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid)
      spread <= term_restart ? 28'd0 : spread + {8'd0, term};
  end

  // ==========================================================================
  // Division sequence
  // ==========================================================================

  // The next table may start in the cycle after the last write and restart
  // the sums. F and C are loaded while the counts are final, one cycle after
  // the last write, and R one cycle later when the spread is final.
  logic [1:0]  done_delay;
  logic        load_counts;
  logic        load_spread;
  logic        divide_busy;
  logic [4:0]  divide_count;
  logic        result_write;
  logic        result_bank;
  logic        result_both;
  logic        result_has_lo;
  logic        result_has_hi;
  logic [18:0] final_product;

  assign load_counts = done_delay[0];
  assign load_spread = done_delay[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      done_delay   <= 2'd0;
      divide_busy  <= 1'b0;
      divide_count <= 5'd0;
      result_write <= 1'b0;
    end else begin
      done_delay   <= {done_delay[0], table_done};
      result_write <= divide_busy & (divide_count == 5'd20);
      if (load_spread) begin
        divide_busy  <= 1'b1;
        divide_count <= 5'd0;
      end else if (divide_busy) begin
        if (divide_count == 5'd20)
          divide_busy <= 1'b0;
        else
          divide_count <= divide_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_done)
      result_bank <= wr_macro[1];
    if (load_counts) begin
      result_has_lo <= count_lo != 10'd0;
      result_has_hi <= count_hi != 10'd0;
      result_both   <= (count_lo != 10'd0) & (count_hi != 10'd0);
      final_product <= product;
    end
  end

  // Numerators with the rounding half of the divisor folded in. Only the
  // bits that overlap the scaled term are added, and in F none do.
  logic [10:0] half_count;
  logic [21:0] numerator_f;
  logic [22:0] numerator_c;
  logic [38:0] numerator_r;

  assign half_count  = {1'b0, count_total[10:1]};
  assign numerator_f = {count_hi, 1'b0, half_count};
  assign numerator_c = {index_total + {12'd0, half_count[10:4]}, half_count[3:0]};
  assign numerator_r = {final_product + {12'd0, spread[27:21]}, spread[20:1]};

  logic [12:0] quotient_f;
  logic [13:0] quotient_c;
  logic [20:0] quotient_r;

  feq_divider #(
    .NUMERATOR_WIDTH   (22),
    .DENOMINATOR_WIDTH (11),
    .QUOTIENT_WIDTH    (13)
  ) u_divide_f (
    .clk         (clk),
    .load        (load_counts),
    .step        (divide_busy & (divide_count < 5'd13)),
    .numerator   (numerator_f),
    .denominator (count_total),
    .quotient    (quotient_f)
  );

  feq_divider #(
    .NUMERATOR_WIDTH   (23),
    .DENOMINATOR_WIDTH (11),
    .QUOTIENT_WIDTH    (14)
  ) u_divide_c (
    .clk         (clk),
    .load        (load_counts),
    .step        (divide_busy & (divide_count < 5'd14)),
    .numerator   (numerator_c),
    .denominator (count_total),
    .quotient    (quotient_c)
  );

  feq_divider #(
    .NUMERATOR_WIDTH   (39),
    .DENOMINATOR_WIDTH (28),
    .QUOTIENT_WIDTH    (21)
  ) u_divide_r (
    .clk         (clk),
    .load        (load_spread),
    .step        (divide_busy),
    .numerator   (numerator_r),
    .denominator (spread),
    .quotient    (quotient_r)
  );

  // ==========================================================================
  // Bank constants
  // ==========================================================================

  logic [1:0]  bank_ready;
  logic [12:0] bank_f      [2];
  logic [20:0] bank_r      [2];
  logic [13:0] bank_c      [2];
  logic [1:0]  bank_has_lo;
  logic [1:0]  bank_has_hi;

  always_ff @(posedge clk) begin
    if (result_write) begin
      bank_f[result_bank]      <= result_both ? quotient_f : 13'd0;
      bank_r[result_bank]      <= result_both ? quotient_r : 21'd0;
      bank_c[result_bank]      <= result_both ? quotient_c : 14'd0;
      bank_has_lo[result_bank] <= result_has_lo;
      bank_has_hi[result_bank] <= result_has_hi;
    end
  end

  // A bank's constants stay valid until the last write of its next table,
  // so a symbol that is solved after the next table has started in its bank
  // still finds its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ready <= 2'd0;
    end else begin
      if (result_write)
        bank_ready[result_bank] <= 1'b1;
      if (table_done)
        bank_ready[wr_macro[1]] <= 1'b0;
    end
  end

  assign const_ready  = bank_ready[select_bank];
  assign const_f      = bank_f[select_bank];
  assign const_r      = bank_r[select_bank];
  assign const_c      = bank_c[select_bank];
  assign const_has_lo = bank_has_lo[select_bank];
  assign const_has_hi = bank_has_hi[select_bank];

endmodule
