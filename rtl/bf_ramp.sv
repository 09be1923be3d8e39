// ============================================================================
// bf_ramp.sv : weight sets and ramp from old to new
// ============================================================================

module bf_ramp (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sample_valid,
  input  logic              sample_sym,
  input  logic              sample_body,
  input  logic [4:0]        ramp_step,
  input  logic              load_valid,
  input  logic [2:0]        load_index,
  input  logic [47:0]       load_data,
  input  logic              lane_valid,
  input  logic [1:0][3:0]   lane_index,
  output logic [15:0][23:0] working,
  output logic              ramp_cut,
  output logic              busy
);

  // ==========================================================================
  // Step control
  // ==========================================================================

  logic       live;
  logic [4:0] step;
  logic [4:0] step_count;
  logic [4:0] step_length;

  logic       start;
  logic       live_now;
  logic [4:0] step_now;
  logic [4:0] count_now;
  logic [4:0] length_now;
  logic       step_full;
  logic       final_step;
  logic       cut_now;
  logic       lanes_now;
  logic       step_over;

  assign start      = sample_valid & sample_sym;
  assign live_now   = start | live;
  assign step_now   = start ? 5'd1 : step;
  assign count_now  = start ? 5'd0 : step_count;
  assign length_now = start ? ramp_step : step_length;
  assign step_full  = step_now == 5'd16;
  assign final_step = sample_valid & live_now & (step_full | sample_body);
  assign cut_now    = sample_valid & live_now & sample_body & !step_full;
  assign lanes_now  = sample_valid & live_now & !final_step;
  assign step_over  = count_now + 5'd1 >= length_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live        <= 1'b0;
      step        <= 5'd1;
      step_count  <= 5'd0;
      step_length <= 5'd18;
      ramp_cut    <= 1'b0;
    end else begin
      ramp_cut <= cut_now;
      if (sample_valid) begin
        live        <= live_now & !final_step;
        step_length <= length_now;
        if (step_over) begin
          step_count <= 5'd0;
          step       <= step_full ? 5'd16 : step_now + 5'd1;
        end else begin
          step_count <= count_now + 5'd1;
          step       <= step_now;
        end
      end
    end
  end

  // ==========================================================================
  // Sample step register
  // ==========================================================================

  // Held for the whole slot, so all 16 weights of a sample use one step.
  // The lanes never see step 16, which the copy of the new set covers.
  logic [3:0] lane_step;
  logic       lane_run;
  logic       copy_d1;
  logic       copy_d2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_step <= 4'd1;
      lane_run  <= 1'b0;
      copy_d1   <= 1'b0;
      copy_d2   <= 1'b0;
    end else begin
      copy_d1 <= final_step;
      copy_d2 <= copy_d1;
      if (sample_valid) begin
        lane_step <= step_now[3:0];
        lane_run  <= lanes_now;
      end
    end
  end

  // ==========================================================================
  // Old and new sets
  // ==========================================================================

  // A load beat is written two edges after the input register takes it. The
  // last step copies the new set to the working set three edges after its
  // sample, and the first beat reaches the input register one edge after
  // that sample at the earliest, so the copy reads the set of the sample.
  logic [15:0][23:0] old_set;
  logic [15:0][23:0] new_set;
  logic              load_d_valid;
  logic [2:0]        load_d_index;
  logic [47:0]       load_d_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_d_valid <= 1'b0;
    end else begin
      load_d_valid <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_d_index <= load_index;
    load_d_data  <= load_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_set <= '0;
      new_set <= '0;
    end else if (load_d_valid) begin
      if (load_d_index == 3'd0) begin
        old_set <= new_set;
      end
      new_set[{load_d_index, 1'b0}] <= load_d_data[23:0];
      new_set[{load_d_index, 1'b1}] <= load_d_data[47:24];
    end
  end

  // ==========================================================================
  // Ramp lanes
  // ==========================================================================

  // Each of the two lanes takes one weight per cycle through four stages.
  logic             diff_valid;
  logic             scale_run;
  logic [1:0][3:0]  lane_target;
  logic [1:0][23:0] lane_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      scale_run  <= 1'b0;
    end else begin
      diff_valid <= lane_valid;
      scale_run  <= diff_valid & lane_run;
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_lane
    logic [3:0]  pick_index;
    logic [23:0] pick_old;
    logic [23:0] pick_new;
    logic [3:0]  diff_index;
    logic [23:0] diff_old;
    logic [12:0] diff_i;
    logic [12:0] diff_q;
    logic [3:0]  scale_index;
    logic [23:0] scale_old;
    logic [16:0] scale_high_i;
    logic [16:0] scale_high_q;
    logic [14:0] scale_low_i;
    logic [14:0] scale_low_q;
    logic [11:0] sum_i;
    logic [11:0] sum_q;

    // Pick
    always_ff @(posedge clk) begin
      pick_index <= lane_index[n];
      pick_old   <= old_set[lane_index[n]];
      pick_new   <= new_set[lane_index[n]];
    end

    // Difference
    always_ff @(posedge clk) begin
      diff_index <= pick_index;
      diff_old   <= pick_old;
      diff_i     <= 13'($signed(pick_new[23:12])) - 13'($signed(pick_old[23:12]));
      diff_q     <= 13'($signed(pick_new[11:0])) - 13'($signed(pick_old[11:0]));
    end

    // Scaled step in two parts, the rounding constant in the lower one
    always_ff @(posedge clk) begin
      scale_index  <= diff_index;
      scale_old    <= diff_old;
      scale_high_i <= 17'($signed(diff_i) * $signed({1'b0, lane_step[3:2], 2'b00}));
      scale_high_q <= 17'($signed(diff_q) * $signed({1'b0, lane_step[3:2], 2'b00}));
      scale_low_i  <= 15'($signed(diff_i) * $signed({1'b0, lane_step[1:0]})) + 15'd8;
      scale_low_q  <= 15'($signed(diff_q) * $signed({1'b0, lane_step[1:0]})) + 15'd8;
    end

    // Sum, with the old weight scaled by 16 so one shift ends the division
    assign sum_i = 12'((18'($signed({scale_old[23:12], 4'b0000}))
                      + 18'($signed(scale_high_i))
                      + 18'($signed(scale_low_i))) >> 4);
    assign sum_q = 12'((18'($signed({scale_old[11:0], 4'b0000}))
                      + 18'($signed(scale_high_q))
                      + 18'($signed(scale_low_q))) >> 4);

    assign lane_target[n] = scale_index;
    assign lane_weight[n] = {sum_i, sum_q};
  end

  // ==========================================================================
  // Working set
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int w = 0; w < 16; w++) begin
      if (!rst_n) begin
        working[w] <= '0;
      end else if (copy_d2) begin
        working[w] <= new_set[w];
      end else if (scale_run && lane_target[0] == 4'(w)) begin
        working[w] <= lane_weight[0];
      end else if (scale_run && lane_target[1] == 4'(w)) begin
        working[w] <= lane_weight[1];
      end
    end
  end

  assign busy = load_valid
              | load_d_valid
              | diff_valid
              | scale_run
              | copy_d1
              | copy_d2
              | ramp_cut;

endmodule
