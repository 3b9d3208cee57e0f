// ============================================================================
// DFFHQNx1_ASAP7_75t_R.v : D flip-flop with inverted output
// ============================================================================

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    QN <= !D;

endmodule
