// ============================================================================
// bf_async_fifo.sv : output FIFO from core clock to front end
// ============================================================================

module bf_async_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         stop,
  output logic         overflow,
  output logic         underflow,
  output logic         quiet,
  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic [63:0]  read_data,
  output logic         read_valid
);

  typedef enum logic [1:0] {
    WAITING  = 2'd0,
    RUNNING  = 2'd1,
    DRAINING = 2'd2
  } read_state_t;

  function automatic logic [5:0] to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int b = 4; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  logic [127:0] entry [32];
  logic [31:0]  period_start;

  logic [5:0]   write_binary;
  logic [5:0]   write_gray;
  logic [5:0]   read_binary;
  logic [5:0]   read_gray;
  logic         underflow_toggle;
  logic         read_idle;

  // ==========================================================================
  // Crossings
  // ==========================================================================

  logic [5:0]   read_gray_seen;
  logic         read_running_seen;
  logic         underflow_toggle_seen;
  logic         read_idle_seen;
  logic [5:0]   write_gray_seen;
  logic         write_running_seen;
  logic         stop_seen;

  bf_sync #(.WIDTH(6)) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  bf_sync u_read_reset_sync (
    .clk (write_clk),
    .d   (read_rst_n),
    .q   (read_running_seen)
  );

  bf_sync u_underflow_sync (
    .clk (write_clk),
    .d   (underflow_toggle),
    .q   (underflow_toggle_seen)
  );

  bf_sync u_read_idle_sync (
    .clk (write_clk),
    .d   (read_idle),
    .q   (read_idle_seen)
  );

  bf_sync #(.WIDTH(6)) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  bf_sync u_write_reset_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_running_seen)
  );

  bf_sync u_stop_sync (
    .clk (read_clk),
    .d   (stop),
    .q   (stop_seen)
  );

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The write pointer is cleared eight core cycles after the write reset
  // starts, more than one front-end cycle, so the read side always sees the
  // reset before it sees the pointer jump.
  logic [7:0] write_reset_history;
  logic       write_clear;
  logic       write_open;
  logic [5:0] write_next;
  logic [5:0] write_fill;
  logic       write_room;
  logic       write_accept;
  logic       period_open;
  logic       underflow_toggle_last;

  assign write_clear  = write_reset_history[7] | !read_running_seen;
  assign write_open   = write_rst_n & !write_clear;
  assign write_accept = write_valid & write_open & write_room;
  assign write_next   = write_accept ? write_binary + 6'd1 : write_binary;
  assign write_fill   = write_next - to_binary(read_gray_seen);

  always_ff @(posedge write_clk) begin
    write_reset_history <= {write_reset_history[6:0], !write_rst_n};
  end

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= 6'd0;
      write_gray   <= 6'd0;
    end else if (write_accept) begin
      write_binary <= write_next;
      write_gray   <= to_gray(write_next);
    end
  end

  // Room is judged one cycle ahead from the pointers after this edge. The
  // read pointer it uses is one cycle older, which can only understate it.
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_room <= 1'b1;
    end else begin
      write_room <= write_fill < 6'd32;
    end
  end

  // The first entry written after a stop starts a new active period. The
  // flag travels with the entry, so the read side finds every period's
  // boundary however many stops it has yet to see.
  always_ff @(posedge write_clk) begin
    if (write_clear || stop) begin
      period_open <= 1'b1;
    end else if (write_accept) begin
      period_open <= 1'b0;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      entry[write_binary[4:0]]        <= write_data;
      period_start[write_binary[4:0]] <= period_open;
    end
  end

  // Underflow toggles that arrive while either side is in reset are taken
  // without an event, since a reset alone never reports one.
  always_ff @(posedge write_clk) begin
    underflow_toggle_last <= underflow_toggle_seen;
    if (!write_rst_n) begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else begin
      overflow  <= write_valid & write_open & !write_room;
      underflow <= read_running_seen & (underflow_toggle_seen != underflow_toggle_last);
    end
  end

  assign quiet = write_rst_n
               & read_running_seen
               & (write_reset_history == 8'd0)
               & (write_gray == read_gray_seen)
               & read_idle_seen
               & (underflow_toggle_seen == underflow_toggle_last)
               & !overflow
               & !underflow;

  // ==========================================================================
  // Read side
  // ==========================================================================

  // The read pointer and the underflow toggle are cleared on the second
  // front-end edge of the read reset, so the write side sees the reset
  // level before either of them changes.
  logic [1:0]  read_reset_history;
  logic        read_hold;
  logic        read_clear;
  logic [5:0]  read_fill;
  logic        entry_ready;
  logic        next_starts;
  logic [7:1]  boundary_near;
  logic        head_short;
  logic        start_ready;
  logic [5:0]  stop_end;
  logic        stop_marked;
  logic        stop_behind;
  logic        run_closed;
  logic        head_closed;
  logic        second_beat;
  logic        read_advance;
  read_state_t read_state;

  assign read_hold   = !read_rst_n | !write_running_seen;
  assign read_clear  = read_reset_history[1] | !write_running_seen;
  assign read_fill   = to_binary(write_gray_seen) - read_binary;
  assign entry_ready = read_fill != 6'd0;
  assign next_starts = period_start[read_binary[4:0]];

  always_ff @(posedge read_clk) begin
    read_reset_history <= {read_reset_history[0], !read_rst_n};
  end

  // Period boundaries among the seven entries after the head. Flags of
  // entries the read side does not yet see are masked off.
  always_comb begin
    for (int k = 1; k < 8; k++) begin
      boundary_near[k] = (read_fill > 6'(k))
                       & period_start[5'(read_binary[4:0] + 5'(k))];
    end
  end

  // A run starts on 8 entries of one period, which leaves a late sample
  // about 56 core cycles of margin. The other 24 entries hold an early
  // source and the tail of a run still going out when the next period
  // starts.
  assign head_short  = (read_fill < 6'd8) | (boundary_near != 7'd0);
  assign start_ready = entry_ready & !head_short;

  // A stop marks the entries written before it by the write pointer seen
  // while the stop is seen. Those entries belong to ended periods, so a
  // head among them is closed, and a run that reaches the mark with nothing
  // after it ends without an underflow. The mark is dropped once the read
  // side moves past it.
  assign stop_behind = stop_marked & (read_binary == stop_end);
  assign run_closed  = stop_seen | stop_behind;
  assign head_closed = stop_seen | (stop_marked & !stop_behind) | (boundary_near != 7'd0);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      stop_end    <= 6'd0;
      stop_marked <= 1'b0;
    end else if (stop_seen) begin
      stop_end    <= to_binary(write_gray_seen);
      stop_marked <= 1'b1;
    end else if (read_advance && stop_behind) begin
      stop_marked <= 1'b0;
    end
  end

  // Draining discards a closed period of fewer than 8 entries, the head
  // entry on leaving waiting and the rest up to the next period's first.
  always_comb begin
    read_advance = 1'b0;
    if (!read_hold) begin
      case (read_state)
        WAITING:  read_advance = entry_ready & head_short & head_closed;
        RUNNING:  read_advance = second_beat;
        DRAINING: read_advance = entry_ready & !next_starts;
        default:  read_advance = 1'b0;
      endcase
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= 6'd0;
      read_gray   <= 6'd0;
    end else if (read_advance) begin
      read_binary <= read_binary + 6'd1;
      read_gray   <= to_gray(read_binary + 6'd1);
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_reset_history[1]) begin
      underflow_toggle <= 1'b0;
    end else if (!read_hold && read_state == RUNNING && !second_beat
                 && !entry_ready && !run_closed) begin
      underflow_toggle <= !underflow_toggle;
    end
  end

  // ==========================================================================
  // Read state and beats
  // ==========================================================================

  logic run_continues;

  assign run_continues = entry_ready & !next_starts;

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_state  <= WAITING;
      second_beat <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      case (read_state)
        WAITING: begin
          if (start_ready) begin
            read_state  <= RUNNING;
            second_beat <= 1'b1;
            read_valid  <= 1'b1;
          end else if (entry_ready && head_closed) begin
            read_state <= DRAINING;
          end
        end
        RUNNING: begin
          if (second_beat) begin
            second_beat <= 1'b0;
            read_valid  <= 1'b1;
          end else if (run_continues) begin
            second_beat <= 1'b1;
            read_valid  <= 1'b1;
          end else begin
            read_state <= WAITING;
            read_valid <= 1'b0;
          end
        end
        DRAINING: begin
          if (!(entry_ready && !next_starts)) begin
            read_state <= WAITING;
          end
        end
        default: begin
          read_state <= WAITING;
          read_valid <= 1'b0;
        end
      endcase
    end
  end

  // Data is taken only with a beat, so it holds while read_valid is low.
  logic read_beat;
  logic read_first_beat;

  assign read_first_beat = !read_hold
                         & ((read_state == WAITING & start_ready)
                          | (read_state == RUNNING & !second_beat & run_continues));
  assign read_beat       = read_first_beat
                         | (!read_hold & read_state == RUNNING & second_beat);

  always_ff @(posedge read_clk) begin
    if (read_beat) begin
      read_data <= second_beat ? entry[read_binary[4:0]][127:64]
                               : entry[read_binary[4:0]][63:0];
    end
  end

  // Lags the state by one edge, so the write side sees an underflow toggle
  // before it sees the read side leave the running state.
  always_ff @(posedge read_clk) begin
    read_idle <= read_state != RUNNING;
  end

endmodule
