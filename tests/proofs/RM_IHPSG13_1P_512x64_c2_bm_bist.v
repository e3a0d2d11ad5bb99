// Snapshot SRAM macro for formal proofs

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Keep 4 of the 512 words, selected by the two low address bits, because the full array gave
  // no induction result in 200 s. This holds only for a proof of depth 1. Each memory is then
  // accessed at one address in the step, the same in both designs, so a failing step of the
  // full array is also a failing step of this one with the addressed word in its slot.
  localparam int ADDRESS_BITS = 2;

  // Store the array as a packed vector, so a miter can compare two of them
  logic [2**ADDRESS_BITS-1:0][63:0] memory;
  logic [ADDRESS_BITS-1:0]          word_address;
  logic [63:0]                      read_word;

  assign word_address = A_ADDR[ADDRESS_BITS-1:0];

  // Write the bits that A_BM selects in the addressed word
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[word_address] <= (memory[word_address] & ~A_BM) | (A_DIN & A_BM);
    end
  end

  // Read, or pass the written word through when A_REN is set as well
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      read_word <= (memory[word_address] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      read_word <= memory[word_address];
    end
  end

  assign A_DOUT = read_word;

  // The BIST port and A_DLY are not modelled, so the BIST multiplexer must stay on the functional port
  always_comb begin
    assert (!A_BIST_EN);
  end

endmodule
