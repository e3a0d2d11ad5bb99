// Report queue and pending error

module report_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  instance_id,
  input  logic        pass_start,
  input  logic [3:0]  pass_entry_count,
  input  logic        word_valid,
  input  logic        word_possible,
  input  logic [29:0] word,
  input  logic        word_is_crossing,
  input  logic        pass_end_written,
  input  logic        error_valid,
  input  logic [6:0]  error_cause,
  input  logic        start_error_valid,
  input  logic [6:0]  start_error_cause,
  output logic [4:0]  queue_free,
  output logic        insert_valid,
  output logic [31:0] insert_data,
  input  logic        insert_taken
);

  localparam logic [2:0] KIND_ERROR = 3'd5;

  // Keep each control register's own name on its flops, which synthesis would give the control vector
  (* keep *) logic [4:0]  free_count;
  (* keep *) logic [3:0]  write_pointer;
  (* keep *) logic [3:0]  read_pointer;
  (* keep *) logic [3:0]  reserve;
  (* keep *) logic [13:0] dropped_count;

  logic        crossing_blocked;
  logic        queue_write;
  logic        crossing_dropped;
  logic        queue_read;
  logic [29:0] write_word;

  logic [15:0][29:0] queue_word;
  logic [29:0]       head_word;

  (* keep *) logic       pending_valid;
  logic       pending_clock;
  logic [6:0] pending_cause;
  logic [7:0] pending_count;
  logic       pending_taken;
  logic       pending_kept;
  logic       error_event;
  logic [1:0] error_events;
  logic [6:0] base_cause;
  logic [8:0] base_count;
  logic [8:0] error_total;

  logic [4:0]  free_count_next;
  logic [3:0]  write_pointer_next;
  logic [3:0]  read_pointer_next;
  logic [3:0]  reserve_next;
  logic [13:0] dropped_count_next;
  logic        pending_valid_next;
  logic [31:0] control;
  logic [31:0] control_next;
  logic        control_enable;
  logic        control_clock;

  // Drop a crossing when only the reserve is left
  assign crossing_blocked = free_count <= {1'b0, reserve};
  assign crossing_dropped = word_valid & word_is_crossing & crossing_blocked;
  assign queue_write = word_valid & ~crossing_dropped;

  // Take the pending error ahead of the queue head
  assign pending_taken = insert_taken & pending_valid;
  assign queue_read = insert_taken & ~pending_valid;

  // Move the pointers and count free words
  always_comb begin
    if (reset) begin
      write_pointer_next = 4'd0;
      read_pointer_next = 4'd0;
      free_count_next = 5'd16;
    end else begin
      write_pointer_next = write_pointer + 4'(queue_write);
      read_pointer_next = read_pointer + 4'(queue_read);
      free_count_next = free_count + 5'(queue_read) - 5'(queue_write);
    end
  end

  assign queue_free = free_count;

  // Count the reserve and dropped crossings
  always_comb begin
    if (reset) begin
      reserve_next = 4'd0;
      dropped_count_next = 14'd0;
    end else if (pass_start) begin
      reserve_next = pass_entry_count + 4'd3;
      dropped_count_next = 14'd0;
    end else begin
      reserve_next = reserve - 4'(queue_write & ~word_is_crossing);
      dropped_count_next = dropped_count + 14'(crossing_dropped & (dropped_count != 14'h3fff));
    end
  end

  // Put the dropped count into PASS_END
  assign write_word = pass_end_written ? {word[29:14], dropped_count} : word;

  // Store queue words, one gated group per entry
  for (genvar slot = 0; slot < 16; slot++) begin : g_slot
    logic        slot_clock;
    logic [29:0] slot_word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (queue_write & (write_pointer == 4'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_word <= write_word;
    end

    assign queue_word[slot] = slot_word;
  end

  // Read the head entry
  assign head_word = queue_word[read_pointer];

  // Merge errors into the pending error
  assign error_events = 2'(error_valid) + 2'(start_error_valid);
  assign error_event = error_valid | start_error_valid;
  assign pending_kept = pending_valid & ~pending_taken;
  assign base_cause = pending_kept ? pending_cause : 7'd0;
  assign base_count = pending_kept ? {1'b0, pending_count} : 9'd0;
  assign error_total = base_count + 9'(error_events);

  assign pending_valid_next = ~reset & (pending_kept | error_event);

  // Clock the pointers, counts and pending flag only for a start, a possible word, a read or an error
  // The detector's registered word_possible stands in for word_valid, whose threshold compare would
  // otherwise sit on the gate's enable path.
  assign control = {write_pointer, read_pointer, free_count, reserve, dropped_count, pending_valid};
  assign control_next = {write_pointer_next, read_pointer_next, free_count_next, reserve_next, dropped_count_next,
                         pending_valid_next};
  assign control_enable = reset | pass_start | word_possible | insert_taken | error_event;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    {write_pointer, read_pointer, free_count, reserve, dropped_count, pending_valid} <= control_next;
  end

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (error_event),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_cause <= base_cause | (error_valid ? error_cause : 7'd0) | (start_error_valid ? start_error_cause : 7'd0);
    if (error_total[8]) begin
      pending_count <= 8'hff;
    end else begin
      pending_count <= error_total[7:0];
    end
  end

  // Offer the next report to the chain
  // Bit 4 of the free count is set only when all 16 words are free.
  assign insert_valid = pending_valid | ~free_count[4];

  always_comb begin
    if (pending_valid) begin
      insert_data = {instance_id, KIND_ERROR, pending_cause, 12'd0, pending_count};
    end else begin
      insert_data = {instance_id, head_word};
    end
  end

  // Check the control gate against the next state and the report traffic
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past(reset || control_next != control) -> control == $past(control_next));
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    reset || pass_start || word_possible || insert_taken || error_valid || start_error_valid);

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (write_pointer == 4'd0 && read_pointer == 4'd0 && free_count == 5'd16 && reserve == 4'd0
     && dropped_count == 14'd0 && pending_valid == 1'b0));

endmodule
