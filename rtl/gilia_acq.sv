// Gilia-ACQ acquisition engine

module gilia_acq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  instance_id,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic [7:0]  sample_in_data,
  input  logic        sample_in_valid,
  output logic [7:0]  sample_out_data,
  output logic        sample_out_valid,
  input  logic [15:0] config_in_flit,
  input  logic        config_in_valid,
  input  logic        config_in_last,
  output logic [15:0] config_out_flit,
  output logic        config_out_valid,
  output logic        config_out_last,
  input  logic [31:0] report_in_data,
  input  logic        report_in_valid,
  output logic [31:0] report_out_data,
  output logic        report_out_valid
);

  // Tie off scan until the flow stitches the chains
  assign scan_out = 8'd0;

  // Internal reset, one copy per unit
  logic reset_sample_chain;
  logic reset_config_chain;
  logic reset_report_chain;
  logic reset_decoder;
  logic reset_sequencer;
  logic reset_snapshot;
  logic reset_wipeoff;
  logic reset_matched_filter;
  logic reset_fft;
  logic reset_accumulator;
  logic reset_detector;
  logic reset_queue;

  reset_stage #(
    .COPIES (12)
  ) u_reset (
    .clk     (clk),
    .scan_en (scan_en),
    .rst_n   (rst_n),
    .reset   ({reset_queue, reset_detector, reset_accumulator, reset_fft,
               reset_matched_filter, reset_wipeoff, reset_snapshot, reset_sequencer,
               reset_decoder, reset_report_chain, reset_config_chain, reset_sample_chain})
  );

  // Sample chain
  logic [7:0] sample_data;
  logic       sample_valid;
  logic       unused_sample_insert;

  chain_stage #(
    .WIDTH (8)
  ) u_sample_chain (
    .clk          (clk),
    .reset        (reset_sample_chain),
    .scan_en      (scan_en),
    .in_data      (sample_in_data),
    .in_valid     (sample_in_valid),
    .west_data    (sample_data),
    .west_valid   (sample_valid),
    .insert_valid (1'b0),
    .insert_data  (8'd0),
    .insert_taken (unused_sample_insert),
    .out_data     (sample_out_data),
    .out_valid    (sample_out_valid)
  );

  // Configuration chain
  logic [15:0] flit;
  logic        flit_last;
  logic        flit_valid;
  logic        unused_config_insert;

  chain_stage #(
    .WIDTH (17)
  ) u_config_chain (
    .clk          (clk),
    .reset        (reset_config_chain),
    .scan_en      (scan_en),
    .in_data      ({config_in_last, config_in_flit}),
    .in_valid     (config_in_valid),
    .west_data    ({flit_last, flit}),
    .west_valid   (flit_valid),
    .insert_valid (1'b0),
    .insert_data  (17'd0),
    .insert_taken (unused_config_insert),
    .out_data     ({config_out_last, config_out_flit}),
    .out_valid    (config_out_valid)
  );

  // Report chain
  logic [31:0] unused_report_data;
  logic        unused_report_valid;
  logic        insert_valid;
  logic [31:0] insert_data;
  logic        insert_taken;

  chain_stage #(
    .WIDTH (32)
  ) u_report_chain (
    .clk          (clk),
    .reset        (reset_report_chain),
    .scan_en      (scan_en),
    .in_data      (report_in_data),
    .in_valid     (report_in_valid),
    .west_data    (unused_report_data),
    .west_valid   (unused_report_valid),
    .insert_valid (insert_valid),
    .insert_data  (insert_data),
    .insert_taken (insert_taken),
    .out_data     (report_out_data),
    .out_valid    (report_out_valid)
  );

  // Packet decoder
  logic             busy;
  logic [7:0][31:0] entry_word;
  logic [7:0]       entry_enable;
  logic [7:0]       entry_loaded;
  logic [11:0]      threshold;
  logic             threshold_loaded;
  logic             code_loaded;
  logic             code_write;
  logic [6:0]       code_group;
  logic [14:0]      code_chips;
  logic             start_request;
  logic             start_reuse;
  logic             abort_request;
  logic             error_valid;
  logic [6:0]       error_cause;

  packet_decoder u_decoder (
    .clk              (clk),
    .reset            (reset_decoder),
    .scan_en          (scan_en),
    .instance_id      (instance_id),
    .flit_valid       (flit_valid),
    .flit             (flit),
    .flit_last        (flit_last),
    .busy             (busy),
    .entry_word       (entry_word),
    .entry_enable     (entry_enable),
    .entry_loaded     (entry_loaded),
    .threshold        (threshold),
    .threshold_loaded (threshold_loaded),
    .code_loaded      (code_loaded),
    .code_write       (code_write),
    .code_group       (code_group),
    .code_chips       (code_chips),
    .start_request    (start_request),
    .start_reuse      (start_reuse),
    .abort_request    (abort_request),
    .error_valid      (error_valid),
    .error_cause      (error_cause)
  );

  // Pass sequencer
  logic                   unused_snapshot_valid;
  logic [4:0]             queue_free;
  logic                   end_begun;
  logic                   pass_end_written;
  logic                   start_error_valid;
  logic [6:0]             start_error_cause;
  logic                   pass_start;
  logic [3:0]             pass_entry_count;
  logic                   flush;
  logic                   abort_end;
  logic                   capture_enable;
  logic                   capture_done;
  logic                   replay_valid;
  logic                   replay_lane;
  logic [11:0]            replay_index;
  logic [2:0]             replay_entry;
  logic                   replay_window_valid;
  gilia_pkg::window_tag_t replay_tag;

  pass_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset_sequencer),
    .scan_en             (scan_en),
    .start_request       (start_request),
    .start_reuse         (start_reuse),
    .abort_request       (abort_request),
    .code_loaded         (code_loaded),
    .threshold_loaded    (threshold_loaded),
    .entry_loaded        (entry_loaded),
    .entry_enable        (entry_enable),
    .queue_free          (queue_free),
    .end_begun           (end_begun),
    .pass_end_written    (pass_end_written),
    .busy                (busy),
    .snapshot_valid      (unused_snapshot_valid),
    .start_error_valid   (start_error_valid),
    .start_error_cause   (start_error_cause),
    .pass_start          (pass_start),
    .pass_entry_count    (pass_entry_count),
    .flush               (flush),
    .abort_end           (abort_end),
    .capture_enable      (capture_enable),
    .capture_done        (capture_done),
    .replay_valid        (replay_valid),
    .replay_lane         (replay_lane),
    .replay_index        (replay_index),
    .replay_entry        (replay_entry),
    .replay_window_valid (replay_window_valid),
    .replay_tag          (replay_tag)
  );

  // Snapshot buffer
  logic                   lane_valid;
  logic [7:0]             lane_sample;
  logic [11:0]            lane_index;
  logic [2:0]             lane_entry;
  logic                   lane_window_valid;
  gilia_pkg::window_tag_t lane_tag;

  snapshot_buffer u_snapshot (
    .clk                 (clk),
    .reset               (reset_snapshot),
    .scan_en             (scan_en),
    .flush               (flush),
    .sample_data         (sample_data),
    .sample_valid        (sample_valid),
    .capture_enable      (capture_enable),
    .capture_done        (capture_done),
    .replay_valid        (replay_valid),
    .replay_lane         (replay_lane),
    .replay_index        (replay_index),
    .replay_entry        (replay_entry),
    .replay_window_valid (replay_window_valid),
    .replay_tag          (replay_tag),
    .lane_valid          (lane_valid),
    .lane_sample         (lane_sample),
    .lane_index          (lane_index),
    .lane_entry          (lane_entry),
    .lane_window_valid   (lane_window_valid),
    .lane_tag            (lane_tag)
  );

  // Carrier wipe-off
  logic                   wiped_valid;
  logic                   wiped_sign_i;
  logic                   wiped_sign_q;
  logic                   wiped_window_valid;
  gilia_pkg::window_tag_t wiped_tag;

  carrier_wipeoff u_wipeoff (
    .clk               (clk),
    .reset             (reset_wipeoff),
    .scan_en           (scan_en),
    .flush             (flush),
    .entry_word        (entry_word),
    .lane_valid        (lane_valid),
    .lane_sample       (lane_sample),
    .lane_index        (lane_index),
    .lane_entry        (lane_entry),
    .lane_window_valid (lane_window_valid),
    .lane_tag          (lane_tag),
    .sample_valid      (wiped_valid),
    .sample_sign_i     (wiped_sign_i),
    .sample_sign_q     (wiped_sign_q),
    .window_valid      (wiped_window_valid),
    .window_tag        (wiped_tag)
  );

  // Matched filter
  logic                   partial_valid;
  gilia_pkg::window_tag_t partial_tag;
  logic [7:0][8:0]        partial_i;
  logic [7:0][8:0]        partial_q;

  matched_filter #(
    .COLUMNS (1024)
  ) u_matched_filter (
    .clk           (clk),
    .reset         (reset_matched_filter),
    .scan_en       (scan_en),
    .flush         (flush),
    .code_write    (code_write),
    .code_group    (code_group),
    .code_chips    (code_chips),
    .sample_valid  (wiped_valid),
    .sample_sign_i (wiped_sign_i),
    .sample_sign_q (wiped_sign_q),
    .window_valid  (wiped_window_valid),
    .window_tag    (wiped_tag),
    .partial_valid (partial_valid),
    .partial_tag   (partial_tag),
    .partial_i     (partial_i),
    .partial_q     (partial_q)
  );

  // Doppler FFT
  logic                   bin_valid;
  gilia_pkg::window_tag_t bin_tag;
  logic [15:0][8:0]       bin_magnitude;

  doppler_fft u_fft (
    .clk           (clk),
    .reset         (reset_fft),
    .scan_en       (scan_en),
    .flush         (flush),
    .partial_valid (partial_valid),
    .partial_tag   (partial_tag),
    .partial_i     (partial_i),
    .partial_q     (partial_q),
    .bin_valid     (bin_valid),
    .bin_tag       (bin_tag),
    .bin_magnitude (bin_magnitude)
  );

  // Noncoherent accumulator
  logic                   final_valid;
  gilia_pkg::window_tag_t final_tag;
  logic [15:0][11:0]      final_sum;

  noncoherent_accumulator u_accumulator (
    .clk           (clk),
    .reset         (reset_accumulator),
    .scan_en       (scan_en),
    .flush         (flush),
    .bin_valid     (bin_valid),
    .bin_tag       (bin_tag),
    .bin_magnitude (bin_magnitude),
    .final_valid   (final_valid),
    .final_tag     (final_tag),
    .final_sum     (final_sum)
  );

  // Detector
  logic        word_valid;
  logic        word_possible;
  logic [29:0] word;
  logic        word_is_crossing;

  detector u_detector (
    .clk              (clk),
    .reset            (reset_detector),
    .scan_en          (scan_en),
    .flush            (flush),
    .abort_end        (abort_end),
    .pass_start       (pass_start),
    .threshold        (threshold),
    .final_valid      (final_valid),
    .final_tag        (final_tag),
    .final_sum        (final_sum),
    .word_valid       (word_valid),
    .word_possible    (word_possible),
    .word             (word),
    .word_is_crossing (word_is_crossing),
    .end_begun        (end_begun),
    .pass_end_written (pass_end_written)
  );

  // Report queue
  report_queue u_queue (
    .clk               (clk),
    .reset             (reset_queue),
    .scan_en           (scan_en),
    .instance_id       (instance_id),
    .pass_start        (pass_start),
    .pass_entry_count  (pass_entry_count),
    .word_valid        (word_valid),
    .word_possible     (word_possible),
    .word              (word),
    .word_is_crossing  (word_is_crossing),
    .pass_end_written  (pass_end_written),
    .error_valid       (error_valid),
    .error_cause       (error_cause),
    .start_error_valid (start_error_valid),
    .start_error_cause (start_error_cause),
    .queue_free        (queue_free),
    .insert_valid      (insert_valid),
    .insert_data       (insert_data),
    .insert_taken      (insert_taken)
  );

endmodule
