// ============================================================================
// bf_round.sv : round and saturate to 16 bits
// ============================================================================

module bf_round (
  input  logic signed [30:0] acc,
  output logic signed [15:0] y
);

  logic signed [30:0] biased;
  logic signed [19:0] shifted;

  assign biased  = acc + 31'sd1024;
  assign shifted = 20'(biased >>> 11);

  assign y = (shifted > 20'sd32767)  ? 16'sh7fff
           : (shifted < -20'sd32767) ? 16'sh8001
           :                           shifted[15:0];

endmodule
