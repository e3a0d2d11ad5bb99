// Snapshot buffer

module snapshot_buffer (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic [7:0]             sample_data,
  input  logic                   sample_valid,
  input  logic                   capture_enable,
  output logic                   capture_done,
  input  logic                   replay_valid,
  input  logic                   replay_lane,
  input  logic [11:0]            replay_index,
  input  logic [2:0]             replay_entry,
  input  logic                   replay_window_valid,
  input  gilia_pkg::window_tag_t replay_tag,
  output logic                   lane_valid,
  output logic [7:0]             lane_sample,
  output logic [11:0]            lane_index,
  output logic [2:0]             lane_entry,
  output logic                   lane_window_valid,
  output gilia_pkg::window_tag_t lane_tag
);

  localparam logic [12:0] LAST_SAMPLE = 13'd8183;
  localparam logic [8:0] LAST_WORD = 9'd511;

  logic capture_accept;
  logic [12:0] capture_count;
  logic capture_lane;
  logic [2:0] capture_byte;
  logic [8:0] capture_word;
  logic capture_last;
  logic word_complete;
  logic count_gate_enable;
  logic count_clk;
  logic [1:0][63:0] assembly;

  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic write_strobe;
  logic [8:0] write_address;
  logic read_word;
  logic [8:0] memory_address;
  logic [1:0] memory_enable;
  logic [1:0][63:0] read_data;
  logic [1:0] hold_enable;
  logic [1:0] hold_clk;
  logic [1:0][63:0] held_word;

  logic stage1_clk;
  (* keep *) logic stage1_valid;
  (* keep *) logic stage1_window_valid;
  logic stage1_lane;
  logic [11:0] stage1_index;
  logic [2:0] stage1_entry;
  gilia_pkg::window_tag_t stage1_tag;

  logic stage2_clk;
  (* keep *) logic stage2_valid;
  (* keep *) logic stage2_window_valid;
  logic stage2_lane;
  logic [11:0] stage2_index;
  logic [2:0] stage2_entry;
  gilia_pkg::window_tag_t stage2_tag;
  logic [63:0] selected_word;

  logic lane_clk;

  logic write_strobe_next;
  logic capture_done_next;
  logic stage1_valid_next;
  logic stage1_window_valid_next;
  logic stage2_valid_next;
  logic stage2_window_valid_next;
  logic lane_valid_next;
  logic lane_window_valid_next;
  logic [7:0] control;
  logic [7:0] control_next;
  logic control_enable;
  logic control_clock;

  // Count accepted samples
  // Refuse samples in the capture_done cycle, where capture_enable is still high.
  assign capture_accept = capture_enable & sample_valid & ~capture_done & ~flush;
  assign capture_lane = capture_count[0];
  assign capture_byte = capture_count[3:1];
  assign capture_word = capture_count[12:4];
  assign capture_last = capture_count == LAST_SAMPLE;
  assign word_complete = capture_byte == 3'd7 | (capture_word == LAST_WORD & capture_byte == 3'd3);
  assign count_gate_enable = capture_accept | reset | flush;

  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  // The gate opens only for an accepted sample, reset or flush.
  always_ff @(posedge count_clk) begin
    if (reset | flush | capture_last) begin
      capture_count <= '0;
    end else begin
      capture_count <= capture_count + 13'd1;
    end
  end

  // Assemble words, one gated byte register per lane and position
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar position = 0; position < 8; position++) begin : g_byte
      logic byte_enable;
      logic byte_clk;
      logic [7:0] byte_value;

      assign byte_enable = capture_accept & (capture_lane == 1'(lane)) & (capture_byte == 3'(position));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (byte_enable),
        .test_enable (scan_en),
        .gated_clk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        byte_value <= sample_data;
      end

      assign assembly[lane][8 * position +: 8] = byte_value;
    end
  end

  // Write both lanes once the odd lane completes its word
  assign write_strobe_next = ~reset & capture_accept & capture_lane & word_complete;
  assign capture_done_next = ~reset & capture_accept & capture_last;

  // The count has already stepped to the next word, and word 0 after the wrap gives 511.
  assign write_address = capture_word - 9'd1;

  // Read each word at its first sample
  assign read_word = replay_valid & (replay_index[2:0] == 3'd0);
  assign memory_address = write_strobe ? write_address : replay_index[11:3];
  assign memory_enable[0] = write_strobe | (read_word & ~replay_lane);
  assign memory_enable[1] = write_strobe | (read_word & replay_lane);

  sram_sp_512x64 u_even (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[0]),
    .write      (write_strobe),
    .address    (memory_address),
    .write_data (assembly[0]),
    .read_data  (read_data[0])
  );

  sram_sp_512x64 u_odd (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (memory_enable[1]),
    .write      (write_strobe),
    .address    (memory_address),
    .write_data (assembly[1]),
    .read_data  (read_data[1])
  );

  // Register the request (stage 1)
  assign stage1_valid_next = ~(reset | flush) & replay_valid;
  assign stage1_window_valid_next = ~(reset | flush) & replay_window_valid;

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (replay_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_lane <= replay_lane;
    stage1_index <= replay_index;
    stage1_entry <= replay_entry;
    stage1_tag <= replay_tag;
  end

  // Hold each read word at the macro pins, with no logic in front
  assign hold_enable[0] = stage1_valid & ~stage1_lane & (stage1_index[2:0] == 3'd0);
  assign hold_enable[1] = stage1_valid & stage1_lane & (stage1_index[2:0] == 3'd0);

  for (genvar lane = 0; lane < 2; lane++) begin : g_hold
    clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[lane])
    );

    always_ff @(posedge hold_clk[lane]) begin
      held_word[lane] <= read_data[lane];
    end
  end

  // Register the word (stage 2)
  assign stage2_valid_next = ~(reset | flush) & stage1_valid;
  assign stage2_window_valid_next = ~(reset | flush) & stage1_window_valid;

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_lane <= stage1_lane;
    stage2_index <= stage1_index;
    stage2_entry <= stage1_entry;
    stage2_tag <= stage1_tag;
  end

  // Select the byte (stage 3)
  assign selected_word = stage2_lane ? held_word[1] : held_word[0];

  assign lane_valid_next = ~(reset | flush) & stage2_valid;
  assign lane_window_valid_next = ~(reset | flush) & stage2_window_valid;

  // Clock the strobes and valids only when one of them changes
  assign control = {write_strobe, capture_done, stage1_valid, stage1_window_valid, stage2_valid,
                    stage2_window_valid, lane_valid, lane_window_valid};
  assign control_next = {write_strobe_next, capture_done_next, stage1_valid_next, stage1_window_valid_next,
                         stage2_valid_next, stage2_window_valid_next, lane_valid_next, lane_window_valid_next};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {write_strobe, capture_done, stage1_valid, stage1_window_valid, stage2_valid, stage2_window_valid,
     lane_valid, lane_window_valid} <= control_next;
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_sample <= selected_word[8 * stage2_index[2:0] +: 8];
    lane_index <= stage2_index;
    lane_entry <= stage2_entry;
    lane_tag <= stage2_tag;
  end

  // Check the control gate against the next state and the sample and replay valids
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !capture_accept && !replay_valid && !replay_window_valid && control == '0));

  // Keep the memory checks out of synthesis. Yosys removes assertions, but reading them first
  // renumbers its internal nets, and ABC then maps the whole netlist differently.
`ifndef SYNTHESIS
  // Check that each memory's read data holds while its enable is low
  even_memory_idle: assert property (@(posedge clk) disable iff (scan_en)
    $past(!memory_enable[0]) -> read_data[0] == $past(read_data[0]));
  odd_memory_idle: assert property (@(posedge clk) disable iff (scan_en)
    $past(!memory_enable[1]) -> read_data[1] == $past(read_data[1]));
`endif

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (capture_count == '0 && write_strobe == 1'b0 && capture_done == 1'b0
     && stage1_valid == 1'b0 && stage1_window_valid == 1'b0 && stage2_valid == 1'b0
     && stage2_window_valid == 1'b0 && lane_valid == 1'b0 && lane_window_valid == 1'b0));

endmodule
