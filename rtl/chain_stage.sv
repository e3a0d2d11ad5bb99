// Chain stage

module chain_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic [WIDTH-1:0] west_data,
  output logic             west_valid,
  input  logic             insert_valid,
  input  logic [WIDTH-1:0] insert_data,
  output logic             insert_taken,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid
);

  logic             west_clock;
  logic             east_clock;
  logic             east_load;
  logic [WIDTH-1:0] east_next;

  // Register the west side
  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= in_valid;
    end
  end

  // Fill an empty slot with the inserted word
  assign insert_taken = insert_valid & ~west_valid;
  assign east_load = west_valid | insert_valid;
  assign east_next = west_valid ? west_data : insert_data;

  // Register the east side
  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  always_ff @(posedge east_clock) begin
    out_data <= east_next;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= east_load;
    end
  end

  // Check the reset values
  reset_values: assert property (@(posedge clk) $past(reset) ->
    (west_valid == 1'b0 && out_valid == 1'b0));

endmodule
