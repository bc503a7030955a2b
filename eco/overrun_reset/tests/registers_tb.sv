// OVERRUN clear across a pixel reset

module registers_tb;

  localparam logic [3:0] INDEX_STATUS = 4'd2;

  logic        clk = 1'b0;
  logic        clk_pix = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_pix_n = 1'b0;
  logic        register_write = 1'b0;
  logic [31:0] register_read_data;
  logic        pixel_ready_level = 1'b0;
  logic        overrun_level = 1'b0;
  logic        pixel_ready;
  logic        link_ready;
  logic        config_request;
  logic        config_acknowledge;
  logic        overrun_clear_request;
  logic        overrun_clear_acknowledge;
  logic [1:0]  config_request_sync;
  logic [1:0]  clear_request_sync;
  logic        clear_request_previous = 1'b0;
  int          clear_rounds = 0;
  int          errors = 0;

  always #5 clk = ~clk;
  always #4 clk_pix = ~clk_pix;

  pmv_registers dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .register_write            (register_write),
    .register_write_index      (INDEX_STATUS),
    .register_write_data       (32'h10),
    .register_read_index       (INDEX_STATUS),
    .register_read_data        (register_read_data),
    .table_write_accepted      (1'b0),
    .status_levels             ({overrun_level, 3'b000, pixel_ready_level}),
    .pixel_ready               (pixel_ready),
    .switched_on               (),
    .link_ready                (link_ready),
    .power_on                  (),
    .tables_loaded             (),
    .config_request            (config_request),
    .config_hold               (),
    .config_acknowledge        (config_acknowledge),
    .overrun_clear_request     (overrun_clear_request),
    .overrun_clear_acknowledge (overrun_clear_acknowledge),
    .verdict_request           (1'b0),
    .verdict_hold              (77'd0),
    .verdict_acknowledge       ()
  );

  // Answer both handshakes from the pixel side
  // The clear takes OVERRUN down at the edge that raises the acknowledge, as the pixel bridge does.
  always @(posedge clk_pix or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      config_request_sync       <= 2'b00;
      clear_request_sync        <= 2'b00;
      config_acknowledge        <= 1'b0;
      overrun_clear_acknowledge <= 1'b0;
    end else begin
      config_request_sync       <= {config_request_sync[0], config_request};
      clear_request_sync        <= {clear_request_sync[0], overrun_clear_request};
      config_acknowledge        <= config_request_sync[1];
      overrun_clear_acknowledge <= clear_request_sync[1];
      if (clear_request_sync[1] && !overrun_clear_acknowledge) begin
        overrun_level <= 1'b0;
      end
    end
  end

  // Count the clear rounds
  always @(posedge clk) begin
    clear_request_previous <= overrun_clear_request;
    if (overrun_clear_request && !clear_request_previous) begin
      clear_rounds++;
      $display("%0t: clear round %0d starts", $time, clear_rounds);
    end
  end

  // Reset the block and wait for the link guard
  task automatic start(input logic overrun);
    rst_n = 1'b0;
    rst_pix_n = 1'b1;
    register_write = 1'b0;
    pixel_ready_level = 1'b1;
    overrun_level = overrun;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    clear_rounds = 0;
    wait (link_ready);
    repeat (4) @(posedge clk);
    #1;
  endtask

  // Commit writes of 1 to STATUS.OVERRUN in consecutive cycles
  task automatic write_clear(input int count);
    register_write = 1'b1;
    repeat (count) @(posedge clk);
    #1 register_write = 1'b0;
  endtask

  // Wait for one clear round to be answered and the handshake to be idle
  task automatic wait_idle(input string name, output logic idle);
    idle = 1'b0;
    for (int cycle = 0; cycle < 50 && !idle; cycle++) begin
      @(posedge clk);
      idle = overrun_clear_acknowledge && !overrun_clear_request;
    end
    for (int cycle = 0; cycle < 50 && idle && overrun_clear_acknowledge; cycle++) begin
      @(posedge clk);
    end
    idle = idle && !overrun_clear_acknowledge;
    if (!idle) begin
      $display("FAIL: %s: the clear round in flight was not answered", name);
      errors++;
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  // Queue a clear behind a round that a pixel reset holds
  task automatic case_a(input int reset_cycles);
    string name;
    logic  idle;
    int    misses;
    int    first_miss;

    name = $sformatf("(a) pixel reset of %0d cycles", reset_cycles);
    $display("%0t: %s", $time, name);
    start(1'b0);
    write_clear(2);
    if (!overrun_clear_request) begin
      $display("FAIL: %s: the first write started no clear round", name);
      errors++;
    end

    // Hold the pixel side in reset with the round unanswered
    rst_pix_n = 1'b0;
    pixel_ready_level = 1'b0;
    overrun_level = 1'b0;
    repeat (reset_cycles) @(posedge clk);
    #1 rst_pix_n = 1'b1;
    pixel_ready_level = 1'b1;
    wait_idle(name, idle);

    // Raise a new overrun and read it through the synchronizer
    overrun_level = 1'b1;
    repeat (3) @(posedge clk);
    misses = 0;
    first_miss = 0;
    for (int cycle = 3; cycle < 40; cycle++) begin
      @(negedge clk);
      if (register_read_data[4] !== 1'b1) begin
        if (misses == 0) begin
          first_miss = cycle;
        end
        misses++;
      end
    end

    if (clear_rounds != 1) begin
      $display("FAIL: %s: overrun_clear_request rose %0d times, a second clear round started after the reset",
               name, clear_rounds);
      errors++;
    end
    if (misses != 0) begin
      $display("FAIL: %s: STATUS.OVERRUN read 0 in %0d of 37 cycles from cycle %0d after the new overrun",
               name, misses, first_miss);
      errors++;
    end
  endtask

  // Write in the cycle where only PIX_READY has reached the reset's 0
  task automatic case_b();
    string name;
    logic  split;
    int    ones;
    int    first_one;

    name = "(b) write with PIX_READY one edge ahead of OVERRUN";
    $display("%0t: %s", $time, name);
    start(1'b1);
    if (register_read_data[4] !== 1'b1 || register_read_data[0] !== 1'b1 || overrun_clear_request) begin
      $display("FAIL: %s: OVERRUN and PIX_READY did not settle at 1", name);
      errors++;
    end

    // Drop PIX_READY one edge before OVERRUN
    rst_pix_n = 1'b0;
    pixel_ready_level = 1'b0;
    @(posedge clk);
    #1 overrun_level = 1'b0;
    @(posedge clk);
    #1;
    split = !pixel_ready && register_read_data[4];
    register_write = 1'b1;
    #1;
    if (!split) begin
      $display("FAIL: %s: the synchronized bits were not one edge apart at the write", name);
      errors++;
    end

    // Read from the write's cycle on, through the release and the round that follows
    ones = 0;
    first_one = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(negedge clk);
      if (register_read_data[4] !== 1'b0) begin
        if (ones == 0) begin
          first_one = cycle;
        end
        ones++;
      end
      @(posedge clk);
      #1 register_write = 1'b0;
      if (cycle == 30) begin
        rst_pix_n = 1'b1;
        pixel_ready_level = 1'b1;
      end
    end

    if (ones != 0) begin
      $display("FAIL: %s: STATUS.OVERRUN read 1 in %0d of 60 cycles from cycle %0d after the write, the value from before the reset",
               name, ones, first_one);
      errors++;
    end
  endtask

  initial begin
    case_a(30);
    case_a(100);
    case_b();

    if (errors == 0) begin
      $display("registers_tb: PASS");
    end else begin
      $display("registers_tb: FAIL");
    end
    $finish;
  end

endmodule
