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

endmodule
