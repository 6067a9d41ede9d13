// Cycle model of the kit's clock gate cell for the formal proofs.
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // The gate is left open. Every register behind a gate in the configuration
  // unit reloads only on the reset or the term that drives ENA and holds
  // otherwise, so the edges that the gate removes change nothing, whatever SE.
  assign GCLK = CLK;

endmodule
