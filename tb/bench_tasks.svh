// Board, resets, power, tables and register checks

// Software's view of the registers
logic [31:0] power_on_shadow;
logic [31:0] tables_loaded_shadow;
logic [31:0] mag_thresh_shadow;
logic [31:0] accept_shadow;
logic [31:0] polarity_shadow;
bit          tables_fresh;
int          verdict_count_offset;
bit          verdict_count_known;
int          verdicts_at_ahb_reset;
realtime     last_ahb_release_ns;
realtime     last_reset_ns;
realtime     request_fell_ns;

// Board
real         board_rise_ns;
real         board_fall_ns;
bit          board_cut_active;
bit          power_fault_latched;
logic        previous_request;

// Case files
string       case_name;
logic [15:0] case_window [0:WINDOW_PIXELS-1];
logic [32:0] case_edge [0:2047];
logic [32:0] case_feature [0:511];
logic [32:0] case_config [0:2];
logic [64:0] case_expected [0:2];
logic [31:0] case_table [0:TABLE_WORDS-1];
logic [31:0] case_mag_thresh;
logic [31:0] case_accept;
logic [31:0] case_polarity;
logic [63:0] case_checked;
logic [63:0] case_unchecked;

// Follow the power request after the board's delay
initial begin
  pwr_sw_ack = 1'b0;
  board_cut_active = 1'b0;
  board_rise_ns = 200.0;
  board_fall_ns = 120.0;
  forever begin
    wait (pwr_sw_req !== pwr_sw_ack && !board_cut_active);
    if (pwr_sw_req === 1'b1)
      #(board_rise_ns);
    else
      #(board_fall_ns);
    if (!board_cut_active && (pwr_sw_req === 1'b0 || pwr_sw_req === 1'b1))
      pwr_sw_ack = pwr_sw_req;
  end
end

// Check the power request against the board
always @(posedge clk_pix) begin
  if (monitors_on && rst_pix_n) begin
    if (pwr_sw_req && !previous_request && pwr_sw_ack)
      fail("pwr_sw_req rose while pwr_sw_ack was still 1");
    if (pwr_sw_req && !previous_request && power_fault_latched)
      fail("pwr_sw_req rose after a board fault before CTRL.POWER_ON was cleared");
  end
  previous_request = pwr_sw_req;
end

// Reset state that software sees after rst_ahb_n
always @(negedge rst_ahb_n) begin
  if (monitors_on) begin
    power_on_shadow = 32'h0;
    tables_loaded_shadow = 32'h0;
    mag_thresh_shadow = MAG_THRESH_RESET;
    accept_shadow = ACCEPT_RESET;
    polarity_shadow = POLARITY_RESET;
    verdict_count_known = 1'b0;
    verdicts_at_ahb_reset = verdicts_seen;
    power_fault_latched = 1'b0;
  end
end

always @(posedge rst_ahb_n)
  last_ahb_release_ns = $realtime;

always @(negedge rst_ahb_n or negedge rst_pix_n)
  last_reset_ns = $realtime;

always @(negedge pwr_sw_req)
  request_fell_ns = $realtime;

// A pixel reset drops the request and so loses the tables
always @(negedge rst_pix_n) begin
  if (monitors_on) begin
    tables_loaded_shadow = 32'h0;
    tables_fresh = 1'b0;
    power_fault_latched = 1'b0;
  end
end

// Assert and release the resets
task automatic assert_pix_reset();
  rst_pix_n = 1'b0;
endtask

task automatic release_pix_reset();
  checks++;
  if (pwr_sw_req !== 1'b0)
    fail("pwr_sw_req still 1 at the end of the pixel reset");
  rst_pix_n = 1'b1;
endtask

task automatic pulse_pix_reset(real length_ns);
  note($sformatf("rst_pix_n low for %0.1f ns", length_ns));
  assert_pix_reset();
  #(length_ns);
  release_pix_reset();
endtask

// Bring both domains out of reset
task automatic start_up();
  rst_pix_n = 1'b1;
  rst_ahb_n = 1'b1;
  power_on_shadow = 32'h0;
  tables_loaded_shadow = 32'h0;
  mag_thresh_shadow = MAG_THRESH_RESET;
  accept_shadow = ACCEPT_RESET;
  polarity_shadow = POLARITY_RESET;
  tables_fresh = 1'b0;
  verdict_count_known = 1'b1;
  verdict_count_offset = 0;
  verdicts_at_ahb_reset = 0;
  power_fault_latched = 1'b0;
  previous_request = 1'b0;
  last_ahb_release_ns = 0.0;
  last_reset_ns = 0.0;
  request_fell_ns = 0.0;
  board_rise_ns = 100.0 + real'(random_below(300));
  board_fall_ns = 60.0 + real'(random_below(140));
  #1;
  rst_pix_n = 1'b0;
  rst_ahb_n = 1'b0;
  repeat (4) @(posedge clk_ahb);
  monitors_on = 1'b1;
  repeat (16) @(posedge clk_pix);
  @(negedge clk_ahb);
  rst_ahb_n = 1'b1;
  @(negedge clk_pix);
  rst_pix_n = 1'b1;
  note($sformatf("out of reset; board acknowledges after %0.0f ns and releases after %0.0f ns", board_rise_ns,
                 board_fall_ns));

  // Check the reset values
  register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
  register_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF);
  register_expect(ADDRESS_MAG_THRESH, MAG_THRESH_RESET, 32'hFFFF_FFFF);
  register_expect(ADDRESS_ACCEPT, ACCEPT_RESET, 32'hFFFF_FFFF);
  register_expect(ADDRESS_POLARITY, POLARITY_RESET, 32'hFFFF_FFFF);
  register_expect(ADDRESS_VERDICT_COUNT, 32'h0, 32'hFFFF_FFFF);
  wait_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY | STATUS_POWER_FAULT | STATUS_OVERRUN,
              STATUS_PIX_READY, 400.0, "pixel domain ready after reset");
endtask

// Poll STATUS until the masked bits match
task automatic wait_status(logic [31:0] mask, logic [31:0] value, real timeout_ns, string what);
  logic [31:0] data;
  realtime deadline;
  deadline = $realtime + timeout_ns;
  forever begin
    register_read(ADDRESS_STATUS, data);
    checks++;
    if (data[31:5] != 0)
      fail($sformatf("STATUS unused bits read 0x%08h", data));
    if ((data & mask) == value)
      return;
    if ($realtime > deadline) begin
      fail($sformatf("%s: STATUS reads 0x%02h, expected 0x%02h under mask 0x%02h after %0.0f ns", what, data, value,
                     mask, timeout_ns));
      return;
    end
  end
endtask

task automatic expect_status(logic [31:0] value, logic [31:0] mask);
  register_expect(ADDRESS_STATUS, value, mask | 32'hFFFF_FFE0);
endtask

// Power the switched domain up and wait for SW_ON
task automatic power_up();
  realtime start;
  start = $realtime;
  power_on_shadow = CTRL_POWER_ON;
  tables_loaded_shadow = 32'h0;
  tables_fresh = 1'b0;
  register_write(ADDRESS_CTRL, CTRL_POWER_ON);
  wait_status(STATUS_SW_ON, STATUS_SW_ON, 4000.0, "power-up");
  checks++;
  if (pwr_sw_req !== 1'b1 || pwr_sw_ack !== 1'b1)
    fail("STATUS.SW_ON reads 1 without the request and acknowledge");
  note($sformatf("switched domain on after %0.0f ns", $realtime - start));
endtask

// Ask for power-down and wait for the board to release the rail
task automatic power_down();
  int cycles;
  power_on_shadow = 32'h0;
  tables_loaded_shadow = 32'h0;
  register_write(ADDRESS_CTRL, 32'h0);
  cycles = 0;
  while (pwr_sw_req === 1'b1 && cycles < 16) begin
    @(negedge clk_pix);
    cycles++;
  end
  checks++;
  if (pwr_sw_req !== 1'b0)
    fail("pwr_sw_req still 1 sixteen cycles after CTRL.POWER_ON was cleared");
  wait_status(STATUS_SW_ON, 32'h0, 400.0, "power-down");
  wait (pwr_sw_ack === 1'b0);
  note("switched domain off");
endtask

// Drop the acknowledge while the request stands
task automatic board_cut();
  int cycles;
  note("board cuts the switched rail");
  board_cut_active = 1'b1;
  pwr_sw_ack = 1'b0;
  power_fault_latched = 1'b1;
  tables_loaded_shadow = 32'h0;
  tables_fresh = 1'b0;
  cycles = 0;
  while (pwr_sw_req === 1'b1 && cycles < 16) begin
    @(negedge clk_pix);
    cycles++;
  end
  checks++;
  if (pwr_sw_req !== 1'b0)
    fail("pwr_sw_req still 1 sixteen cycles after the board fault");
  board_cut_active = 1'b0;
endtask

// Clear a board fault and power up again
task automatic clear_fault_and_power_up();
  int cycles;
  wait_status(STATUS_POWER_FAULT | STATUS_SW_ON, STATUS_POWER_FAULT, 400.0, "fault flagged");
  register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);

  // The domain and the flag stay while CTRL.POWER_ON stays 1
  cycles = 0;
  while (cycles < 40) begin
    @(negedge clk_pix);
    cycles++;
    if (pwr_sw_req !== 1'b0)
      fail("pwr_sw_req rose after a fault without CTRL.POWER_ON cleared");
  end
  expect_status(STATUS_POWER_FAULT, STATUS_POWER_FAULT | STATUS_SW_ON);
  power_on_shadow = 32'h0;
  register_write(ADDRESS_CTRL, 32'h0);
  power_fault_latched = 1'b0;
  wait_status(STATUS_POWER_FAULT, 32'h0, 400.0, "fault cleared with CTRL.POWER_ON");
  power_up();
endtask

// Configuration registers
task automatic write_config(logic [31:0] thresholds, logic [31:0] accept, logic [31:0] polarity);
  register_write(ADDRESS_MAG_THRESH, thresholds);
  register_write(ADDRESS_ACCEPT, accept);
  register_write(ADDRESS_POLARITY, polarity);
  mag_thresh_shadow = thresholds & MAG_THRESH_MASK;
  accept_shadow = accept & ACCEPT_MASK;
  polarity_shadow = polarity & POLARITY_MASK;
endtask

task automatic set_tables_loaded();
  register_write(ADDRESS_CTRL, CTRL_POWER_ON | CTRL_TABLES_LOADED);
  tables_loaded_shadow = CTRL_TABLES_LOADED;
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON | CTRL_TABLES_LOADED, 32'hFFFF_FFFF);
endtask

// Load a case from tests/cases/<name>/
task automatic load_case(string name);
  string folder;
  logic [3:0] coarse;
  folder = {"tests/cases/", name, "/"};
  case_name = name;
  for (int i = 0; i < WINDOW_PIXELS; i++)
    case_window[i] = 16'hFFFF;
  for (int i = 0; i < 2048; i++)
    case_edge[i] = {1'b1, 32'h0};
  for (int i = 0; i < 512; i++)
    case_feature[i] = {1'b1, 32'h0};
  for (int i = 0; i < 3; i++) begin
    case_config[i] = {1'b1, 32'h0};
    case_expected[i] = {1'b1, 64'h0};
  end
  $readmemh({folder, "window.hex"}, case_window);
  $readmemh({folder, "edge.hex"}, case_edge);
  $readmemh({folder, "feature.hex"}, case_feature);
  $readmemh({folder, "config.hex"}, case_config);
  $readmemh({folder, "expected.hex"}, case_expected);
  if (case_window[WINDOW_PIXELS - 1][15:14] != 2'b00 || case_edge[2047][32] || case_feature[511][32] ||
      case_config[2][32] || case_expected[2][64]) begin
    fail($sformatf("case %s: a file in %s is missing or short", name, folder));
    $fatal(1, "bench stopped");
  end
  for (int i = 0; i < WINDOW_PIXELS; i++)
    window_pixel[i] = case_window[i][13:0];
  for (int i = 0; i < 2048; i++)
    case_table[i] = case_edge[i][31:0];
  for (int i = 0; i < 512; i++)
    case_table[2048 + i] = case_feature[i][31:0];
  case_mag_thresh = case_config[0][31:0];
  case_accept = case_config[1][31:0];
  case_polarity = case_config[2][31:0];
  case_checked = case_expected[0][63:0];
  case_unchecked = case_expected[1][63:0];

  // Hold the expectations to the interface's rules for unchecked and error verdicts
  coarse = coarse_rotation(case_mag_thresh);
  checks++;
  if (case_unchecked != unchecked_verdict(coarse))
    fail($sformatf("case %s: expected unchecked verdict %s disagrees with the window's folded histogram (coarse %0d)",
                   name, verdict_text(case_unchecked), coarse));
  if (case_expected[2][63:0] != VERDICT_ERROR)
    fail($sformatf("case %s: expected error verdict is %s", name, verdict_text(case_expected[2][63:0])));
  if (case_checked[7:4] != coarse || !case_checked[0] || case_checked[63:56] != 0)
    fail($sformatf("case %s: expected checked verdict %s has another coarse rotation or flags", name,
                   verdict_text(case_checked)));
  if (rejudge(case_checked, case_accept, case_polarity) != case_checked)
    fail($sformatf("case %s: accept or ambiguous of %s disagree with the case's ACCEPT and POLARITY", name,
                   verdict_text(case_checked)));
  note($sformatf("case %s loaded: %s", name, verdict_text(case_checked)));
endtask

// Checked verdict judged again under another ACCEPT and POLARITY
function automatic logic [63:0] rejudge(logic [63:0] verdict, logic [31:0] accept, logic [31:0] polarity);
  int best;
  int runner;
  int margin;
  bit ambiguous;
  logic [63:0] result;
  best = int'(verdict[35:24]);
  runner = int'(verdict[47:36]);
  margin = int'(verdict[55:48]);
  if (margin == 255 && polarity[9:0] > 10'd255)
    fail("bench: a saturated margin cannot be judged against POLARITY.MIN_MARGIN above 255");
  ambiguous = margin < int'(polarity[9:0]);
  result = verdict;
  result[3] = ambiguous;
  result[1] = best >= int'(accept[11:0]) && best - runner >= int'(accept[27:16]) && !ambiguous;
  return result;
endfunction

// Write every table word that the banks may not hold
task automatic load_tables(logic [3:0] response);
  int unsigned id;
  int written;
  written = 0;
  id = 0;
  for (int i = 0; i < TABLE_WORDS; i++) begin
    if (!tables_fresh || !table_known[i] || table_ambiguous[i] || table_value[i] != case_table[i]) begin
      id = ahb_push(make_transfer(1'b1, table_address(i), case_table[i], response));
      written++;
    end
  end
  if (written > 0)
    ahb_wait(id);
  tables_fresh = 1'b1;
  note($sformatf("wrote %0d table words of case %s", written, case_name));
endtask

// Read back a sample of the tables
task automatic read_tables(int count, logic [3:0] response);
  int unsigned id;
  for (int i = 0; i < count; i++)
    id = ahb_push(make_transfer(1'b0, table_address(random_below(TABLE_WORDS)), 32'h0, response));
  ahb_wait(id);
endtask

// VERDICT_LO, VERDICT_HI and VERDICT_COUNT after the last verdict's handshake
task automatic check_verdict_registers();
  logic [31:0] count;
  if (verdicts_seen == 0 || last_verdict_ns < last_ahb_release_ns + 400.0)
    return;
  if ($realtime < last_verdict_ns + 400.0)
    #(last_verdict_ns + 400.0 - $realtime);
  register_expect(ADDRESS_VERDICT_LO, last_verdict[31:0], 32'hFFFF_FFFF);
  register_expect(ADDRESS_VERDICT_HI, last_verdict[63:32], 32'hFFFF_FFFF);
  register_read(ADDRESS_VERDICT_COUNT, count);
  checks++;
  if (verdict_count_known) begin
    if (count != 32'(verdicts_seen - verdict_count_offset))
      fail($sformatf("VERDICT_COUNT reads %0d, expected %0d", count, verdicts_seen - verdict_count_offset));
  end else begin
    if (int'(count) > verdicts_seen - verdicts_at_ahb_reset || int'(count) < 1)
      fail($sformatf("VERDICT_COUNT reads %0d after the AHB reset, with %0d verdicts since", count,
                     verdicts_seen - verdicts_at_ahb_reset));
    verdict_count_offset = verdicts_seen - int'(count);
    verdict_count_known = 1'b1;
  end
endtask

task automatic check_search_cycles(output logic [31:0] value);
  if ($realtime < last_verdict_ns + 400.0)
    #(last_verdict_ns + 400.0 - $realtime);
  register_read(ADDRESS_SEARCH_CYCLES, value);
  checks++;
  if (value != SEARCH_POINTS)
    fail($sformatf("SEARCH_CYCLES reads %0d, expected %0d", value, SEARCH_POINTS));
endtask

// Wait for a pixel edge given by its number
task automatic wait_pix_edge(longint edge_number);
  while (pix_cycle < edge_number)
    @(negedge clk_pix);
endtask

// Send a window whose first beat comes in the cycle after the last verdict
task automatic send_after_verdict();
  if (pending_verdicts() > 0)
    wait_verdicts_done();
  while (pix_cycle < last_verdict_edge)
    @(negedge clk_pix);
  send_window();
endtask

// End the run
task automatic finish_run();
  int cycles;
  cycles = 0;
  while (pending_verdicts() > 0 && cycles < 7000) begin
    @(negedge clk_pix);
    cycles++;
  end
  ahb_drain();
  if (pending_verdicts() > 0)
    fail("verdicts still pending at the end of the run");
  note($sformatf("%0d checks, %0d verdicts, %0d AHB transfers, template access wait states %0d to %0d, %0d ended with ERROR",
                 checks, verdicts_seen, ahb_issued, memory_waits_min, memory_waits_max, memory_errors));
  // Exit with an error status on a failure, so that a script sees it too
  if (failures == 0) begin
    $display("BENCH PASS");
    $finish;
  end else begin
    $display("BENCH FAIL %0d failures", failures);
    $fatal(1, "bench failed");
  end
endtask
