// Code writes against flushes

module code_write_flush (
  input  logic        clk,
  input  logic        reset,
  input  logic [1:0]  instance_id,
  input  logic        flit_valid,
  input  logic [15:0] flit,
  input  logic        flit_last,
  input  logic        start_accepted,
  input  logic        pass_end,
  input  logic        end_begun
);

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
  logic             busy;
  logic             flush;

  // Only an accepted START makes the block busy, until its pass ends or a reset
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start_request && !busy) begin
      busy <= start_accepted;
    end else if (pass_end) begin
      busy <= 1'b0;
    end
  end

  // An abort flushes only while busy, as in the pass sequencer
  assign flush = abort_request & busy & ~end_begun;

  packet_decoder u_decoder (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (1'b0),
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

  // A code write never meets a flush
  always_comb begin
    assert (!(code_write && flush));
  end

endmodule
