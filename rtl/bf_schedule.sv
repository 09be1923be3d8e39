// ============================================================================
// bf_schedule.sv : per-symbol beam schedule of the four groups
// ============================================================================

module bf_schedule (
  input  logic            clk,
  input  logic            rst_n,

  // Write from the decoder
  input  logic            write,
  input  logic [3:0]      write_symbol,
  input  logic [3:0][6:0] write_entry,

  // Read by the symbol timer
  input  logic [3:0]      read_symbol,
  output logic [3:0][6:0] read_entry
);

  localparam int SYMBOLS = 14;

  // Each entry is {active, beam[5:0]} for groups 3 down to 0
  logic [SYMBOLS-1:0][3:0][6:0] table_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_q <= '0;
    end else begin
      for (int s = 0; s < SYMBOLS; s++) begin
        if (write && (write_symbol == 4'(s))) begin
          table_q[s] <= write_entry;
        end
      end
    end
  end

  // The timer only asks for symbols 0 to 13
  assign read_entry = table_q[read_symbol];

endmodule
