// Reset distribution

module reset_stage #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              rst_n,
  output logic [COPIES-1:0] reset
);

  logic              reset_pin;
  logic              control_enable;
  logic              control_clock;

  // Clock the reset registers only while rst_n or a copy differs from the pin register
  // Each copy still follows rst_n two edges later, as with a free-running clock.
  assign control_enable = (~rst_n != reset_pin) | (reset != {COPIES{reset_pin}});

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  // Register rst_n at its pin
  always_ff @(posedge control_clock) begin
    reset_pin <= ~rst_n;
  end

  // Replicate one register per unit
  // Keep every copy, because synthesis would otherwise merge them back into one register
  // that drives the whole reset fanout.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic reset_copy;

    (* keep *)
    always_ff @(posedge control_clock) begin
      reset_copy <= reset_pin;
    end

    assign reset[copy] = reset_copy;
  end

  // Check the control gate against rst_n
  control_gate_closed: assert property (@(posedge clk) disable iff (scan_en)
    $past((~rst_n != reset_pin) || (reset != {COPIES{reset_pin}}))
    -> reset_pin == $past(~rst_n) && reset == {COPIES{$past(reset_pin)}});
  control_gate_open: assert property (@(posedge control_clock) disable iff (scan_en)
    (~rst_n != reset_pin) || (reset != {COPIES{reset_pin}}));

endmodule
