diff --git a/tb/overrun_clear.svh b/tb/overrun_clear.svh
index eabc9e1..d6a288d 100644
--- a/tb/overrun_clear.svh
+++ b/tb/overrun_clear.svh
@@ -29,6 +29,13 @@ function automatic longint pix_edge_after(realtime time_ns);
   return longint'($floor((time_ns - pix_edge_ns(1)) / pix_period_ns)) + 2;
 endfunction
 
+// Time within a margin of a rising clk_pix edge
+function automatic bit near_pix_edge(realtime time_ns, real margin_ns);
+  longint edge_number;
+  edge_number = pix_edge_after(time_ns);
+  return pix_edge_ns(edge_number) - time_ns < margin_ns || time_ns - pix_edge_ns(edge_number - 1) < margin_ns;
+endfunction
+
 // clk_ahb cycle of a read's wait state, counted so that cycle 1 follows the commit
 function automatic int cycle_after(realtime commit_ns, realtime start_ns);
   return int'($floor((start_ns - commit_ns) / ahb_period_ns + 0.5)) + 1;
@@ -359,6 +366,82 @@ task automatic overrun_after_pixel_reset(bit marks);
   end
 endtask
 
+// Two writes of 1 back to back, rst_pix_n asserted just after the second commits and held for length_ns, then five
+// one-beat windows from the first edge that the pixel domain takes. The fifth is left unanswered long after the read
+// window of the queued clear, so OVERRUN must read 1 from then on.
+task automatic queued_clear_across_long_reset(real length_ns);
+  int unsigned second_id;
+  realtime commit_ns;
+  real delay_ns;
+  int mark_cycle;
+  int verdicts_before;
+  logic [31:0] status;
+  string name;
+  name = $sformatf("queued clear across a %0.0f ns pixel reset", length_ns);
+  note(name);
+  wait_verdicts_done();
+  expect_status(32'h0, STATUS_OVERRUN);
+
+  // Queue a second clear behind the first
+  wait_ahb_phase(random_below(4));
+  void'(ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT)));
+  second_id = ahb_push(make_transfer(1'b1, ADDRESS_STATUS, STATUS_OVERRUN, RESPONSE_ZERO_WAIT));
+  wait (ahb_data_valid && ahb_data_phase.counted && ahb_data_phase.id == second_id);
+  @(posedge clk_ahb);
+  commit_ns = $realtime;
+
+  // Keep both reset edges at least 0.5 ns from a rising clk_pix edge, so that the edge that takes the first beat is known
+  delay_ns = 1.0 + real'(random_below(41)) / 10.0;
+  if (near_pix_edge(commit_ns + delay_ns, 0.5) || near_pix_edge(commit_ns + delay_ns + length_ns, 0.5))
+    delay_ns += delay_ns < 3.0 ? 1.0 : -1.0;
+  #(delay_ns);
+  checks++;
+  if (ahb_completed <= second_id || ahb_result_end_ns[second_id % 1024] != commit_ns ||
+      ahb_result_end_ns[(second_id - 1) % 1024] != commit_ns - ahb_period_ns)
+    fail($sformatf("bench: %s: the two writes did not commit at consecutive clk_ahb edges ending at %0.3f ns", name,
+                   commit_ns));
+  note($sformatf("%s: rst_pix_n asserted %0.1f ns after the second write of 1 committed", name, delay_ns));
+  pulse_pix_reset(length_ns);
+
+  // Overrun the verdict queue at the fifth end mark
+  verdicts_before = verdicts_seen;
+  end_marks_after_pixel_reset();
+  mark_cycle = int'($floor((sent_end_ns - commit_ns) / ahb_period_ns)) + 1;
+  note($sformatf("%s: fifth end mark left unanswered at clk_pix edge %0d, in clk_ahb cycle %0d after the second write",
+                 name, sent_end_edge, mark_cycle));
+  checks++;
+  if (mark_cycle <= CLEAR_QUEUED_MASK_CYCLES)
+    fail($sformatf("bench: %s: the fifth end mark falls in clk_ahb cycle %0d, inside the read window", name,
+                   mark_cycle));
+
+  // Read STATUS long after the read window
+  #(sent_end_ns + 2000.0 - $realtime);
+  register_read(ADDRESS_STATUS, status);
+  checks++;
+  if (!status[4])
+    fail($sformatf("%s: OVERRUN reads 0 (STATUS 0x%02h) 2000 ns after an end mark left unanswered in clk_ahb cycle %0d after the last write of 1, past the read window of %0d cycles",
+                   name, status, mark_cycle, CLEAR_QUEUED_MASK_CYCLES));
+  else
+    note($sformatf("%s: OVERRUN reads 1 2000 ns after the fifth end mark", name));
+
+  // Expect four error verdicts, with OVERRUN kept through them
+  wait_verdicts_done();
+  checks++;
+  if (verdicts_seen - verdicts_before != PENDING_LIMIT)
+    fail($sformatf("%s: %0d verdicts after the five end marks, expected %0d", name, verdicts_seen - verdicts_before,
+                   PENDING_LIMIT));
+  if (status[4]) begin
+    register_read(ADDRESS_STATUS, status);
+    checks++;
+    if (!status[4])
+      fail($sformatf("%s: OVERRUN reads 0 (STATUS 0x%02h) after the four verdicts, with no clear or pixel reset since it read 1",
+                     name, status));
+  end
+  note($sformatf("%s: %0d window error verdicts checked", name, verdicts_seen - verdicts_before));
+  recover_power();
+  clear_overrun();
+endtask
+
 // rst_pix_n with a clear in flight, a clear during the reset and one in each of the first cycles after it
 task automatic clear_across_pixel_reset();
   note("OVERRUN clear across the pixel reset");
@@ -402,6 +485,11 @@ task automatic clear_across_pixel_reset();
   end
   clear_under_overruns("clear after the pixel resets", 0, 1, 1, 0, CLEAR_MASK_CYCLES);
   wait_verdicts_done();
+
+  // A queued clear must not outlive a long pixel reset
+  clear_overrun();
+  queued_clear_across_long_reset(300.0);
+  queued_clear_across_long_reset(1000.0);
 endtask
 
 // After a clear that the AHB reset caught, OVERRUN may read either value, and the next clear must work
