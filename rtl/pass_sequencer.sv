// Pass sequencer

module pass_sequencer (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   start_request,
  input  logic                   start_reuse,
  input  logic                   abort_request,
  input  logic                   code_loaded,
  input  logic                   threshold_loaded,
  input  logic [7:0]             entry_loaded,
  input  logic [7:0]             entry_enable,
  input  logic [4:0]             queue_free,
  input  logic                   end_begun,
  input  logic                   pass_end_written,
  output logic                   busy,
  output logic                   snapshot_valid,
  output logic                   start_error_valid,
  output logic [6:0]             start_error_cause,
  output logic                   pass_start,
  output logic [3:0]             pass_entry_count,
  output logic                   flush,
  output logic                   abort_end,
  output logic                   capture_enable,
  input  logic                   capture_done,
  output logic                   replay_valid,
  output logic                   replay_lane,
  output logic [11:0]            replay_index,
  output logic [2:0]             replay_entry,
  output logic                   replay_window_valid,
  output gilia_pkg::window_tag_t replay_tag
);

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    SEARCH,
    DRAIN
  } state_t;

  localparam logic [11:0] LAST_INDEX = 12'd4091;
  localparam logic [11:0] FIRST_WINDOW_INDEX = 12'd1022;
  localparam logic [11:0] LAST_WINDOW_INDEX = 12'd4090;
  localparam logic [9:0] LAST_PHASE = 10'd1022;

  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) state_t state;

  logic [7:0] start_mask;
  logic [3:0][1:0] pair_count;
  logic [1:0][2:0] quad_count;
  logic [3:0] pass_reserve;
  logic start_not_ready;
  logic start_no_snapshot;
  logic start_no_room;
  logic start_refused;

  logic capture_begin;
  logic capture_finished;
  logic replay_begin;
  logic slot_end;
  logic entry_end;
  logic replay_over;
  logic [7:0] entry_remaining;
  logic [7:0] entry_source;
  logic [7:0] entry_lowest;
  logic [2:0] entry_next;
  logic opens_window;
  logic closes_window;
  logic reaches_pass_last;

  logic replay_gate_enable;
  logic replay_clk;
  logic [9:0] window_phase;
  logic [1:0] window_round;
  logic window_entry_first;
  logic window_pass_last;

  state_t state_next;
  logic   snapshot_valid_next;
  logic   replay_valid_next;
  logic   replay_window_valid_next;
  logic [4:0] control;
  logic [4:0] control_next;
  logic   control_enable;
  logic   control_clock;

  // Count the entries to search
  assign start_mask = entry_loaded & entry_enable;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_count[pair] = {1'b0, start_mask[2 * pair]} + {1'b0, start_mask[2 * pair + 1]};
  end

  assign quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
  assign quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};
  assign pass_entry_count = {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
  assign pass_reserve = pass_entry_count + 4'd3;

  // Check a start
  assign busy = state != IDLE;
  assign start_not_ready = ~code_loaded | ~threshold_loaded | ~|start_mask;
  assign start_no_snapshot = start_reuse & ~snapshot_valid;
  assign start_no_room = queue_free < {1'b0, pass_reserve};
  assign start_refused = busy | start_not_ready | start_no_snapshot | start_no_room;

  assign start_error_valid = start_request & start_refused;
  assign start_error_cause = {7{start_request}}
                           & {1'b0, start_no_room, start_no_snapshot, start_not_ready, busy, 2'b00};
  assign pass_start = start_request & ~start_refused;

  // Accept an abort until the detector has begun the end of the pass
  assign flush = abort_request & busy & ~end_begun;
  assign abort_end = flush;

  assign capture_enable = state == CAPTURE;

  // Sequence the slots
  assign capture_begin = pass_start & ~start_reuse;
  assign capture_finished = capture_enable & capture_done;
  assign replay_begin = (pass_start & start_reuse) | capture_finished;
  assign slot_end = replay_valid & (replay_index == LAST_INDEX);
  assign entry_end = slot_end & replay_lane;
  assign replay_over = entry_end & ~|entry_remaining;

  // Pick the lowest entry still to search
  assign entry_source = busy ? entry_remaining : start_mask;
  assign entry_lowest = entry_source & (~entry_source + 8'd1);
  assign entry_next[0] = |(entry_lowest & 8'b1010_1010);
  assign entry_next[1] = |(entry_lowest & 8'b1100_1100);
  assign entry_next[2] = |(entry_lowest & 8'b1111_0000);

  // Decode the tag of the next index
  assign opens_window = replay_index == FIRST_WINDOW_INDEX - 12'd1;
  assign closes_window = replay_index == LAST_WINDOW_INDEX;
  assign reaches_pass_last = (replay_index == LAST_WINDOW_INDEX - 12'd1) & replay_lane & ~|entry_remaining;

  // Step the state and flags
  always_comb begin
    if (reset) begin
      state_next = IDLE;
    end else if (flush) begin
      state_next = DRAIN;
    end else if (pass_end_written) begin
      state_next = IDLE;
    end else if (capture_begin) begin
      state_next = CAPTURE;
    end else if (replay_begin) begin
      state_next = SEARCH;
    end else if (replay_over) begin
      state_next = DRAIN;
    end else begin
      state_next = state;
    end
  end

  always_comb begin
    if (reset) begin
      snapshot_valid_next = 1'b0;
    end else if (capture_begin) begin
      snapshot_valid_next = 1'b0;
    end else if (capture_finished & ~flush) begin
      snapshot_valid_next = 1'b1;
    end else begin
      snapshot_valid_next = snapshot_valid;
    end
  end

  always_comb begin
    replay_valid_next = replay_valid;
    replay_window_valid_next = replay_window_valid;
    if (reset | flush) begin
      replay_valid_next = 1'b0;
      replay_window_valid_next = 1'b0;
    end else begin
      if (replay_begin) begin
        replay_valid_next = 1'b1;
      end else if (replay_over) begin
        replay_valid_next = 1'b0;
      end

      if (replay_valid & opens_window) begin
        replay_window_valid_next = 1'b1;
      end else if (closes_window) begin
        replay_window_valid_next = 1'b0;
      end
    end
  end

  // Clock the state and flags only when one of them changes
  assign control = {state, snapshot_valid, replay_valid, replay_window_valid};
  assign control_next = {state_next, snapshot_valid_next, replay_valid_next, replay_window_valid_next};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {state, snapshot_valid, replay_valid, replay_window_valid} <= control_next;
  end

  // Step the replay counters and tags
  assign replay_gate_enable = pass_start | capture_done | replay_valid;

  clock_gate u_replay_gate (
    .clk         (clk),
    .enable      (replay_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    if (capture_begin) begin
      entry_remaining <= start_mask;
    end else if (replay_begin | entry_end) begin
      entry_remaining <= entry_source & ~entry_lowest;
      replay_entry <= entry_next;
    end

    if (replay_begin) begin
      replay_lane <= 1'b0;
    end else if (slot_end) begin
      replay_lane <= ~replay_lane;
    end

    if (replay_begin | slot_end) begin
      replay_index <= '0;
    end else begin
      replay_index <= replay_index + 12'd1;
    end

    if (opens_window | (window_phase == LAST_PHASE)) begin
      window_phase <= '0;
    end else begin
      window_phase <= window_phase + 10'd1;
    end

    if (opens_window) begin
      window_round <= '0;
    end else if (window_phase == LAST_PHASE) begin
      window_round <= window_round + 2'd1;
    end

    window_entry_first <= opens_window & ~replay_lane;
    window_pass_last <= reaches_pass_last;
  end

  always_comb begin
    replay_tag.entry_first = window_entry_first;
    replay_tag.pass_last = window_pass_last;
    replay_tag.entry = replay_entry;
    replay_tag.offset = replay_lane;
    replay_tag.round = window_round;
    replay_tag.phase = window_phase;
  end

  // Check the control gate against the next state and the requests
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && state == IDLE && !start_request && !abort_request && !replay_valid && !replay_window_valid));

  // Keep the replay gate check out of synthesis. Yosys removes assertions, but reading them first
  // renumbers its internal nets, and ABC then maps the whole netlist differently.
`ifndef SYNTHESIS
  // Check the replay gate against the start, the end of capture and the replay valid
  replay_gate_open: assert property (@(posedge replay_clk) disable iff (scan_en)
    pass_start || capture_done || replay_valid);
`endif

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (state == IDLE && snapshot_valid == 1'b0 && replay_valid == 1'b0 && replay_window_valid == 1'b0));

endmodule
