// Best candidate and runner-up

module pmv_reduction #(
  parameter int LANES = 32
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   check_start,
  input  logic [3:0]             first_rotation,
  input  logic                   pass_end,
  input  logic [LANES-1:0][11:0] lane_sum,
  output logic [3:0]             best_rotation,
  output logic [3:0]             best_row,
  output logic [4:0]             best_lane,
  output logic [11:0]            best_score,
  output logic [11:0]            runner_up,
  output logic [5:0]             best_x_offset,
  output logic [3:0]             best_y_offset
);

  logic [6:0]             pass_stage;
  logic [2:0]             pass_step;
  logic [3:0]             pass_row;
  logic                   pass_advance;
  logic                   first_pass;
  logic                   last_pass;
  logic [2:0]             best_step;
  logic                   moved;
  logic                   best_moved;
  logic                   row_continues;
  logic                   best_in_last_pass;
  logic                   neighbour_update;
  logic                   final_phase;
  logic                   scanning;
  logic                   combining;
  logic                   excluded;
  logic [11:0]            candidate;
  logic [11:0]            tree_score;
  logic [4:0]             tree_lane;
  logic [31:0][11:0]      tree_input;
  logic [44:0][11:0]      pass_best;
  logic [LANES-1:0][11:0] previous;
  logic [LANES-1:0][11:0] neighbour;
  logic [LANES-1:0][11:0] merged;

  // Time the steps of a pass from its last accumulate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_stage <= 7'd0;
    end else begin
      pass_stage <= {pass_stage[5:0], pass_end};
    end
  end

  // Feed the tree the lane sums, and after the last pass the neighbour maxima outside lanes best - 2 to best + 2.
  // Each leaf registers its own select from final_phase and best_lane, so that no select is broadcast to 360 tree
  // inputs in the cycle of the first compare. The select follows final_phase one cycle later, at the same edge as the
  // last neighbour update, and the tree's result is read 45 cycles after that, when the scan ends.
  for (genvar l = 0; l < 32; l++) begin : leaf
    if (l < LANES) begin : used
      logic [5:0] distance;
      logic       near_best;
      logic       take_neighbour;
      logic       take_zero;

      assign distance = 6'(best_lane) - 6'(l) + 6'd2;
      assign near_best = distance <= 6'd4;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          take_neighbour <= 1'b0;
          take_zero <= 1'b0;
        end else begin
          take_neighbour <= final_phase && !near_best;
          take_zero <= final_phase && near_best;
        end
      end

      assign tree_input[l] = take_neighbour ? neighbour[l] : (take_zero ? 12'd0 : lane_sum[l]);
    end else begin : unused
      assign tree_input[l] = 12'd0;
    end
  end

  // Find the pass maximum, one level a cycle, ties to the lower lane
  for (genvar n = 0; n <= 5; n++) begin : level
    localparam int COUNT = 32 >> n;

    logic [COUNT-1:0][11:0] score;
    logic [COUNT-1:0][4:0]  index;

    if (n == 0) begin : leaves
      assign score = tree_input;
      for (genvar e = 0; e < COUNT; e++) begin : entry
        assign index[e] = 5'(e);
      end
    end else begin : nodes
      for (genvar e = 0; e < COUNT; e++) begin : entry
        logic take_upper;

        assign take_upper = level[n - 1].score[2 * e + 1] > level[n - 1].score[2 * e];

        always_ff @(posedge clk) begin
          score[e] <= take_upper ? level[n - 1].score[2 * e + 1] : level[n - 1].score[2 * e];
          index[e] <= take_upper ? level[n - 1].index[2 * e + 1] : level[n - 1].index[2 * e];
        end
      end
    end
  end

  assign tree_score = level[5].score[0];
  assign tree_lane = level[5].index[0];

  // Count the passes, then the scan
  assign first_pass = pass_step == 3'd0 && pass_row == 4'd0;
  assign last_pass = pass_step == 3'd4 && pass_row == 4'd8;
  assign pass_advance = pass_stage[5] || scanning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_step <= 3'd0;
      pass_row <= 4'd0;
    end else if (check_start) begin
      pass_step <= 3'd0;
      pass_row <= 4'd0;
    end else if (pass_advance) begin
      if (last_pass) begin
        pass_step <= 3'd0;
        pass_row <= 4'd0;
      end else if (pass_row == 4'd8) begin
        pass_step <= pass_step + 3'd1;
        pass_row <= 4'd0;
      end else begin
        pass_row <= pass_row + 4'd1;
      end
    end
  end

  // Update the best candidate. The first pass always sets it, so that all-zero scores give pass 0, lane 0.
  assign moved = first_pass || tree_score > best_score;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_score <= 12'd0;
      best_lane <= 5'd0;
      best_row <= 4'd0;
      best_step <= 3'd0;
      best_rotation <= 4'd0;
    end else if (pass_stage[5] && moved) begin
      best_score <= tree_score;
      best_lane <= tree_lane;
      best_row <= pass_row;
      best_step <= pass_step;
      best_rotation <= first_rotation + 4'(pass_step);
    end
  end

  // Shift each pass maximum in, and out again for the scan
  always_ff @(posedge clk) begin
    if (pass_advance) begin
      pass_best <= {pass_best[43:0], tree_score};
    end
  end

  // Keep the neighbour maxima over the best pass and its rows either side in the same rotation
  assign neighbour_update = pass_stage[6] && (best_moved || (best_in_last_pass && row_continues));

  // Both maxima are formed ahead of the select, so that best_moved, which fans out to every lane, passes one mux only
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [11:0] restart;
    logic [11:0] kept;

    assign restart = row_continues && previous[l] > lane_sum[l] ? previous[l] : lane_sum[l];
    assign kept = neighbour[l] > lane_sum[l] ? neighbour[l] : lane_sum[l];
    assign merged[l] = best_moved ? restart : kept;
  end

  always_ff @(posedge clk) begin
    if (neighbour_update) begin
      neighbour <= merged;
    end
    if (pass_stage[6]) begin
      previous <= lane_sum;
    end
  end

  // Track the pass and scan phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_moved <= 1'b0;
      row_continues <= 1'b0;
      best_in_last_pass <= 1'b0;
      final_phase <= 1'b0;
      scanning <= 1'b0;
      combining <= 1'b0;
    end else begin
      if (pass_stage[5]) begin
        best_moved <= moved;
        row_continues <= pass_row != 4'd0;
      end
      if (pass_stage[6]) begin
        best_in_last_pass <= best_moved;
      end
      if (check_start) begin
        final_phase <= 1'b0;
        scanning <= 1'b0;
      end else if (pass_stage[5] && last_pass) begin
        final_phase <= 1'b1;
        scanning <= 1'b1;
      end else if (scanning && last_pass) begin
        scanning <= 1'b0;
      end
      combining <= scanning && last_pass;
    end
  end

  // Take the runner-up from the pass maxima outside the best rows, then from the tree's neighbour maximum
  assign excluded = pass_step == best_step && (pass_row == best_row || pass_row == best_row + 4'd1 || pass_row + 4'd1 == best_row);
  assign candidate = combining ? tree_score : (excluded ? 12'd0 : pass_best[44]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      runner_up <= 12'd0;
    end else if (check_start) begin
      runner_up <= 12'd0;
    end else if ((scanning || combining) && candidate > runner_up) begin
      runner_up <= candidate;
    end
  end

  // Convert the best lane and row to offsets
  assign best_x_offset = 6'(best_lane) - 6'(LANES / 2);
  assign best_y_offset = best_row - 4'd4;

endmodule
