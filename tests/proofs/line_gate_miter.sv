// Segment 7 delay-line gate, original against mutant

module line_gate_miter (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,
  input  logic        code_write,
  input  logic [6:0]  code_group,
  input  logic [14:0] code_chips,
  input  logic        sample_valid,
  input  logic        window_valid,
  input  logic        shift_in_i,
  input  logic        shift_in_q
);

  logic [127:0] filled;

  // Mark the samples replayed back to back since the last reset or flush, newest first
  always_ff @(posedge clk) begin
    if (reset || flush || !sample_valid) begin
      filled <= '0;
    end else begin
      filled <= {filled[126:0], 1'b1};
    end
  end

  // A window is valid only with a sample, after the first 1,022 samples of its offset, all of
  // them replayed on consecutive clocks. Asking for 128, one more than the segment's taps, is weaker.
  always_comb begin
    assume (!window_valid || (sample_valid && filled[127]));
  end

  logic       original_out_i;
  logic       original_out_q;
  logic [8:0] original_sum_i;
  logic [8:0] original_sum_q;
  logic       mutant_out_i;
  logic       mutant_out_q;
  logic [8:0] mutant_sum_i;
  logic [8:0] mutant_sum_q;

  mf_segment #(
    .SEGMENT (7)
  ) u_original (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .flush        (flush),
    .code_write   (code_write),
    .code_group   (code_group),
    .code_chips   (code_chips),
    .sample_valid (sample_valid),
    .window_valid (window_valid),
    .shift_in_i   (shift_in_i),
    .shift_in_q   (shift_in_q),
    .shift_out_i  (original_out_i),
    .shift_out_q  (original_out_q),
    .sum_i        (original_sum_i),
    .sum_q        (original_sum_q)
  );

  mf_segment_mutant #(
    .SEGMENT (7)
  ) u_mutant (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .flush        (flush),
    .code_write   (code_write),
    .code_group   (code_group),
    .code_chips   (code_chips),
    .sample_valid (sample_valid),
    .window_valid (window_valid),
    .shift_in_i   (shift_in_i),
    .shift_in_q   (shift_in_q),
    .shift_out_i  (mutant_out_i),
    .shift_out_q  (mutant_out_q),
    .sum_i        (mutant_sum_i),
    .sum_q        (mutant_sum_q)
  );

  // Segment 7's oldest signs have no load at the top level, so only its sums are compared
  always_comb begin
    assert (original_sum_i == mutant_sum_i);
    assert (original_sum_q == mutant_sum_q);
  end

  // Compare the controls, codes and counts
  always_comb begin
    assert (u_original.shift_q == u_mutant.shift_q);
    assert (u_original.window_q == u_mutant.window_q);
    assert (u_original.line_valid_q == u_mutant.line_valid_q);
    assert (u_original.count_valid_q == u_mutant.count_valid_q);
    assert (u_original.code_write_q == u_mutant.code_write_q);
    assert (u_original.code_group_q == u_mutant.code_group_q);
    assert (u_original.code_chips_q == u_mutant.code_chips_q);
    assert (u_original.code == u_mutant.code);
    assert (u_original.u_tree_i.count32_q == u_mutant.u_tree_i.count32_q);
    assert (u_original.u_tree_q.count32_q == u_mutant.u_tree_q.count32_q);
    assert (u_original.u_tree_i.sum_high == u_mutant.u_tree_i.sum_high);
    assert (u_original.u_tree_q.sum_high == u_mutant.u_tree_q.sum_high);
  end

  // Compare the taps filled since the last gap
  // While mark k + 1 is set both lines hold the same sign in tap k, because the original shifts
  // on exactly the clocks that set mark 0. A counted window follows a full set of marks.
  always_comb begin
    assert (u_original.shift_q == filled[0]);
    assert ((filled[127:1] & ~filled[126:0]) == '0);
    assert (((u_original.tap_i ^ u_mutant.tap_i) & filled[127:1]) == '0);
    assert (((u_original.tap_q ^ u_mutant.tap_q) & filled[127:1]) == '0);
    assert (!u_original.window_q || filled[127]);
    assert (!u_original.line_valid_q || u_original.tap_i == u_mutant.tap_i);
    assert (!u_original.line_valid_q || u_original.tap_q == u_mutant.tap_q);
  end

endmodule
