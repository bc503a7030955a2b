diff -ruN a/tb/ahb_master.svh b/tb/ahb_master.svh
--- a/tb/ahb_master.svh
+++ b/tb/ahb_master.svh
@@ -18,7 +18,7 @@
 localparam logic [15:0] ADDRESS_EDGE_BASE = 16'h2000;
 localparam logic [15:0] ADDRESS_FEATURE_BASE = 16'h4000;
 
-localparam logic [31:0] ID_VALUE = 32'h504D_5601;
+localparam logic [31:0] ID_VALUE = 32'h504D_5602;
 localparam logic [31:0] MAG_THRESH_RESET = 32'h0060_3010;
 localparam logic [31:0] ACCEPT_RESET = 32'h0040_0400;
 localparam logic [31:0] POLARITY_RESET = 32'h0000_0020;
@@ -71,6 +71,8 @@
 logic [31:0]   ahb_result_data [0:1023];
 bit            ahb_result_error [0:1023];
 int            ahb_result_waits [0:1023];
+realtime       ahb_result_start_ns [0:1023];
+realtime       ahb_result_end_ns [0:1023];
 
 ahb_transfer_t ahb_address_phase;
 ahb_transfer_t ahb_data_phase;
@@ -340,6 +342,8 @@
     ahb_result_data[t.id % 1024] = data;
     ahb_result_error[t.id % 1024] = response_error;
     ahb_result_waits[t.id % 1024] = ahb_data_waits;
+    ahb_result_start_ns[t.id % 1024] = ahb_data_start_ns;
+    ahb_result_end_ns[t.id % 1024] = $realtime;
     ahb_completed = t.id + 1;
     -> ahb_progress;
   end
diff -ruN a/tb/bench_tasks.svh b/tb/bench_tasks.svh
--- a/tb/bench_tasks.svh
+++ b/tb/bench_tasks.svh
@@ -240,7 +240,7 @@
 task automatic clear_fault_and_power_up();
   int cycles;
   wait_status(STATUS_POWER_FAULT | STATUS_SW_ON, STATUS_POWER_FAULT, 400.0, "fault flagged");
-  read_only_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
+  register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
 
   // The domain and the flag stay while CTRL.POWER_ON stays 1
   cycles = 0;
