// Test sequences

bit traffic_stop;
bit error_bit;
int traffic_words [$];

// Mask of STATUS bits that are steady while the domain is on and no check runs
localparam logic [31:0] STATUS_STEADY = STATUS_PIX_READY | STATUS_SW_ON | STATUS_POWER_FAULT;

// Register and template reads until a number of verdicts has left
task automatic read_traffic(int verdicts);
  while (verdicts_seen < verdicts) begin
    case (random_below(6))
      0: register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
      1: register_expect(ADDRESS_MAG_THRESH, mag_thresh_shadow, 32'hFFFF_FFFF);
      2: register_expect(ADDRESS_ACCEPT, accept_shadow, 32'hFFFF_FFFF);
      3: expect_status(STATUS_PIX_READY | STATUS_SW_ON, STATUS_STEADY);
      4: register_expect(ADDRESS_CTRL, power_on_shadow | tables_loaded_shadow, 32'hFFFF_FFFF);
      default: read_tables(1 + random_below(3), RESPONSE_MEMORY_AUTO);
    endcase
    repeat (random_below(40))
      @(posedge clk_ahb);
  end
endtask

// Drive one end mark that the pixel domain must ignore
task automatic drive_ignored_end_mark();
  @(negedge clk_pix);
  pix_valid = 1'b1;
  pix_line_start = 1'b1;
  pix_line_end = 1'b1;
  pix_window_start = 1'b1;
  pix_window_end = 1'b1;
endtask

// Pulse rst_pix_n from a falling clk_pix edge, end mark in the cycle after the release, then the window in window_pixel.
// The window starts long before the registers can send their set again, so it sees the reset configuration.
task automatic pixel_reset_then_window(int cycles, string name);
  @(negedge clk_pix);
  note($sformatf("rst_pix_n low for %0d cycles", cycles));
  assert_pix_reset();
  repeat (2)
    @(negedge clk_pix);
  pix_valid = 1'b1;
  pix_window_end = 1'b1;
  repeat (cycles - 2)
    @(negedge clk_pix);
  release_pix_reset();
  drive_ignored_end_mark();
  plan_window(name, unchecked_verdict(coarse_rotation(MAG_THRESH_RESET)));
  send_window();
  checks++;
  if (sent_first_edge != pixel_accept_edge)
    fail($sformatf("bench: first beat at edge %0d, not at the first edge %0d after the reset", sent_first_edge,
                   pixel_accept_edge));
endtask

// Wait until a pushed transfer is in its data phase, then some more clk_ahb cycles
task automatic wait_data_phase(int unsigned id, int cycles);
  wait (ahb_data_valid && ahb_data_phase.counted && ahb_data_phase.id == id);
  repeat (cycles)
    @(negedge clk_ahb);
endtask

// Read back a table word, write a new value and read that back
task automatic table_round_trip(int index);
  table_read(index, RESPONSE_MEMORY_OKAY, error_bit);
  table_write(index, random_word(), RESPONSE_MEMORY_OKAY, error_bit);
  table_read(index, RESPONSE_MEMORY_OKAY, error_bit);
endtask

// A reset of either domain powers the switched domain down; wait for the request to fall and rise again
task automatic recover_power();
  int cycles;
  cycles = 0;
  while (request_fell_ns < last_reset_ns && cycles < 40) begin
    @(negedge clk_pix);
    cycles++;
  end
  checks++;
  if (request_fell_ns < last_reset_ns)
    fail("pwr_sw_req did not fall after the reset");
  tables_fresh = 1'b0;
  cycles = 0;
  while (!(pwr_sw_req === 1'b1 && pwr_sw_ack === 1'b1) && cycles < 1000) begin
    @(negedge clk_pix);
    cycles++;
  end
  wait_status(STATUS_PIX_READY | STATUS_SW_ON, STATUS_PIX_READY | STATUS_SW_ON, 4000.0, "power-up after the reset");
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);
endtask

function automatic string access_name(bit write);
  if (write)
    return "write";
  return "read";
endfunction

function automatic string reset_name(int kind);
  case (kind)
    0: return "rst_pix_n alone";
    1: return "rst_ahb_n alone";
    default: return "both resets";
  endcase
endfunction

task automatic report_figure(string name, real value);
  $display("FIGURE %s %0d", name, longint'(value));
endtask

// Sustained workload
task automatic test_workload();
  longint first [0:2];
  realtime end_ns;
  longint latency;
  logic [31:0] search_cycles;
  int base;
  int started;

  power_up();
  load_case("basic");
  write_config(case_mag_thresh, case_accept, case_polarity);
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();
  #300;
  base = verdicts_seen;
  started = windows_started;

  fork
    // Send three windows back to back
    begin
      note("window 1: checked, with register and template reads");
      plan_window("workload 1", case_checked);
      send_window();
      first[0] = sent_first_edge;
      end_ns = sent_end_ns;

      note("window 2: feature table reloaded during the window");
      plan_window("workload 2", case_unchecked);
      send_after_verdict();
      latency = last_latency;
      first[1] = sent_first_edge;

      wait_verdicts_done();
      checks++;
      if (tables_loaded_shadow == 0)
        fail("bench: TABLES_LOADED not set again before window 3");
      note("window 3: checked after TABLES_LOADED was set again");
      plan_window("workload 3", case_checked);
      send_after_verdict();
      first[2] = sent_first_edge;
      wait_verdicts_done();
    end

    // Software: reads during window 1, a feature reload during window 2, reads during window 3
    begin
      fork
        read_traffic(base + 1);
        begin
          wait_window_start(started + 1, 0);
          wait (sent_end_edge >= 0);
          wait_pix_edge(sent_end_edge + 3000);
          expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);
        end
      join
      check_search_cycles(search_cycles);
      wait_window_start(started + 2, 200);
      for (int i = 2048; i < TABLE_WORDS; i++)
        void'(ahb_push(make_transfer(1'b1, table_address(i), case_table[i], RESPONSE_MEMORY_OKAY)));
      ahb_drain();
      tables_loaded_shadow = 32'h0;
      register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);
      set_tables_loaded();
      wait (sent_end_edge >= 0);
      wait_pix_edge(sent_end_edge + 3000);
      expect_status(STATUS_PIX_READY | STATUS_SW_ON, STATUS_STEADY | STATUS_CHECK_BUSY);
      check_verdict_registers();
      wait_window_start(started + 3, 0);
      read_traffic(base + 3);
    end
  join
  check_verdict_registers();
  check_search_cycles(search_cycles);

  checks++;
  if (first[1] - first[0] != 18688 || first[2] - first[1] != 18688)
    fail($sformatf("windows started %0d and %0d cycles apart", first[1] - first[0], first[2] - first[1]));
  report_figure("latency_cycles", real'(latency));
  report_figure("search_cycles", real'(search_cycles));
  report_figure("window_cycles", real'(first[2] - first[1]));
  report_figure("search_start_ns", end_ns + real'(SEARCH_START_CYCLE) * pix_period_ns);
  report_figure("search_end_ns", end_ns + real'(SEARCH_END_CYCLE) * pix_period_ns);
endtask

// Draw rotation r of the loaded tables at an offset over a background whose folded peak is coarse.
// The features go in turned by q quarter turns, and each drawn pixel takes a random class.
function automatic void make_drawn_window(int rotation, int x_offset, int y_offset, int turn, int coarse);
  logic [31:0] word;
  logic [7:0] levels [0:2];
  int dx;
  int dy;
  int x;
  int y;
  levels = '{8'h18, 8'h40, 8'h80};

  // Weak noise and one strong direction family
  for (int i = 0; i < WINDOW_PIXELS; i++) begin
    if (random_below(6) == 0)
      window_pixel[i] = {6'(coarse + 16 * random_below(4)), 8'(16 + random_below(240))};
    else
      window_pixel[i] = {6'(random_word()), 8'(random_below(16))};
  end

  // Template points
  for (int k = 0; k < 128; k++) begin
    word = case_table[128 * rotation + k];
    x = 96 + point_dx(word) + x_offset;
    y = 64 + point_dy(word) + y_offset;
    if (x >= 0 && x < 192 && y >= 0 && y < 128)
      window_pixel[192 * y + x] = {word[21:16] + 6'(random_below(3)) - 6'd1, levels[random_below(3)]};
  end

  // Feature points after the turn
  for (int k = 0; k < 32; k++) begin
    word = case_table[2048 + 32 * rotation + k];
    dx = point_dx(word);
    dy = point_dy(word);
    for (int q = 0; q < turn; q++) begin
      x = dx;
      dx = -dy;
      dy = x;
    end
    x = 96 + dx + x_offset;
    y = 64 + dy + y_offset;
    if (x >= 0 && x < 192 && y >= 0 && y < 128)
      window_pixel[192 * y + x] = {word[21:16] + 6'(16 * turn), levels[random_below(3)]};
  end
endfunction

// The bench's own model must give each case's expected verdict
function automatic void check_model_against_case();
  logic [63:0] modelled;
  modelled = model_verdict(case_mag_thresh, case_accept, case_polarity);
  checks++;
  if (modelled != case_checked)
    fail($sformatf("case %s: the bench model gives %s", case_name, verdict_text(modelled)));
endfunction

// Send the window in window_pixel against the loaded tables and check it against the bench model
task automatic modelled_window(string name, logic [31:0] thresholds);
  logic [63:0] expected;
  write_config(thresholds, case_accept, case_polarity);
  expected = model_verdict(thresholds, case_accept, case_polarity);
  note($sformatf("%s: model gives %s, best at pass %0d lane %0d, polarity sums %0d %0d %0d %0d", name,
                 verdict_text(expected), model_best_pass, model_best_lane, model_polarity_sum[0], model_polarity_sum[1],
                 model_polarity_sum[2], model_polarity_sum[3]));
  #300;
  plan_window(name, expected);
  send_window();
  wait_verdicts_done();
endtask

// Every case against its expected verdict
task automatic test_cases();
  string names [0:5];
  logic [31:0] search_cycles;
  int coarse;
  int rotation;
  names = '{"basic", "edges", "runner", "tie", "random", "coarse_wrap"};
  power_up();

  // Run the search width first, so that a narrow search fails here before the later windows reach the failure limit
  test_search_width();

  foreach (names[i]) begin
    load_case(names[i]);
    check_model_against_case();
    write_config(case_mag_thresh, case_accept, case_polarity);
    load_tables(RESPONSE_MEMORY_OKAY);
    set_tables_loaded();
    #300;
    plan_window(names[i], case_checked);
    send_window();
    wait_verdicts_done();
    check_verdict_registers();
    check_search_cycles(search_cycles);

    // Write the verdict registers while they hold a verdict
    if (i == 0) begin
      note("writes to the verdict registers");
      read_only_write(ADDRESS_VERDICT_COUNT, 32'h0);
      read_only_write(ADDRESS_VERDICT_LO, ~last_verdict[31:0]);
      read_only_write(ADDRESS_VERDICT_HI, ~last_verdict[63:32]);
      read_only_write(ADDRESS_SEARCH_CYCLES, 32'h0);
      check_verdict_registers();
      check_search_cycles(search_cycles);
    end
  end

  // The basic case with every edge pixel below T2, so that class 1 carries the scores
  load_case("basic");
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();
  modelled_window("basic with class-one edges", {8'h00, 8'hFF, 8'hFF, case_mag_thresh[7:0]});

  // Parts drawn from the basic tables at random poses, rotations and polarities
  for (int i = 0; i < 2; i++) begin
    coarse = random_below(16);
    rotation = (coarse + random_below(5) + 14) % 16;
    make_drawn_window(rotation, random_below(30) - 15, random_below(9) - 4, random_below(4), coarse);
    modelled_window($sformatf("basic drawn at rotation %0d", rotation), case_mag_thresh);
  end
  check_verdict_registers();

  // The sign-off allows twelve bench runs, so the lane sweep runs here
  test_lanes();
endtask

// A part drawn at every x offset, so that every lane holds the best candidate once
task automatic test_lanes();
  int coarse;
  int step;
  int rotation;
  int x_offset;
  int y_offset;
  int turn;
  load_case("basic");
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();

  for (int lane = 0; lane < MODEL_LANES; lane++) begin
    coarse = random_below(16);
    step = random_below(5);
    rotation = (coarse + step + 14) % 16;
    x_offset = lane - MODEL_LANES / 2;
    y_offset = random_below(9) - 4;
    turn = random_below(4);
    make_drawn_window(rotation, x_offset, y_offset, turn, coarse);
    modelled_window($sformatf("lane %0d, drawn at pass %0d x %0d y %0d rotation %0d turn %0d", lane,
                              9 * step + y_offset + 4, x_offset, y_offset, rotation, turn), case_mag_thresh);

    // Hold the model to the drawn lane
    checks++;
    if (model_best_lane != lane)
      fail($sformatf("lane %0d: the bench model puts the best candidate at pass %0d lane %0d", lane, model_best_pass,
                     model_best_lane));
  end
  check_verdict_registers();
endtask

// A part drawn at each outer x offset of the search, -LANES/2 and LANES/2-1 at 32 lanes, must be found there with the
// full score of its own position
task automatic test_search_width();
  int offsets [0:1];
  logic [31:0] thresholds;
  logic [31:0] word;
  logic [63:0] verdict;
  string offset_text;
  string name;
  int coarse;
  int rotation;
  int y_offset;
  int full_score;
  int points;
  int x;
  int y;
  offsets = '{-16, 15};

  // Put T2 at the lowest drawn level, 0x18, so that every drawn point is class 2 or 3 and scores its whole weight
  thresholds = {8'h00, 8'h60, 8'h18, 8'h10};
  load_case("basic");
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();

  foreach (offsets[n]) begin
    coarse = random_below(16);
    rotation = (coarse + random_below(5) + 14) % 16;
    y_offset = random_below(9) - 4;
    make_drawn_window(rotation, offsets[n], y_offset, random_below(4), coarse);
    offset_text = offsets[n] > 0 ? $sformatf("+%0d", offsets[n]) : $sformatf("%0d", offsets[n]);

    // Sum the weights of the template points that land in the window
    full_score = 0;
    points = 0;
    for (int k = 0; k < 128; k++) begin
      word = case_table[128 * rotation + k];
      x = 96 + point_dx(word) + offsets[n];
      y = 64 + point_dy(word) + y_offset;
      if (x >= 0 && x < 192 && y >= 0 && y < 128) begin
        full_score += int'(word[26:22]);
        points++;
      end
    end
    name = $sformatf("search width, drawn at x offset %s y %0d rotation %0d", offset_text, y_offset, rotation);
    note($sformatf("%s: %0d template points in the window, full score %0d", name, points, full_score));
    modelled_window(name, thresholds);

    // Hold the bench model to the full score
    checks++;
    if (model_score[model_best_pass][model_best_lane] != full_score)
      fail($sformatf("%s: the bench model gives a best score of %0d, not the full score %0d", name,
                     model_score[model_best_pass][model_best_lane], full_score));

    // Check the verdict against the drawn offset
    verdict = last_verdict;
    checks++;
    if (!verdict[0] || int'($signed(verdict[19:14])) != offsets[n] || int'(verdict[35:24]) != full_score)
      fail({$sformatf("search width: part drawn at x offset %s reported at x offset %0d with best score %0d, ",
                      offset_text, $signed(verdict[19:14]), verdict[35:24]),
            $sformatf("expected x offset %s with best score %0d", offset_text, full_score)});
  end
  check_verdict_registers();
endtask

// Every kind of AHB access, served and refused
task automatic test_ahb();
  ahb_transfer_t t;
  int unsigned id;
  logic [31:0] value;
  logic [15:0] unmapped [0:9];
  logic [15:0] sized [0:3];
  int index;

  // Template and feature access while the domain is off
  note("template and feature access while the switched domain is off");
  refused_access(1'b0, ADDRESS_EDGE_BASE, 3'd2);
  refused_access(1'b1, ADDRESS_EDGE_BASE + 16'h4, 3'd2);
  refused_access(1'b0, 16'h47FC, 3'd2);
  refused_access(1'b1, ADDRESS_FEATURE_BASE, 3'd2);

  // IDLE and BUSY with and without select
  note("IDLE and BUSY transfers");
  for (int i = 0; i < 8; i++) begin
    t = make_transfer(i[0], 16'(random_word()), random_word(), RESPONSE_ZERO_WAIT);
    t.trans = i[1] ? HTRANS_BUSY : HTRANS_IDLE;
    t.select = i[2];
    t.size = 3'(random_word());
    id = ahb_push(t);
  end
  ahb_wait(id);

  // Back-to-back register writes, then back-to-back reads
  note("back-to-back register writes and reads");
  void'(ahb_push(make_transfer(1'b1, ADDRESS_MAG_THRESH, 32'h0011_2233, RESPONSE_ZERO_WAIT)));
  void'(ahb_push(make_transfer(1'b1, ADDRESS_ACCEPT, 32'h0123_0456, RESPONSE_ZERO_WAIT)));
  void'(ahb_push(make_transfer(1'b1, ADDRESS_POLARITY, 32'h0000_0155, RESPONSE_ZERO_WAIT)));
  t = make_transfer(1'b0, ADDRESS_MAG_THRESH, 32'h0, RESPONSE_REGISTER_READ);
  t.read_value = 32'h0011_2233;
  t.read_mask = 32'hFFFF_FFFF;
  void'(ahb_push(t));
  t.address = ADDRESS_ACCEPT;
  t.read_value = 32'h0123_0456;
  void'(ahb_push(t));
  t.address = ADDRESS_POLARITY;
  t.read_value = 32'h0000_0155;
  void'(ahb_push(t));
  t.address = ADDRESS_ID;
  t.read_value = ID_VALUE;
  id = ahb_push(t);
  ahb_wait(id);

  // A write and a read of the same register back to back
  note("write then read of the same register, back to back");
  for (int i = 0; i < 12; i++) begin
    case (i % 3)
      0: t = make_transfer(1'b1, ADDRESS_MAG_THRESH, random_word(), RESPONSE_ZERO_WAIT);
      1: t = make_transfer(1'b1, ADDRESS_ACCEPT, random_word(), RESPONSE_ZERO_WAIT);
      default: t = make_transfer(1'b1, ADDRESS_POLARITY, random_word(), RESPONSE_ZERO_WAIT);
    endcase
    void'(ahb_push(t));
    value = t.write_data & (i % 3 == 0 ? MAG_THRESH_MASK : i % 3 == 1 ? ACCEPT_MASK : POLARITY_MASK);
    t = make_transfer(1'b0, t.address, 32'h0, RESPONSE_REGISTER_READ);
    t.read_value = value;
    t.read_mask = 32'hFFFF_FFFF;
    id = ahb_push(t);
  end
  ahb_wait(id);

  // Unused bits
  note("unused register bits");
  write_config(32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
  register_expect(ADDRESS_MAG_THRESH, MAG_THRESH_MASK, 32'hFFFF_FFFF);
  register_expect(ADDRESS_ACCEPT, ACCEPT_MASK, 32'hFFFF_FFFF);
  register_expect(ADDRESS_POLARITY, POLARITY_MASK, 32'hFFFF_FFFF);
  register_write(ADDRESS_CTRL, 32'hFFFF_FFFC);
  register_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF);
  register_write(ADDRESS_CTRL, CTRL_TABLES_LOADED);
  register_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF);
  write_config(MAG_THRESH_RESET, ACCEPT_RESET, POLARITY_RESET);

  // Writes to read-only registers
  note("writes to read-only registers");
  read_only_write(ADDRESS_ID, 32'h0);
  read_only_write(ADDRESS_VERDICT_LO, 32'hFFFF_FFFF);
  read_only_write(ADDRESS_VERDICT_HI, 32'hFFFF_FFFF);
  read_only_write(ADDRESS_SEARCH_CYCLES, 32'hFFFF_FFFF);
  read_only_write(ADDRESS_VERDICT_COUNT, 32'h1234_5678);
  register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);

  // STATUS takes every write with OKAY and no wait state
  note("writes to STATUS");
  void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, RESPONSE_ZERO_WAIT)));
  t = status_read();
  t.read_value = STATUS_PIX_READY;
  t.read_mask = 32'hFFFF_FFFF;
  void'(ahb_push(t));
  id = ahb_push(make_transfer(1'b1, ADDRESS_STATUS, 32'h0, RESPONSE_ZERO_WAIT));
  ahb_wait(id);
  expect_status(STATUS_PIX_READY, 32'hFF);
  register_expect(ADDRESS_VERDICT_COUNT, 32'h0, 32'hFFFF_FFFF);

  // Unmapped addresses
  note("unmapped addresses");
  unmapped = '{16'h0028, 16'h002C, 16'h00FC, 16'h0100, 16'h1000, 16'h1FFC, 16'h4800, 16'h5000, 16'h8000, 16'hFFFC};
  foreach (unmapped[i]) begin
    refused_access(1'b0, unmapped[i], 3'd2);
    refused_access(1'b1, unmapped[i], 3'd2);
  end

  // Wrong sizes and unaligned addresses
  note("wrong sizes and unaligned addresses");
  sized = '{ADDRESS_MAG_THRESH, ADDRESS_ID, ADDRESS_EDGE_BASE + 16'h40, ADDRESS_FEATURE_BASE + 16'h10};
  foreach (sized[i]) begin
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        refused_access(1'b0, sized[i], 3'(size));
        refused_access(1'b1, sized[i], 3'(size));
      end
    for (int offset = 1; offset < 4; offset++) begin
      refused_access(1'b0, sized[i] + 16'(offset), 3'd2);
      refused_access(1'b1, sized[i] + 16'(offset), 3'd2);
    end
  end
  register_expect(ADDRESS_MAG_THRESH, MAG_THRESH_RESET, 32'hFFFF_FFFF);

  // Another slave's wait states hold this slave's address phase on the bus
  note("address phases held by another slave's wait states");
  for (int i = 0; i < 6; i++) begin
    t = make_transfer(i[0], 16'(random_word()), random_word(), RESPONSE_ZERO_WAIT);
    t.select = 1'b0;
    t.other_waits = 4'(1 + i % 3);
    void'(ahb_push(t));
    case (i % 3)
      0: begin
        t = make_transfer(1'b0, ADDRESS_ID, 32'h0, RESPONSE_REGISTER_READ);
        t.read_value = ID_VALUE;
        t.read_mask = 32'hFFFF_FFFF;
      end
      1: t = make_transfer(1'b1, 16'h0030, random_word(), RESPONSE_REFUSED);
      default: t = make_transfer(1'b1, ADDRESS_POLARITY, 32'h0000_0020, RESPONSE_ZERO_WAIT);
    endcase
    id = ahb_push(t);
  end
  ahb_wait(id);
  register_expect(ADDRESS_POLARITY, POLARITY_RESET, 32'hFFFF_FFFF);

  // Bursts with BUSY cycles and unused HBURST and HPROT values
  note("bursts with BUSY");
  t = make_transfer(1'b1, ADDRESS_MAG_THRESH, 32'h0050_2810, RESPONSE_ZERO_WAIT);
  t.burst = 3'd3;
  void'(ahb_push(t));
  t = make_transfer(1'b1, ADDRESS_ACCEPT, 32'h0030_0300, RESPONSE_ZERO_WAIT);
  t.trans = HTRANS_BUSY;
  t.burst = 3'd3;
  void'(ahb_push(t));
  t.trans = HTRANS_SEQ;
  void'(ahb_push(t));
  t = make_transfer(1'b1, ADDRESS_POLARITY, 32'h0000_0040, RESPONSE_ZERO_WAIT);
  t.trans = HTRANS_SEQ;
  t.burst = 3'd3;
  void'(ahb_push(t));
  t = make_transfer(1'b0, ADDRESS_ID, 32'h0, RESPONSE_REGISTER_READ);
  t.burst = 3'd1;
  t.protection = 4'(random_word());
  t.read_value = ID_VALUE;
  t.read_mask = 32'hFFFF_FFFF;
  void'(ahb_push(t));
  t.trans = HTRANS_BUSY;
  t.address = ADDRESS_CTRL;
  t.response = RESPONSE_ZERO_WAIT;
  void'(ahb_push(t));
  void'(ahb_push(t));
  t.trans = HTRANS_SEQ;
  t.response = RESPONSE_REGISTER_READ;
  t.read_value = 32'h0;
  void'(ahb_push(t));
  t.address = ADDRESS_STATUS;
  t.read_value = STATUS_PIX_READY;
  t.read_mask = 32'hFFFF_FFFE;
  void'(ahb_push(t));
  t.address = ADDRESS_MAG_THRESH;
  t.read_value = 32'h0050_2810;
  t.read_mask = 32'hFFFF_FFFF;
  void'(ahb_push(t));
  t.address = ADDRESS_ACCEPT;
  t.read_value = 32'h0030_0300;
  void'(ahb_push(t));
  t.address = ADDRESS_POLARITY;
  t.read_value = 32'h0000_0040;
  id = ahb_push(t);
  ahb_wait(id);
  write_config(MAG_THRESH_RESET, ACCEPT_RESET, POLARITY_RESET);

  // Template and feature accesses with the domain on
  power_up();
  note("template and feature accesses");
  for (int i = 0; i < 4; i++) begin
    index = i == 0 ? 0 : i == 1 ? 2047 : i == 2 ? 2048 : 2559;
    table_round_trip(index);
  end
  for (int i = 0; i < 16; i++)
    void'(ahb_push(make_transfer(1'b1, table_address(100 + i), random_word(), RESPONSE_MEMORY_OKAY)));
  for (int i = 0; i < 16; i++) begin
    t = make_transfer(1'b0, table_address(100 + i), 32'h0, RESPONSE_MEMORY_OKAY);
    t.trans = i == 0 ? HTRANS_NONSEQ : HTRANS_SEQ;
    t.burst = 3'd1;
    void'(ahb_push(t));
    if (i % 5 == 2) begin
      t.trans = HTRANS_BUSY;
      t.response = RESPONSE_ZERO_WAIT;
      void'(ahb_push(t));
    end
  end
  t = make_transfer(1'b1, table_address(2300), 32'h1357_9BDF, RESPONSE_MEMORY_OKAY);
  void'(ahb_push(t));
  t = make_transfer(1'b0, table_address(2300), 32'h0, RESPONSE_MEMORY_OKAY);
  void'(ahb_push(t));
  t = make_transfer(1'b0, ADDRESS_CTRL, 32'h0, RESPONSE_REGISTER_READ);
  t.read_value = CTRL_POWER_ON;
  t.read_mask = 32'hFFFF_FFFF;
  id = ahb_push(t);
  ahb_wait(id);
  register_write(ADDRESS_CTRL, CTRL_POWER_ON | CTRL_TABLES_LOADED);
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON | CTRL_TABLES_LOADED, 32'hFFFF_FFFF);
  table_write(5, 32'h0BAD_F00D, RESPONSE_MEMORY_OKAY, error_bit);
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);

  // Template access during a check ends with ERROR and leaves the window checked
  note("template access during a check");
  load_case("basic");
  write_config(case_mag_thresh, case_accept, case_polarity);
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();
  #300;
  plan_window("basic, accesses during its check", case_checked);
  send_window();
  wait_pix_edge(sent_end_edge + 200);
  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);

  // Overrun and clear during the check, which must leave the window checked
  note("OVERRUN set and cleared during a check");
  set_overrun(200);
  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY | STATUS_OVERRUN, 32'hFF);
  clear_overrun();
  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);
  table_read(7, RESPONSE_MEMORY_ERROR, error_bit);
  table_write(7, ~case_table[7], RESPONSE_MEMORY_ERROR, error_bit);
  table_write(2100, ~case_table[2100], RESPONSE_MEMORY_ERROR, error_bit);
  t = make_transfer(1'b1, table_address(8), ~case_table[8], RESPONSE_MEMORY_ERROR);
  void'(ahb_push(t));
  t = make_transfer(1'b0, ADDRESS_MAG_THRESH, 32'h0, RESPONSE_REGISTER_READ);
  t.read_value = case_mag_thresh;
  t.read_mask = 32'hFFFF_FFFF;
  void'(ahb_push(t));
  t = make_transfer(1'b0, table_address(2101), 32'h0, RESPONSE_MEMORY_ERROR);
  id = ahb_push(t);
  ahb_wait(id);
  // Whether a write that ends with ERROR clears TABLES_LOADED is left open, so that bit is not compared
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON, ~CTRL_TABLES_LOADED);
  wait_verdicts_done();
  check_verdict_registers();
  table_read(7, RESPONSE_MEMORY_OKAY, error_bit);
  table_read(8, RESPONSE_MEMORY_OKAY, error_bit);
  table_read(2100, RESPONSE_MEMORY_OKAY, error_bit);
  expect_status(STATUS_PIX_READY | STATUS_SW_ON, 32'hFF);

  // Template access once the domain is off again
  power_down();
  note("template access after power-down");
  refused_access(1'b0, table_address(7), 3'd2);
  refused_access(1'b1, table_address(2200), 3'd2);
endtask

// Framing errors, windows during a check and overrun
task automatic test_pixel_errors();
  int frames [0:10];
  int lines [0:10];
  int beats [0:10];
  string names [0:10];
  int started;
  power_up();
  frames = '{FRAME_NO_WINDOW_START, FRAME_START_INSIDE, FRAME_NO_LINE_START, FRAME_EXTRA_LINE_START, FRAME_NO_LINE_END,
             FRAME_EXTRA_LINE_END, FRAME_LONG_LINE, FRAME_EXTRA_LINE, FRAME_NO_WINDOW_END, FRAME_EARLY_END,
             FRAME_EARLY_END};
  names = '{"beat before the start mark", "start mark inside a window", "missing line start", "misplaced line start",
            "missing line end", "misplaced line end", "line of 97 beats", "window of 129 lines", "missing window end",
            "misplaced window end", "single beat"};
  lines = '{0, 3, 5, 7, 9, 11, 13, 0, 0, 40, 0};
  beats = '{0, 0, 0, 30, 0, 50, 0, 0, 0, 10, 0};

  // A good window with idle cycles between beats
  make_random_window(7);
  plan_window("good window with idle cycles", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  plan_idle_percent = 10;
  send_window();

  // Each framing error alone in an otherwise good window
  foreach (frames[i]) begin
    make_random_window(random_below(64));
    plan_window(names[i], unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
    plan_frame = frames[i];
    plan_error_line = lines[i];
    plan_error_beat = beats[i];
    plan_idle_percent = i % 3 == 0 ? 2 : 0;
    note($sformatf("window with a %s", names[i]));
    send_after_verdict();
    checks++;
    if (!sent_answered || !sent_error)
      fail($sformatf("bench: window with a %s was not sent as an error", names[i]));
  end

  // A good window whose first beat comes during the previous window's check
  note("window during a check");
  make_random_window(21);
  plan_window("good window", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_after_verdict();
  wait_pix_edge(sent_end_edge + 3000);
  plan_window("window during a check", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_window();
  checks++;
  if (!sent_error)
    fail("bench: window during a check not sent as an error");
  make_random_window(40);
  plan_window("good window after the error", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_after_verdict();
  wait_verdicts_done();
  expect_status(STATUS_PIX_READY | STATUS_SW_ON, 32'hFF);

  // Five end marks within one verdict latency
  note("five end marks pending");
  for (int i = 0; i < 5; i++) begin
    plan_window($sformatf("short window %0d", i), VERDICT_ERROR);
    plan_frame = FRAME_PAIR;
    send_window();
    pixel_idle(5 + random_below(20));
  end
  checks++;
  if (!overrun_expected)
    fail("bench: the fifth end mark was answered");
  wait_status(STATUS_OVERRUN, STATUS_OVERRUN, 400.0, "OVERRUN after an unanswered end mark");

  // Clear OVERRUN while the verdict queue stays full
  overrun_clear_checks();

  // Clear it while a window streams in, which must still get its verdict
  note("clear during a window");
  set_overrun(200);
  make_random_window(55);
  plan_window("good window during a clear", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  started = windows_started;
  fork
    send_after_verdict();
    begin
      wait_window_start(started + 1, 3000);
      clear_overrun();
    end
  join
  wait_verdicts_done();
  expect_status(STATUS_PIX_READY | STATUS_SW_ON, 32'hFF);

  // A pixel reset clears OVERRUN too
  set_overrun(200);
  pixel_reset_then_window(20, "window after the pixel reset");
  wait_status(STATUS_OVERRUN | STATUS_PIX_READY, STATUS_PIX_READY, 400.0, "OVERRUN cleared by the pixel reset");
  wait_verdicts_done();
  recover_power();
endtask

// Configuration crossing and table writes during a window
task automatic test_config();
  logic [31:0] accept_new;
  logic [31:0] polarity_new;
  logic [31:0] thresholds_strong;
  logic [63:0] rejudged;
  logic [63:0] rejudged_late;
  logic [15:0] late_address;
  logic [31:0] late_value;
  logic [3:0] coarse_old;
  logic [3:0] coarse_new;
  int best;
  int margin;
  int started;

  power_up();
  load_case("basic");
  write_config(case_mag_thresh, case_accept, case_polarity);
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();
  #300;

  // Pick ACCEPT and POLARITY that turn the verdict's accept and ambiguous flags
  best = int'(case_checked[35:24]);
  margin = int'(case_checked[55:48]);
  if (case_checked[1]) begin
    accept_new = {4'h0, case_accept[27:16], 4'h0, 12'(best + 1)};
    polarity_new = margin < 255 ? 32'(margin + 1) : case_polarity;
  end else begin
    accept_new = 32'h0;
    polarity_new = 32'h0;
  end
  rejudged = rejudge(case_checked, accept_new, polarity_new);
  checks++;
  if (rejudged == case_checked)
    fail("bench: the new ACCEPT and POLARITY do not change the basic case's verdict");

  // The late write is a single register, so that the window after it sees one of two sets
  late_address = ADDRESS_ACCEPT;
  late_value = accept_new;
  rejudged_late = rejudge(case_checked, accept_new, case_polarity);
  if (rejudged_late == case_checked) begin
    late_address = ADDRESS_POLARITY;
    late_value = polarity_new;
    rejudged_late = rejudge(case_checked, case_accept, polarity_new);
  end

  // Window 1 keeps the configuration of its first beat
  note("window 1: ACCEPT and POLARITY written during the window");
  plan_window("basic, configuration written during it", case_checked);
  fork
    send_window();
    begin
      wait_pix_edge(pix_cycle + 2000);
      write_config(case_mag_thresh, accept_new, polarity_new);
    end
  join

  // Window 2 takes the new set; MAG_THRESH and TABLES_LOADED change during it
  thresholds_strong = 32'h00FF_FFFF;
  make_two_level_window(3, 11);
  coarse_old = coarse_rotation(case_mag_thresh);
  coarse_new = coarse_rotation(thresholds_strong);
  checks++;
  if (coarse_old == coarse_new)
    fail("bench: the two-level window does not tell the thresholds apart");
  load_case("basic");
  note("window 2: new ACCEPT and POLARITY; MAG_THRESH and TABLES_LOADED written during it");
  plan_window("basic under the new ACCEPT and POLARITY", rejudged);
  started = windows_started;
  fork
    send_after_verdict();
    begin
      wait_window_start(started + 1, 2000);
      write_config(thresholds_strong, case_accept, case_polarity);
      register_write(ADDRESS_CTRL, CTRL_POWER_ON);
      tables_loaded_shadow = 32'h0;
    end
  join

  // Window 3 sees the new thresholds; the old set and TABLES_LOADED return during it
  note("window 3: new MAG_THRESH");
  make_two_level_window(3, 11);
  plan_window("two-level window under the new thresholds", unchecked_verdict(coarse_new));
  started = windows_started;
  fork
    send_after_verdict();
    begin
      wait_window_start(started + 1, 2000);
      write_config(case_mag_thresh, case_accept, case_polarity);
      set_tables_loaded();
    end
  join

  // Window 4 is left unchecked by a table write
  note("window 4: a table write during the window");
  load_case("basic");
  plan_window("basic with a table write", case_unchecked);
  started = windows_started;
  fork
    send_after_verdict();
    begin
      wait_window_start(started + 1, 3000);
      table_write(300, case_table[300], RESPONSE_MEMORY_OKAY, error_bit);
      tables_loaded_shadow = 32'h0;
      register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);
      wait (sent_end_edge >= 0 && pix_cycle > sent_end_edge + 100);
      set_tables_loaded();

      // A write completing less than 200 ns before the next window applies to it or to the one after
      wait_pix_edge(sent_end_edge + VERDICT_LATENCY - 4);
      register_write(late_address, late_value);
      if (late_address == ADDRESS_ACCEPT)
        accept_shadow = late_value;
      else
        polarity_shadow = late_value;
    end
  join

  note("window 5: TABLES_LOADED set again, configuration written just before it");
  plan_window("basic, configuration at its first beat", case_checked);
  plan_either(rejudged_late);
  send_after_verdict();
  note("window 6: the late configuration applies");
  plan_window("basic after the late configuration", rejudged_late);
  send_after_verdict();
  wait_verdicts_done();
  check_verdict_registers();
  threshold_windows();
endtask

// Write one register once the bus is idle, with its address phase in a given clk_ahb cycle modulo 4. Two
// cycles of clk_ahb are 20 ns, so two writes at phases 0 and 2 meet clk_pix at opposite halves of its period.
task automatic register_write_at_phase(logic [15:0] address, logic [31:0] data, int phase);
  ahb_drain();
  @(negedge clk_ahb);
  while (ahb_cycle % 4 != longint'(phase))
    @(negedge clk_ahb);
  #1;
  register_write(address, data);
endtask

// Thresholds exactly at the coarse_wrap case's scores, one above, and SEPARATION_MIN 256 above
task automatic threshold_windows();
  logic [31:0] accept_at [0:3];
  logic [63:0] expected;
  int best;
  int separation;
  int margin;

  // Build the ACCEPT values from the case's verdict
  load_case("coarse_wrap");
  best = int'(case_checked[35:24]);
  separation = best - int'(case_checked[47:36]);
  margin = int'(case_checked[55:48]);
  accept_at[0] = {4'h0, 12'(separation), 4'h0, 12'(best)};
  accept_at[1] = {4'h0, 12'(separation + 1), 4'h0, 12'(best)};
  accept_at[2] = {4'h0, 12'(separation), 4'h0, 12'(best + 1)};
  accept_at[3] = {4'h0, 12'(separation + 256), 4'h0, 12'(best)};
  checks++;
  if (separation >= 256 || separation + 256 > 4095)
    fail($sformatf("bench: the coarse_wrap separation %0d leaves no room for SEPARATION_MIN 256 above it", separation));
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();

  // Send one window for each threshold set. ACCEPT is written once more on its own at a chosen phase of the two
  // clocks, so that the copy that the window takes crosses at phase 0 for the accepting set and 2 for the last one.
  for (int i = 0; i < 4; i++) begin
    write_config(case_mag_thresh, accept_at[i], 32'(margin));
    #300;
    register_write_at_phase(ADDRESS_ACCEPT, accept_at[i], 2 * (i % 2));
    expected = rejudge(case_checked, accept_at[i], 32'(margin));
    checks++;
    if (expected[3] || expected[1] != (i == 0))
      fail($sformatf("bench: ACCEPT 0x%08h does not sit at the scores of %s", accept_at[i], verdict_text(case_checked)));
    #300;
    note($sformatf("coarse_wrap with ACCEPT 0x%08h and POLARITY %0d", accept_at[i], margin));
    plan_window("coarse_wrap at its thresholds", expected);
    send_window();
    wait_verdicts_done();
  end
  check_verdict_registers();
endtask

// rst_pix_n alone in mid-traffic
task automatic test_reset_pix();
  int unsigned id;
  power_up();

  // During a window, with AHB traffic going on
  note("pixel reset during a window");
  make_random_window(9);
  plan_window("window cut by the pixel reset", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  fork
    send_window();
    begin
      wait_pix_edge(pix_cycle + 6000);
      pixel_reset_then_window(250, "window in the first cycle after the pixel reset");
    end
    begin
      wait (!rst_pix_n);
      wait_status(STATUS_PIX_READY | STATUS_SW_ON, 32'h0, 400.0, "pixel domain in reset");
      refused_access(1'b0, table_address(12), 3'd2);
      refused_access(1'b1, table_address(12), 3'd2);
      register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);
    end
  join
  recover_power();
  wait_verdicts_done();

  // During a check
  note("pixel reset during a check");
  // The reset abandons this window's verdict, so the banks' contents do not matter
  set_tables_loaded();
  #300;
  make_random_window(33);
  plan_window("window whose check the pixel reset stops", unchecked_verdict(0));
  send_window();
  wait_pix_edge(sent_end_edge + 3000);
  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);
  pixel_reset_then_window(8, "window in the first cycle after the pixel reset");
  recover_power();
  wait_verdicts_done();

  // During a pending template read and write
  for (int write = 0; write < 2; write++) begin
    note($sformatf("pixel reset during a pending template %s", access_name(write[0])));
    table_write(40 + write, random_word(), RESPONSE_MEMORY_OKAY, error_bit);
    id = ahb_push(make_transfer(write[0], table_address(40 + write), random_word(), RESPONSE_CAUGHT));
    wait_data_phase(id, 2);
    pulse_pix_reset(PIX_RESET_MIN_NS);
    ahb_wait(id);
    note($sformatf("caught access ended with %s", ahb_result_error[id % 1024] ? "ERROR" : "OKAY"));
    recover_power();
    table_round_trip(40 + write);
  end

  // The window right after a pixel reset sees the reset thresholds, a later one the written set again
  note("configuration after a pixel reset");
  write_config(32'h00FF_FFFF, ACCEPT_RESET, POLARITY_RESET);
  #300;
  make_two_level_window(3, 11);
  checks++;
  if (coarse_rotation(MAG_THRESH_RESET) == coarse_rotation(mag_thresh_shadow))
    fail("bench: the two-level window does not tell the thresholds apart");
  pixel_reset_then_window(8, "two-level window under the reset thresholds");
  recover_power();
  plan_window("two-level window under the written thresholds", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_after_verdict();
  wait_verdicts_done();
  write_config(MAG_THRESH_RESET, ACCEPT_RESET, POLARITY_RESET);
  clear_across_pixel_reset();
endtask

// rst_ahb_n alone in mid-traffic
task automatic test_reset_ahb();
  int unsigned id;
  int caught_idle;
  power_up();

  // Reset the slave during an IDLE data phase, then during a register write's
  note("AHB reset during an IDLE data phase");
  ahb_drain();
  caught_idle = ahb_caught_idle;
  repeat (2)
    @(negedge clk_ahb);
  rst_ahb_n = 1'b0;
  #(AHB_RESET_MIN_NS);
  ahb_reset_then_transfer();
  checks++;
  if (ahb_caught_idle == caught_idle)
    fail("bench: no IDLE data phase was held by the AHB reset");
  recover_power();
  note("AHB reset during a register write's data phase");
  write_config(32'h0011_2233, 32'h0123_0456, 32'h0000_0155);
  id = ahb_push(make_transfer(1'b1, ADDRESS_POLARITY, 32'h0000_0099, RESPONSE_CAUGHT));
  wait_data_phase(id, 1);
  checks++;
  if (ahb_completed > id)
    fail("bench: the register write ended before the AHB reset");
  rst_ahb_n = 1'b0;
  #(AHB_RESET_MIN_NS);
  ahb_reset_then_transfer();
  recover_power();

  // During a window, with a register write and a template read pending
  note("AHB reset during a window");
  make_random_window(12);
  plan_window("window across the AHB reset", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  fork
    send_window();
    begin
      wait_pix_edge(pix_cycle + 6000);
      void'(ahb_push(make_transfer(1'b0, table_address(60), 32'h0, RESPONSE_CAUGHT)));
      void'(ahb_push(make_transfer(1'b1, ADDRESS_MAG_THRESH, MAG_THRESH_RESET, RESPONSE_ZERO_WAIT)));
      repeat (3)
        @(negedge clk_ahb);
      rst_ahb_n = 1'b0;
      note("rst_ahb_n low for 200 ns");
      #200;
      ahb_reset_then_transfer();
    end
  join
  wait_verdicts_done();
  check_verdict_registers();
  recover_power();

  // During a check
  note("AHB reset during a check");
  // The reset powers the domain down during this check, so the banks' contents do not matter
  set_tables_loaded();
  #300;
  make_random_window(50);
  plan_window("window whose check the AHB reset stops", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_window();
  wait_pix_edge(sent_end_edge + 3000);
  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);

  // Assert it between edges, so that its release falls between edges too
  @(negedge clk_ahb);
  rst_ahb_n = 1'b0;
  note("rst_ahb_n low for 100 ns");
  #100;
  ahb_reset_then_transfer();
  wait_verdicts_done();
  check_verdict_registers();
  recover_power();

  // During a pending template read and write
  for (int write = 0; write < 2; write++) begin
    note($sformatf("AHB reset during a pending template %s", access_name(write[0])));
    table_write(70 + write, random_word(), RESPONSE_MEMORY_OKAY, error_bit);
    id = ahb_push(make_transfer(write[0], table_address(70 + write), random_word(), RESPONSE_CAUGHT));
    wait_data_phase(id, 3);
    rst_ahb_n = 1'b0;
    #(AHB_RESET_MIN_NS);
    ahb_reset_then_transfer();
    ahb_wait(id);
    recover_power();
    table_round_trip(70 + write);
  end
  clear_across_ahb_reset();
endtask

// Register value after the reset: its reset value, or the last write still waiting on the bus
function automatic logic [31:0] value_after_reset(logic [15:0] address, logic [31:0] reset_value, logic [31:0] mask);
  logic [31:0] value;
  value = reset_value;
  if (ahb_address_phase.counted && ahb_address_phase.select && ahb_address_phase.trans[1] && ahb_address_phase.write &&
      ahb_address_phase.address == address && ahb_address_phase.size == 3'd2)
    value = ahb_address_phase.write_data & mask;
  foreach (ahb_queue[i])
    if (ahb_queue[i].select && ahb_queue[i].trans[1] && ahb_queue[i].write && ahb_queue[i].address == address &&
        ahb_queue[i].size == 3'd2)
      value = ahb_queue[i].write_data & mask;
  return value;
endfunction

// Release rst_ahb_n with a CTRL write waiting, so that it is the first transfer after the reset
task automatic ahb_reset_then_transfer();
  ahb_transfer_t t;
  int unsigned id;
  power_on_shadow = CTRL_POWER_ON;
  tables_fresh = 1'b0;
  mag_thresh_shadow = value_after_reset(ADDRESS_MAG_THRESH, MAG_THRESH_RESET, MAG_THRESH_MASK);
  accept_shadow = value_after_reset(ADDRESS_ACCEPT, ACCEPT_RESET, ACCEPT_MASK);
  polarity_shadow = value_after_reset(ADDRESS_POLARITY, POLARITY_RESET, POLARITY_MASK);
  if (clear_first_after_reset)
    queue_clear_first();
  void'(ahb_push(make_transfer(1'b1, ADDRESS_CTRL, CTRL_POWER_ON, RESPONSE_ZERO_WAIT)));
  t = make_transfer(1'b0, ADDRESS_CTRL, 32'h0, RESPONSE_REGISTER_READ);
  t.read_value = CTRL_POWER_ON;
  t.read_mask = 32'hFFFF_FFFF;
  void'(ahb_push(t));
  t.address = ADDRESS_MAG_THRESH;
  t.read_value = mag_thresh_shadow;
  void'(ahb_push(t));
  t.address = ADDRESS_ACCEPT;
  t.read_value = accept_shadow;
  void'(ahb_push(t));
  t.address = ADDRESS_POLARITY;
  t.read_value = polarity_shadow;
  id = ahb_push(t);
  rst_ahb_n = 1'b1;
  ahb_wait(id);
  note("first transfers after the AHB reset served");
endtask

// Random traffic for the minimum-length resets
task automatic random_ahb_traffic();
  ahb_transfer_t t;
  int index;
  while (!traffic_stop) begin
    case (random_below(7))
      0: begin
        t = make_transfer(1'b1, ADDRESS_ACCEPT, random_word(), RESPONSE_ZERO_WAIT);
        void'(ahb_push(t));
        accept_shadow = t.write_data & ACCEPT_MASK;
      end
      1: begin
        t = make_transfer(1'b0, ADDRESS_ID, 32'h0, RESPONSE_REGISTER_READ);
        t.read_value = ID_VALUE;
        t.read_mask = 32'hFFFF_FFFF;
        void'(ahb_push(t));
      end
      2: begin
        t = make_transfer(1'b0, ADDRESS_STATUS, 32'h0, RESPONSE_REGISTER_READ);
        t.read_mask = 32'hFFFF_FFE0;
        void'(ahb_push(t));
      end
      3: void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, random_word(), RESPONSE_ZERO_WAIT)));
      default: begin
        index = random_below(TABLE_WORDS);
        traffic_words.push_back(index);
        void'(ahb_push(make_transfer(random_word() % 2 == 0, table_address(index), random_word(), RESPONSE_CAUGHT)));
      end
    endcase
    repeat (random_below(12))
      @(posedge clk_ahb);
    while (ahb_queue.size() > 4 && !traffic_stop)
      @(posedge clk_ahb);
  end
endtask

task automatic random_pixel_traffic();
  while (!traffic_stop && rst_pix_n) begin
    while (pending_verdicts() >= 3 && !traffic_stop)
      @(negedge clk_pix);
    if (traffic_stop)
      break;
    make_random_window(random_below(64));
    plan_window("random traffic window", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
    plan_idle_percent = random_below(3) == 0 ? 5 : 0;
    case (random_below(3))
      0: begin
        plan_frame = FRAME_EARLY_END;
        plan_error_line = random_below(8);
        plan_error_beat = random_below(96);
      end
      1: plan_frame = FRAME_PAIR;
      default: ;
    endcase
    send_window();
    if (sent_aborted)
      break;
    for (int i = random_below(200); i > 0 && !traffic_stop; i--)
      pixel_idle(1);
  end
endtask

// Minimum-length resets, alone and together, from random traffic
task automatic test_reset_min();
  int kind;
  real start_ns;
  power_up();
  for (int iteration = 0; iteration < 6; iteration++) begin
    kind = iteration % 3;
    start_ns = 1000.0 + real'(random_below(30000));
    traffic_words.delete();
    traffic_stop = 1'b0;
    note($sformatf("random traffic for %0.0f ns, then %s", start_ns,
                   reset_name(kind)));
    fork
      random_ahb_traffic();
      random_pixel_traffic();
      begin
        #(start_ns);
        traffic_stop = 1'b1;
        if (kind == 1) begin
          @(negedge clk_ahb);
          rst_ahb_n = 1'b0;
          #(AHB_RESET_MIN_NS);
          ahb_reset_then_transfer();
        end else begin
          @(negedge clk_pix);
          note($sformatf("rst_pix_n low for %0.0f ns%s", PIX_RESET_MIN_NS, kind == 2 ? ", rst_ahb_n for 40 ns" : ""));
          assert_pix_reset();
          if (kind == 2) begin
            rst_ahb_n = 1'b0;
            fork
              begin
                #(AHB_RESET_MIN_NS);
                ahb_reset_then_transfer();
              end
            join_none
          end
          repeat (8)
            @(negedge clk_pix);
          release_pix_reset();
          drive_ignored_end_mark();
          make_random_window(random_below(64));
          plan_window("window in the first cycle after the pixel reset",
                      unchecked_verdict(coarse_rotation(MAG_THRESH_RESET)));
          send_window();
        end
      end
    join
    ahb_drain();
    recover_power();

    // Every word that the traffic touched holds what it was last given
    foreach (traffic_words[i])
      table_read(traffic_words[i], RESPONSE_MEMORY_OKAY, error_bit);
    table_round_trip(random_below(TABLE_WORDS));
    expect_status(STATUS_PIX_READY | STATUS_SW_ON, STATUS_STEADY | STATUS_CHECK_BUSY);
    wait_verdicts_done();
    check_verdict_registers();
  end
endtask

// Each reset started in each clk_ahb cycle of a template read and write
task automatic test_reset_sweep();
  int unsigned id;
  int waits;
  int index;
  int write_ok;
  int write_error;
  power_up();
  for (int write = 0; write < 2; write++) begin
    index = 900 + write;
    table_write(index, random_word(), RESPONSE_MEMORY_OKAY, error_bit);
    id = ahb_push(make_transfer(write[0], table_address(index), random_word(), RESPONSE_MEMORY_OKAY));
    ahb_wait(id);
    waits = ahb_result_waits[id % 1024];
    note($sformatf("template %s takes %0d wait states", access_name(write[0]), waits));
    for (int kind = 0; kind < 3; kind++) begin
      write_ok = 0;
      write_error = 0;
      for (int start = 0; start <= waits + 2; start++) begin
        table_write(index, random_word(), RESPONSE_MEMORY_OKAY, error_bit);
        id = ahb_push(make_transfer(write[0], table_address(index), random_word(), RESPONSE_CAUGHT));

        // Cycle 0 is the address phase
        wait (ahb_address_phase.counted && ahb_address_phase.id == id);
        repeat (start)
          @(negedge clk_ahb);
        if (kind != 1)
          rst_pix_n = 1'b0;
        if (kind != 0)
          rst_ahb_n = 1'b0;
        if (kind == 0) begin
          #(PIX_RESET_MIN_NS);
          release_pix_reset();
        end else if (kind == 1) begin
          #(AHB_RESET_MIN_NS);
          ahb_reset_then_transfer();
        end else begin
          #(AHB_RESET_MIN_NS);
          fork
            ahb_reset_then_transfer();
          join_none
          #(PIX_RESET_MIN_NS - AHB_RESET_MIN_NS);
          release_pix_reset();
        end
        ahb_wait(id);
        if (ahb_result_error[id % 1024])
          write_error++;
        else
          write_ok++;
        ahb_drain();
        recover_power();
        table_round_trip(index);
      end
      note($sformatf("%s swept over %0d cycles of a template %s: %0d OKAY, %0d ERROR",
                     reset_name(kind), waits + 3,
                     access_name(write[0]), write_ok, write_error));
    end
  end
  clear_reset_sweep();
endtask

// Power-down during a check, power-up and TABLES_LOADED
task automatic test_power();
  logic [31:0] search_cycles;
  power_up();
  load_case("basic");
  write_config(case_mag_thresh, case_accept, case_polarity);
  load_tables(RESPONSE_MEMORY_OKAY);
  set_tables_loaded();
  #300;

  note("window 1: checked");
  plan_window("basic, checked", case_checked);
  send_window();
  wait_verdicts_done();
  check_search_cycles(search_cycles);

  // Power-down in the middle of the search, power back up during the same check
  note("window 2: power-down during the search");
  plan_window("basic, power-down during the search", case_checked);
  send_after_verdict();
  wait_pix_edge(sent_end_edge + (SEARCH_START_CYCLE + SEARCH_END_CYCLE) / 2 - 10);
  expect_verdict(sent_end_slot, case_unchecked, 1'b0, 64'h0);
  power_down();
  wait_pix_edge(sent_end_edge + 4500);
  power_up();
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);
  wait_verdicts_done();
  check_search_cycles(search_cycles);

  // The first window after the power-up comes before TABLES_LOADED; reload during it
  note("window 3: after power-up, before TABLES_LOADED; tables reloaded");
  plan_window("basic before TABLES_LOADED", case_unchecked);
  fork
    send_after_verdict();
    begin
      wait_pix_edge(last_verdict_edge + 100);
      load_tables(RESPONSE_MEMORY_OKAY);
      set_tables_loaded();
    end
  join
  #300;

  note("window 4: checked after TABLES_LOADED");
  plan_window("basic after TABLES_LOADED", case_checked);
  send_window();
  wait_verdicts_done();

  // Power-down once the results have reached the output stage leaves the verdict checked
  note("window 5: power-down after the results are captured");
  plan_window("basic, power-down after its results", case_checked);
  send_after_verdict();
  wait_pix_edge(sent_end_edge + RESULTS_CYCLE + 24);
  power_down();
  wait_verdicts_done();
  power_up();

  // The resolver's power-down aborts the check whatever the banks hold, so no reload precedes it
  note("window 6: power-down during polarity");
  set_tables_loaded();
  #300;
  plan_window("basic, power-down during polarity", case_checked);
  send_window();
  wait_pix_edge(sent_end_edge + (POLARITY_START_CYCLE + POLARITY_END_CYCLE) / 2 - 4);
  expect_verdict(sent_end_slot, case_unchecked, 1'b0, 64'h0);
  power_down();
  wait_verdicts_done();
  check_verdict_registers();

  // Power-up completing during a window leaves it unchecked
  note("window 7: power-up completing during the window");
  plan_window("basic, power-up during it", case_unchecked);
  fork
    send_after_verdict();
    begin
      wait_pix_edge(last_verdict_edge + 2000);
      power_up();
    end
  join
  wait_verdicts_done();
endtask

// Rail off, cut and restored around windows and checks
task automatic test_rail();
  longint base;
  power_up();

  note("window 1: domain on, tables not loaded");
  make_random_window(3);
  plan_window("domain on", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_window();

  note("window 2: domain off before the window");
  power_down();
  refused_access(1'b0, table_address(11), 3'd2);
  make_random_window(17);
  plan_window("domain off", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_after_verdict();
  wait_pix_edge(sent_end_edge + 2000);
  expect_status(STATUS_PIX_READY, 32'hFF);
  wait_verdicts_done();

  note("window 3: domain off during the window and back on before its end");
  power_up();
  make_random_window(29);
  plan_window("domain off and on during it", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  base = pix_cycle;
  fork
    send_window();
    begin
      wait_pix_edge(base + 3000);
      power_down();
      wait_pix_edge(base + 8000);
      power_up();
    end
  join

  note("domain off during the check of window 3, back on after its verdict");
  wait_pix_edge(sent_end_edge + 3000);
  power_down();
  wait_verdicts_done();
  power_up();

  note("window 4: board cut before the window");
  board_cut();
  make_random_window(45);
  plan_window("after a board cut", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  fork
    send_window();
    clear_fault_and_power_up();
  join
  wait_verdicts_done();

  note("window 5: board cut during the window, power back during its check");
  make_random_window(60);
  plan_window("board cut during it", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  fork
    send_window();
    begin
      wait_pix_edge(pix_cycle + 5000);
      board_cut();
    end
  join
  wait_pix_edge(sent_end_edge + 1000);
  clear_fault_and_power_up();
  wait_verdicts_done();

  // The cut stops this check whatever the banks hold, so no reload precedes it
  note("window 6: board cut during a check");
  set_tables_loaded();
  #300;
  make_random_window(14);
  plan_window("board cut during its check", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_window();
  wait_pix_edge(sent_end_edge + 3000);
  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);
  board_cut();
  register_expect(ADDRESS_CTRL, CTRL_POWER_ON, 32'hFFFF_FFFF);
  wait_verdicts_done();
  clear_fault_and_power_up();

  note("window 7: board cut after the verdict");
  make_random_window(36);
  plan_window("domain back on", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
  send_window();
  wait_verdicts_done();
  board_cut();
  clear_fault_and_power_up();
  table_round_trip(5);

  // Power-down asked for before the acknowledge, then during the switched reset
  note("power-up withdrawn before the acknowledge");
  power_down();
  register_write(ADDRESS_CTRL, CTRL_POWER_ON);
  wait (pwr_sw_req === 1'b1);
  power_down();
  refused_access(1'b0, table_address(5), 3'd2);
  note("power-up withdrawn during the switched reset");
  register_write(ADDRESS_CTRL, CTRL_POWER_ON);
  wait (pwr_sw_ack === 1'b1);
  #40;
  power_down();

  // Cut the rail in the switched reset, which is a fault since the acknowledge was seen
  note("board cut during the switched reset");
  power_on_shadow = CTRL_POWER_ON;
  register_write(ADDRESS_CTRL, CTRL_POWER_ON);
  wait (pwr_sw_ack === 1'b1);
  #60;
  board_cut();
  clear_fault_and_power_up();

  // Cut the rail between the release of the switched reset and the opening of isolation. The controller acts at the
  // third edge A after the acknowledge rises and releases the reset at A + 16, so a fall just after edge A + 15 reaches
  // it at A + 18, while the domain settles; isolation must then stay closed.
  note("board cut between the switched reset's release and isolation");
  power_down();
  power_on_shadow = CTRL_POWER_ON;
  register_write(ADDRESS_CTRL, CTRL_POWER_ON);
  wait (pwr_sw_ack === 1'b1);
  repeat (18)
    @(posedge clk_pix);
  #2;
  board_cut();
  clear_fault_and_power_up();

  // Power asked for again before the board has released the rail
  note("power-up asked for before the acknowledge fell");
  power_up();
  register_write(ADDRESS_CTRL, 32'h0);
  wait (pwr_sw_req === 1'b0);
  power_up();
  table_round_trip(6);
  test_mode_phase();
endtask

// Test mode with the functional clocks: pwr_sw_req held at 1 and the resets without their synchronizers
task automatic test_mode_phase();
  ahb_transfer_t t;
  int unsigned id;
  note("test_mode: pwr_sw_req held at 1 and an AHB reset without its synchronizer");
  power_down();
  @(negedge clk_pix);
  test_mode = 1'b1;
  @(negedge clk_pix);
  checks++;
  if (pwr_sw_req !== 1'b1)
    fail("pwr_sw_req not held at 1 in test mode");
  wait (pwr_sw_ack === 1'b1);

  // The slave leaves reset with the pin, so the two-cycle ERROR comes two clk_ahb edges earlier
  @(negedge clk_ahb);
  rst_ahb_n = 1'b0;
  #(AHB_RESET_MIN_NS);
  t = make_transfer(1'b0, ADDRESS_ID, 32'h0, RESPONSE_REGISTER_READ);
  t.read_value = ID_VALUE;
  t.read_mask = 32'hFFFF_FFFF;
  id = ahb_push(t);
  rst_ahb_n = 1'b1;
  ahb_wait(id);
  register_expect(ADDRESS_CTRL, 32'h0, 32'hFFFF_FFFF);
  checks++;
  if (pwr_sw_req !== 1'b1)
    fail("pwr_sw_req not held at 1 in test mode after the AHB reset");

  // Leave test mode and power up as usual
  @(negedge clk_pix);
  test_mode = 1'b0;
  @(negedge clk_pix);
  checks++;
  if (pwr_sw_req !== 1'b0)
    fail("pwr_sw_req still 1 after test mode with CTRL.POWER_ON at 0");
  wait (pwr_sw_ack === 1'b0);
  power_up();
  table_round_trip(9);
endtask
