// Segment adder tree

module adder_tree #(
  parameter int INPUTS = 128
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              count_enable,
  input  logic              sum_enable,
  input  logic [INPUTS-1:0] agree,
  output logic [8:0]        sum
);

  localparam int LEAVES = 128;

  logic [LEAVES-1:0] leaf;
  logic [1:0]        count2 [64];
  logic [2:0]        count4 [32];
  logic [3:0]        count8 [16];
  logic [4:0]        count16 [8];
  logic [5:0]        count32 [4];
  logic [5:0]        count32_q [4];
  logic [6:0]        count64 [2];
  logic [7:0]        count128;
  logic              count_clock;
  logic              sum_clock;
  logic [7:0]        sum_high;

  // Pad a short segment with zeros, and hold every leaf at zero while no window is counted
  // The taps shift through the fill as well, and the tree would otherwise switch on every shift
  // for a count that is never loaded.
  assign leaf = LEAVES'(agree) & {LEAVES{count_enable}};

  // Count agreements over 32 taps
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      count2[i] = 2'(leaf[2*i]) + 2'(leaf[2*i+1]);
    end
    for (int i = 0; i < 32; i++) begin
      count4[i] = 3'(count2[2*i]) + 3'(count2[2*i+1]);
    end
    for (int i = 0; i < 16; i++) begin
      count8[i] = 4'(count4[2*i]) + 4'(count4[2*i+1]);
    end
    for (int i = 0; i < 8; i++) begin
      count16[i] = 5'(count8[2*i]) + 5'(count8[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      count32[i] = 6'(count16[2*i]) + 6'(count16[2*i+1]);
    end
  end

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clock)
  );

  always_ff @(posedge count_clock) begin
    for (int i = 0; i < 4; i++) begin
      count32_q[i] <= count32[i];
    end
  end

  // Count agreements over the segment
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      count64[i] = 7'(count32_q[2*i]) + 7'(count32_q[2*i+1]);
    end
    count128 = 8'(count64[0]) + 8'(count64[1]);
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  // Convert the count to a signed sum of +1 and -1 terms
  // The sum of N terms of +1 and -1 has the parity of N, so only its upper bits need a register.
  always_ff @(posedge sum_clock) begin
    sum_high <= 8'(({count128, 1'b0} - 9'(INPUTS)) >> 1);
  end

  assign sum = {sum_high, 1'(INPUTS % 2)};

  // Check that the leaves rest while the count gate is closed
  leaves_rest: assert property (@(posedge clk) disable iff (scan_en)
    !count_enable -> leaf == '0);

endmodule
