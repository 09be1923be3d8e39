// ============================================================================
// bf_status.sv : sticky status bits
// ============================================================================

module bf_status (
  input  logic        clk,
  input  logic        rst_n,

  // Events
  input  logic [3:0]  overflow,
  input  logic [3:0]  underflow,
  input  logic [3:0]  ramp_cut,
  input  logic        bad_packet,
  input  logic        slot_error,

  // Clear from a control write
  input  logic        clear,
  input  logic [13:0] clear_mask,

  // Ports
  output logic [3:0]  stat_overflow,
  output logic [3:0]  stat_underflow,
  output logic [3:0]  stat_ramp_cut,
  output logic        stat_bad_packet,
  output logic        stat_slot_error
);

  logic [13:0] events;
  logic [13:0] status_q;
  logic [13:0] cleared;

  // Mask order: overflow, underflow, ramp cut, bad packet, slot error
  assign events  = {slot_error, bad_packet, ramp_cut, underflow, overflow};
  assign cleared = clear ? clear_mask : 14'b0;

  // An event in the same cycle as a clear leaves its bit set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= (status_q & ~cleared) | events;
    end
  end

  assign stat_overflow   = status_q[3:0];
  assign stat_underflow  = status_q[7:4];
  assign stat_ramp_cut   = status_q[11:8];
  assign stat_bad_packet = status_q[12];
  assign stat_slot_error = status_q[13];

endmodule