diff -ruN a/tb/overrun_clear.svh b/tb/overrun_clear.svh
--- a/tb/overrun_clear.svh
+++ b/tb/overrun_clear.svh
@@ -0,0 +1,503 @@
+// STATUS.OVERRUN clear checks
+
+// Longest read mask after a write of 1, in clk_ahb cycles from cycle 1, alone and behind an earlier clear
+localparam int CLEAR_MASK_CYCLES = 16;
+localparam int CLEAR_QUEUED_MASK_CYCLES = 30;
+
+// Cycles from the last write's commit to the read that gives a trial's final value
+localparam int CLEAR_SETTLE_CYCLES = 45;
+
+// Results of the last clear trial
+int unsigned clear_write_ids [$];
+realtime     clear_commit_ns [$];
+int          trial_marks [$];
+int          clear_first_one;
+int          clear_last_zero;
+bit          clear_final;
+logic [31:0] clear_final_status;
+realtime     pix_edge_seen_ns;
+
+always @(posedge clk_pix)
+  pix_edge_seen_ns = $realtime;
+
+// Time of a clk_pix edge given by its number, and the first edge after a time
+function automatic realtime pix_edge_ns(longint edge_number);
+  return 0.001 + pix_period_ns / 2.0 + real'(edge_number - 1) * pix_period_ns;
+endfunction
+
+function automatic longint pix_edge_after(realtime time_ns);
+  return longint'($floor((time_ns - pix_edge_ns(1)) / pix_period_ns)) + 2;
+endfunction
+
+// clk_ahb cycle of a read's wait state, counted so that cycle 1 follows the commit
+function automatic int cycle_after(realtime commit_ns, realtime start_ns);
+  return int'($floor((start_ns - commit_ns) / ahb_period_ns + 0.5)) + 1;
+endfunction
+
+function automatic ahb_transfer_t idle_slot();
+  ahb_transfer_t t;
+  t = make_transfer(1'b0, 16'(random_word()), 32'h0, RESPONSE_ZERO_WAIT);
+  t.trans = HTRANS_IDLE;
+  t.select = random_word() % 2 == 0;
+  return t;
+endfunction
+
+// STATUS read that holds only the unused bits to 0
+function automatic ahb_transfer_t status_read();
+  ahb_transfer_t t;
+  t = make_transfer(1'b0, ADDRESS_STATUS, 32'h0, RESPONSE_REGISTER_READ);
+  t.read_value = 32'h0;
+  t.read_mask = 32'hFFFF_FFE0;
+  return t;
+endfunction
+
+// Drive one-beat windows whose end marks are sampled at the given clk_pix edges, in rising order
+task automatic drive_end_marks(longint edges [$]);
+  plan_window("one-beat window", VERDICT_ERROR);
+  for (int i = 0; i < edges.size(); i++) begin
+    if (pix_cycle >= edges[i]) begin
+      fail($sformatf("bench: end mark for clk_pix edge %0d driven too late", edges[i]));
+      continue;
+    end
+    while (pix_cycle < edges[i] - 1)
+      @(negedge clk_pix);
+    pix_valid = 1'b1;
+    pix_mag = 16'(random_word());
+    pix_dir = 12'(random_word());
+    {pix_line_start, pix_line_end, pix_window_start, pix_window_end} = 4'hF;
+    if (pixel_takes(edges[i]))
+      record_end_mark(edges[i], pix_edge_ns(edges[i]), 1'b1);
+    if (i + 1 == edges.size() || edges[i + 1] != edges[i] + 1) begin
+      @(negedge clk_pix);
+      pix_valid = 1'b0;
+      {pix_line_start, pix_line_end, pix_window_start, pix_window_end} = 4'h0;
+    end
+  end
+endtask
+
+// Keep four verdicts pending for the next cycles, so that every end mark in them is left unanswered. The windows are
+// spaced so that every verdict reaches the register block, where a verdict that comes too close replaces one that waits.
+task automatic hold_queue_full(int cycles);
+  longint edges [$];
+  int missing;
+  while (pending_verdicts() > 0 && board_due[board_head % SCOREBOARD_SIZE] <= pix_cycle + longint'(cycles))
+    @(negedge clk_pix);
+  missing = PENDING_LIMIT - pending_verdicts();
+  for (int i = 0; i < missing; i++)
+    edges.push_back(pix_cycle + 2 + 16 * longint'(i));
+  if (missing > 0)
+    drive_end_marks(edges);
+endtask
+
+// Leave one end mark unanswered and wait until OVERRUN reads 1
+task automatic set_overrun(int cycles);
+  longint edges [$];
+  hold_queue_full(cycles);
+  edges.push_back(pix_cycle + 2);
+  end_marks_quiet = 1'b1;
+  drive_end_marks(edges);
+  end_marks_quiet = 1'b0;
+  wait_status(STATUS_OVERRUN, STATUS_OVERRUN, 400.0, "OVERRUN after an unanswered end mark");
+endtask
+
+// Return just after a clk_ahb edge whose cycle count modulo 4 is phase, with the bus idle
+task automatic wait_ahb_phase(int phase);
+  ahb_drain();
+  do begin
+    @(posedge clk_ahb);
+    #1;
+  end while (ahb_cycle % 4 != longint'(phase));
+endtask
+
+// Write 1 to STATUS.OVERRUN one or more times, spacing cycles apart, and read STATUS every second cycle behind the last
+// write, from cycle 1 (read_gap 0) or cycle 2 (read_gap 1). The first address phase follows a clk_ahb edge of the given
+// phase. One-beat windows end at the clk_pix edges in trial_marks, counted from the first edge after the last commit.
+task automatic clear_trial(string name, int phase, int writes, int spacing, int read_gap, int reads);
+  longint edges [$];
+  int unsigned read_ids [$];
+  realtime edge_ns;
+  realtime last_commit;
+  int cycle;
+  bit value;
+  int unsigned id;
+  int earliest;
+  int lead;
+
+  // Start early enough to drive the first end mark
+  earliest = 0;
+  foreach (trial_marks[i])
+    if (trial_marks[i] < earliest)
+      earliest = trial_marks[i];
+  lead = int'($ceil((pix_period_ns * real'(3 - earliest) - ahb_period_ns * real'((writes - 1) * spacing)) / ahb_period_ns));
+  if (lead < 2)
+    lead = 2;
+  wait_ahb_phase(phase);
+  edge_ns = $realtime - 1.0;
+  clear_write_ids.delete();
+  clear_commit_ns.delete();
+  for (int w = 0; w < writes; w++)
+    clear_commit_ns.push_back(edge_ns + ahb_period_ns * real'(lead + 2 + w * spacing));
+  last_commit = clear_commit_ns[writes - 1];
+  foreach (trial_marks[i])
+    edges.push_back(pix_edge_after(last_commit) + longint'(trial_marks[i]));
+
+  end_marks_quiet = 1'b1;
+  fork
+    drive_end_marks(edges);
+    begin
+      repeat (lead)
+        void'(ahb_push(idle_slot()));
+      for (int w = 0; w < writes; w++) begin
+        if (w > 0)
+          repeat (spacing - 1)
+            void'(ahb_push(idle_slot()));
+        clear_write_ids.push_back(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT)));
+      end
+      repeat (read_gap)
+        void'(ahb_push(idle_slot()));
+      for (int r = 0; r < reads; r++)
+        read_ids.push_back(ahb_push(status_read()));
+      ahb_drain();
+      while ($realtime < last_commit + ahb_period_ns * real'(CLEAR_SETTLE_CYCLES))
+        @(posedge clk_ahb);
+      read_ids.push_back(ahb_push(status_read()));
+      ahb_drain();
+    end
+  join
+  end_marks_quiet = 1'b0;
+
+  // Hold the bench's clock arithmetic to the simulation
+  checks++;
+  if (pix_edge_ns(pix_cycle) != pix_edge_seen_ns)
+    fail($sformatf("bench: clk_pix edge %0d seen at %0.3f ns, computed at %0.3f ns", pix_cycle, pix_edge_seen_ns,
+                   pix_edge_ns(pix_cycle)));
+  foreach (clear_write_ids[w])
+    if (ahb_result_end_ns[clear_write_ids[w] % 1024] != clear_commit_ns[w])
+      fail($sformatf("bench: %s: write %0d committed at %0.3f ns, planned at %0.3f ns", name, w,
+                     ahb_result_end_ns[clear_write_ids[w] % 1024], clear_commit_ns[w]));
+
+  // Reads after the clear fall from the old 1 to 0 and rise at most once
+  clear_first_one = 0;
+  clear_last_zero = 0;
+  foreach (read_ids[i]) begin
+    id = read_ids[i] % 1024;
+    cycle = cycle_after(last_commit, ahb_result_start_ns[id]);
+    value = ahb_result_data[id][4];
+    checks++;
+    if (cycle < 1)
+      fail($sformatf("bench: %s: STATUS read in cycle %0d, before the write", name, cycle));
+    if (cycle == 1 && value)
+      fail($sformatf("%s: STATUS read pipelined behind the write of 1 returned OVERRUN = 1", name));
+    if (value && clear_first_one == 0)
+      clear_first_one = cycle;
+    if (!value) begin
+      if (clear_first_one != 0)
+        fail($sformatf("%s: OVERRUN read 1 in cycle %0d after the write and 0 in cycle %0d", name, clear_first_one,
+                       cycle));
+      clear_last_zero = cycle;
+    end
+    clear_final = value;
+    clear_final_status = ahb_result_data[id];
+  end
+endtask
+
+// A trial whose end marks come at every clk_pix edge from first to last
+task automatic clear_trial_marks(string name, int phase, int writes, int spacing, int read_gap, int reads, int first,
+                                 int last);
+  trial_marks.delete();
+  for (int offset = first; offset <= last; offset++)
+    trial_marks.push_back(offset);
+  clear_trial(name, phase, writes, spacing, read_gap, reads);
+endtask
+
+// OVERRUN stays 1 at the pixel domain through the whole trial, so reads must show it again within the mask limit
+task automatic clear_under_overruns(string name, int phase, int writes, int spacing, int read_gap, int limit);
+  hold_queue_full(400);
+  clear_trial_marks(name, phase, writes, spacing, read_gap, 20, -10 - 5 * (writes - 1) * spacing / 4, 40);
+  note($sformatf("%s: OVERRUN reads 0 up to cycle %0d and 1 from cycle %0d", name, clear_last_zero, clear_first_one));
+  checks++;
+  if (!clear_final || clear_first_one == 0 || clear_last_zero > limit)
+    fail($sformatf("%s: with an end mark left unanswered at every clk_pix edge, OVERRUN read 0 up to cycle %0d after the last write, and %0d at the end (at most %0d cycles expected)",
+                   name, clear_last_zero, clear_final, limit));
+endtask
+
+// Sweep one unanswered end mark over the clk_pix edges around the clear, at each phase of the two clocks. An earlier
+// mark, well before the write, makes sure that OVERRUN is 1 when the clear takes effect.
+task automatic clear_edge_sweep();
+  int first_kept;
+  for (int phase = 0; phase < 4; phase++) begin
+    first_kept = 99;
+    for (int offset = -4; offset <= 20; offset += offset < 6 ? 1 : 2) begin
+      hold_queue_full(200);
+      trial_marks.delete();
+      trial_marks.push_back(-9);
+      trial_marks.push_back(offset);
+      clear_trial($sformatf("phase %0d, end mark at clk_pix edge %0d of the clear", phase, offset), phase, 1, 1,
+                  offset % 2 == 0 ? 0 : 1, 12);
+      checks++;
+      if (clear_final && first_kept == 99)
+        first_kept = offset;
+      else if (!clear_final && first_kept != 99)
+        fail($sformatf("phase %0d: an end mark at clk_pix edge %0d of the clear set OVERRUN again, one at edge %0d did not",
+                       phase, first_kept, offset));
+    end
+    note($sformatf("phase %0d: end marks at clk_pix edge %0d or later set OVERRUN again (edge 0 is the first after the commit)",
+                   phase, first_kept));
+    checks++;
+    if (first_kept == 99)
+      fail($sformatf("phase %0d: no end mark up to clk_pix edge 20 after the write set OVERRUN again", phase));
+    else if (first_kept < 0)
+      fail($sformatf("phase %0d: an end mark %0d clk_pix edges before the write's commit survived the clear", phase,
+                     -first_kept));
+  end
+endtask
+
+// Writes of 0 to OVERRUN and writes to bits 3 to 0 leave it and the read path alone
+task automatic status_writes_without_clear();
+  logic [31:0] values [0:3];
+  ahb_transfer_t t;
+  int unsigned id;
+  values = '{32'h0, 32'h0000_000F, 32'hFFFF_FFEF, 32'h0000_0001};
+  note("writes to STATUS that leave OVERRUN alone");
+  foreach (values[i]) begin
+    void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, values[i], RESPONSE_ZERO_WAIT)));
+    t = status_read();
+    t.read_value = STATUS_OVERRUN;
+    t.read_mask = 32'hFFFF_FFE0 | STATUS_OVERRUN;
+    id = ahb_push(t);
+  end
+  ahb_wait(id);
+  repeat (CLEAR_SETTLE_CYCLES)
+    @(posedge clk_ahb);
+  expect_status(STATUS_OVERRUN, STATUS_OVERRUN);
+endtask
+
+// Every clear check that needs the verdict queue full, run while OVERRUN reads 1
+task automatic overrun_clear_checks();
+  status_writes_without_clear();
+
+  note("clear with an end mark left unanswered at every clk_pix edge");
+  for (int phase = 0; phase < 4; phase++)
+    for (int gap = 0; gap < 2; gap++)
+      clear_under_overruns($sformatf("clear at phase %0d, reads from cycle %0d", phase, gap + 1), phase, 1, 1, gap,
+                           CLEAR_MASK_CYCLES);
+
+  note("one unanswered end mark swept over the clearing edge");
+  clear_edge_sweep();
+
+  note("writes of 1 while a clear is in flight");
+  for (int spacing = 1; spacing <= 15; spacing += 2) begin
+    hold_queue_full(400);
+    clear_trial_marks($sformatf("second write %0d cycles after the first, end marks up to its commit", spacing),
+                      spacing % 4, 2, spacing, spacing % 2, 20, -12 - 5 * spacing / 4, -1);
+    checks++;
+    if (clear_final)
+      fail($sformatf("end marks before the second write of 1 (%0d cycles after the first) survived its clear",
+                     spacing));
+    set_overrun(200);
+    clear_under_overruns($sformatf("second write %0d cycles after the first", spacing), (spacing + 1) % 4, 2, spacing,
+                         (spacing + 1) % 2, CLEAR_QUEUED_MASK_CYCLES);
+  end
+  hold_queue_full(400);
+  clear_trial_marks("three writes back to back, end marks up to the last", 1, 3, 1, 0, 20, -16, -1);
+  checks++;
+  if (clear_final)
+    fail("end marks before the third of three writes of 1 survived the clears");
+  clear_under_overruns("three writes four cycles apart", 2, 3, 4, 1, CLEAR_QUEUED_MASK_CYCLES);
+endtask
+
+// Write 1 to STATUS.OVERRUN with a read pipelined behind it, and expect 0 from then on
+task automatic clear_overrun();
+  ahb_transfer_t t;
+  int unsigned id;
+  void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT)));
+  t = status_read();
+  t.read_mask = 32'hFFFF_FFE0 | STATUS_OVERRUN;
+  id = ahb_push(t);
+  ahb_wait(id);
+  repeat (CLEAR_SETTLE_CYCLES)
+    @(posedge clk_ahb);
+  expect_status(32'h0, STATUS_OVERRUN);
+endtask
+
+// Make a clear and a read behind it the first transfers after the AHB reset
+bit clear_first_after_reset;
+
+initial
+  clear_first_after_reset = 1'b0;
+
+function automatic void queue_clear_first();
+  ahb_transfer_t t;
+  void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT)));
+  t = status_read();
+  t.read_mask = 32'hFFFF_FFE0 | STATUS_OVERRUN;
+  void'(ahb_push(t));
+endfunction
+
+// Five end marks from the first edge that the pixel domain takes after its reset: the fifth finds the queue full
+task automatic end_marks_after_pixel_reset();
+  longint edges [$];
+  @(negedge clk_pix);
+  for (int i = 0; i <= PENDING_LIMIT; i++)
+    edges.push_back(pixel_accept_edge + longint'(i));
+  drive_end_marks(edges);
+  checks++;
+  if (!overrun_expected)
+    fail("bench: the fifth end mark after the pixel reset was answered");
+endtask
+
+// After rst_pix_n OVERRUN reads 0, or 1 once the end marks after the release have overrun the queue
+task automatic overrun_after_pixel_reset(bit marks);
+  if (marks) begin
+    end_marks_after_pixel_reset();
+    wait_status(STATUS_OVERRUN, STATUS_OVERRUN, 800.0, "overrun just after the pixel reset, with a clear pending");
+  end else begin
+    wait_status(STATUS_PIX_READY, STATUS_PIX_READY, 400.0, "pixel domain out of reset");
+    repeat (CLEAR_SETTLE_CYCLES)
+      @(posedge clk_ahb);
+    expect_status(STATUS_PIX_READY, STATUS_PIX_READY | STATUS_OVERRUN);
+  end
+endtask
+
+// rst_pix_n with a clear in flight, a clear during the reset and one in each of the first cycles after it
+task automatic clear_across_pixel_reset();
+  note("OVERRUN clear across the pixel reset");
+  for (int delay = -1; delay < 12; delay++)
+    for (int marks = 0; marks < 2; marks++) begin
+      set_overrun(200);
+      wait_ahb_phase((delay + 4) % 4);
+      void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT)));
+
+      // The write's data phase runs from 9 to 19 ns from here
+      #(ahb_period_ns * real'(delay) + 20.0);
+      pulse_pix_reset(PIX_RESET_MIN_NS);
+      overrun_after_pixel_reset(marks[0]);
+      recover_power();
+    end
+
+  for (int marks = 0; marks < 2; marks++) begin
+    note("clear during the pixel reset");
+    set_overrun(200);
+    @(negedge clk_pix);
+    assert_pix_reset();
+    register_write(ADDRESS_STATUS, STATUS_OVERRUN);
+    #(PIX_RESET_MIN_NS);
+    release_pix_reset();
+    overrun_after_pixel_reset(marks[0]);
+    recover_power();
+  end
+
+  for (int cycle = 0; cycle < 4; cycle++) begin
+    note($sformatf("clear in clk_ahb cycle %0d after the pixel reset", cycle));
+    set_overrun(200);
+    @(negedge clk_ahb);
+    pulse_pix_reset(PIX_RESET_MIN_NS);
+    repeat (cycle)
+      @(posedge clk_ahb);
+    register_write(ADDRESS_STATUS, STATUS_OVERRUN);
+    overrun_after_pixel_reset(1'b0);
+    set_overrun(200);
+    clear_overrun();
+    recover_power();
+  end
+  clear_under_overruns("clear after the pixel resets", 0, 1, 1, 0, CLEAR_MASK_CYCLES);
+  wait_verdicts_done();
+endtask
+
+// After a clear that the AHB reset caught, OVERRUN may read either value, and the next clear must work
+task automatic clear_after_ahb_reset();
+  repeat (CLEAR_SETTLE_CYCLES)
+    @(posedge clk_ahb);
+  register_read(ADDRESS_STATUS, clear_final_status);
+  note($sformatf("OVERRUN reads %0d after the reset", clear_final_status[4]));
+  set_overrun(200);
+  clear_overrun();
+endtask
+
+// rst_ahb_n with a clear in flight, and a clear as the first transfer after it
+task automatic clear_across_ahb_reset();
+  int unsigned id;
+  note("OVERRUN clear across the AHB reset");
+  for (int delay = -1; delay < 12; delay++) begin
+    set_overrun(300);
+    wait_ahb_phase((delay + 4) % 4);
+    id = ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT));
+
+    // The write's data phase runs from 9 to 19 ns from here
+    #(ahb_period_ns * real'(delay) + 21.0);
+    rst_ahb_n = 1'b0;
+    #(AHB_RESET_MIN_NS);
+    ahb_reset_then_transfer();
+    ahb_wait(id);
+    clear_after_ahb_reset();
+    recover_power();
+  end
+
+  // OVERRUN belongs to the pixel domain and stays through the AHB reset
+  note("clear as the first transfer after the AHB reset");
+  set_overrun(300);
+  @(negedge clk_ahb);
+  rst_ahb_n = 1'b0;
+  #(AHB_RESET_MIN_NS);
+  ahb_reset_then_transfer();
+  wait_status(STATUS_OVERRUN, STATUS_OVERRUN, 400.0, "OVERRUN kept through the AHB reset");
+  @(negedge clk_ahb);
+  rst_ahb_n = 1'b0;
+  #(AHB_RESET_MIN_NS);
+  clear_first_after_reset = 1'b1;
+  ahb_reset_then_transfer();
+  clear_first_after_reset = 1'b0;
+  repeat (CLEAR_SETTLE_CYCLES)
+    @(posedge clk_ahb);
+  expect_status(32'h0, STATUS_OVERRUN);
+  recover_power();
+  clear_under_overruns("clear after the AHB resets", 3, 1, 1, 1, CLEAR_MASK_CYCLES);
+  wait_verdicts_done();
+endtask
+
+// Each reset started in each clk_ahb cycle of a clear's handshake
+task automatic clear_reset_sweep();
+  int unsigned id;
+  for (int kind = 0; kind < 3; kind++) begin
+    for (int start = 0; start <= CLEAR_MASK_CYCLES + 2; start++) begin
+      set_overrun(300);
+      wait_ahb_phase(start % 4);
+      id = ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT));
+
+      // Cycle 0 is the address phase
+      wait (ahb_address_phase.counted && ahb_address_phase.id == id);
+      repeat (start)
+        @(negedge clk_ahb);
+      if (kind != 1)
+        rst_pix_n = 1'b0;
+      if (kind != 0)
+        rst_ahb_n = 1'b0;
+      if (kind == 0) begin
+        #(PIX_RESET_MIN_NS);
+        release_pix_reset();
+      end else if (kind == 1) begin
+        #(AHB_RESET_MIN_NS);
+        ahb_reset_then_transfer();
+      end else begin
+        #(AHB_RESET_MIN_NS);
+        fork
+          ahb_reset_then_transfer();
+        join_none
+        #(PIX_RESET_MIN_NS - AHB_RESET_MIN_NS);
+        release_pix_reset();
+      end
+      if (kind == 1)
+        clear_after_ahb_reset();
+      else begin
+        overrun_after_pixel_reset(start % 2 == 1);
+        set_overrun(200);
+        clear_overrun();
+      end
+      ahb_wait(id);
+      ahb_drain();
+      recover_power();
+    end
+    note($sformatf("%s swept over %0d cycles of an OVERRUN clear", reset_name(kind), CLEAR_MASK_CYCLES + 3));
+  end
+  wait_verdicts_done();
+endtask
diff -ruN a/tb/pixel_source.svh b/tb/pixel_source.svh
--- a/tb/pixel_source.svh
+++ b/tb/pixel_source.svh
@@ -61,6 +61,7 @@
 longint      last_latency;
 bit          overrun_expected;
 bit          pixel_abort;
