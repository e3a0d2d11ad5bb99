// Noncoherent accumulator

module noncoherent_accumulator (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   bin_valid,
  input  gilia_pkg::window_tag_t bin_tag,
  input  logic [15:0][8:0]       bin_magnitude,
  output logic                   final_valid,
  output gilia_pkg::window_tag_t final_tag,
  output logic [15:0][11:0]      final_sum
);

  localparam int MACROS = 6;
  localparam int WORD_BITS = 32 * MACROS;

  logic                   issue_read;
  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic                   address_valid;
  (* keep *) logic                   read_valid;
  (* keep *) logic                   add_valid;
  logic                   address_clock;
  logic                   read_clock;
  logic                   add_clock;
  logic                   final_clock;
  gilia_pkg::window_tag_t address_tag;
  gilia_pkg::window_tag_t read_tag;
  gilia_pkg::window_tag_t add_tag;
  logic [15:0][8:0]       address_magnitude;
  logic [15:0][8:0]       read_magnitude;
  logic [15:0][8:0]       add_magnitude;
  logic                   add_writes;
  logic [WORD_BITS-1:0]   read_word;
  logic [12:0]            total [16];
  logic [WORD_BITS-1:0]   sum_word;
  logic [WORD_BITS-1:0]   final_word;
  logic [7:0]             control;
  logic [7:0]             control_next;
  logic                   control_enable;
  logic                   control_clock;

  // Rounds 1 and 2 read the stored sums
  assign issue_read = bin_valid && (bin_tag.round == 2'd1 || bin_tag.round == 2'd2);

  // Delay the magnitudes by the read latency
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (address_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  clock_gate u_add_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge address_clock) begin
    address_tag <= bin_tag;
    address_magnitude <= bin_magnitude;
  end

  always_ff @(posedge read_clock) begin
    read_tag <= address_tag;
    read_magnitude <= address_magnitude;
  end

  always_ff @(posedge add_clock) begin
    add_tag <= read_tag;
    add_magnitude <= read_magnitude;
  end

  // Rounds 0 and 1 write back
  assign add_writes = add_valid && (add_tag.round == 2'd0 || add_tag.round == 2'd1);

  // Add with saturation at 4,095
  always_comb begin
    for (int bin = 0; bin < gilia_pkg::BINS; bin++) begin
      total[bin] = 13'(read_word[12*bin +: 12]) + 13'(add_magnitude[bin]);
      sum_word[12*bin +: 12] = (total[bin] > 13'd4095) ? 12'd4095 : 12'(total[bin]);
    end
  end

  // Memory port registers for all six macros
  (* keep *) logic       read_enable_q;
  logic [9:0] read_address_q;
  (* keep *) logic       capture_q;
  (* keep *) logic       read_done_q;
  (* keep *) logic       write_enable_q;
  logic [9:0] write_address_q;
  logic       read_address_clock;
  logic       write_address_clock;

  // Step the stage valids and port controls, clocked only when one changes
  assign control = {address_valid, read_valid, add_valid, final_valid,
                    read_enable_q, capture_q, read_done_q, write_enable_q};
  assign control_next = (reset || flush) ? '0 : {bin_valid, address_valid, read_valid, add_valid,
                                                 issue_read, read_enable_q, capture_q, add_writes};
  assign control_enable = reset | (control_next != control);

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {address_valid, read_valid, add_valid, final_valid, read_enable_q, capture_q, read_done_q, write_enable_q}
      <= control_next;
  end

  clock_gate u_read_address_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (read_address_clock)
  );

  always_ff @(posedge read_address_clock) begin
    read_address_q <= bin_tag.phase;
  end

  clock_gate u_write_address_gate (
    .clk         (clk),
    .enable      (add_writes),
    .test_enable (scan_en),
    .gated_clk   (write_address_clock)
  );

  always_ff @(posedge write_address_clock) begin
    write_address_q <= add_tag.phase;
  end

  // A phase recurs only every 1,023 windows, so the ports never meet on one address
  assert property (@(posedge clk) disable iff (reset || scan_en)
    !(read_enable_q && write_enable_q && read_address_q == write_address_q));

  // One macro per 32-bit slice of the word, with its own data registers
  for (genvar index = 0; index < MACROS; index++) begin : memory
    logic [31:0] read_data;
    logic [31:0] read_data_q;
    logic [31:0] write_data_q;
    logic        capture_clock;
    logic        write_clock;

    // Capture straight from the macro, because the access leaves about 1.5 ns
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_q),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      read_data_q <= read_data;
    end

    // Round 0 adds to zero instead of the stale capture
    assign read_word[32*index +: 32] = read_done_q ? read_data_q : 32'd0;

    // Write data doubles as the final sum of every window
    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (add_valid),
      .test_enable (scan_en),
      .gated_clk   (write_clock)
    );

    always_ff @(posedge write_clock) begin
      write_data_q <= sum_word[32*index +: 32];
    end

    assign final_word[32*index +: 32] = write_data_q;

    sram_dp_1024x32 u_memory (
      .clk           (clk),
      .scan_en       (scan_en),
      .read_enable   (read_enable_q),
      .read_address  (read_address_q),
      .read_data     (read_data),
      .write_enable  (write_enable_q),
      .write_address (write_address_q),
      .write_data    (write_data_q)
    );
  end

  // Carry the tag with the final sums
  clock_gate u_final_gate (
    .clk         (clk),
    .enable      (add_valid),
    .test_enable (scan_en),
    .gated_clk   (final_clock)
  );

  always_ff @(posedge final_clock) begin
    final_tag <= add_tag;
  end

  assign final_sum = final_word;

  // Check the control gate against the next state and the bin valid
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || control_next != control);
  control_gate_idle: assert property (@(posedge control_clock) disable iff (scan_en)
    !(!reset && !bin_valid && control == '0));

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (address_valid == 1'b0 && read_valid == 1'b0 && add_valid == 1'b0 && final_valid == 1'b0
     && read_enable_q == 1'b0 && capture_q == 1'b0 && read_done_q == 1'b0 && write_enable_q == 1'b0));

endmodule
