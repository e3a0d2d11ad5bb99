// Doppler FFT and bin magnitude

module doppler_fft (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   partial_valid,
  input  gilia_pkg::window_tag_t partial_tag,
  input  logic [7:0][8:0]        partial_i,
  input  logic [7:0][8:0]        partial_q,
  output logic                   bin_valid,
  output gilia_pkg::window_tag_t bin_tag,
  output logic [15:0][8:0]       bin_magnitude
);

  // Constant multipliers as shifts and adds
  function automatic logic signed [18:0] times_237(input logic signed [10:0] value);
    logic signed [18:0] wide;
    wide = 19'(value);
    return (wide <<< 8) - (wide <<< 4) - (wide <<< 1) - wide;
  endfunction

  function automatic logic signed [18:0] times_98(input logic signed [10:0] value);
    logic signed [18:0] wide;
    wide = 19'(value);
    return (wide <<< 6) + (wide <<< 5) + (wide <<< 1);
  endfunction

  function automatic logic signed [19:0] times_181(input logic signed [11:0] value);
    logic signed [19:0] wide;
    wide = 20'(value);
    return (wide <<< 7) + (wide <<< 5) + (wide <<< 4) + (wide <<< 2) + wide;
  endfunction

  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic                   input_valid;
  (* keep *) logic                   fold_valid;
  (* keep *) logic                   product_valid;
  (* keep *) logic                   sum_valid;
  logic                   input_clock;
  logic                   fold_clock;
  logic                   product_clock;
  logic                   sum_clock;
  logic                   magnitude_clock;
  gilia_pkg::window_tag_t input_tag;
  gilia_pkg::window_tag_t fold_tag;
  gilia_pkg::window_tag_t product_tag;
  gilia_pkg::window_tag_t sum_tag;
  logic [4:0]             control;
  logic [4:0]             control_next;
  logic                   control_enable;
  logic                   control_clock;

  // Valids of every stage, clocked only when one changes
  assign control = {input_valid, fold_valid, product_valid, sum_valid, bin_valid};
  assign control_next = (reset || flush) ? '0 : {partial_valid, input_valid, fold_valid, product_valid, sum_valid};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {input_valid, fold_valid, product_valid, sum_valid, bin_valid} <= control_next;
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clock)
  );

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (fold_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clock)
  );

  // Input stage
  // Packed arrays of signed elements, so that every register keeps its own name
  typedef logic signed [8:0] partial_t;
  typedef logic signed [9:0] fold_t;
  partial_t [7:0] x_re;
  partial_t [7:0] x_im;

  // Input n is segment 7-n, so n = 0 is the oldest segment
  always_ff @(posedge input_clock) begin
    for (int n = 0; n < 8; n++) begin
      x_re[n] <= partial_i[7-n];
      x_im[n] <= partial_q[7-n];
    end
    input_tag <= partial_tag;
  end

  // Fold stage
  //
  // Each twiddle is applied once, to an exact sum of inputs, and twiddles are
  // never cascaded, because rounded twiddles do not compose. Every bin then
  // equals the direct sum of x[n] * T[nk] with one floor at the end. Fold r
  // of pair n is x[n] + (-j)^r x[n+4] and serves the bins with k mod 4 = r.
  logic signed [9:0]  y_re [4][4];
  logic signed [9:0]  y_im [4][4];
  fold_t [3:0]        even_re;
  fold_t [3:0]        even_im;
  logic signed [9:0]  lead1_re;
  logic signed [9:0]  lead1_im;
  logic signed [9:0]  lead3_re;
  logic signed [9:0]  lead3_im;
  logic signed [10:0] e2_re;
  logic signed [10:0] e2_im;
  logic signed [10:0] e6_re;
  logic signed [10:0] e6_im;
  logic signed [10:0] sum1_a;
  logic signed [10:0] sum1_b;
  logic signed [10:0] diff1_a;
  logic signed [10:0] diff1_b;
  logic signed [10:0] sum3_a;
  logic signed [10:0] sum3_b;
  logic signed [10:0] diff3_a;
  logic signed [10:0] diff3_b;
  logic signed [10:0] f1_re;
  logic signed [10:0] f1_im;
  logic signed [10:0] f3_re;
  logic signed [10:0] f3_im;
  logic signed [11:0] h2_re;
  logic signed [11:0] h2_im;
  logic signed [11:0] h6_re;
  logic signed [11:0] h6_im;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      y_re[0][n] = 10'(x_re[n]) + 10'(x_re[n+4]);
      y_im[0][n] = 10'(x_im[n]) + 10'(x_im[n+4]);
      y_re[1][n] = 10'(x_re[n]) + 10'(x_im[n+4]);
      y_im[1][n] = 10'(x_im[n]) - 10'(x_re[n+4]);
      y_re[2][n] = 10'(x_re[n]) - 10'(x_re[n+4]);
      y_im[2][n] = 10'(x_im[n]) - 10'(x_im[n+4]);
      y_re[3][n] = 10'(x_re[n]) - 10'(x_im[n+4]);
      y_im[3][n] = 10'(x_im[n]) + 10'(x_re[n+4]);
    end
  end

  always_ff @(posedge fold_clock) begin
    // Pass the terms that need no twiddle
    for (int n = 0; n < 4; n++) begin
      even_re[n] <= y_re[0][n];
      even_im[n] <= y_im[0][n];
    end
    lead1_re <= y_re[1][0];
    lead1_im <= y_im[1][0];
    lead3_re <= y_re[3][0];
    lead3_im <= y_im[3][0];
    e2_re <= 11'(y_re[2][0]) + 11'(y_im[2][2]);
    e2_im <= 11'(y_im[2][0]) - 11'(y_re[2][2]);
    e6_re <= 11'(y_re[2][0]) - 11'(y_im[2][2]);
    e6_im <= 11'(y_im[2][0]) + 11'(y_re[2][2]);

    // Combine pairs 1 and 3 ahead of the 237 and 98 rotations
    sum1_a <= 11'(y_re[1][1]) + 11'(y_im[1][3]);
    sum1_b <= 11'(y_im[1][1]) + 11'(y_re[1][3]);
    diff1_a <= 11'(y_re[1][1]) - 11'(y_im[1][3]);
    diff1_b <= 11'(y_im[1][1]) - 11'(y_re[1][3]);
    sum3_a <= 11'(y_re[3][1]) + 11'(y_im[3][3]);
    sum3_b <= 11'(y_im[3][1]) + 11'(y_re[3][3]);
    diff3_a <= 11'(y_re[3][1]) - 11'(y_im[3][3]);
    diff3_b <= 11'(y_im[3][1]) - 11'(y_re[3][3]);

    // Rotate pair 2 by (1-j) ahead of the 181 scaling
    f1_re <= 11'(y_re[1][2]) + 11'(y_im[1][2]);
    f1_im <= 11'(y_im[1][2]) - 11'(y_re[1][2]);
    f3_re <= 11'(y_im[3][2]) - 11'(y_re[3][2]);
    f3_im <= -11'(y_re[3][2]) - 11'(y_im[3][2]);

    // Combine pairs 1 and 3 of fold 2 ahead of the 181 scaling
    h2_re <= 12'(y_re[2][1]) + 12'(y_im[2][3]) + 12'(y_im[2][1]) - 12'(y_re[2][3]);
    h2_im <= 12'(y_im[2][1]) - 12'(y_re[2][3]) - 12'(y_re[2][1]) - 12'(y_im[2][3]);
    h6_re <= 12'(y_re[2][3]) + 12'(y_im[2][1]) + 12'(y_im[2][3]) - 12'(y_re[2][1]);
    h6_im <= 12'(y_im[2][3]) - 12'(y_re[2][1]) - 12'(y_re[2][3]) - 12'(y_im[2][1]);

    fold_tag <= input_tag;
  end

  // Product stage
  fold_t [3:0]        even_re_p;
  fold_t [3:0]        even_im_p;
  logic signed [10:0] e2_re_p;
  logic signed [10:0] e2_im_p;
  logic signed [10:0] e6_re_p;
  logic signed [10:0] e6_im_p;
  logic signed [9:0]  lead1_re_p;
  logic signed [9:0]  lead1_im_p;
  logic signed [9:0]  lead3_re_p;
  logic signed [9:0]  lead3_im_p;
  logic signed [19:0] f1_re_scaled;
  logic signed [19:0] f1_im_scaled;
  logic signed [19:0] f3_re_scaled;
  logic signed [19:0] f3_im_scaled;
  logic signed [18:0] odd1_sum_re;
  logic signed [18:0] odd1_sum_im;
  logic signed [18:0] odd1_diff_re;
  logic signed [18:0] odd1_diff_im;
  logic signed [18:0] odd3_sum_re;
  logic signed [18:0] odd3_sum_im;
  logic signed [18:0] odd3_diff_re;
  logic signed [18:0] odd3_diff_im;
  logic signed [19:0] h2_re_scaled;
  logic signed [19:0] h2_im_scaled;
  logic signed [19:0] h6_re_scaled;
  logic signed [19:0] h6_im_scaled;

  always_ff @(posedge product_clock) begin
    // Pass the terms that need no twiddle
    for (int n = 0; n < 4; n++) begin
      even_re_p[n] <= even_re[n];
      even_im_p[n] <= even_im[n];
    end
    e2_re_p <= e2_re;
    e2_im_p <= e2_im;
    e6_re_p <= e6_re;
    e6_im_p <= e6_im;
    lead1_re_p <= lead1_re;
    lead1_im_p <= lead1_im;
    lead3_re_p <= lead3_re;
    lead3_im_p <= lead3_im;

    // Rotate by T1 = 237 - 98j and T3 = 98 - 237j
    odd1_sum_re <= times_237(sum1_a) + times_98(sum1_b);
    odd1_diff_im <= times_237(sum1_b) - times_98(sum1_a);
    odd1_diff_re <= times_237(diff1_a) + times_98(diff1_b);
    odd1_sum_im <= times_237(diff1_b) - times_98(diff1_a);
    odd3_diff_re <= times_98(diff3_a) + times_237(diff3_b);
    odd3_sum_im <= times_98(diff3_b) - times_237(diff3_a);
    odd3_sum_re <= times_98(sum3_a) + times_237(sum3_b);
    odd3_diff_im <= times_98(sum3_b) - times_237(sum3_a);

    // Scale by 181
    f1_re_scaled <= times_181(12'(f1_re));
    f1_im_scaled <= times_181(12'(f1_im));
    f3_re_scaled <= times_181(12'(f3_re));
    f3_im_scaled <= times_181(12'(f3_im));
    h2_re_scaled <= times_181(h2_re);
    h2_im_scaled <= times_181(h2_im);
    h6_re_scaled <= times_181(h6_re);
    h6_im_scaled <= times_181(h6_im);

    product_tag <= fold_tag;
  end

  // Sum stage
  logic signed [19:0] lead1_re_wide;
  logic signed [19:0] lead1_im_wide;
  logic signed [19:0] lead3_re_wide;
  logic signed [19:0] lead3_im_wide;
  logic signed [19:0] e2_re_wide;
  logic signed [19:0] e2_im_wide;
  logic signed [19:0] e6_re_wide;
  logic signed [19:0] e6_im_wide;
  logic signed [11:0] bin_re [16];
  logic signed [11:0] bin_im [16];
  logic [10:0]        abs_re [16];
  logic [10:0]        abs_im [16];

  always_comb begin
    // Scale the untwiddled terms by 256
    lead1_re_wide = 20'(lead1_re_p) <<< 8;
    lead1_im_wide = 20'(lead1_im_p) <<< 8;
    lead3_re_wide = 20'(lead3_re_p) <<< 8;
    lead3_im_wide = 20'(lead3_im_p) <<< 8;
    e2_re_wide = 20'(e2_re_p) <<< 8;
    e2_im_wide = 20'(e2_im_p) <<< 8;
    e6_re_wide = 20'(e6_re_p) <<< 8;
    e6_im_wide = 20'(e6_im_p) <<< 8;

    // Bins 1, 5, 9 and 13, floored by an arithmetic shift of 8
    bin_re[1] = 12'((lead1_re_wide + f1_re_scaled + 20'(odd1_sum_re)) >>> 8);
    bin_im[1] = 12'((lead1_im_wide + f1_im_scaled + 20'(odd1_sum_im)) >>> 8);
    bin_re[9] = 12'((lead1_re_wide + f1_re_scaled - 20'(odd1_sum_re)) >>> 8);
    bin_im[9] = 12'((lead1_im_wide + f1_im_scaled - 20'(odd1_sum_im)) >>> 8);
    bin_re[5] = 12'((lead1_re_wide - f1_re_scaled + 20'(odd1_diff_im)) >>> 8);
    bin_im[5] = 12'((lead1_im_wide - f1_im_scaled - 20'(odd1_diff_re)) >>> 8);
    bin_re[13] = 12'((lead1_re_wide - f1_re_scaled - 20'(odd1_diff_im)) >>> 8);
    bin_im[13] = 12'((lead1_im_wide - f1_im_scaled + 20'(odd1_diff_re)) >>> 8);

    // Bins 3, 7, 11 and 15
    bin_re[3] = 12'((lead3_re_wide + f3_re_scaled + 20'(odd3_diff_re)) >>> 8);
    bin_im[3] = 12'((lead3_im_wide + f3_im_scaled + 20'(odd3_diff_im)) >>> 8);
    bin_re[11] = 12'((lead3_re_wide + f3_re_scaled - 20'(odd3_diff_re)) >>> 8);
    bin_im[11] = 12'((lead3_im_wide + f3_im_scaled - 20'(odd3_diff_im)) >>> 8);
    bin_re[7] = 12'((lead3_re_wide - f3_re_scaled + 20'(odd3_sum_im)) >>> 8);
    bin_im[7] = 12'((lead3_im_wide - f3_im_scaled - 20'(odd3_sum_re)) >>> 8);
    bin_re[15] = 12'((lead3_re_wide - f3_re_scaled - 20'(odd3_sum_im)) >>> 8);
    bin_im[15] = 12'((lead3_im_wide - f3_im_scaled + 20'(odd3_sum_re)) >>> 8);

    // Bins 2, 6, 10 and 14
    bin_re[2] = 12'((e2_re_wide + h2_re_scaled) >>> 8);
    bin_im[2] = 12'((e2_im_wide + h2_im_scaled) >>> 8);
    bin_re[10] = 12'((e2_re_wide - h2_re_scaled) >>> 8);
    bin_im[10] = 12'((e2_im_wide - h2_im_scaled) >>> 8);
    bin_re[6] = 12'((e6_re_wide + h6_re_scaled) >>> 8);
    bin_im[6] = 12'((e6_im_wide + h6_im_scaled) >>> 8);
    bin_re[14] = 12'((e6_re_wide - h6_re_scaled) >>> 8);
    bin_im[14] = 12'((e6_im_wide - h6_im_scaled) >>> 8);

    // Bins 0, 4, 8 and 12 are exact multiples of 256
    bin_re[0] = 12'(even_re_p[0]) + 12'(even_re_p[1]) + 12'(even_re_p[2]) + 12'(even_re_p[3]);
    bin_im[0] = 12'(even_im_p[0]) + 12'(even_im_p[1]) + 12'(even_im_p[2]) + 12'(even_im_p[3]);
    bin_re[8] = 12'(even_re_p[0]) - 12'(even_re_p[1]) + 12'(even_re_p[2]) - 12'(even_re_p[3]);
    bin_im[8] = 12'(even_im_p[0]) - 12'(even_im_p[1]) + 12'(even_im_p[2]) - 12'(even_im_p[3]);
    bin_re[4] = 12'(even_re_p[0]) - 12'(even_re_p[2]) + 12'(even_im_p[1]) - 12'(even_im_p[3]);
    bin_im[4] = 12'(even_im_p[0]) - 12'(even_im_p[2]) - 12'(even_re_p[1]) + 12'(even_re_p[3]);
    bin_re[12] = 12'(even_re_p[0]) - 12'(even_re_p[2]) - 12'(even_im_p[1]) + 12'(even_im_p[3]);
    bin_im[12] = 12'(even_im_p[0]) - 12'(even_im_p[2]) + 12'(even_re_p[1]) - 12'(even_re_p[3]);

    // Drop the signs
    for (int k = 0; k < 16; k++) begin
      abs_re[k] = (bin_re[k] < 0) ? 11'(-bin_re[k]) : 11'(bin_re[k]);
      abs_im[k] = (bin_im[k] < 0) ? 11'(-bin_im[k]) : 11'(bin_im[k]);
    end
  end

  // Magnitude stage
  logic [15:0][10:0] abs_re_q;
  logic [15:0][10:0] abs_im_q;
  logic [10:0] major [16];
  logic [10:0] minor [16];
  logic [8:0]  magnitude [16];

  always_ff @(posedge sum_clock) begin
    for (int k = 0; k < 16; k++) begin
      abs_re_q[k] <= abs_re[k];
      abs_im_q[k] <= abs_im[k];
    end
    sum_tag <= product_tag;
  end

  // Larger component plus half the smaller, two LSBs dropped
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (abs_re_q[k] >= abs_im_q[k]) begin
        major[k] = abs_re_q[k];
        minor[k] = abs_im_q[k];
      end else begin
        major[k] = abs_im_q[k];
        minor[k] = abs_re_q[k];
      end
      magnitude[k] = 9'((major[k] + (minor[k] >> 1)) >> 2);
    end
  end

  always_ff @(posedge magnitude_clock) begin
    for (int k = 0; k < 16; k++) begin
      bin_magnitude[k] <= magnitude[k];
    end
    bin_tag <= sum_tag;
  end

  // Check the control gate against the next state and the partial valid
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !partial_valid && control == '0));

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (input_valid == 1'b0 && fold_valid == 1'b0 && product_valid == 1'b0 && sum_valid == 1'b0
     && bin_valid == 1'b0));

endmodule
