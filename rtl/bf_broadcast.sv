// ============================================================================
// bf_broadcast.sv : broadcast register to the four partitions
// ============================================================================

module bf_broadcast (
  input  logic         clk,
  input  logic         rst_n,

  // Port register and timer
  input  logic         sample_valid,
  input  logic [127:0] beat_data,
  input  logic         symbol_mark,
  input  logic         body_first,
  input  logic [3:0]   active_next,

  // Partitions
  output logic [127:0] bc_data,
  output logic         bc_sym,
  output logic         bc_body,
  output logic [3:0]   bc_valid,
  output logic [3:0]   ctl_active
);

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      bc_data <= beat_data;
    end
  end

  // A symbol-start sample already carries the activity of its new symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_sym     <= 1'b0;
      bc_body    <= 1'b0;
      bc_valid   <= '0;
      ctl_active <= '0;
    end else begin
      bc_sym     <= sample_valid & symbol_mark;
      bc_body    <= body_first;
      bc_valid   <= sample_valid ? active_next : 4'b0000;
      ctl_active <= active_next;
    end
  end

endmodule
