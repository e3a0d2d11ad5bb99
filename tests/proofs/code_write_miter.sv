// Segment 7 code write strobe, original against mutant

module code_write_miter (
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

  // A code write never meets a flush (code_write_flush.sv). One that meets a reset lies in a
  // code load that the reset cuts, whose loaded flag the reset clears, so that a START needs a
  // complete reload first, which rewrites every group.
  always_comb begin
    assume (!(code_write && (reset || flush)));
  end

  // Both segments give the same outputs in every cycle
  always_comb begin
    assert (original_out_i == mutant_out_i);
    assert (original_out_q == mutant_out_q);
    assert (original_sum_i == mutant_sum_i);
    assert (original_sum_q == mutant_sum_q);
  end

  // Compare every register of the two segments
  always_comb begin
    assert (u_original.shift_q == u_mutant.shift_q);
    assert (u_original.window_q == u_mutant.window_q);
    assert (u_original.line_valid_q == u_mutant.line_valid_q);
    assert (u_original.count_valid_q == u_mutant.count_valid_q);
    assert (u_original.code_write_q == u_mutant.code_write_q);
    assert (u_original.code_group_q == u_mutant.code_group_q);
    assert (u_original.code_chips_q == u_mutant.code_chips_q);
    assert (u_original.tap_i == u_mutant.tap_i);
    assert (u_original.tap_q == u_mutant.tap_q);
    assert (u_original.code == u_mutant.code);
    assert (u_original.u_tree_i.count32_q == u_mutant.u_tree_i.count32_q);
    assert (u_original.u_tree_q.count32_q == u_mutant.u_tree_q.count32_q);
    assert (u_original.u_tree_i.sum_high == u_mutant.u_tree_i.sum_high);
    assert (u_original.u_tree_q.sum_high == u_mutant.u_tree_q.sum_high);
  end

  // Check the addressed group against the bus registers
  // The mutant rewrites the addressed group on every clock, which is harmless only while that
  // group already holds the bus data. Segment 7 keeps chip c of groups 0 to 8 in code[126 - c].
  for (genvar group = 0; group <= 8; group++) begin : addressed
    for (genvar position = 0; position < 15; position++) begin : chip
      if (group * 15 + position <= 126) begin : stored
        always_comb begin
          if (!u_original.code_write_q && u_original.code_group_q == 7'(group)) begin
            assert (u_original.code[126 - (group * 15 + position)] == u_original.code_chips_q[position]);
          end
        end
      end
    end
  end

endmodule
