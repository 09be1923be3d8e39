// ============================================================================
// fakeram_256x64.sv : simulation model of the 256 x 64 SRAM
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // Contents start unknown
  initial
    for (int a = 0; a < 256; a++)
      mem[a] = 'x;

  // Read data is unknown after a cycle without ce_in. Verilator turns an X
  // into a constant, so it gets random data instead to expose stale reads.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else begin
`ifdef VERILATOR
      rd_out <= {$urandom, $urandom};
`else
      rd_out <= 'x;
`endif
    end
  end

endmodule