+bit          end_marks_quiet;
 longint      pixel_accept_edge;
 
 function automatic int pending_verdicts();
@@ -162,7 +163,8 @@
   if (pending_verdicts() >= PENDING_LIMIT) begin
     overrun_expected = 1'b1;
     sent_answered = 1'b0;
-    note($sformatf("end mark of %s at edge %0d left unanswered, four verdicts pending", plan_name, edge_number));
+    if (!end_marks_quiet)
+      note($sformatf("end mark of %s at edge %0d left unanswered, four verdicts pending", plan_name, edge_number));
     return;
   end
   slot = board_tail % SCOREBOARD_SIZE;
@@ -356,6 +358,7 @@
   verdict_held = 1'b0;
   overrun_expected = 1'b0;
   pixel_abort = 1'b0;
+  end_marks_quiet = 1'b0;
   pixel_accept_edge = 0;
   last_verdict_edge = -1;
   windows_started = 0;
diff -ruN a/tb/tests.svh b/tb/tests.svh
--- a/tb/tests.svh
+++ b/tb/tests.svh
@@ -423,12 +423,21 @@
   // Writes to read-only registers
   note("writes to read-only registers");
   read_only_write(ADDRESS_ID, 32'h0);
-  read_only_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
   read_only_write(ADDRESS_VERDICT_LO, 32'hFFFF_FFFF);
   read_only_write(ADDRESS_VERDICT_HI, 32'hFFFF_FFFF);
   read_only_write(ADDRESS_SEARCH_CYCLES, 32'hFFFF_FFFF);
   read_only_write(ADDRESS_VERDICT_COUNT, 32'h1234_5678);
   register_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF);
+
+  // STATUS takes every write with OKAY and no wait state
+  note("writes to STATUS");
+  void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, 32'hFFFF_FFFF, RESPONSE_ZERO_WAIT)));
+  t = status_read();
+  t.read_value = STATUS_PIX_READY;
+  t.read_mask = 32'hFFFF_FFFF;
+  void'(ahb_push(t));
+  id = ahb_push(make_transfer(1'b1, ADDRESS_STATUS, 32'h0, RESPONSE_ZERO_WAIT));
+  ahb_wait(id);
   expect_status(STATUS_PIX_READY, 32'hFF);
   register_expect(ADDRESS_VERDICT_COUNT, 32'h0, 32'hFFFF_FFFF);
 
@@ -569,6 +578,13 @@
   send_window();
   wait_pix_edge(sent_end_edge + 200);
   expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);
+
+  // Overrun and clear during the check, which must leave the window checked
+  note("OVERRUN set and cleared during a check");
+  set_overrun(200);
+  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY | STATUS_OVERRUN, 32'hFF);
+  clear_overrun();
+  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_CHECK_BUSY, 32'hFF);
   table_read(7, RESPONSE_MEMORY_ERROR, error_bit);
   table_write(7, ~case_table[7], RESPONSE_MEMORY_ERROR, error_bit);
   table_write(2100, ~case_table[2100], RESPONSE_MEMORY_ERROR, error_bit);
@@ -603,6 +619,7 @@
   int lines [0:10];
   int beats [0:10];
   string names [0:10];
+  int started;
   power_up();
   frames = '{FRAME_NO_WINDOW_START, FRAME_START_INSIDE, FRAME_NO_LINE_START, FRAME_EXTRA_LINE_START, FRAME_NO_LINE_END,
              FRAME_EXTRA_LINE_END, FRAME_LONG_LINE, FRAME_EXTRA_LINE, FRAME_NO_WINDOW_END, FRAME_EARLY_END,
@@ -663,14 +680,28 @@
   if (!overrun_expected)
     fail("bench: the fifth end mark was answered");
   wait_status(STATUS_OVERRUN, STATUS_OVERRUN, 400.0, "OVERRUN after an unanswered end mark");
+
+  // Clear OVERRUN while the verdict queue stays full
+  overrun_clear_checks();
+
+  // Clear it while a window streams in, which must still get its verdict
+  note("clear during a window");
+  set_overrun(200);
   make_random_window(55);
-  plan_window("good window after the overrun", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
-  send_after_verdict();
+  plan_window("good window during a clear", unchecked_verdict(coarse_rotation(mag_thresh_shadow)));
+  started = windows_started;
+  fork
+    send_after_verdict();
+    begin
+      wait_window_start(started + 1, 3000);
+      clear_overrun();
+    end
+  join
   wait_verdicts_done();
-  read_only_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
-  expect_status(STATUS_PIX_READY | STATUS_SW_ON | STATUS_OVERRUN, 32'hFF);
+  expect_status(STATUS_PIX_READY | STATUS_SW_ON, 32'hFF);
 
-  // Only a pixel reset clears OVERRUN
+  // A pixel reset clears OVERRUN too
+  set_overrun(200);
   pixel_reset_then_window(20, "window after the pixel reset");
   wait_status(STATUS_OVERRUN | STATUS_PIX_READY, STATUS_PIX_READY, 400.0, "OVERRUN cleared by the pixel reset");
   wait_verdicts_done();
@@ -928,6 +959,7 @@
   send_after_verdict();
   wait_verdicts_done();
   write_config(MAG_THRESH_RESET, ACCEPT_RESET, POLARITY_RESET);
+  clear_across_pixel_reset();
 endtask
 
 // rst_ahb_n alone in mid-traffic
@@ -1017,6 +1049,7 @@
     recover_power();
     table_round_trip(70 + write);
   end
+  clear_across_ahb_reset();
 endtask
 
 // Register value after the reset: its reset value, or the last write still waiting on the bus
@@ -1042,6 +1075,8 @@
   mag_thresh_shadow = value_after_reset(ADDRESS_MAG_THRESH, MAG_THRESH_RESET, MAG_THRESH_MASK);
   accept_shadow = value_after_reset(ADDRESS_ACCEPT, ACCEPT_RESET, ACCEPT_MASK);
   polarity_shadow = value_after_reset(ADDRESS_POLARITY, POLARITY_RESET, POLARITY_MASK);
+  if (clear_first_after_reset)
+    queue_clear_first();
   void'(ahb_push(make_transfer(1'b1, ADDRESS_CTRL, CTRL_POWER_ON, RESPONSE_ZERO_WAIT)));
   t = make_transfer(1'b0, ADDRESS_CTRL, 32'h0, RESPONSE_REGISTER_READ);
   t.read_value = CTRL_POWER_ON;
@@ -1066,7 +1101,7 @@
   ahb_transfer_t t;
   int index;
   while (!traffic_stop) begin
-    case (random_below(6))
+    case (random_below(7))
       0: begin
         t = make_transfer(1'b1, ADDRESS_ACCEPT, random_word(), RESPONSE_ZERO_WAIT);
         void'(ahb_push(t));
@@ -1083,6 +1118,7 @@
         t.read_mask = 32'hFFFF_FFE0;
         void'(ahb_push(t));
       end
+      3: void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, random_word(), RESPONSE_ZERO_WAIT)));
       default: begin
         index = random_below(TABLE_WORDS);
         traffic_words.push_back(index);
@@ -1240,6 +1276,7 @@
                      access_name(write[0]), write_ok, write_error));
     end
   end
+  clear_reset_sweep();
 endtask
 
 // Power-down during a check, power-up and TABLES_LOADED
diff -ruN a/tb/wrasse_pmv_tb.sv b/tb/wrasse_pmv_tb.sv
--- a/tb/wrasse_pmv_tb.sv
+++ b/tb/wrasse_pmv_tb.sv
@@ -127,11 +127,14 @@
     return int'(random_word() % limit);
   endfunction
 
-  `include "tb/ahb_master.svh"
-  `include "tb/pixel_source.svh"
-  `include "tb/bench_tasks.svh"
-  `include "tb/verdict_model.svh"
-  `include "tb/tests.svh"
+  // Include by bare name, so that a copy of the bench in another folder reads its own files and not those under tb/ of
+  // the folder it runs from
+  `include "ahb_master.svh"
+  `include "pixel_source.svh"
+  `include "bench_tasks.svh"
+  `include "verdict_model.svh"
+  `include "overrun_clear.svh"
+  `include "tests.svh"
 
   // Settings from plusargs
   initial begin
