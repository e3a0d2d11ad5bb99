// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [31:0] lfsr [8];
  int          cycles;
  int          dump;
  string       dump_path;

  gilia_acq dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .instance_id      (2'd0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sample_in_data   (8'd0),
    .sample_in_valid  (1'b0),
    .sample_out_data  (),
    .sample_out_valid (),
    .config_in_flit   (16'd0),
    .config_in_valid  (1'b0),
    .config_in_last   (1'b0),
    .config_out_flit  (),
    .config_out_valid (),
    .config_out_last  (),
    .report_in_data   (32'd0),
    .report_in_valid  (1'b0),
    .report_out_data  (),
    .report_out_valid ()
  );

  always #(PERIOD / 2) clk = ~clk;

  // Shift a pseudo-random pattern into every chain, one bit a cycle on the falling edge
  initial begin
    logic [7:0] sampled;

    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("dump=%s", dump_path)) begin
      $display("scan_shift_tb: ERROR +cycles and +dump are needed");
      $finish;
    end
    dump = $fopen(dump_path, "w");
    if (dump == 0) begin
      $display("scan_shift_tb: ERROR cannot write %s", dump_path);
      $finish;
    end

    // Seed each chain differently, so that crossed chains show
    lfsr = '{32'h6a09_e667, 32'hbb67_ae85, 32'h3c6e_f372, 32'ha54f_f53a,
             32'h510e_527f, 32'h9b05_688c, 32'h1f83_d9ab, 32'h5be0_cd19};

    $display("scan_shift_tb: shifting %0d cycles of %0.1f ns with scan_en high", cycles, PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      sampled = scan_out;
      for (int chain = 0; chain < 8; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
      end
      $fwrite(dump, "%b %b\n", scan_in, sampled);
      if (cycle % 500 == 499) begin
        $display("scan_shift_tb: cycle %0d", cycle + 1);
      end
    end
    $fclose(dump);
    $display("scan_shift_tb: done after %0d cycles", cycles);
    $finish;
  end

endmodule
