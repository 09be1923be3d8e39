// ============================================================================
// bf_sram_256x64.sv : wrapper of the 256 x 64 single-port SRAM
// ============================================================================

module bf_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wd,
  output logic [63:0] rd
);

  fakeram_256x64 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
