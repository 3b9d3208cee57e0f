// ============================================================================
// ICGx2_ASAP7_75t_R.v : integrated clock gate, low-level latch
// ============================================================================

module ICGx2_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  // The open-low latch of the cell is modelled as a falling-edge flop with a
  // nonblocking load, so an enable that changes at a rising edge of CLK
  // cannot reach GCLK at that same edge. The two agree while ENA and SE change
  // only after rising edges, as they do in this design.
  always @(negedge CLK)
    enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
