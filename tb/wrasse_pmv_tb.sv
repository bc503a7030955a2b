// Wrasse-PMV top-level testbench
`timescale 1ns/1ps

module wrasse_pmv_tb;

  // Ports of the design
  logic        clk_pix;
  logic        rst_pix_n;
  logic        pix_valid;
  logic [15:0] pix_mag;
  logic [11:0] pix_dir;
  logic        pix_line_start;
  logic        pix_line_end;
  logic        pix_window_start;
  logic        pix_window_end;
  wire         vrd_valid;
  wire  [63:0] vrd_data;
  logic        clk_ahb;
  logic        rst_ahb_n;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         pwr_sw_req;
  logic        pwr_sw_ack;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  wrasse_pmv dut (
    .clk_pix          (clk_pix),
    .rst_pix_n        (rst_pix_n),
    .pix_valid        (pix_valid),
    .pix_mag          (pix_mag),
    .pix_dir          (pix_dir),
    .pix_line_start   (pix_line_start),
    .pix_line_end     (pix_line_end),
    .pix_window_start (pix_window_start),
    .pix_window_end   (pix_window_end),
    .vrd_valid        (vrd_valid),
    .vrd_data         (vrd_data),
    .clk_ahb          (clk_ahb),
    .rst_ahb_n        (rst_ahb_n),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hburst       (ahb_hburst),
    .ahb_hprot        (ahb_hprot),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .pwr_sw_req       (pwr_sw_req),
    .pwr_sw_ack       (pwr_sw_ack),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Figures of the interface
  localparam longint VERDICT_LATENCY = 6400;
  localparam int     WINDOW_BEATS = 96;
  localparam int     WINDOW_LINES = 128;
  localparam int     WINDOW_PIXELS = 192 * 128;
  localparam int     SEARCH_POINTS = 5760;
  localparam longint SEARCH_START_CYCLE = 16;
  localparam longint SEARCH_END_CYCLE = 6136;
  localparam longint POLARITY_START_CYCLE = 6144;
  localparam longint POLARITY_END_CYCLE = 6280;
  localparam longint RESULTS_CYCLE = 6288;
  localparam real    PIX_RESET_MIN_NS = 64.0;
  localparam real    AHB_RESET_MIN_NS = 40.0;

  // Run settings
  string  test_name;
  int     seed;
  real    pix_period_ns;
  real    ahb_period_ns;
  real    ahb_phase_ns;
  real    watchdog_ns;

  // Counters and state of the bench
  longint pix_cycle;
  longint ahb_cycle;
  int     failures;
  int     failure_limit;
  longint checks;
  bit     monitors_on;
  logic [63:0] random_state;

  // Report a failed check and stop after a few
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL [%0.1f ns, pix edge %0d, ahb edge %0d] %s", $realtime, pix_cycle, ahb_cycle, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopping after %0d failures", failures);
      $fatal(1, "bench stopped on its failure limit");
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // Draw from a xorshift generator so that runs repeat under every simulator
  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % limit);
  endfunction

  // Include by bare name, so that a copy of the bench in another folder reads its own files and not those under tb/ of
  // the folder it runs from
  `include "ahb_master.svh"
  `include "pixel_source.svh"
  `include "bench_tasks.svh"
  `include "verdict_model.svh"
  `include "overrun_clear.svh"
  `include "tests.svh"

  // Settings from plusargs
  initial begin
    pix_period_ns = 8.0;
    ahb_period_ns = 10.0;
    ahb_phase_ns = 1.3;
    seed = 1;
    test_name = "workload";
    watchdog_ns = 6.0e6;
    failure_limit = 8;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("ahb_phase_ns=%f", ahb_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    void'($value$plusargs("failure_limit=%d", failure_limit));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD134_2543_DE82_EF95);
    if (random_state == 0)
      random_state = 64'h1;
  end

  // Clocks
  initial begin
    clk_pix = 1'b0;
    #0.001;
    forever begin
      #(pix_period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  // Offset clk_ahb by a fraction of a nanosecond so that no edge meets a clk_pix edge
  initial begin
    clk_ahb = 1'b0;
    #0.001;
    #(ahb_phase_ns);
    forever begin
      #(ahb_period_ns / 2.0);
      clk_ahb = ~clk_ahb;
    end
  end

  always @(posedge clk_ahb)
    ahb_cycle <= ahb_cycle + 1;

  // Give up when a run hangs
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(10000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $fatal(1, "bench stopped");
  end

  // Run the selected test
  initial begin
    failures = 0;
    checks = 0;
    pix_cycle = 0;
    ahb_cycle = 0;
    monitors_on = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    #0.002;
    note($sformatf("seed %0d, clk_pix %0.3f ns, clk_ahb %0.3f ns offset %0.3f ns", seed, pix_period_ns, ahb_period_ns,
                   ahb_phase_ns));
    start_up();
    case (test_name)
      "workload":     test_workload();
      "cases":        test_cases();
      "ahb":          test_ahb();
      "pixel_errors": test_pixel_errors();
      "config":       test_config();
      "reset_pix":    test_reset_pix();
      "reset_ahb":    test_reset_ahb();
      "reset_min":    test_reset_min();
      "reset_sweep":  test_reset_sweep();
      "power":        test_power();
      "rail":         test_rail();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
