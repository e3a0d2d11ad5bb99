// Scan shift cell and memory models

// Clock gate: the enable latch is open while CLK is low, with the test enable ORed in
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// Snapshot memory: no storage, only the enable watch
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  integer edges = 0;
  integer enabled = 0;

  assign A_DOUT = 64'd0;

  // Count clock edges with the enable high, and enables that rise between edges
  always @(posedge A_CLK) begin
    edges = edges + 1;
    if (A_MEN) enabled = enabled + 1;
  end

  always @(posedge A_MEN) begin
    enabled = enabled + 1;
  end

  final begin
    $display("scan_shift_tb: memory %m A_MEN high %0d times over %0d clock edges", enabled, edges);
  end

endmodule

// Accumulator memory: no storage, only the enable watch on both ports
module RM_IHPSG13_2P_1024x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [9:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [9:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  integer a_edges = 0;
  integer a_enabled = 0;
  integer b_edges = 0;
  integer b_enabled = 0;

  assign A_DOUT = 32'd0;
  assign B_DOUT = 32'd0;

  // Count clock edges with an enable high, and enables that rise between edges
  always @(posedge A_CLK) begin
    a_edges = a_edges + 1;
    if (A_MEN) a_enabled = a_enabled + 1;
  end

  always @(posedge A_MEN) begin
    a_enabled = a_enabled + 1;
  end

  always @(posedge B_CLK) begin
    b_edges = b_edges + 1;
    if (B_MEN) b_enabled = b_enabled + 1;
  end

  always @(posedge B_MEN) begin
    b_enabled = b_enabled + 1;
  end

  final begin
    $display("scan_shift_tb: memory %m A_MEN high %0d times over %0d clock edges", a_enabled, a_edges);
    $display("scan_shift_tb: memory %m B_MEN high %0d times over %0d clock edges", b_enabled, b_edges);
  end

endmodule
