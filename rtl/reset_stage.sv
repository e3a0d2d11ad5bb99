// Reset distribution

module reset_stage #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset
);

  logic reset_pin;

  // Register rst_n at its pin
  always_ff @(posedge clk) begin
    reset_pin <= ~rst_n;
  end

  // Replicate one register per unit
  // Keep every copy, because synthesis would otherwise merge them back into one register
  // that drives the whole reset fanout.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic reset_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      reset_copy <= reset_pin;
    end

    assign reset[copy] = reset_copy;
  end

endmodule
