// ============================================================================
// ICGx1_ASAP7_75t_R.sv : simulation model of the integrated clock gate
// ============================================================================

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  // Transparent while CLK is low
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule
