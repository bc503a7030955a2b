// Verdict output stage

module pmv_output_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        end_valid,
  input  logic        end_error,
  input  logic        end_check,
  input  logic [3:0]  coarse_rotation,
  input  logic        switched_on,

  input  logic [11:0] score_min,
  input  logic [11:0] separation_min,
  input  logic [9:0]  margin_min,

  output logic        check_start,
  input  logic        result_valid,
  input  logic [3:0]  result_rotation,
  input  logic [5:0]  result_x_offset,
  input  logic [3:0]  result_y_offset,
  input  logic [11:0] result_best,
  input  logic [11:0] result_runner_up,
  input  logic [1:0]  result_polarity,
  input  logic [9:0]  result_margin,
  input  logic [12:0] result_search_cycles,

  output logic        verdict_pending,
  output logic        check_busy,
  output logic        overrun,
  input  logic        overrun_clear,

  output logic        vrd_valid,
  output logic [63:0] vrd_data,
  output logic [12:0] search_cycles
);

  // The queue takes an end mark two edges after the pin sampled it, and vrd_valid is set one edge
  // before the edge at which it must read 1, so the deadline is 6,400 - 3 cycles after the push.
  localparam logic [12:0] DEADLINE_OFFSET = 13'd6397;

  // The check starts at the 16th edge after the end mark, after the fold and peak have settled.
  localparam logic [3:0]  START_DELAY = 4'd12;

  logic [12:0] cycle;
  logic [12:0] deadline [4];
  logic [3:0]  entry_error;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic        full;
  logic        push;
  logic        pop;
  logic        head_error;
  logic        new_window;
  logic        verdict_tail;
  logic [7:0]  sequence_number;

  logic        window_check;
  logic        start_armed;
  logic [3:0]  start_timer;
  logic        capture;
  logic        results_captured;
  logic        results_new;

  logic [3:0]  rotation;
  logic [5:0]  x_offset;
  logic [3:0]  y_offset;
  logic [11:0] best;
  logic [11:0] runner_up;
  logic [1:0]  polarity;
  logic [9:0]  margin;
  logic        ambiguous;
  logic        accept;
  logic [7:0]  margin_saturated;
  logic [12:0] separation;

  assign full       = (count == 3'd4);
  assign push       = end_valid && !full;
  assign pop        = (count != 3'd0) && (deadline[read_pointer] == cycle);
  assign head_error = entry_error[read_pointer];
  assign new_window = push && !end_error;

  // Count cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 13'd0;
    end else begin
      cycle <= cycle + 13'd1;
    end
  end

  // Queue the pending verdicts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      overrun       <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (push && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !push) begin
        count <= count - 3'd1;
      end
      if (end_valid && full) begin
        overrun <= 1'b1;
      end else if (overrun_clear) begin
        overrun <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      deadline[write_pointer]    <= cycle + DEADLINE_OFFSET;
      entry_error[write_pointer] <= end_error;
    end
  end

  // Start the check and follow the switched domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_check <= 1'b0;
      start_armed  <= 1'b0;
      start_timer  <= 4'd0;
      check_start  <= 1'b0;
      check_busy   <= 1'b0;
    end else begin
      check_start <= 1'b0;
      if (new_window) begin
        window_check <= end_check;
        start_armed  <= end_check;
        start_timer  <= START_DELAY;
        check_busy   <= end_check;
      end else begin
        window_check <= window_check && switched_on;
        if (start_armed) begin
          start_timer <= start_timer - 4'd1;
          if (start_timer == 4'd0) begin
            start_armed <= 1'b0;
            check_start <= window_check && switched_on;
          end
        end
        if (pop && !head_error) begin
          check_busy <= 1'b0;
        end
      end
    end
  end

  // Capture the results through the clamps
  assign capture = result_valid && window_check && switched_on && !results_captured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_captured <= 1'b0;
      results_new      <= 1'b0;
    end else begin
      results_new <= capture;
      if (new_window) begin
        results_captured <= 1'b0;
      end else if (capture) begin
        results_captured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      rotation      <= result_rotation;
      x_offset      <= result_x_offset;
      y_offset      <= result_y_offset;
      best          <= result_best;
      runner_up     <= result_runner_up;
      polarity      <= result_polarity;
      margin        <= result_margin;
      search_cycles <= result_search_cycles;
    end
  end

  // Judge the captured results
  assign separation = {1'b0, best} - {1'b0, runner_up};

  always_ff @(posedge clk) begin
    if (results_new) begin
      ambiguous        <= (margin < margin_min);
      accept           <= (best >= score_min)
                       && !separation[12]
                       && (separation[11:0] >= separation_min)
                       && !(margin < margin_min);
      margin_saturated <= (margin > 10'd255) ? 8'd255 : margin[7:0];
    end
  end

  // Assemble the verdict at its deadline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_valid       <= 1'b0;
      vrd_data        <= 64'd0;
      verdict_tail    <= 1'b0;
      sequence_number <= 8'd0;
    end else begin
      vrd_valid    <= pop;
      verdict_tail <= vrd_valid;
      if (pop) begin
        sequence_number <= sequence_number + 8'd1;
        if (head_error) begin
          vrd_data <= {sequence_number, 53'd0, 1'b1, 2'b00};
        end else if (results_captured) begin
          vrd_data <= {sequence_number, margin_saturated, runner_up, best, y_offset, x_offset,
                       polarity, rotation, coarse_rotation, ambiguous, 1'b0, accept, 1'b1};
        end else begin
          vrd_data <= {sequence_number, 48'd0, coarse_rotation, 4'b0000};
        end
      end
    end
  end

  // Hold off beats until the cycle after vrd_valid
  assign verdict_pending = (count != 3'd0) || vrd_valid || verdict_tail;

endmodule
