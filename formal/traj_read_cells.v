// Long-record trajectory macro for the proofs

// Cut the macro at its pins
// The read proofs judge only the enables at the pins, so the output is free
// at every step.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [10:0] A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [10:0] A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  (* anyseq *) reg [63:0] data;

  assign A_DOUT = data;

endmodule
