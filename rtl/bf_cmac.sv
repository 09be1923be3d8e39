// ============================================================================
// bf_cmac.sv : pipelined complex multiply-accumulate
// ============================================================================

module bf_cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               operand_valid,
  input  logic               operand_first,
  input  logic signed [11:0] weight_i,
  input  logic signed [11:0] weight_q,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  output logic signed [30:0] acc_i,
  output logic signed [30:0] acc_q
);

  localparam int W = 29;

  typedef logic [W-1:0] row_t;

  // Carry-save adder of three rows, carry in the second result
  function automatic logic [1:0][W-1:0] csa(input row_t a, input row_t b, input row_t c);
    csa[0] = a ^ b ^ c;
    csa[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Partial products of a 12-bit signed weight and a 16-bit signed sample,
  // reduced to a sum and a carry row. The weight's sign bit has negative
  // value, so its row is inverted and the missing one goes in as row 12.
  function automatic logic [1:0][W-1:0] multiply(input logic [11:0] weight, input logic [15:0] sample_x);
    row_t              extended;
    logic [12:0][W-1:0] rows;
    logic [1:0][W-1:0] level1_a;
    logic [1:0][W-1:0] level1_b;
    logic [1:0][W-1:0] level1_c;
    logic [1:0][W-1:0] level1_d;
    logic [1:0][W-1:0] level2_a;
    logic [1:0][W-1:0] level2_b;
    logic [1:0][W-1:0] level2_c;
    logic [1:0][W-1:0] level3_a;
    logic [1:0][W-1:0] level3_b;
    logic [1:0][W-1:0] level4;

    extended = row_t'($signed(sample_x));
    for (int j = 0; j < 11; j++) begin
      rows[j] = weight[j] ? (extended << j) : '0;
    end
    rows[11] = weight[11] ? ~(extended << 11) : '0;
    rows[12] = row_t'(weight[11]);

    level1_a = csa(rows[0], rows[1], rows[2]);
    level1_b = csa(rows[3], rows[4], rows[5]);
    level1_c = csa(rows[6], rows[7], rows[8]);
    level1_d = csa(rows[9], rows[10], rows[11]);

    level2_a = csa(level1_a[0], level1_a[1], level1_b[0]);
    level2_b = csa(level1_b[1], level1_c[0], level1_c[1]);
    level2_c = csa(level1_d[0], level1_d[1], rows[12]);

    level3_a = csa(level2_a[0], level2_a[1], level2_b[0]);
    level3_b = csa(level2_b[1], level2_c[0], level2_c[1]);

    level4 = csa(level3_a[0], level3_a[1], level3_b[0]);

    return csa(level4[0], level4[1], level3_b[1]);
  endfunction

  // ==========================================================================
  // Operand register
  // ==========================================================================

  logic        op_valid;
  logic        op_first;
  logic [11:0] op_wi;
  logic [11:0] op_wq;
  logic [15:0] op_xi;
  logic [15:0] op_xq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_first <= 1'b0;
    end else begin
      op_valid <= operand_valid;
      op_first <= operand_first;
    end
  end

  always_ff @(posedge clk) begin
    op_wi <= weight_i;
    op_wq <= weight_q;
    op_xi <= sample_i;
    op_xq <= sample_q;
  end

  // ==========================================================================
  // Partial products and compression
  // ==========================================================================

  logic              pp_valid;
  logic              pp_first;
  logic [1:0][W-1:0] pp_ii;
  logic [1:0][W-1:0] pp_qq;
  logic [1:0][W-1:0] pp_iq;
  logic [1:0][W-1:0] pp_qi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
      pp_first <= 1'b0;
    end else begin
      pp_valid <= op_valid;
      pp_first <= op_first;
    end
  end

  always_ff @(posedge clk) begin
    pp_ii <= multiply(op_wi, op_xi);
    pp_qq <= multiply(op_wq, op_xq);
    pp_iq <= multiply(op_wi, op_xq);
    pp_qi <= multiply(op_wq, op_xi);
  end

  // ==========================================================================
  // Final add and I/Q combine
  // ==========================================================================

  // The subtracted product enters as two inverted rows. Each carry row has
  // a free bit 0, and the two ones that complete the negation go there.
  logic [1:0][W-1:0] combine_i_a;
  logic [1:0][W-1:0] combine_i_b;
  logic [1:0][W-1:0] combine_q_a;
  logic [1:0][W-1:0] combine_q_b;

  assign combine_i_a = csa(pp_ii[0], pp_ii[1], ~pp_qq[0]);
  assign combine_i_b = csa(combine_i_a[0], combine_i_a[1] | row_t'(1), ~pp_qq[1]);
  assign combine_q_a = csa(pp_iq[0], pp_iq[1], pp_qi[0]);
  assign combine_q_b = csa(combine_q_a[0], combine_q_a[1], pp_qi[1]);

  logic         cb_valid;
  logic         cb_first;
  logic [W-1:0] cb_i;
  logic [W-1:0] cb_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cb_valid <= 1'b0;
      cb_first <= 1'b0;
    end else begin
      cb_valid <= pp_valid;
      cb_first <= pp_first;
    end
  end

  always_ff @(posedge clk) begin
    cb_i <= combine_i_b[0] + (combine_i_b[1] | row_t'(1));
    cb_q <= combine_q_b[0] + combine_q_b[1];
  end

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (cb_valid) begin
      if (cb_first) begin
        acc_i <= 31'($signed(cb_i));
        acc_q <= 31'($signed(cb_q));
      end else begin
        acc_i <= acc_i + 31'($signed(cb_i));
        acc_q <= acc_q + 31'($signed(cb_q));
      end
    end
  end

endmodule
