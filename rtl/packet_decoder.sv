// Configuration packet decoder

module packet_decoder (
  input  logic                                clk,
  input  logic                                reset,
  input  logic                                scan_en,
  input  logic [1:0]                          instance_id,
  input  logic                                flit_valid,
  input  logic [15:0]                         flit,
  input  logic                                flit_last,
  input  logic                                busy,
  output logic [gilia_pkg::ENTRIES-1:0][31:0] entry_word,
  output logic [gilia_pkg::ENTRIES-1:0]       entry_enable,
  output logic [gilia_pkg::ENTRIES-1:0]       entry_loaded,
  output logic [11:0]                         threshold,
  output logic                                threshold_loaded,
  output logic                                code_loaded,
  output logic                                code_write,
  output logic [6:0]                          code_group,
  output logic [14:0]                         code_chips,
  output logic                                start_request,
  output logic                                start_reuse,
  output logic                                abort_request,
  output logic                                error_valid,
  output logic [6:0]                          error_cause
);

  localparam logic [3:0] LOAD_CODE = 4'd1;
  localparam logic [3:0] LOAD_ENTRY = 4'd2;
  localparam logic [3:0] LOAD_THRESHOLD = 4'd3;
  localparam logic [3:0] START = 4'd4;
  localparam logic [3:0] ABORT = 4'd5;

  // Load items, the low bits of the load commands
  localparam logic [1:0] ITEM_CODE = 2'd1;
  localparam logic [1:0] ITEM_ENTRY = 2'd2;
  localparam logic [1:0] ITEM_THRESHOLD = 2'd3;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_OPEN,
    FRAME_SKIP
  } frame_state_t;

  frame_state_t frame_state;
  frame_state_t frame_next;

  logic       header;
  logic       addressed;
  logic [3:0] command;
  logic       load_command;
  logic       control_command;
  logic [6:0] last_index;
  logic [6:0] next_index;
  logic       final_flit;

  logic load_header;
  logic payload_write;
  logic load_complete;
  logic start_found;
  logic abort_found;
  logic framing_error;
  logic length_error;
  logic command_error;

  logic        frame_clock;
  logic [6:0]  frame_index;
  logic [1:0]  frame_item;
  logic [2:0]  frame_entry;
  logic [14:0] decoded_payload;

  logic decoded_load_header;
  logic decoded_write;
  logic decoded_complete;
  logic decoded_start;
  logic decoded_abort;
  logic decoded_framing_error;
  logic decoded_length_error;
  logic decoded_command_error;

  logic load_accepted;
  logic load_taken;
  logic load_refused;
  logic write_enable;
  logic set_loaded;
  logic item_code;
  logic item_entry;
  logic item_threshold;

  logic [gilia_pkg::ENTRIES-1:0] entry_selected;
  logic [gilia_pkg::ENTRIES-1:0] entry_write_low;
  logic [gilia_pkg::ENTRIES-1:0] entry_write_middle;
  logic [gilia_pkg::ENTRIES-1:0] entry_write_high;
  logic                          threshold_clock;

  // Decode the header fields
  assign header = flit[15];
  assign addressed = flit[12] | (flit[14:13] == instance_id);
  assign command = flit[11:8];
  assign load_command = (command == LOAD_CODE) | (command == LOAD_ENTRY) | (command == LOAD_THRESHOLD);
  assign control_command = (command == START) | (command == ABORT);

  // Find the last payload flit of the open load
  always_comb begin
    case (frame_item)
      ITEM_CODE: last_index = 7'd68;
      ITEM_ENTRY: last_index = 7'd2;
      default: last_index = 7'd0;
    endcase
  end

  assign next_index = frame_index + 7'd1;
  assign final_flit = next_index == last_index;

  // Follow the packet framing
  always_comb begin
    frame_next = frame_state;
    load_header = 1'b0;
    payload_write = 1'b0;
    load_complete = 1'b0;
    start_found = 1'b0;
    abort_found = 1'b0;
    framing_error = 1'b0;
    length_error = 1'b0;
    command_error = 1'b0;

    if (flit_valid && header) begin
      length_error = frame_state == FRAME_OPEN;
      frame_next = FRAME_SKIP;
      if (addressed) begin
        if (load_command) begin
          load_header = 1'b1;
          if (flit_last) begin
            length_error = 1'b1;
            frame_next = FRAME_IDLE;
          end else begin
            frame_next = FRAME_OPEN;
          end
        end else if (control_command) begin
          if (flit_last) begin
            start_found = command == START;
            abort_found = command == ABORT;
            frame_next = FRAME_IDLE;
          end else begin
            length_error = 1'b1;
          end
        end else begin
          command_error = 1'b1;
        end
      end
    end else if (flit_valid) begin
      case (frame_state)
        FRAME_IDLE: begin
          framing_error = 1'b1;
          frame_next = FRAME_SKIP;
        end
        FRAME_OPEN: begin
          payload_write = 1'b1;
          if (final_flit && flit_last) begin
            load_complete = 1'b1;
            frame_next = FRAME_IDLE;
          end else if (final_flit) begin
            length_error = 1'b1;
            frame_next = FRAME_SKIP;
          end else if (flit_last) begin
            length_error = 1'b1;
            frame_next = FRAME_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Register the flit fields
  // Stage 2 of a flit reads the frame fields in the cycle after its stage 1, before the next
  // flit can change them. The index restarts one below zero at each header, so in that cycle
  // it holds the number of the payload flit just registered.
  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (flit_valid),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    decoded_payload <= flit[14:0];
    if (header) begin
      frame_index <= 7'h7f;
      frame_item <= flit[9:8];
      frame_entry <= flit[2:0];
    end else begin
      frame_index <= next_index;
    end
  end

  // Register the framing state and events
  always_ff @(posedge clk) begin
    if (reset) begin
      frame_state <= FRAME_IDLE;
      decoded_load_header <= 1'b0;
      decoded_write <= 1'b0;
      decoded_complete <= 1'b0;
      decoded_start <= 1'b0;
      decoded_abort <= 1'b0;
      decoded_framing_error <= 1'b0;
      decoded_length_error <= 1'b0;
      decoded_command_error <= 1'b0;
    end else begin
      frame_state <= frame_next;
      decoded_load_header <= load_header;
      decoded_write <= payload_write;
      decoded_complete <= load_complete;
      decoded_start <= start_found;
      decoded_abort <= abort_found;
      decoded_framing_error <= framing_error;
      decoded_length_error <= length_error;
      decoded_command_error <= command_error;
    end
  end

  // Accept or refuse a load at its header
  assign load_taken = decoded_load_header & ~busy;
  assign load_refused = decoded_load_header & busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_accepted <= 1'b0;
    end else if (decoded_load_header) begin
      load_accepted <= ~busy;
    end
  end

  assign write_enable = decoded_write & load_accepted;
  assign set_loaded = decoded_complete & load_accepted;
  assign item_code = frame_item == ITEM_CODE;
  assign item_entry = frame_item == ITEM_ENTRY;
  assign item_threshold = frame_item == ITEM_THRESHOLD;

  // Raise requests and errors
  assign start_request = decoded_start;
  assign start_reuse = decoded_payload[0];
  assign abort_request = decoded_abort;
  assign error_valid = decoded_framing_error | decoded_length_error | decoded_command_error | load_refused;
  assign error_cause = {decoded_command_error, 3'b000, load_refused, decoded_length_error, decoded_framing_error};

  // Pass code groups to the matched filter
  assign code_write = write_enable & item_code;
  assign code_group = frame_index;
  assign code_chips = decoded_payload;

  // Select the entry and payload flit written
  always_comb begin
    for (int entry = 0; entry < gilia_pkg::ENTRIES; entry++) begin
      entry_selected[entry] = item_entry & (frame_entry == 3'(entry));
      entry_write_low[entry] = write_enable & entry_selected[entry] & (frame_index == 7'd0);
      entry_write_middle[entry] = write_enable & entry_selected[entry] & (frame_index == 7'd1);
      entry_write_high[entry] = write_enable & entry_selected[entry] & (frame_index == 7'd2);
    end
  end

  // Update loaded flags and entry enables
  always_ff @(posedge clk) begin
    if (reset) begin
      code_loaded <= 1'b0;
      threshold_loaded <= 1'b0;
      entry_loaded <= '0;
      entry_enable <= '0;
    end else begin
      if (load_taken & item_code) begin
        code_loaded <= 1'b0;
      end else if (set_loaded & item_code) begin
        code_loaded <= 1'b1;
      end
      if (load_taken & item_threshold) begin
        threshold_loaded <= 1'b0;
      end else if (set_loaded & item_threshold) begin
        threshold_loaded <= 1'b1;
      end
      for (int entry = 0; entry < gilia_pkg::ENTRIES; entry++) begin
        if (load_taken & entry_selected[entry]) begin
          entry_loaded[entry] <= 1'b0;
        end else if (set_loaded & entry_selected[entry]) begin
          entry_loaded[entry] <= 1'b1;
        end
        if (entry_write_high[entry]) begin
          entry_enable[entry] <= decoded_payload[2];
        end
      end
    end
  end

  // Store NCO words, one gated group per payload flit
  for (genvar entry = 0; entry < gilia_pkg::ENTRIES; entry++) begin : g_entry
    logic        low_clock;
    logic        middle_clock;
    logic        high_clock;
    logic [14:0] word_low;
    logic [14:0] word_middle;
    logic [1:0]  word_high;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (entry_write_low[entry]),
      .test_enable (scan_en),
      .gated_clk   (low_clock)
    );

    clock_gate u_middle_gate (
      .clk         (clk),
      .enable      (entry_write_middle[entry]),
      .test_enable (scan_en),
      .gated_clk   (middle_clock)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (entry_write_high[entry]),
      .test_enable (scan_en),
      .gated_clk   (high_clock)
    );

    always_ff @(posedge low_clock) begin
      word_low <= decoded_payload;
    end

    always_ff @(posedge middle_clock) begin
      word_middle <= decoded_payload;
    end

    always_ff @(posedge high_clock) begin
      word_high <= decoded_payload[1:0];
    end

    assign entry_word[entry] = {word_high, word_middle, word_low};
  end

  // Store the threshold
  clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (write_enable & item_threshold),
    .test_enable (scan_en),
    .gated_clk   (threshold_clock)
  );

  always_ff @(posedge threshold_clock) begin
    threshold <= decoded_payload[11:0];
  end

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (frame_state == FRAME_IDLE && decoded_load_header == 1'b0 && decoded_write == 1'b0
     && decoded_complete == 1'b0 && decoded_start == 1'b0 && decoded_abort == 1'b0
     && decoded_framing_error == 1'b0 && decoded_length_error == 1'b0 && decoded_command_error == 1'b0
     && load_accepted == 1'b0 && code_loaded == 1'b0 && threshold_loaded == 1'b0
     && entry_loaded == '0 && entry_enable == '0));

endmodule
