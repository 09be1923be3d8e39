// ============================================================================
// bf_product_sequencer.sv : slot schedule of ramp lanes and products
// ============================================================================

module bf_product_sequencer #(
  parameter int N_MAC = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  sample_next,
  input  logic                  sample_valid,
  output logic                  lane_valid,
  output logic [1:0][3:0]       lane_index,
  output logic                  sample_load,
  output logic                  operand_valid,
  output logic                  operand_first,
  output logic [1:0]            operand_layer,
  output logic [N_MAC-1:0][3:0] operand_index,
  output logic [1:0]            capture,
  output logic                  push,
  output logic                  busy
);

  localparam int PUSH_STAGE = 15;
  localparam int TAIL_STAGE = 23;

  // ==========================================================================
  // Sample stages
  // ==========================================================================

  // stage[n] is high in the n-th cycle after the input register took a sample.
  logic [TAIL_STAGE:1] stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[TAIL_STAGE-1:1], sample_valid};
    end
  end

  assign sample_load = stage[2];
  assign push        = stage[PUSH_STAGE];
  assign busy        = sample_valid | (|stage);

  // ==========================================================================
  // Slot counter
  // ==========================================================================

  // Position 0 is the cycle of the input register. The lanes pick their
  // weights one cycle ahead of the slot, so their select runs from the
  // sample at the partition pin.
  logic [2:0] slot;
  logic [2:0] pick_slot;

  assign lane_valid = sample_valid | (slot != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot      <= 3'd0;
      pick_slot <= 3'd0;
    end else begin
      if (lane_valid) begin
        slot <= slot + 3'd1;
      end
      if (sample_next || pick_slot != 3'd0) begin
        pick_slot <= pick_slot + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Lane order
  // ==========================================================================

  assign lane_index[0] = (N_MAC == 4) ? {1'b0, pick_slot[0], pick_slot[2:1]} : {1'b0, pick_slot};
  assign lane_index[1] = lane_index[0] | 4'd8;

  // ==========================================================================
  // Product order
  // ==========================================================================

  logic       product_valid_d1;
  logic       product_valid_d2;
  logic [2:0] product_slot_d1;
  logic [2:0] product_slot_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid_d1 <= 1'b0;
      product_valid_d2 <= 1'b0;
    end else begin
      product_valid_d1 <= lane_valid;
      product_valid_d2 <= product_valid_d1;
    end
  end

  always_ff @(posedge clk) begin
    product_slot_d1 <= slot;
    product_slot_d2 <= product_slot_d1;
  end

  // With two CMACs each takes two antennas, one layer per cycle. With four
  // each takes one antenna on the odd positions, which its lane weights
  // reach one cycle later than on the even ones.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else if (N_MAC == 4) begin
      operand_valid <= product_valid_d2 & product_slot_d2[0];
    end else begin
      operand_valid <= product_valid_d2;
    end
  end

  always_ff @(posedge clk) begin
    if (N_MAC == 4) begin
      operand_first <= product_slot_d2[2:1] == 2'd0;
      operand_layer <= product_slot_d2[2:1];
      for (int m = 0; m < N_MAC; m++) begin
        operand_index[m] <= 4'(4 * m) | {2'b00, product_slot_d2[2:1]};
      end
    end else begin
      operand_first <= product_slot_d2[1:0] == 2'd0;
      operand_layer <= product_slot_d2[1:0];
      for (int m = 0; m < N_MAC; m++) begin
        operand_index[m] <= 4'(8 * m) | {1'b0, product_slot_d2};
      end
    end
  end

  // ==========================================================================
  // Result capture
  // ==========================================================================

  // capture[0] takes the first antenna of every CMAC, capture[1] the second.
  assign capture[0] = (N_MAC == 4) ? stage[14] : stage[10];
  assign capture[1] = (N_MAC == 4) ? 1'b0      : stage[14];

endmodule
