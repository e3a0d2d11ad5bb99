// Matched-filter segment

module mf_segment #(
  parameter int SEGMENT = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        code_write,
  input  logic [6:0]  code_group,
  input  logic [14:0] code_chips,
  input  logic        sample_valid,
  input  logic        window_valid,
  input  logic        shift_in_i,
  input  logic        shift_in_q,
  output logic        shift_out_i,
  output logic        shift_out_q,
  output logic [8:0]  sum_i,
  output logic [8:0]  sum_q
);

  localparam int GROUP_CHIPS = 15;
  localparam int FIRST_TAP = SEGMENT * gilia_pkg::SEGMENT_TAPS;
  localparam int REMAINING_CHIPS = gilia_pkg::CODE_CHIPS - FIRST_TAP;

  // Tap 1023 carries no chip, so the last segment stops one tap short
  localparam int ACTIVE_TAPS = (REMAINING_CHIPS < gilia_pkg::SEGMENT_TAPS) ? REMAINING_CHIPS : gilia_pkg::SEGMENT_TAPS;

  localparam int HIGH_CHIP = gilia_pkg::CODE_CHIPS - 1 - FIRST_TAP;
  localparam int LOW_CHIP = HIGH_CHIP - ACTIVE_TAPS + 1;
  localparam int FIRST_GROUP = LOW_CHIP / GROUP_CHIPS;
  localparam int LAST_GROUP = HIGH_CHIP / GROUP_CHIPS;

  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic                   shift_q;
  (* keep *) logic                   window_q;
  (* keep *) logic                   line_valid_q;
  (* keep *) logic                   count_valid_q;
  (* keep *) logic                   code_write_q;
  logic [6:0]             code_group_q;
  logic [14:0]            code_chips_q;
  logic                   code_bus_clock;
  logic                   line_clock;
  logic [ACTIVE_TAPS-1:0] tap_i;
  logic [ACTIVE_TAPS-1:0] tap_q;
  logic [ACTIVE_TAPS-1:0] code;
  logic [ACTIVE_TAPS-1:0] agree_i;
  logic [ACTIVE_TAPS-1:0] agree_q;
  logic [4:0]             control;
  logic [4:0]             control_next;
  logic                   control_enable;
  logic                   control_clock;

  // Register the broadcast controls next to the segment, clocked only when one changes
  assign control = {shift_q, window_q, line_valid_q, count_valid_q, code_write_q};
  assign control_next = (reset || flush) ? '0 : {sample_valid, window_valid, window_q, line_valid_q, code_write};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {shift_q, window_q, line_valid_q, count_valid_q, code_write_q} <= control_next;
  end

  clock_gate u_code_bus_gate (
    .clk         (clk),
    .enable      (code_write),
    .test_enable (scan_en),
    .gated_clk   (code_bus_clock)
  );

  always_ff @(posedge code_bus_clock) begin
    code_group_q <= code_group;
    code_chips_q <= code_chips;
  end

  // Shift the sign delay line
  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (shift_q),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock) begin
    tap_i <= {tap_i[ACTIVE_TAPS-2:0], shift_in_i};
    tap_q <= {tap_q[ACTIVE_TAPS-2:0], shift_in_q};
  end

  assign shift_out_i = tap_i[ACTIVE_TAPS-1];
  assign shift_out_q = tap_q[ACTIVE_TAPS-1];

  // Store each code group behind its own gate
  for (genvar group = FIRST_GROUP; group <= LAST_GROUP; group++) begin : code_group_store
    logic group_clock;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      (code_write_q && code_group_q == 7'(group)),
      .test_enable (scan_en),
      .gated_clk   (group_clock)
    );

    for (genvar position = 0; position < GROUP_CHIPS; position++) begin : chip
      localparam int CHIP = group * GROUP_CHIPS + position;

      if (CHIP >= LOW_CHIP && CHIP <= HIGH_CHIP) begin : stored
        logic chip_q;

        always_ff @(posedge group_clock) begin
          chip_q <= code_chips_q[position];
        end

        assign code[HIGH_CHIP - CHIP] = chip_q;
      end
    end
  end

  // Compare signs with chips
  assign agree_i = ~(tap_i ^ code);
  assign agree_q = ~(tap_q ^ code);

  adder_tree #(
    .INPUTS (ACTIVE_TAPS)
  ) u_tree_i (
    .clk          (clk),
    .scan_en      (scan_en),
    .count_enable (line_valid_q),
    .sum_enable   (count_valid_q),
    .agree        (agree_i),
    .sum          (sum_i)
  );

  adder_tree #(
    .INPUTS (ACTIVE_TAPS)
  ) u_tree_q (
    .clk          (clk),
    .scan_en      (scan_en),
    .count_enable (line_valid_q),
    .sum_enable   (count_valid_q),
    .agree        (agree_q),
    .sum          (sum_q)
  );

  // Check the gates against the next state and the broadcast valids
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !sample_valid && !window_valid && !code_write && control == '0));
  line_holds: assert property (@(posedge clk) disable iff (scan_en)
    $past(!shift_q) -> tap_i == $past(tap_i) && tap_q == $past(tap_q));

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (shift_q == 1'b0 && window_q == 1'b0 && line_valid_q == 1'b0 && count_valid_q == 1'b0
     && code_write_q == 1'b0));

endmodule
