// ----------------------------------------------------------------------------
// feq_llr_packer.sv
// Packs 20 LLRs a beat, flushed per symbol
// ----------------------------------------------------------------------------

module feq_llr_packer (
  input  logic         clk,
  input  logic         rst,

  input  logic         word_valid,
  input  logic         word_end,
  input  logic         word_last,
  input  logic [3:0]   word_terminal,
  input  logic [49:0]  even_llrs,
  input  logic [3:0]   even_count,
  input  logic [49:0]  odd_llrs,
  input  logic [3:0]   odd_count,

  output logic         push,
  output logic [105:0] push_beat,
  output logic         refund,
  output logic         busy
);

  // ==========================================================================
  // Merge the two lanes of a word
  // ==========================================================================

  logic         merged_valid;
  logic         merged_end;
  logic         merged_last;
  logic [3:0]   merged_terminal;
  logic [99:0]  merged;
  logic [4:0]   merged_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    merged_end      <= word_end;
    merged_last     <= word_last;
    merged_terminal <= word_terminal;
    merged          <= {50'd0, even_llrs} | ({50'd0, odd_llrs} << (5 * even_count));
    merged_count    <= {1'b0, even_count} + {1'b0, odd_count};
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // A full beat is held back until the next LLR of its symbol arrives,
  // so that the beat which ends the symbol can still be flagged. The
  // accumulator therefore keeps up to 20 LLRs, not 19.
  logic [99:0]  held;
  logic [4:0]   fill;
  logic [199:0] combined;
  logic [5:0]   total;
  logic         spill;

  assign combined = {100'd0, held} | ({100'd0, merged} << (5 * fill));
  assign total    = {1'b0, fill} + {1'b0, merged_count};
  assign spill    = (total > 6'd20);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      fill <= '0;
    end else if (merged_valid) begin
      if (merged_end) begin
        held <= '0;
        fill <= '0;
      end else if (spill) begin
        held <= combined[199:100];
        fill <= 5'(total - 6'd20);
      end else begin
        held <= combined[99:0];
        fill <= total[4:0];
      end
    end
  end

  // ==========================================================================
  // Second beat of a symbol end
  // ==========================================================================

  // When a symbol ends with more than 20 LLRs in hand, its flagged
  // remainder waits one cycle here. The next word cannot emit in that
  // cycle, because it starts a new symbol with at most 20 LLRs.
  logic         pending_valid;
  logic [105:0] pending_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= merged_valid && merged_end && spill;
    end
  end

  always_ff @(posedge clk) begin
    if (merged_valid && merged_end && spill) begin
      pending_beat <= {merged_last, 1'b1, merged_terminal, combined[199:100]};
    end
  end

  // ==========================================================================
  // Beat to the output queue
  // ==========================================================================

  logic         emit;
  logic         emit_end;

  assign emit     = merged_valid && (spill || merged_end);
  assign emit_end = merged_end && !spill;

  assign push      = emit || pending_valid;
  assign push_beat = pending_valid ? pending_beat
                                   : {merged_last && emit_end, emit_end, merged_terminal, combined[99:0]};

  // Every word reserved one beat, and a symbol end two
  assign refund = merged_valid && !spill;
  assign busy   = merged_valid || pending_valid;

endmodule
