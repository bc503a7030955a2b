// Four-state testbench of wrasse_pmv
`timescale 1ns/1ps

module four_state_tb;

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

  // The block is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  // Figures of the interface
  localparam real         PIX_PERIOD_NS   = 8.0;
  localparam real         AHB_PERIOD_NS   = 10.0;
  localparam real         AHB_OFFSET_NS   = 1.3;
  localparam real         PIX_RESET_NS    = 64.0;
  localparam real         AHB_RESET_NS    = 40.0;
  localparam real         RAIL_HOLD_NS    = 100.0;
  localparam real         INPUTS_LOW_NS   = 40.0;
  localparam real         ISOLATED_NS     = 24.0;
  localparam real         REQUEST_LOW_NS  = 48.0;
  localparam int          VERDICT_LATENCY = 6400;
  localparam int          CHECK_START     = 16;
  localparam int          WINDOW_BEATS    = 96;
  localparam int          WINDOW_LINES    = 128;
  localparam logic [31:0] ID_VALUE        = 32'h504D_5602;
  localparam logic [23:0] MAG_THRESH      = 24'h60_30_10;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CTRL       = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_VERDICT_LO = 16'h0018;
  localparam logic [15:0] ADDRESS_VERDICT_HI = 16'h001C;
  localparam logic [15:0] ADDRESS_TEMPLATE   = 16'h2000;
  localparam logic [31:0] CTRL_POWER_ON      = 32'h1;
  localparam logic [31:0] CTRL_TABLES_LOADED = 32'h2;
  localparam logic [31:0] STATUS_PIX_READY   = 32'h01;
  localparam logic [31:0] STATUS_SW_ON       = 32'h02;
  localparam logic [31:0] STATUS_CHECK_BUSY  = 32'h04;
  localparam logic [31:0] STATUS_POWER_FAULT = 32'h08;

  string  test_name;
  real    rail_hold_ns;
  real    watchdog_ns;
  int     failures;
  longint pix_edge;
  bit     outputs_checking;
  bit     isolated_checking;
  bit     inputs_checking;
  bit     board_follows;

  // Report the first failures, count all
  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("four_state: FAIL at %0.3f ns, pix edge %0d: %s", $realtime, pix_edge, message);
  endfunction

  function automatic void note(string message);
    $display("four_state: [%0.3f ns, pix edge %0d] %s", $realtime, pix_edge, message);
  endfunction

  // Clocks
  initial begin
    clk_pix = 1'b0;
    forever #(PIX_PERIOD_NS / 2.0) clk_pix = ~clk_pix;
  end

  initial begin
    clk_ahb = 1'b0;
    #(AHB_OFFSET_NS);
    forever #(AHB_PERIOD_NS / 2.0) clk_ahb = ~clk_ahb;
  end

  // Unknown control outputs
  wire [99:0] control_outputs = {vrd_valid, vrd_data, ahb_hreadyout, ahb_hresp, ahb_hrdata, pwr_sw_req};
  int         unknown_reports;

  function automatic string output_text();
    return $sformatf("vrd_valid %b vrd_data %h ahb_hreadyout %b ahb_hresp %b ahb_hrdata %h pwr_sw_req %b scan_out %b",
                     vrd_valid, vrd_data, ahb_hreadyout, ahb_hresp, ahb_hrdata, pwr_sw_req, scan_out);
  endfunction

  always @(control_outputs or outputs_checking) begin
    if (outputs_checking && $isunknown(control_outputs)) begin
      unknown_reports++;
      fail($sformatf("unknown output: %s", output_text()));
    end
  end

  // Switched scan chains leave through clamps, so they read 0 while isolated
  int scan_reports;
  always @(scan_out or isolated_checking) begin
    if (isolated_checking && scan_out[7:3] !== 5'b00000) begin
      scan_reports++;
      fail($sformatf("switched scan chain outputs not clamped to 0 while isolated: scan_out %b", scan_out));
    end
  end

`ifdef SWITCHED_INCLUDE
  `include `SWITCHED_INCLUDE

  function automatic string first_set_input();
    for (int i = 0; i < SWITCHED_INPUTS; i++)
      if (switched_inputs[i] !== 1'b0)
        return $sformatf("%s = %b", switched_inputs_net(i), switched_inputs[i]);
    return "none";
  endfunction

  function automatic string first_unknown_boundary();
    for (int i = 0; i < BOUNDARY_OUTPUTS; i++)
      if ($isunknown(boundary_outputs[i]))
        return $sformatf("%s = %b", boundary_outputs_net(i), boundary_outputs[i]);
    return "none";
  endfunction

  // Every net into the switched cells reads 0 while the domain is off
  int input_reports;
  always @(switched_inputs or inputs_checking) begin
    if (inputs_checking && switched_inputs !== '0) begin
      input_reports++;
      fail($sformatf("net into the switched domain not at 0 while it is off: %s", first_set_input()));
    end
  end

  // Unknowns stop at the first always-on cell while isolated
  int boundary_reports;
  always @(boundary_outputs or isolated_checking) begin
    if (isolated_checking && $isunknown(boundary_outputs)) begin
      boundary_reports++;
      fail($sformatf("always-on cell fed from the switched domain is unknown: %s", first_unknown_boundary()));
    end
  end

  task force_switched();
    begin
      note($sformatf("forcing X on %0d outputs of %0d switched cells", SWITCHED_NETS, SWITCHED_CELLS));
      force_switched_cells();
    end
  endtask
`else
  localparam int SWITCHED_CELLS = 0;

  task force_switched();
    fail("the switched cells are only known for a netlist (SWITCHED_INCLUDE not defined)");
  endtask
`endif

  // Board load switch
  always @(posedge pwr_sw_req) begin
    #200.0;
    if (board_follows && pwr_sw_req === 1'b1)
      pwr_sw_ack = 1'b1;
  end

  always @(negedge pwr_sw_req) begin
    #100.0;
    if (board_follows && pwr_sw_req === 1'b0)
      pwr_sw_ack = 1'b0;
  end

  // AHB-Lite master, one transfer at a time
  bit ahb_busy;

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    int waits;
    if (ahb_busy)
      fail("bench: overlapping AHB transfers");
    ahb_busy = 1'b1;
    @(posedge clk_ahb);
    #1.0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waits = 0;
    do begin
      @(posedge clk_ahb);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 100);
    #1.0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'h0;
    ahb_hwdata = write ? wdata : 32'h0;
    do begin
      @(posedge clk_ahb);
      waits++;
    end while (ahb_hready !== 1'b1 && waits < 100);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if (waits >= 100)
      fail($sformatf("AHB transfer at 0x%h never completed: %s", address, output_text()));
    #1.0;
    ahb_hwdata = 32'h0;
    ahb_busy = 1'b0;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    ahb_transfer(1'b1, address, data, rdata, error);
    if (error !== 1'b0)
      fail($sformatf("register write 0x%h: response %b", address, error));
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("register read 0x%h: response %b", address, error));
  endtask

  task automatic register_expect(input logic [15:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input string what);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%h from 0x%h, expected 0x%h under mask 0x%h", what, data, address, value, mask));
    else
      note($sformatf("%s: 0x%h reads 0x%h", what, address, data));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    int          tries;
    tries = 0;
    do begin
      register_read(ADDRESS_STATUS, data);
      tries++;
    end while ((data & mask) !== value && tries < 200);
    if ((data & mask) !== value)
      fail($sformatf("%s: STATUS stayed 0x%h", what, data));
    else
      note($sformatf("%s: STATUS 0x%h", what, data));
  endtask

  // Return at the falling edge after the given edge
  task automatic wait_pix_edge(input longint edge_number);
    while (pix_edge < edge_number)
      @(negedge clk_pix);
  endtask

  // Pixels of a test window. The bias towards one folded bin gives a clear coarse rotation.
  function automatic logic [13:0] window_pixel(input int pattern, input int x, input int y);
    logic [5:0] direction;
    logic [7:0] magnitude;
    direction = 6'((x * 3 + y * 5 + pattern * 11) % 64);
    if (((x ^ y) & 3) == 0)
      direction = 6'(16 * (x % 4) + (pattern * 5 + 7) % 16);
    magnitude = 8'((x * 7 + y * 13 + pattern) % 256);
    return {direction, magnitude};
  endfunction

  function automatic int magnitude_class(input logic [7:0] magnitude);
    return int'(magnitude >= MAG_THRESH[7:0]) + int'(magnitude >= MAG_THRESH[15:8]) + int'(magnitude >= MAG_THRESH[23:16]);
  endfunction

  function automatic logic [3:0] expected_coarse(input int pattern);
    int folded [0:15];
    int best;
    logic [13:0] pixel;
    for (int k = 0; k < 16; k++)
      folded[k] = 0;
    for (int y = 0; y < WINDOW_LINES; y++)
      for (int x = 0; x < 2 * WINDOW_BEATS; x++) begin
        pixel = window_pixel(pattern, x, y);
        if (magnitude_class(pixel[7:0]) > 0)
          folded[pixel[13:8] % 16]++;
      end
    best = 0;
    for (int k = 1; k < 16; k++)
      if (folded[k] > folded[best])
        best = k;
    return 4'(best);
  endfunction

  // Expected verdicts, in order of their end marks
  longint due_edge [$];
  logic [63:0] due_value [$];
  longint end_edge;
  int     pending;
  int     verdicts;
  logic [63:0] last_verdict;

  function automatic logic [63:0] unchecked_verdict(input logic [7:0] sequence_number, input logic [3:0] coarse);
    return {sequence_number, 48'd0, coarse, 4'b0000};
  endfunction

  task automatic send_window(input int pattern, input logic [63:0] expected);
    logic [13:0] first;
    logic [13:0] second;
    note($sformatf("window %0d starts, expected verdict %h", pattern, expected));
    for (int y = 0; y < WINDOW_LINES; y++)
      for (int b = 0; b < WINDOW_BEATS; b++) begin
        @(negedge clk_pix);
        first = window_pixel(pattern, 2 * b, y);
        second = window_pixel(pattern, 2 * b + 1, y);
        pix_valid = 1'b1;
        pix_mag = {second[7:0], first[7:0]};
        pix_dir = {second[13:8], first[13:8]};
        pix_line_start = b == 0;
        pix_line_end = b == WINDOW_BEATS - 1;
        pix_window_start = y == 0 && b == 0;
        pix_window_end = y == WINDOW_LINES - 1 && b == WINDOW_BEATS - 1;
      end
    end_edge = pix_edge + 1;
    due_edge.push_back(end_edge + VERDICT_LATENCY);
    due_value.push_back(expected);
    pending++;
    @(negedge clk_pix);
    pix_valid = 1'b0;
    pix_line_start = 1'b0;
    pix_line_end = 1'b0;
    pix_window_start = 1'b0;
    pix_window_end = 1'b0;
    note($sformatf("window %0d end mark sampled at edge %0d, verdict due at edge %0d", pattern, end_edge,
                   end_edge + VERDICT_LATENCY));
  endtask

  // Count edges and check the verdicts at them
  always @(posedge clk_pix) begin
    pix_edge++;
    if (outputs_checking) begin
      if (vrd_valid === 1'b1) begin
        verdicts++;
        last_verdict = vrd_data;
        if (due_edge.size() == 0) begin
          fail($sformatf("verdict %h with none due", vrd_data));
        end else begin
          if (due_edge[0] != pix_edge)
            fail($sformatf("verdict at edge %0d, due at edge %0d", pix_edge, due_edge[0]));
          if (vrd_data !== due_value[0])
            fail($sformatf("verdict %h, expected %h", vrd_data, due_value[0]));
          else
            note($sformatf("verdict %h at edge %0d, %0d cycles after the end mark: checked %b, coarse rotation %0d, sequence %0d",
                           vrd_data, pix_edge, pix_edge - (due_edge[0] - VERDICT_LATENCY), vrd_data[0], vrd_data[7:4],
                           vrd_data[63:56]));
          void'(due_edge.pop_front());
          void'(due_value.pop_front());
          pending--;
        end
      end else if (due_edge.size() > 0 && due_edge[0] == pix_edge) begin
        fail($sformatf("no verdict at edge %0d: vrd_valid %b", pix_edge, vrd_valid));
        void'(due_edge.pop_front());
        void'(due_value.pop_front());
        pending--;
      end
    end
  end

  // Return in the time step of the last verdict
  task automatic wait_verdicts();
    wait (pending == 0);
  endtask

  // Start from both resets at their minimum lengths
  task automatic start_up();
    pix_valid = 1'b0;
    pix_mag = 16'h0;
    pix_dir = 12'h0;
    pix_line_start = 1'b0;
    pix_line_end = 1'b0;
    pix_window_start = 1'b0;
    pix_window_end = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd0;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'd0;
    ahb_hwdata = 32'h0;
    pwr_sw_ack = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_pix_n = 1'b0;
    rst_ahb_n = 1'b0;
    fork
      #(AHB_RESET_NS) rst_ahb_n = 1'b1;
      #(PIX_RESET_NS) rst_pix_n = 1'b1;
      begin
        @(posedge clk_pix);
        @(posedge clk_ahb);
        #1.0;
        outputs_checking = 1'b1;
        note("both resets asserted and one edge of each clock passed, checking every control output from here");
      end
    join
    note($sformatf("both resets released after %0.1f ns and %0.1f ns", PIX_RESET_NS, AHB_RESET_NS));
    wait_pix_edge(pix_edge + 4);
  endtask

  task automatic power_up();
    register_write(ADDRESS_CTRL, CTRL_POWER_ON);
    wait_status(STATUS_SW_ON, STATUS_SW_ON, "switched domain on");
  endtask

  // Idle inputs through each reset and a power cycle
  task automatic test_reset();
    note("idle after both resets");
    wait_pix_edge(pix_edge + 200);
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    register_expect(ADDRESS_STATUS, STATUS_PIX_READY, 32'h1F, "STATUS after reset");

    note("switched domain powered up, its reset acts");
    board_follows = 1'b1;
    power_up();
    wait_pix_edge(pix_edge + 200);

    note($sformatf("rst_pix_n alone for %0.1f ns with the domain on", PIX_RESET_NS));
    @(negedge clk_pix);
    rst_pix_n = 1'b0;
    #(PIX_RESET_NS);
    rst_pix_n = 1'b1;
    wait_status(STATUS_PIX_READY | STATUS_SW_ON, STATUS_PIX_READY | STATUS_SW_ON, "powered up again after rst_pix_n");
    wait_pix_edge(pix_edge + 200);

    note($sformatf("rst_ahb_n alone for %0.1f ns, which powers the domain down", AHB_RESET_NS));
    @(negedge clk_ahb);
    rst_ahb_n = 1'b0;
    #(AHB_RESET_NS);
    rst_ahb_n = 1'b1;
    wait_status(STATUS_SW_ON, 32'h0, "switched domain off after rst_ahb_n");
    wait (pwr_sw_ack === 1'b0);
    wait_pix_edge(pix_edge + 200);
    register_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after rst_ahb_n");
    note($sformatf("scan_out reads %b (not checked, its value has no meaning outside scan)", scan_out));
  endtask

  // Switched cells unknown from the start, the rail never comes up
  task automatic test_powered_off();
    logic [3:0]  coarse;
    logic [31:0] data;
    logic        error;
    isolated_checking = 1'b1;
    inputs_checking = 1'b1;
    wait_pix_edge(pix_edge + 100);
    register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    register_expect(ADDRESS_STATUS, STATUS_PIX_READY, 32'h1F, "STATUS with the rail off");
    ahb_transfer(1'b0, ADDRESS_TEMPLATE, 32'h0, data, error);
    if (error !== 1'b1)
      fail($sformatf("template read with the domain off: response %b, expected ERROR", error));
    else
      note("template read with the domain off ends with ERROR");

    coarse = expected_coarse(1);
    send_window(1, unchecked_verdict(8'd0, coarse));
    wait_verdicts();

    // The next window may start in the cycle after vrd_valid
    coarse = expected_coarse(2);
    fork
      send_window(2, unchecked_verdict(8'd1, coarse));
      begin
        note("CTRL.POWER_ON set, the board does not answer");
        register_write(ADDRESS_CTRL, CTRL_POWER_ON);
        wait (pwr_sw_req === 1'b1);
        wait_pix_edge(pix_edge + 500);
        register_write(ADDRESS_CTRL, 32'h0);
        wait (pwr_sw_req === 1'b0);
        note("CTRL.POWER_ON cleared, pwr_sw_req dropped");
      end
    join
    wait_verdicts();
    #500.0;
    register_expect(ADDRESS_VERDICT_LO, last_verdict[31:0], 32'hFFFF_FFFF, "VERDICT_LO");
    register_expect(ADDRESS_VERDICT_HI, last_verdict[63:32], 32'hFFFF_FFFF, "VERDICT_HI");
    register_expect(ADDRESS_STATUS, STATUS_PIX_READY, 32'h1F, "STATUS at the end");
  endtask

  // The board drops the acknowledge during a check and the rail dies after the stated hold
  task automatic test_rail_cut();
    logic [3:0]  coarse;
    real         fall_ns;
    board_follows = 1'b1;
    power_up();
    register_write(ADDRESS_CTRL, CTRL_POWER_ON | CTRL_TABLES_LOADED);
    register_expect(ADDRESS_CTRL, CTRL_POWER_ON | CTRL_TABLES_LOADED, 32'h3, "CTRL with tables loaded");
    #300.0;
    coarse = expected_coarse(1);
    send_window(1, unchecked_verdict(8'd0, coarse));
    wait_pix_edge(end_edge + CHECK_START + 2);
    register_expect(ADDRESS_STATUS, STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'h1F, "check running");
    wait_pix_edge(end_edge + 1000);

    // Drop the acknowledge just after an edge, so that isolation closes the longest time after it
    @(posedge clk_pix);
    #0.5;
    board_follows = 1'b0;
    pwr_sw_ack = 1'b0;
    fall_ns = $realtime;
    note($sformatf("board drops pwr_sw_ack with pwr_sw_req standing, rail dies %0.1f ns later", rail_hold_ns));
    fork
      begin
        #(ISOLATED_NS);
        if (rail_hold_ns >= ISOLATED_NS)
          isolated_checking = 1'b1;
      end
      begin
        #(INPUTS_LOW_NS);
        if (rail_hold_ns >= INPUTS_LOW_NS)
          inputs_checking = 1'b1;
      end
      begin
        #(REQUEST_LOW_NS + 1.0);
        if (pwr_sw_req !== 1'b0)
          fail($sformatf("pwr_sw_req still %b %0.1f ns after the fall", pwr_sw_req, REQUEST_LOW_NS));
        else
          note("pwr_sw_req dropped");
      end
      begin
        #(rail_hold_ns);
        force_switched();
        isolated_checking = 1'b1;
        inputs_checking = 1'b1;
      end
      wait_status(STATUS_POWER_FAULT | STATUS_SW_ON, STATUS_POWER_FAULT, "board fault seen");
`ifdef SWITCHED_INCLUDE
      begin
        wait (isolation_enable === 1'b0);
        note($sformatf("isolation closed %0.1f ns after the fall", $realtime - fall_ns));
      end
      begin
        wait (inputs_enable === 1'b0);
        note($sformatf("input gates closed %0.1f ns after the fall", $realtime - fall_ns));
      end
      begin
        wait (switched_inputs === '0);
        note($sformatf("every net into the switched domain at 0 %0.1f ns after the fall", $realtime - fall_ns));
      end
      begin
        wait (boundary_outputs === '0);
        note($sformatf("every clamp output at 0 %0.1f ns after the fall", $realtime - fall_ns));
      end
`endif
    join
    wait_verdicts();
    register_expect(ADDRESS_STATUS, STATUS_PIX_READY | STATUS_POWER_FAULT, 32'h1F, "STATUS at the end");
  endtask

  // Count the failures by check
  task automatic summarize();
    int boundary;
    int inputs;
    boundary = 0;
    inputs = 0;
`ifdef SWITCHED_INCLUDE
    boundary = boundary_reports;
    inputs = input_reports;
`endif
    note($sformatf("failures: %0d unknown control outputs, %0d unclamped switched scan outputs, %0d nets into the switched domain not at 0, %0d unknown clamp outputs, %0d others",
                   unknown_reports, scan_reports, inputs, boundary,
                   failures - unknown_reports - scan_reports - inputs - boundary));
  endtask

  // Give up when a run hangs
  initial begin
    watchdog_ns = 1.0e6;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("still running after %0.0f ns", watchdog_ns));
    $fatal(1, "four_state: FAIL %s, watchdog", test_name);
  end

  initial begin
    test_name = "reset";
    rail_hold_ns = RAIL_HOLD_NS;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("rail_hold_ns=%f", rail_hold_ns));
    failures = 0;
    pix_edge = 0;
    verdicts = 0;
    pending = 0;
    unknown_reports = 0;
    scan_reports = 0;
    outputs_checking = 1'b0;
    isolated_checking = 1'b0;
    inputs_checking = 1'b0;
    board_follows = 1'b0;
    ahb_busy = 1'b0;
    note($sformatf("test %s", test_name));
    if (test_name == "powered_off")
      force_switched();
    start_up();
    // Icarus matches a case on a string against its first item only
    if (test_name == "reset")
      test_reset();
    else if (test_name == "powered_off")
      test_powered_off();
    else if (test_name == "rail_cut")
      test_rail_cut();
    else
      fail($sformatf("unknown test %s", test_name));
    if (due_edge.size() != 0)
      fail($sformatf("%0d verdicts still due", due_edge.size()));
    note($sformatf("%0d verdicts, outputs at the end: %s", verdicts, output_text()));
    summarize();
    if (failures == 0) begin
      $display("four_state: PASS %s", test_name);
      $finish;
    end
    $fatal(1, "four_state: FAIL %s, %0d failures", test_name, failures);
  end

endmodule
