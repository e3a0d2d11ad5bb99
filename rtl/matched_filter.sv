// Matched-filter array

module matched_filter #(
  parameter int COLUMNS = 1024
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   code_write,
  input  logic [6:0]             code_group,
  input  logic [14:0]            code_chips,
  input  logic                   sample_valid,
  input  logic                   sample_sign_i,
  input  logic                   sample_sign_q,
  input  logic                   window_valid,
  input  gilia_pkg::window_tag_t window_tag,
  output logic                   partial_valid,
  output gilia_pkg::window_tag_t partial_tag,
  output logic [7:0][8:0]        partial_i,
  output logic [7:0][8:0]        partial_q
);

  localparam int SEGMENTS = gilia_pkg::SEGMENTS;

  // Only the one-phase-per-clock array is built
  if (COLUMNS != 1024) begin : columns_check
    $fatal(1, "matched_filter: COLUMNS must be 1024");
  end

  logic                   entry_clock;
  logic                   entry_i;
  logic                   entry_q;
  logic [SEGMENTS:0]      chain_i;
  logic [SEGMENTS:0]      chain_q;
  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic                   window_in_valid;
  (* keep *) logic                   line_valid;
  (* keep *) logic                   count_valid;
  logic                   tag_in_clock;
  logic                   tag_line_clock;
  logic                   tag_count_clock;
  logic                   tag_out_clock;
  gilia_pkg::window_tag_t tag_in;
  gilia_pkg::window_tag_t tag_line;
  gilia_pkg::window_tag_t tag_count;
  logic [3:0]             control;
  logic [3:0]             control_next;
  logic                   control_enable;
  logic                   control_clock;

  // Hold the new sample for the shift
  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_i <= sample_sign_i;
    entry_q <= sample_sign_q;
  end

  assign chain_i[0] = entry_i;
  assign chain_q[0] = entry_q;

  // Segments in delay-line order
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : segment_array
    mf_segment #(
      .SEGMENT (segment)
    ) u_segment (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .flush        (flush),
      .code_write   (code_write),
      .code_group   (code_group),
      .code_chips   (code_chips),
      .sample_valid (sample_valid),
      .window_valid (window_valid),
      .shift_in_i   (chain_i[segment]),
      .shift_in_q   (chain_q[segment]),
      .shift_out_i  (chain_i[segment+1]),
      .shift_out_q  (chain_q[segment+1]),
      .sum_i        (partial_i[segment]),
      .sum_q        (partial_q[segment])
    );
  end

  // The oldest signs of the last segment have no load
  logic [1:0] unused_chain_end;
  assign unused_chain_end = {chain_i[SEGMENTS], chain_q[SEGMENTS]};

  // Track window valids alongside the segments, clocked only when one changes
  assign control = {window_in_valid, line_valid, count_valid, partial_valid};
  assign control_next = (reset || flush) ? '0 : {window_valid, window_in_valid, line_valid, count_valid};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {window_in_valid, line_valid, count_valid, partial_valid} <= control_next;
  end

  // Carry the tags with their windows
  clock_gate u_tag_in_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_in_clock)
  );

  clock_gate u_tag_line_gate (
    .clk         (clk),
    .enable      (window_in_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_line_clock)
  );

  clock_gate u_tag_count_gate (
    .clk         (clk),
    .enable      (line_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_count_clock)
  );

  clock_gate u_tag_out_gate (
    .clk         (clk),
    .enable      (count_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_out_clock)
  );

  always_ff @(posedge tag_in_clock) begin
    tag_in <= window_tag;
  end

  always_ff @(posedge tag_line_clock) begin
    tag_line <= tag_in;
  end

  always_ff @(posedge tag_count_clock) begin
    tag_count <= tag_line;
  end

  always_ff @(posedge tag_out_clock) begin
    partial_tag <= tag_count;
  end

  // Check the control gate against the next state and the window valid
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !window_valid && control == '0));

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (window_in_valid == 1'b0 && line_valid == 1'b0 && count_valid == 1'b0 && partial_valid == 1'b0));

endmodule
