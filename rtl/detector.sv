// Threshold detector and pass maximum

module detector (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic                             flush,
  input  logic                             abort_end,
  input  logic                             pass_start,
  input  logic [11:0]                      threshold,
  input  logic                             final_valid,
  input  gilia_pkg::window_tag_t           final_tag,
  input  logic [gilia_pkg::BINS-1:0][11:0] final_sum,
  output logic                             word_valid,
  output logic                             word_possible,
  output logic [29:0]                      word,
  output logic                             word_is_crossing,
  output logic                             end_begun,
  output logic                             pass_end_written
);

  localparam logic [2:0] KIND_CROSSING = 3'd0;
  localparam logic [2:0] KIND_MARKER = 3'd1;
  localparam logic [2:0] KIND_MAX_POSITION = 3'd2;
  localparam logic [2:0] KIND_MAX_ENTRY = 3'd3;
  localparam logic [2:0] KIND_PASS_END = 3'd4;

  logic [7:0][11:0] pair_sum;
  logic [7:0]       pair_upper;
  logic [3:0][11:0] quad_sum;
  logic [3:0][1:0]  quad_bin;
  logic             window_used;

  logic             held_clock;
  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic             held_judge;
  (* keep *) logic             held_marker;
  logic             held_pass_last;
  logic [2:0]       held_entry;
  logic             held_offset;
  logic [9:0]       held_phase;
  logic [3:0][11:0] held_sum;
  logic [3:0][1:0]  held_bin;

  logic [1:0][11:0] half_sum;
  logic [1:0][2:0]  half_bin;
  logic             final_upper;
  logic [11:0]      window_sum;
  logic [3:0]       window_bin;

  logic judge;
  logic marker;
  logic crossing;
  logic last_judged;
  logic new_maximum;

  (* keep *) logic        judged_any;
  logic        maximum_clock;
  logic [11:0] maximum_sum;
  logic [3:0]  maximum_bin;
  logic [9:0]  maximum_phase;
  logic        maximum_offset;
  logic [2:0]  maximum_entry;

  (* keep *) logic [1:0] end_step;
  logic       aborted;
  logic       aborted_clock;

  logic       held_judge_next;
  logic       held_marker_next;
  logic       judged_any_next;
  logic [1:0] end_step_next;
  logic [4:0] control;
  logic [4:0] control_next;
  logic       control_enable;
  logic       control_clock;

  // Reduce 16 bins to four, lower bin on a tie
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_upper[pair] = final_sum[2 * pair + 1] > final_sum[2 * pair];
      pair_sum[pair] = pair_upper[pair] ? final_sum[2 * pair + 1] : final_sum[2 * pair];
    end
    for (int quad = 0; quad < 4; quad++) begin
      if (pair_sum[2 * quad + 1] > pair_sum[2 * quad]) begin
        quad_sum[quad] = pair_sum[2 * quad + 1];
        quad_bin[quad] = {1'b1, pair_upper[2 * quad + 1]};
      end else begin
        quad_sum[quad] = pair_sum[2 * quad];
        quad_bin[quad] = {1'b0, pair_upper[2 * quad]};
      end
    end
  end

  // Hold round-2 windows and markers for one cycle
  // A flush also clears the window held here, so this register acts as one more datapath
  // stage and a window is judged one edge after final_valid.
  assign window_used = final_valid & ((final_tag.round == 2'd2) | final_tag.entry_first);

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (window_used),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_pass_last <= final_tag.pass_last;
    held_entry <= final_tag.entry;
    held_offset <= final_tag.offset;
    held_phase <= final_tag.phase;
    held_sum <= quad_sum;
    held_bin <= quad_bin;
  end

  assign held_judge_next = ~reset & final_valid & ~flush & (final_tag.round == 2'd2);
  assign held_marker_next = ~reset & final_valid & ~flush & final_tag.entry_first;

  // Finish the window maximum
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (held_sum[2 * half + 1] > held_sum[2 * half]) begin
        half_sum[half] = held_sum[2 * half + 1];
        half_bin[half] = {1'b1, held_bin[2 * half + 1]};
      end else begin
        half_sum[half] = held_sum[2 * half];
        half_bin[half] = {1'b0, held_bin[2 * half]};
      end
    end
  end

  assign final_upper = half_sum[1] > half_sum[0];
  assign window_sum = final_upper ? half_sum[1] : half_sum[0];
  assign window_bin = final_upper ? {1'b1, half_bin[1]} : {1'b0, half_bin[0]};

  // Judge the held window
  assign judge = held_judge & ~flush;
  assign marker = held_marker & ~flush;
  assign crossing = judge & (window_sum > threshold);
  assign last_judged = judge & held_pass_last;
  assign new_maximum = judge & (~judged_any | (window_sum > maximum_sum));

  // Track the pass maximum
  always_comb begin
    if (reset | pass_start) begin
      judged_any_next = 1'b0;
    end else if (judge) begin
      judged_any_next = 1'b1;
    end else begin
      judged_any_next = judged_any;
    end
  end

  clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (new_maximum),
    .test_enable (scan_en),
    .gated_clk   (maximum_clock)
  );

  always_ff @(posedge maximum_clock) begin
    maximum_sum <= window_sum;
    maximum_bin <= window_bin;
    maximum_phase <= held_phase;
    maximum_offset <= held_offset;
    maximum_entry <= held_entry;
  end

  // Step through the end of the pass
  // An accepted abort starts the same sequence. end_begun then stays high until PASS_END, so
  // the sequencer ignores a second ABORT while the end words are being queued.
  always_comb begin
    if (reset) begin
      end_step_next = 2'd0;
    end else if (last_judged | abort_end) begin
      end_step_next = 2'd1;
    end else if (end_step != 2'd0) begin
      end_step_next = end_step + 2'd1;
    end else begin
      end_step_next = end_step;
    end
  end

  clock_gate u_aborted_gate (
    .clk         (clk),
    .enable      (last_judged | abort_end),
    .test_enable (scan_en),
    .gated_clk   (aborted_clock)
  );

  always_ff @(posedge aborted_clock) begin
    aborted <= abort_end;
  end

  // Clock the control registers only when one of them changes
  // With no window held, no start, no abort and no end sequence, the gate stays closed
  // through idle, capture and fill.
  assign control = {held_judge, held_marker, judged_any, end_step};
  assign control_next = {held_judge_next, held_marker_next, judged_any_next, end_step_next};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {held_judge, held_marker, judged_any, end_step} <= control_next;
  end

  assign end_begun = end_step != 2'd0;

  // Flag a cycle that can offer a word, from registers alone, for the queue's gate
  assign word_possible = held_judge | held_marker | end_begun;
  assign pass_end_written = end_step == 2'd3;

  // Build the report word
  always_comb begin
    word_valid = 1'b1;
    word_is_crossing = 1'b0;
    case (end_step)
      2'd1: begin
        if (judged_any) begin
          word = {KIND_MAX_POSITION, maximum_offset, maximum_phase, maximum_bin, maximum_sum};
        end else begin
          word = {KIND_MAX_POSITION, 27'd0};
        end
      end
      2'd2: begin
        if (judged_any) begin
          word = {KIND_MAX_ENTRY, maximum_entry, 1'b0, 23'd0};
        end else begin
          word = {KIND_MAX_ENTRY, 3'd0, 1'b1, 23'd0};
        end
      end
      2'd3: begin
        word = {KIND_PASS_END, aborted, 26'd0};
      end
      default: begin
        if (marker) begin
          word = {KIND_MARKER, held_entry, 24'd0};
        end else begin
          word = {KIND_CROSSING, held_offset, held_phase, window_bin, window_sum};
          word_is_crossing = 1'b1;
        end
        word_valid = marker | crossing;
      end
    endcase
  end

  // Check the gates against the next state and the window valids
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !final_valid && !held_judge && !held_marker && end_step == 2'd0 && !pass_start && !abort_end));
  word_possible_covers: assert property (@(posedge clk) disable iff (scan_en)
    word_valid -> word_possible);
  aborted_gate: assert property (@(posedge clk) disable iff (scan_en || reset)
    $past(last_judged | abort_end) -> aborted == $past(abort_end));
  aborted_gate_open: assert property (@(posedge aborted_clock) disable iff (scan_en)
    last_judged | abort_end);

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (held_judge == 1'b0 && held_marker == 1'b0 && judged_any == 1'b0 && end_step == 2'd0));

endmodule
