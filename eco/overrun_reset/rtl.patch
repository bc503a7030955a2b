--- a/rtl/pmv_registers.sv
+++ b/rtl/pmv_registers.sv
@@ -186,6 +186,14 @@
   // A write of 1 queues a clear, which starts once the previous handshake is idle. From the cycle of
   // the write's commit until the handshake is idle again, STATUS.OVERRUN reads 0; by then the
   // synchronized flag carries the value from the clearing edge on, so a new overrun is not lost.
+  // A pixel reset clears OVERRUN itself, so a queued clear is dropped, and a write is not queued,
+  // while the synchronized PIX_READY is 0. Kept, a clear queued behind a round that the reset holds
+  // would start only after the pixel domain had answered that round, 7 to 14 clk_pix edges after
+  // the release, and would clear overruns that came after the reset. An overrun is set six clk_pix
+  // edges after PIX_READY rises at the earliest, so a clear dropped here has no overrun from before
+  // its write left to clear. PIX_READY and OVERRUN are reset together and reach this side at most
+  // one edge apart, and the write masks the read in its own cycle, so no read after a dropped write
+  // returns the 1 from before the reset.
   assign write_overrun_clear = register_write && (register_write_index == INDEX_STATUS) && register_write_data[4];
 
   pmv_sync #(
@@ -207,7 +215,9 @@
       overrun_clear_queued  <= 1'b0;
       overrun_clear_request <= 1'b0;
     end else begin
-      if (write_overrun_clear) begin
+      if (!pixel_ready) begin
+        overrun_clear_queued <= 1'b0;
+      end else if (write_overrun_clear) begin
         overrun_clear_queued <= 1'b1;
       end else if (overrun_clear_start) begin
         overrun_clear_queued <= 1'b0;
