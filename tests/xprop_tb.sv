// Four-state reset bench
`timescale 1ns / 1ps

module xprop_tb;

  localparam int RESET_EDGES = 4;
  localparam int CHECKED_CYCLES = 400;
  localparam int PACKET_CYCLE = 100;
  localparam int SHOWN_ERRORS = 10;
  localparam logic [1:0] INSTANCE = 2'd1;

  // START to this instance with nothing loaded, refused as not ready
  localparam logic [15:0] START_FLIT = {1'b1, INSTANCE, 1'b0, 4'd4, 8'd0};
  localparam logic [31:0] REFUSAL = {INSTANCE, 3'd5, 7'b000_1000, 12'd0, 8'd1};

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

  int errors;
  int flits_seen;
  int reports_seen;
  int last_unknown;

  task automatic fail(input int edge_number, input string message);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("xprop_tb: ERROR after edge %0d: %s", edge_number, message);
    end
  endtask

  // Check that closed cycles hold every valid low
  task automatic check_closed(input int edge_number);
    if (sample_out_valid !== 1'b0 || config_out_valid !== 1'b0 || report_out_valid !== 1'b0) begin
      fail(edge_number, $sformatf("closed cycle with valids sample %b config %b report %b", sample_out_valid,
                                  config_out_valid, report_out_valid));
    end
  endtask

  // Check open cycles for unknown controls
  task automatic check_open(input int edge_number);
    if ($isunknown(sample_out_valid)) fail(edge_number, "sample_out_valid unknown");
    if ($isunknown(config_out_valid)) fail(edge_number, "config_out_valid unknown");
    if ($isunknown(report_out_valid)) fail(edge_number, "report_out_valid unknown");
    if ($isunknown(scan_out)) fail(edge_number, $sformatf("scan_out unknown (%b)", scan_out));

    // Judge config_out_last only with its valid, because it sits with the flit in the east data
    // register, which has no reset and stays unknown until the first flit crosses.
    if (config_out_valid === 1'b1) begin
      flits_seen++;
      if ($isunknown(config_out_last)) fail(edge_number, "config_out_last unknown with config_out_valid");
      if (config_out_flit !== START_FLIT || config_out_last !== 1'b1) begin
        fail(edge_number, $sformatf("config_out %h last %b, expected %h last 1", config_out_flit, config_out_last,
                                    START_FLIT));
      end
    end else if ($isunknown(config_out_last)) begin
      last_unknown++;
    end

    if (report_out_valid === 1'b1) begin
      reports_seen++;
      if ($isunknown(report_out_data)) begin
        fail(edge_number, $sformatf("report_out_data unknown (%h)", report_out_data));
      end else if (report_out_data !== REFUSAL) begin
        fail(edge_number, $sformatf("report %h, expected the refusal %h", report_out_data, REFUSAL));
      end else begin
        $display("xprop_tb: edge %0d: error report %h", edge_number, report_out_data);
      end
    end
  endtask

  // Clock
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Drive after each rising edge and check the outputs it set
  initial begin : main
    int edge_number;
    int first_open;

    errors = 0;
    flits_seen = 0;
    reports_seen = 0;
    last_unknown = 0;
    // The chains are closed after edges 2 to E1 + 3, where E1 is the last edge with rst_n low
    first_open = RESET_EDGES + 3;

    // Hold reset with idle chains and unknown data
    instance_id = INSTANCE;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    sample_in_valid = 1'b0;
    sample_in_data = 'x;
    config_in_valid = 1'b0;
    config_in_flit = 'x;
    config_in_last = 1'bx;
    report_in_valid = 1'b0;
    report_in_data = 'x;
    $display("xprop_tb: rst_n low for edges 0 to %0d, checks open after edge %0d", RESET_EDGES - 1, first_open);

    for (edge_number = 0; edge_number < first_open + CHECKED_CYCLES; edge_number++) begin
      @(posedge clk);
      #1;

      // Release reset and send the one packet
      rst_n = edge_number + 1 >= RESET_EDGES;
      config_in_valid = edge_number + 1 == first_open + PACKET_CYCLE;
      config_in_flit = config_in_valid ? START_FLIT : 'x;
      config_in_last = config_in_valid ? 1'b1 : 1'bx;
      if (config_in_valid) begin
        $display("xprop_tb: START flit at edge %0d", edge_number + 1);
      end

      // Check the cycle after this edge
      if (edge_number >= 2 && edge_number < first_open) begin
        check_closed(edge_number);
      end else if (edge_number >= first_open) begin
        check_open(edge_number);
      end
      if (edge_number % 100 == 99) begin
        $display("xprop_tb: edge %0d, %0d errors", edge_number + 1, errors);
      end
    end

    // Require the one flit and the one report
    if (flits_seen != 1) fail(edge_number, $sformatf("%0d flits at config_out, expected 1", flits_seen));
    if (reports_seen != 1) fail(edge_number, $sformatf("%0d reports at report_out, expected 1", reports_seen));
    $display("xprop_tb: %0d open cycles checked, %0d flit, %0d report, config_out_last unknown in %0d idle cycles",
             CHECKED_CYCLES, flits_seen, reports_seen, last_unknown);
    if (errors == 0) begin
      $display("xprop_tb: PASS");
    end else begin
      $display("xprop_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
