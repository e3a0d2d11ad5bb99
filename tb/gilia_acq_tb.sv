// Gilia-ACQ testbench

module gilia_acq_tb;

  localparam int STIM_DEPTH = 8192;
  localparam int FLIT_DEPTH = 8192;
  localparam int SAMPLE_DEPTH = 32768;
  localparam int EXPECT_DEPTH = 8192;
  localparam int LABEL_DEPTH = 256;
  localparam int HEADER_WORDS = 5;
  localparam int HISTORY = 8;
  localparam int SHOWN_ERRORS = 12;
  localparam int LANE_SAMPLES = 4092;
  localparam logic [31:0] MAGIC = 32'h4749_4c41;

  // Report kinds
  localparam logic [2:0] CROSSING = 3'd0;
  localparam logic [2:0] MARKER = 3'd1;
  localparam logic [2:0] MAX_POSITION = 3'd2;
  localparam logic [2:0] MAX_ENTRY = 3'd3;
  localparam logic [2:0] PASS_END = 3'd4;
  localparam logic [2:0] ERROR = 3'd5;

  // Pins
  logic clk;
  logic rst_n;
  logic [1:0] instance_id;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [7:0] sample_in_data;
  logic sample_in_valid;
  logic [7:0] sample_out_data;
  logic sample_out_valid;
  logic [15:0] config_in_flit;
  logic config_in_valid;
  logic config_in_last;
  logic [15:0] config_out_flit;
  logic config_out_valid;
  logic config_out_last;
  logic [31:0] report_in_data;
  logic report_in_valid;
  logic [31:0] report_out_data;
  logic report_out_valid;

  gilia_acq dut (
    .clk(clk),
    .rst_n(rst_n),
    .instance_id(instance_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sample_in_data(sample_in_data),
    .sample_in_valid(sample_in_valid),
    .sample_out_data(sample_out_data),
    .sample_out_valid(sample_out_valid),
    .config_in_flit(config_in_flit),
    .config_in_valid(config_in_valid),
    .config_in_last(config_in_last),
    .config_out_flit(config_out_flit),
    .config_out_valid(config_out_valid),
    .config_out_last(config_out_last),
    .report_in_data(report_in_data),
    .report_in_valid(report_in_valid),
    .report_out_data(report_out_data),
    .report_out_valid(report_out_valid)
  );

  // Case files
  logic [63:0] stim [STIM_DEPTH];
  logic [17:0] flits [FLIT_DEPTH];
  logic [7:0] samples [SAMPLE_DEPTH];
  logic [63:0] expected [EXPECT_DEPTH];
  logic [191:0] labels [LABEL_DEPTH];

  string test_name;
  string folder;
  logic verbose;
  real period_ns;
  int total_cycles;
  int own_total;
  int figure_edge;
  int check_count;

  // Inputs as driven, per edge, for the chain checks
  logic history_rst_n [HISTORY];
  logic history_sample_valid [HISTORY];
  logic [7:0] history_sample_data [HISTORY];
  logic history_flit_valid [HISTORY];
  logic history_flit_last [HISTORY];
  logic [15:0] history_flit [HISTORY];
  logic history_report_valid [HISTORY];
  logic [31:0] history_report [HISTORY];

  // Results
  int errors;
  int own_seen;
  int samples_checked;
  int flits_checked;
  int reports_checked;
  int passes_seen;
  int search_cycles;
  logic marker_open;
  logic want_max_entry;
  logic want_pass_end;
  logic [31:0] last_position;
  logic [31:0] junk;

  function automatic string describe(input logic [31:0] word);
    string text;
    text = $sformatf("%08h id %0d ", word, word[31:30]);
    case (word[29:27])
      CROSSING:
        text = {text, $sformatf("CROSSING offset %0d phase %0d bin %0d sum %0d", word[26], word[25:16], word[15:12],
                                word[11:0])};
      MAX_POSITION:
        text = {text, $sformatf("MAX_POSITION offset %0d phase %0d bin %0d sum %0d", word[26], word[25:16],
                                word[15:12], word[11:0])};
      MARKER: text = {text, $sformatf("MARKER entry %0d", word[26:24])};
      MAX_ENTRY: text = {text, $sformatf("MAX_ENTRY entry %0d none %0d", word[26:24], word[23])};
      PASS_END: text = {text, $sformatf("PASS_END aborted %0d dropped %0d", word[26], word[13:0])};
      ERROR: text = {text, $sformatf("ERROR causes %07b count %0d", word[26:20], word[7:0])};
      default: text = {text, $sformatf("kind %0d", word[29:27])};
    endcase
    return text;
  endfunction

  function automatic string label_text(input logic [191:0] value);
    string text;
    text = "";
    for (int index = 23; index >= 0; index--) begin
      text = {text, string'(value[8 * index +: 8])};
    end
    return text;
  endfunction

  task automatic fail(input int cycle, input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] next_junk(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Report word layouts, independent of the model
  task automatic check_layout(input int cycle, input logic [31:0] word);
    if (word[31:30] != instance_id) begin
      fail(cycle, $sformatf("own word with instance %0d: %s", word[31:30], describe(word)));
    end
    case (word[29:27])
      CROSSING: begin
        if (!marker_open) fail(cycle, $sformatf("crossing without a marker before it: %s", describe(word)));
        if (word[25:16] > 10'd1022) fail(cycle, $sformatf("crossing phase out of range: %s", describe(word)));
      end
      MARKER: begin
        if (word[23:0] != 0) fail(cycle, $sformatf("marker with bits [23:0] set: %s", describe(word)));
        marker_open = 1'b1;
      end
      MAX_POSITION: begin
        if (word[25:16] > 10'd1022) fail(cycle, $sformatf("maximum phase out of range: %s", describe(word)));
        last_position = word;
        want_max_entry = 1'b1;
      end
      MAX_ENTRY: begin
        if (!want_max_entry) fail(cycle, $sformatf("MAX_ENTRY without MAX_POSITION: %s", describe(word)));
        if (word[22:0] != 0) fail(cycle, $sformatf("MAX_ENTRY with bits [22:0] set: %s", describe(word)));
        if (word[23] && (word[26:24] != 0 || last_position[26:0] != 0)) begin
          fail(cycle, $sformatf("MAX_ENTRY none with a position or entry: %s", describe(word)));
        end
        want_max_entry = 1'b0;
        want_pass_end = 1'b1;
      end
      PASS_END: begin
        if (!want_pass_end) fail(cycle, $sformatf("PASS_END without the maximum words: %s", describe(word)));
        if (word[25:14] != 0) fail(cycle, $sformatf("PASS_END with bits [25:14] set: %s", describe(word)));
        want_pass_end = 1'b0;
        marker_open = 1'b0;
      end
      ERROR: begin
        if (word[19:8] != 0 || word[26:20] == 0 || word[7:0] == 0) begin
          fail(cycle, $sformatf("malformed error word: %s", describe(word)));
        end
      end
      default: fail(cycle, $sformatf("unknown report kind: %s", describe(word)));
    endcase
    if (want_max_entry && word[29:27] != MAX_POSITION && word[29:27] != ERROR) begin
      fail(cycle, $sformatf("MAX_POSITION not followed by MAX_ENTRY: %s", describe(word)));
      want_max_entry = 1'b0;
    end
    if (want_pass_end && word[29:27] != MAX_ENTRY && word[29:27] != ERROR) begin
      fail(cycle, $sformatf("MAX_ENTRY not followed by PASS_END: %s", describe(word)));
      want_pass_end = 1'b0;
    end
  endtask

  // Maximum position against the signal as it was built
  task automatic check_physical(input int cycle, input logic [31:0] word);
    logic [63:0] check;
    for (int index = 0; index < check_count; index++) begin
      check = expected[HEADER_WORDS + index];
      if (check[63:56] != 8'(passes_seen)) continue;
      if (word[29:27] == MAX_POSITION) begin
        if (word[25:16] != check[25:16] || word[15:12] != check[3:0]) begin
          fail(cycle, $sformatf("pass %0d maximum at phase %0d bin %0d, signal built for phase %0d bin %0d",
                                passes_seen, word[25:16], word[15:12], check[25:16], check[3:0]));
        end else begin
          $display("cycle %0d: pass %0d maximum at phase %0d bin %0d as built", cycle, passes_seen,
                   word[25:16], word[15:12]);
        end
        if (check[48] && word[26] != check[32]) begin
          fail(cycle, $sformatf("pass %0d maximum at offset %0d, signal built for offset %0d", passes_seen,
                                word[26], check[32]));
        end
      end else if (word[29:27] == MAX_ENTRY && check[49] && word[26:24] != check[42:40]) begin
        fail(cycle, $sformatf("pass %0d maximum in entry %0d, signal built for entry %0d", passes_seen,
                              word[26:24], check[42:40]));
      end
    end
  endtask

  task automatic check_own(input int cycle, input logic [31:0] word);
    logic [63:0] want;
    check_layout(cycle, word);
    if (own_seen >= own_total) begin
      fail(cycle, $sformatf("own word %0d beyond the %0d expected: %s", own_seen, own_total, describe(word)));
    end else begin
      want = expected[HEADER_WORDS + check_count + own_seen];
      if (verbose) begin
        $display("cycle %0d: own word %0d %s (model cycle %0d)", cycle, own_seen, describe(word), want[63:32]);
      end
      if (word != want[31:0]) begin
        fail(cycle, $sformatf("own word %0d differs: got %s, expected %s (model cycle %0d)", own_seen,
                              describe(word), describe(want[31:0]), want[63:32]));
      end
    end
    if (word[29:27] == MAX_POSITION || word[29:27] == MAX_ENTRY) begin
      check_physical(cycle, word);
    end
    if (word[29:27] == PASS_END) begin
      $display("cycle %0d: pass %0d ends, %s", cycle, passes_seen, describe(word));
      if (figure_edge != 0 && passes_seen == 0) begin
        search_cycles = cycle - figure_edge + 1;
        $display("FIGURE offset_cycles %0.2f", real'(search_cycles) / 16.0);
        $display("FIGURE pipeline_latency %0d", search_cycles - 16 * LANE_SAMPLES);
        if (own_seen < own_total) begin
          $display("cycle %0d: the model ends this pass at cycle %0d", cycle,
                   expected[HEADER_WORDS + check_count + own_seen][63:32]);
        end
      end
      passes_seen++;
    end
    own_seen++;
  endtask

  // Outputs after edge t carry the transfers taken at edge t-1.
  task automatic observe(input int cycle);
    int previous;
    logic open;
    previous = (cycle - 1) % HISTORY;
    open = history_rst_n[(cycle - 2) % HISTORY] && history_rst_n[(cycle - 3) % HISTORY];

    // Samples
    if (sample_out_valid !== (history_sample_valid[previous] && open)) begin
      fail(cycle, $sformatf("sample_out_valid %0d, expected %0d", sample_out_valid,
                            history_sample_valid[previous] && open));
    end else if (sample_out_valid) begin
      samples_checked++;
      if (sample_out_data !== history_sample_data[previous]) begin
        fail(cycle, $sformatf("sample_out_data %02h, expected %02h", sample_out_data, history_sample_data[previous]));
      end
    end

    // Packets
    if (config_out_valid !== (history_flit_valid[previous] && open)) begin
      fail(cycle, $sformatf("config_out_valid %0d, expected %0d", config_out_valid,
                            history_flit_valid[previous] && open));
    end else if (config_out_valid) begin
      flits_checked++;
      if (config_out_flit !== history_flit[previous] || config_out_last !== history_flit_last[previous]) begin
        fail(cycle, $sformatf("config_out %04h last %0d, expected %04h last %0d", config_out_flit, config_out_last,
                              history_flit[previous], history_flit_last[previous]));
      end
    end

    // Reports
    if (history_report_valid[previous] && open) begin
      reports_checked++;
      if (report_out_valid !== 1'b1 || report_out_data !== history_report[previous]) begin
        fail(cycle, $sformatf("upstream report %08h not forwarded (report_out valid %0d data %08h)",
                              history_report[previous], report_out_valid, report_out_data));
      end
    end else if (!open) begin
      if (report_out_valid !== 1'b0) begin
        fail(cycle, $sformatf("report_out valid in a closed cycle: %08h", report_out_data));
      end
    end else if (report_out_valid === 1'b1) begin
      check_own(cycle, report_out_data);
    end else if (report_out_valid !== 1'b0) begin
      fail(cycle, "report_out_valid unknown");
    end
  endtask

  // Drive one run from its case files and check every output cycle
  task automatic run_case();
    logic [63:0] line;
    int remaining;
    int stim_index;
    int flit_index;
    int sample_index;
    int slot;
    logic [1:0] sample_mode;
    logic [1:0] report_mode;
    logic config_mode;
    logic parity;
    logic [17:0] entry;

    // Watchdog
    fork
      begin
        #(period_ns * real'(total_cycles + 2000));
        $display("BENCH FAIL: watchdog expired at %0t", $time);
        $finish;
      end
    join_none

    errors = 0;
    own_seen = 0;
    passes_seen = 0;
    samples_checked = 0;
    flits_checked = 0;
    reports_checked = 0;
    search_cycles = 0;
    marker_open = 1'b0;
    want_max_entry = 1'b0;
    want_pass_end = 1'b0;
    last_position = '0;
    junk = 32'h1d87_2b41;
    scan_en = 1'b0;
    scan_in = '0;
    for (int index = 0; index < HISTORY; index++) begin
      history_rst_n[index] = 1'b0;
      history_sample_valid[index] = 1'b0;
      history_flit_valid[index] = 1'b0;
      history_report_valid[index] = 1'b0;
    end
    remaining = 0;
    stim_index = 0;
    flit_index = 0;
    sample_index = 0;
    line = '0;

    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      // Fetch the stimulus line for this edge
      if (remaining == 0) begin
        line = stim[stim_index];
        stim_index++;
        remaining = int'(line[63:40]);
        if (line[15:0] != 0) begin
          $display("cycle %0d: %s", cycle, label_text(labels[int'(line[15:0]) - 1]));
        end
      end
      remaining--;
      sample_mode = line[38:37];
      report_mode = line[36:35];
      config_mode = line[34];
      parity = cycle[0];
      slot = cycle % HISTORY;

      // Drive the pins for this edge
      junk = next_junk(junk);
      rst_n = line[39];
      sample_in_valid = sample_mode == 2'd1 || (sample_mode == 2'd2 && !parity) || (sample_mode == 2'd3 && parity);
      sample_in_data = junk[7:0];
      if (sample_in_valid) begin
        sample_in_data = samples[sample_index];
        sample_index++;
      end
      config_in_valid = 1'b0;
      config_in_last = junk[8];
      config_in_flit = junk[31:16];
      if (config_mode) begin
        entry = flits[flit_index];
        flit_index++;
        config_in_valid = entry[17];
        config_in_last = entry[16];
        config_in_flit = entry[15:0];
      end
      junk = next_junk(junk);
      report_in_valid = report_mode == 2'd1 || (report_mode == 2'd2 && !parity) || (report_mode == 2'd3 && parity);
      report_in_data = junk;
      history_rst_n[slot] = rst_n;
      history_sample_valid[slot] = sample_in_valid;
      history_sample_data[slot] = sample_in_data;
      history_flit_valid[slot] = config_in_valid;
      history_flit_last[slot] = config_in_last;
      history_flit[slot] = config_in_flit;
      history_report_valid[slot] = report_in_valid;
      history_report[slot] = report_in_data;

      // Observe the outputs after this edge
      @(posedge clk);
      @(negedge clk);
      if (cycle >= 3) begin
        observe(cycle);
      end
      if (cycle % 10000 == 9999) begin
        $display("cycle %0d: %0d of %0d own words, %0d errors", cycle + 1, own_seen, own_total, errors);
      end
    end

    if (own_seen != own_total) begin
      fail(total_cycles, $sformatf("%0d own words seen, %0d expected", own_seen, own_total));
      if (own_seen < own_total) begin
        $display("first missing word %0d: %s (model cycle %0d)", own_seen,
                 describe(expected[HEADER_WORDS + check_count + own_seen][31:0]),
                 expected[HEADER_WORDS + check_count + own_seen][63:32]);
      end
    end
    $display("gilia_acq_tb: %0d own words, %0d samples, %0d flits, %0d upstream reports checked, %0d errors",
             own_seen, samples_checked, flits_checked, reports_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin : main
    // Both initial blocks read the period, so that neither depends on the other's order at time 0.
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    verbose = $test$plusargs("verbose");
    $display("gilia_acq_tb: run %s", test_name);
    $readmemh({folder, "/", test_name, ".stim.hex"}, stim);
    $readmemh({folder, "/", test_name, ".flit.hex"}, flits);
    $readmemh({folder, "/", test_name, ".sample.hex"}, samples);
    $readmemh({folder, "/", test_name, ".expect.hex"}, expected);
    $readmemh({folder, "/", test_name, ".label.hex"}, labels);
    own_total = int'(expected[0][31:0]);
    instance_id = expected[1][1:0];
    total_cycles = int'(expected[2]);
    figure_edge = int'(expected[3]);
    check_count = int'(expected[4]);
    if (expected[0][63:32] != MAGIC || total_cycles <= 0 || own_total + check_count + HEADER_WORDS > EXPECT_DEPTH) begin
      $display("BENCH FAIL: case files for %s are missing or unreadable", test_name);
      $finish;
    end else begin
      $display("gilia_acq_tb: %0d cycles, %0d own words expected, instance %0d, period %0.2f ns", total_cycles,
               own_total, instance_id, period_ns);
      run_case();
    end
  end

endmodule
