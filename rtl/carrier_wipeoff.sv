// Carrier wipe-off

module carrier_wipeoff (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic [7:0][31:0]       entry_word,
  input  logic                   lane_valid,
  input  logic [7:0]             lane_sample,
  input  logic [11:0]            lane_index,
  input  logic [2:0]             lane_entry,
  input  logic                   lane_window_valid,
  input  gilia_pkg::window_tag_t lane_tag,
  output logic                   sample_valid,
  output logic                   sample_sign_i,
  output logic                   sample_sign_q,
  output logic                   window_valid,
  output gilia_pkg::window_tag_t window_tag
);

  // Cosine table, round(15 cos(2 pi i / 32))
  function automatic logic signed [4:0] cosine_of(input logic [4:0] index);
    case (index)
      5'd0: cosine_of = 5'sd15;
      5'd1: cosine_of = 5'sd15;
      5'd2: cosine_of = 5'sd14;
      5'd3: cosine_of = 5'sd12;
      5'd4: cosine_of = 5'sd11;
      5'd5: cosine_of = 5'sd8;
      5'd6: cosine_of = 5'sd6;
      5'd7: cosine_of = 5'sd3;
      5'd8: cosine_of = 5'sd0;
      5'd9: cosine_of = -5'sd3;
      5'd10: cosine_of = -5'sd6;
      5'd11: cosine_of = -5'sd8;
      5'd12: cosine_of = -5'sd11;
      5'd13: cosine_of = -5'sd12;
      5'd14: cosine_of = -5'sd14;
      5'd15: cosine_of = -5'sd15;
      5'd16: cosine_of = -5'sd15;
      5'd17: cosine_of = -5'sd15;
      5'd18: cosine_of = -5'sd14;
      5'd19: cosine_of = -5'sd12;
      5'd20: cosine_of = -5'sd11;
      5'd21: cosine_of = -5'sd8;
      5'd22: cosine_of = -5'sd6;
      5'd23: cosine_of = -5'sd3;
      5'd24: cosine_of = 5'sd0;
      5'd25: cosine_of = 5'sd3;
      5'd26: cosine_of = 5'sd6;
      5'd27: cosine_of = 5'sd8;
      5'd28: cosine_of = 5'sd11;
      5'd29: cosine_of = 5'sd12;
      5'd30: cosine_of = 5'sd14;
      5'd31: cosine_of = 5'sd15;
    endcase
  endfunction

  logic slot_start;
  logic word_enable;
  logic word_clk;
  logic [31:0] nco_word;
  logic phase_clk;
  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic phase_valid;
  (* keep *) logic phase_window_valid;
  logic [31:0] phase;
  logic [7:0] phase_sample;
  gilia_pkg::window_tag_t phase_tag;

  logic [4:0] table_index;
  logic table_clk;
  (* keep *) logic table_valid;
  (* keep *) logic table_window_valid;
  logic signed [4:0] cosine;
  logic signed [4:0] sine;
  logic [7:0] table_sample;
  gilia_pkg::window_tag_t table_tag;

  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic signed [8:0] rotated_i;
  logic signed [8:0] rotated_q;
  logic sign_clk;

  logic [5:0] control;
  logic [5:0] control_next;
  logic control_enable;
  logic control_clock;

  // Step the phase (stage 1)
  assign slot_start = lane_index == 12'd0;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  // Hold the NCO word of the slot from its first sample, so that the word select
  // stays off the adder path.
  assign word_enable = lane_valid & slot_start;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    nco_word <= entry_word[lane_entry];
  end

  always_ff @(posedge phase_clk) begin
    if (slot_start) begin
      phase <= '0;
    end else begin
      phase <= phase + nco_word;
    end

    phase_sample <= lane_sample;
    phase_tag <= lane_tag;
  end

  // Look up the table (stage 2)
  assign table_index = phase[31:27];

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (phase_valid),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Read the sine a quarter turn back in the same table
  always_ff @(posedge table_clk) begin
    cosine <= cosine_of(table_index);
    sine <= cosine_of(table_index - 5'd8);
    table_sample <= phase_sample;
    table_tag <= phase_tag;
  end

  // Rotate by exp(-j phase) and keep the signs (stage 3)
  assign sample_i = table_sample[7:4];
  assign sample_q = table_sample[3:0];
  assign rotated_i = 9'(sample_i) * 9'(cosine) + 9'(sample_q) * 9'(sine);
  assign rotated_q = 9'(sample_q) * 9'(cosine) - 9'(sample_i) * 9'(sine);

  clock_gate u_sign_gate (
    .clk         (clk),
    .enable      (table_valid),
    .test_enable (scan_en),
    .gated_clk   (sign_clk)
  );

  always_ff @(posedge sign_clk) begin
    sample_sign_i <= rotated_i < 9'sd0;
    sample_sign_q <= rotated_q < 9'sd0;
    window_tag <= table_tag;
  end

  // Clock the stage valids only when one of them changes
  assign control = {phase_valid, phase_window_valid, table_valid, table_window_valid, sample_valid, window_valid};
  assign control_next = (reset | flush) ? '0 : {lane_valid, lane_window_valid, phase_valid, phase_window_valid,
                                                table_valid, table_window_valid};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {phase_valid, phase_window_valid, table_valid, table_window_valid, sample_valid, window_valid} <= control_next;
  end

  // Check the control gate against the next state and the lane valids
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !lane_valid && !lane_window_valid && control == '0));

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (phase_valid == 1'b0 && phase_window_valid == 1'b0 && table_valid == 1'b0
     && table_window_valid == 1'b0 && sample_valid == 1'b0 && window_valid == 1'b0));

endmodule
