// ======================================================================
// ICGx1_ASAP7_75t_R.sv          Clock gate cell model for local runs
// ======================================================================
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch <= ENA | SE;

  // An unknown enable passes no edge, so that a register behind a gate
  // whose enable lacks a reset term stays unknown in the four-state run.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
