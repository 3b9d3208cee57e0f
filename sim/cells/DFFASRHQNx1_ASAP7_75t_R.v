// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v : D flip-flop, asynchronous set and reset
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK,
  input      RESETN,
  input      SETN
);

  // The Liberty state is QN itself, so SETN is its clear and RESETN its
  // preset. With both low, QN is low.
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;

endmodule
