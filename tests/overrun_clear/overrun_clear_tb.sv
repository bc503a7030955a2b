// Output stage OVERRUN set and clear at the same edge

module overrun_clear_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        end_valid = 1'b0;
  logic        overrun_clear = 1'b0;
  logic        overrun;
  int          errors = 0;

  always #4 clk = ~clk;

  pmv_output_stage dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .end_valid            (end_valid),
    .end_error            (1'b1),
    .end_check            (1'b0),
    .coarse_rotation      (4'd0),
    .switched_on          (1'b0),
    .score_min            (12'd0),
    .separation_min       (12'd0),
    .margin_min           (10'd0),
    .check_start          (),
    .result_valid         (1'b0),
    .result_rotation      (4'd0),
    .result_x_offset      (6'd0),
    .result_y_offset      (4'd0),
    .result_best          (12'd0),
    .result_runner_up     (12'd0),
    .result_polarity      (2'd0),
    .result_margin        (10'd0),
    .result_search_cycles (13'd0),
    .verdict_pending      (),
    .check_busy           (),
    .overrun              (overrun),
    .overrun_clear        (overrun_clear),
    .vrd_valid            (),
    .vrd_data             (),
    .search_cycles        ()
  );

  // Drive one edge's inputs and check OVERRUN after it
  task automatic step(input logic mark, input logic clear, input logic expected, input string what);
    end_valid = mark;
    overrun_clear = clear;
    @(posedge clk);
    #1;
    end_valid = 1'b0;
    overrun_clear = 1'b0;
    if (overrun !== expected) begin
      $display("FAIL: %s: OVERRUN %b, expected %b", what, overrun, expected);
      errors++;
    end else begin
      $display("ok: %s: OVERRUN %b", what, overrun);
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Fill the queue of four pending verdicts
    for (int mark = 0; mark < 4; mark++) begin
      step(1'b1, 1'b0, 1'b0, $sformatf("end mark %0d queued", mark));
    end

    // A fifth end mark sets OVERRUN, and a clear alone clears it
    step(1'b1, 1'b0, 1'b1, "end mark into the full queue");
    step(1'b0, 1'b1, 1'b0, "clear alone");

    // An end mark into the full queue at the clearing edge wins
    step(1'b1, 1'b1, 1'b1, "end mark at the clearing edge");

    // A clear one edge after the set clears it, an end mark one edge after the clear sets it again
    step(1'b0, 1'b1, 1'b0, "clear one edge after the set");
    step(1'b1, 1'b0, 1'b1, "end mark one edge after the clear");
    step(1'b0, 1'b0, 1'b1, "flag held without a clear");

    if (errors == 0) begin
      $display("overrun_clear_tb: PASS");
    end else begin
      $display("overrun_clear_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
