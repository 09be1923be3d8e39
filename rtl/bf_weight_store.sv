// ============================================================================
// bf_weight_store.sv : SRAM pair of one group with load and burst
// ============================================================================

module bf_weight_store (
  input  logic        clk,
  input  logic        rst_n,

  // Load request from the timer
  input  logic        ld_req,
  input  logic [5:0]  ld_beam,

  // Burst request from the decoder
  input  logic        wr_req,
  input  logic [5:0]  wr_beam,
  input  logic [95:0] wr_word,
  output logic        burst_active,

  // Load bus to the partition
  output logic        wl_valid,
  output logic [2:0]  wl_index,
  output logic [47:0] wl_data,

  // Activity
  output logic        ld_done,
  output logic        ld_active,
  output logic        busy
);

  // Operations
  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] LOAD  = 2'd1;
  localparam logic [1:0] BURST = 2'd2;

  logic [1:0] op_q;
  logic [1:0] op_next;
  logic [2:0] count_q;
  logic       ld_pending_q;
  logic       ld_first_q;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  // Loads and bursts run whole, one after the other, in the order their
  // requests arrived. A load and a burst that arrive together take the burst
  // first, which keeps port order.
  logic ld_waiting;
  logic wr_waiting;
  logic ld_first;
  logic op_free;

  assign ld_waiting = ld_req | ld_pending_q;
  assign wr_waiting = wr_req & (op_q != BURST);
  assign ld_first   = ld_pending_q ? ld_first_q : ~wr_waiting;
  assign op_free    = (op_q == IDLE)
                    | ((op_q == LOAD) & (count_q == 3'd7))
                    | ((op_q == BURST) & (count_q == 3'd3));

  always_comb begin
    op_next = op_q;
    if (op_free) begin
      if (wr_waiting && !(ld_waiting && ld_first)) begin
        op_next = BURST;
      end else if (ld_waiting) begin
        op_next = LOAD;
      end else begin
        op_next = IDLE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_q         <= IDLE;
      count_q      <= '0;
      ld_pending_q <= 1'b0;
      ld_first_q   <= 1'b0;
    end else begin
      op_q         <= op_next;
      count_q      <= op_free ? 3'd0 : count_q + 3'd1;
      ld_pending_q <= ld_waiting & ~(op_free & (op_next == LOAD));
      ld_first_q   <= ld_first;
    end
  end

  assign burst_active = (op_q == BURST);

  // ==========================================================================
  // SRAM input registers
  // ==========================================================================

  // A load reads words 0 to 3 of SRAM A, then of SRAM B. Burst word q goes to
  // both SRAMs at the same address.
  logic        a_ce_q;
  logic        b_ce_q;
  logic        write_q;
  logic [7:0]  a_addr_q;
  logic [7:0]  b_addr_q;
  logic [47:0] a_wd_q;
  logic [47:0] b_wd_q;
  logic        read_q;
  logic [2:0]  read_index_q;
  logic [5:0]  load_beam_q;
  logic [5:0]  beam;

  // A load keeps the beam it was requested with, because the timer may
  // request the next load before this one ends.
  always_ff @(posedge clk) begin
    if (op_free && op_next == LOAD) begin
      load_beam_q <= ld_beam;
    end
  end

  assign beam = (op_q == BURST) ? wr_beam : load_beam_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_ce_q  <= 1'b0;
      b_ce_q  <= 1'b0;
      write_q <= 1'b0;
      read_q  <= 1'b0;
    end else begin
      a_ce_q  <= ((op_q == LOAD) & ~count_q[2]) | (op_q == BURST);
      b_ce_q  <= ((op_q == LOAD) & count_q[2]) | (op_q == BURST);
      write_q <= (op_q == BURST);
      read_q  <= (op_q == LOAD);
    end
  end

  always_ff @(posedge clk) begin
    a_addr_q     <= {beam, count_q[1:0]};
    b_addr_q     <= {beam, count_q[1:0]};
    a_wd_q       <= wr_word[47:0];
    b_wd_q       <= wr_word[95:48];
    read_index_q <= count_q;
  end

  // ==========================================================================
  // SRAM pair
  // ==========================================================================

  // Only bits 47:0 of a word hold weights; the upper 16 are written as zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] a_rd;
  logic [63:0] b_rd;
  /* verilator lint_on UNUSEDSIGNAL */

  bf_sram_256x64 u_sram_a (
    .clk  (clk),
    .ce   (a_ce_q),
    .we   (write_q),
    .addr (a_addr_q),
    .wd   ({16'b0, a_wd_q}),
    .rd   (a_rd)
  );

  bf_sram_256x64 u_sram_b (
    .clk  (clk),
    .ce   (b_ce_q),
    .we   (write_q),
    .addr (b_addr_q),
    .wd   ({16'b0, b_wd_q}),
    .rd   (b_rd)
  );

  // ==========================================================================
  // Read data and load bus
  // ==========================================================================

  // The macro's read data is defined only in the cycle after a read
  logic       read_data_q;
  logic [2:0] read_data_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_data_q <= 1'b0;
      wl_valid    <= 1'b0;
    end else begin
      read_data_q <= read_q;
      wl_valid    <= read_data_q;
    end
  end

  always_ff @(posedge clk) begin
    read_data_index_q <= read_index_q;
    if (read_data_q) begin
      wl_index <= read_data_index_q;
      wl_data  <= read_data_index_q[2] ? b_rd[47:0] : a_rd[47:0];
    end
  end

  assign ld_done   = wl_valid & (wl_index == 3'd7);
  assign ld_active = ld_pending_q | (op_q == LOAD) | read_q | read_data_q | wl_valid;
  assign busy      = (op_q != IDLE) | ld_pending_q | a_ce_q | b_ce_q | read_data_q | wl_valid;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
                   !$past(wl_valid) || !wl_valid || (wl_index == $past(wl_index) + 3'd1));

  assert property (@(posedge clk) disable iff (!rst_n)
                   !(write_q && read_q));

endmodule
