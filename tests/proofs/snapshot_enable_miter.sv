// Odd snapshot memory enable, original against mutant

module snapshot_enable_miter (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic [7:0]             sample_data,
  input  logic                   sample_valid,
  input  logic                   capture_enable,
  input  logic                   replay_valid,
  input  logic                   replay_lane,
  input  logic [11:0]            replay_index,
  input  logic [2:0]             replay_entry,
  input  logic                   replay_window_valid,
  input  gilia_pkg::window_tag_t replay_tag
);

  // Scan shift is outside the functional comparison
  always_comb begin
    assume (!scan_en);
  end

  // A replay read never meets a snapshot write. The original loses that read as well, and the
  // sequencer starts the replay one clock after the last write.
  always_comb begin
    assume (!(u_original.write_strobe && replay_valid && replay_lane && replay_index[2:0] == 3'd0));
  end

  logic                   original_capture_done;
  logic                   original_lane_valid;
  logic [7:0]             original_lane_sample;
  logic [11:0]            original_lane_index;
  logic [2:0]             original_lane_entry;
  logic                   original_lane_window_valid;
  gilia_pkg::window_tag_t original_lane_tag;
  logic                   mutant_capture_done;
  logic                   mutant_lane_valid;
  logic [7:0]             mutant_lane_sample;
  logic [11:0]            mutant_lane_index;
  logic [2:0]             mutant_lane_entry;
  logic                   mutant_lane_window_valid;
  gilia_pkg::window_tag_t mutant_lane_tag;

  snapshot_buffer u_original (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .flush               (flush),
    .sample_data         (sample_data),
    .sample_valid        (sample_valid),
    .capture_enable      (capture_enable),
    .capture_done        (original_capture_done),
    .replay_valid        (replay_valid),
    .replay_lane         (replay_lane),
    .replay_index        (replay_index),
    .replay_entry        (replay_entry),
    .replay_window_valid (replay_window_valid),
    .replay_tag          (replay_tag),
    .lane_valid          (original_lane_valid),
    .lane_sample         (original_lane_sample),
    .lane_index          (original_lane_index),
    .lane_entry          (original_lane_entry),
    .lane_window_valid   (original_lane_window_valid),
    .lane_tag            (original_lane_tag)
  );

  snapshot_buffer_mutant u_mutant (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .flush               (flush),
    .sample_data         (sample_data),
    .sample_valid        (sample_valid),
    .capture_enable      (capture_enable),
    .capture_done        (mutant_capture_done),
    .replay_valid        (replay_valid),
    .replay_lane         (replay_lane),
    .replay_index        (replay_index),
    .replay_entry        (replay_entry),
    .replay_window_valid (replay_window_valid),
    .replay_tag          (replay_tag),
    .lane_valid          (mutant_lane_valid),
    .lane_sample         (mutant_lane_sample),
    .lane_index          (mutant_lane_index),
    .lane_entry          (mutant_lane_entry),
    .lane_window_valid   (mutant_lane_window_valid),
    .lane_tag            (mutant_lane_tag)
  );

  // Compare the outputs
  always_comb begin
    assert (original_lane_sample == mutant_lane_sample);
    assert (original_capture_done == mutant_capture_done);
    assert (original_lane_valid == mutant_lane_valid);
    assert (original_lane_index == mutant_lane_index);
    assert (original_lane_entry == mutant_lane_entry);
    assert (original_lane_window_valid == mutant_lane_window_valid);
    assert (original_lane_tag == mutant_lane_tag);
  end

  // Leave out the lemmas below for the bad input, so that its first failure is at an output
`ifndef OUTPUTS_ONLY

  // Compare the capture and replay registers
  always_comb begin
    assert (u_original.capture_count == u_mutant.capture_count);
    assert (u_original.assembly == u_mutant.assembly);
    assert (u_original.write_strobe == u_mutant.write_strobe);
    assert (u_original.stage1_valid == u_mutant.stage1_valid);
    assert (u_original.stage1_window_valid == u_mutant.stage1_window_valid);
    assert (u_original.stage1_lane == u_mutant.stage1_lane);
    assert (u_original.stage1_index == u_mutant.stage1_index);
    assert (u_original.stage1_entry == u_mutant.stage1_entry);
    assert (u_original.stage1_tag == u_mutant.stage1_tag);
    assert (u_original.stage2_valid == u_mutant.stage2_valid);
    assert (u_original.stage2_window_valid == u_mutant.stage2_window_valid);
    assert (u_original.stage2_lane == u_mutant.stage2_lane);
    assert (u_original.stage2_index == u_mutant.stage2_index);
    assert (u_original.stage2_entry == u_mutant.stage2_entry);
    assert (u_original.stage2_tag == u_mutant.stage2_tag);
    assert (u_original.held_word == u_mutant.held_word);
  end

  // Compare the memories
  // Both designs write the same words, and the even memories read alike. The odd read registers
  // differ after the mutant's idle reads, and they must agree only while the odd hold register
  // waits to take a word.
  always_comb begin
    assert (u_original.u_even.u_macro.memory == u_mutant.u_even.u_macro.memory);
    assert (u_original.u_odd.u_macro.memory == u_mutant.u_odd.u_macro.memory);
    assert (u_original.read_data[0] == u_mutant.read_data[0]);
    assert (!u_original.hold_enable[1] || u_original.read_data[1] == u_mutant.read_data[1]);
  end

`endif

endmodule
