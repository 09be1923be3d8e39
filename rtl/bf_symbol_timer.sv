// ============================================================================
// bf_symbol_timer.sv : slot timing, load requests and gate enables
// ============================================================================

module bf_symbol_timer (
  input  logic            clk,
  input  logic            rst_n,

  // Sample in the port register
  input  logic            sample_valid,
  input  logic [2:0]      beat_marks,

  // Schedule read
  output logic [3:0]      read_symbol,
  input  logic [3:0][6:0] read_entry,

  // Loads
  output logic [3:0]      ld_req,
  output logic [3:0][5:0] ld_beam,
  input  logic [3:0]      ld_done,
  input  logic [3:0]      ld_active,

  // Broadcast
  output logic [3:0]      active_next,
  output logic            body_first,
  input  logic [3:0]      bc_valid,

  // Region activity
  input  logic [3:0]      store_busy,
  input  logic [3:0]      wr_req,
  input  logic            cfg_activity,
  input  logic [3:0]      st_idle,
  input  logic [3:0]      st_event,
  input  logic [3:0]      dfe_rst_n_sync,

  // Status event
  output logic            slot_error,

  // Regional gate enables
  output logic [3:0]      en_part_q,
  output logic [3:0]      en_sram_q,
  output logic            en_cfg_q
);

  localparam logic [3:0] LAST_SYMBOL = 4'd13;
  localparam logic [2:0] PART_HOLD   = 3'd4;

  logic [3:0] symbol_q;
  logic       timing_valid_q;
  logic       body_seen_q;
  logic [3:0] active_q;
  logic [3:0] loaded_q;
  logic [3:0] pending_q;
  logic       load_start_q;

  // ==========================================================================
  // Sample markers
  // ==========================================================================

  logic symbol_start;
  logic slot_start;
  logic plain_start;
  logic body_start;
  logic slot_misplaced;
  logic slot_missing;
  logic timing_error;
  logic advance;
  logic timing_valid_next;

  assign symbol_start = sample_valid & beat_marks[0];
  assign body_start   = sample_valid & beat_marks[1];
  assign slot_start   = symbol_start & beat_marks[2];
  assign plain_start  = symbol_start & ~beat_marks[2];

  assign slot_misplaced = slot_start & timing_valid_q & (symbol_q != LAST_SYMBOL);
  assign slot_missing   = plain_start & timing_valid_q & (symbol_q == LAST_SYMBOL);
  assign timing_error   = slot_misplaced | slot_missing;
  assign advance        = slot_start | (plain_start & timing_valid_q & ~slot_missing);

  assign timing_valid_next = slot_start | (timing_valid_q & ~slot_missing);

  // ==========================================================================
  // Symbol index and group activity
  // ==========================================================================

  logic [3:0] loaded_now;

  // A load that ends in the cycle of the symbol start still counts
  assign loaded_now  = loaded_q | (pending_q & ld_done);
  assign active_next = timing_error ? 4'b0000 : (advance ? loaded_now : active_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_q       <= '0;
      timing_valid_q <= 1'b0;
      active_q       <= '0;
      slot_error     <= 1'b0;
    end else begin
      timing_valid_q <= timing_valid_next;
      active_q       <= active_next;
      slot_error     <= timing_error;
      if (slot_start) begin
        symbol_q <= '0;
      end else if (advance) begin
        symbol_q <= symbol_q + 4'd1;
      end
    end
  end

  // ==========================================================================
  // Body start
  // ==========================================================================

  // Only the first body start of a symbol counts, and only with valid timing
  assign body_first = body_start & timing_valid_next & (symbol_start | ~body_seen_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      body_seen_q  <= 1'b0;
      load_start_q <= 1'b0;
    end else begin
      load_start_q <= body_first;
      if (symbol_start) begin
        body_seen_q <= body_first;
      end else if (body_first) begin
        body_seen_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Load requests
  // ==========================================================================

  // The schedule is read one cycle after the body start, so that a schedule
  // write accepted just before that sample is already in the table.
  logic [3:0] ld_req_next;

  assign read_symbol = (symbol_q == LAST_SYMBOL) ? 4'd0 : symbol_q + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_req <= '0;
    end else begin
      ld_req <= ld_req_next;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_load
    assign ld_req_next[g] = load_start_q & read_entry[g][6];

    always_ff @(posedge clk) begin
      if (ld_req_next[g]) begin
        ld_beam[g] <= read_entry[g][5:0];
      end
    end
  end

  // A load counts only while it is pending, that is until the next symbol
  // start or timing error.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_q  <= '0;
      pending_q <= '0;
    end else if (advance || timing_error) begin
      loaded_q  <= '0;
      pending_q <= '0;
    end else begin
      loaded_q  <= loaded_now;
      pending_q <= (pending_q & ~ld_done) | ld_req_next;
    end
  end

  // ==========================================================================
  // Gate enables
  // ==========================================================================

  // Each enable is high in the cycle before every edge at which its region
  // captures something. A partition also holds its gate for PART_HOLD cycles
  // after any activity, which covers the time its st_idle takes to fall.
  logic [3:0]      part_activity;
  logic [3:0][2:0] part_hold_q;
  logic [3:0]      en_part_next;
  logic [3:0]      en_sram_next;
  logic            en_cfg_next;

  assign part_activity = (sample_valid ? active_next : 4'b0000)
                       | bc_valid
                       | (active_next ^ active_q)
                       | ld_active
                       | ~st_idle
                       | st_event
                       | ~dfe_rst_n_sync;

  for (genvar g = 0; g < 4; g++) begin : g_part_hold
    assign en_part_next[g] = part_activity[g] | (part_hold_q[g] != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_hold_q[g] <= PART_HOLD;
      end else if (part_activity[g]) begin
        part_hold_q[g] <= PART_HOLD;
      end else if (part_hold_q[g] != 3'd0) begin
        part_hold_q[g] <= part_hold_q[g] - 3'd1;
      end
    end
  end

  assign en_sram_next = ld_req_next | wr_req | store_busy;
  assign en_cfg_next  = cfg_activity;

  // Reset opens every gate, so that every reset reaches every flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en_part_q <= '1;
      en_sram_q <= '1;
      en_cfg_q  <= 1'b1;
    end else begin
      en_part_q <= en_part_next;
      en_sram_q <= en_sram_next;
      en_cfg_q  <= en_cfg_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
                   symbol_q <= LAST_SYMBOL);

endmodule
