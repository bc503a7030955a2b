diff -ru a/rtl/pmv_ahb_slave.sv b/rtl/pmv_ahb_slave.sv
--- a/rtl/pmv_ahb_slave.sv
+++ b/rtl/pmv_ahb_slave.sv
@@ -70,7 +70,7 @@
   assign feature_region  = (ahb_haddr[15:11] == 5'b01000);
   assign memory_region   = template_region || feature_region;
   assign size_ok         = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
-  assign read_only       = (ahb_haddr[5:2] == 4'd0) || (ahb_haddr[5:2] == 4'd2) || (ahb_haddr[5:2] == 4'd6)
+  assign read_only       = (ahb_haddr[5:2] == 4'd0) || (ahb_haddr[5:2] == 4'd6)
                         || (ahb_haddr[5:2] == 4'd7) || (ahb_haddr[5:2] == 4'd8) || (ahb_haddr[5:2] == 4'd9);
   assign refused         = !size_ok
                         || !(register_region || memory_region)
diff -ru a/rtl/pmv_output_stage.sv b/rtl/pmv_output_stage.sv
--- a/rtl/pmv_output_stage.sv
+++ b/rtl/pmv_output_stage.sv
@@ -28,6 +28,7 @@
   output logic        verdict_pending,
   output logic        check_busy,
   output logic        overrun,
+  input  logic        overrun_clear,
 
   output logic        vrd_valid,
   output logic [63:0] vrd_data,
@@ -110,6 +111,8 @@
       end
       if (end_valid && full) begin
         overrun <= 1'b1;
+      end else if (overrun_clear) begin
+        overrun <= 1'b0;
       end
     end
   end
diff -ru a/rtl/pmv_pixel_bridge.sv b/rtl/pmv_pixel_bridge.sv
--- a/rtl/pmv_pixel_bridge.sv
+++ b/rtl/pmv_pixel_bridge.sv
@@ -50,7 +50,11 @@
 
   input  logic        power_fault,
   input  logic        overrun,
-  output logic [4:0]  status_levels
+  output logic [4:0]  status_levels,
+
+  input  logic        overrun_clear_request,
+  output logic        overrun_clear_acknowledge,
+  output logic        overrun_clear
 );
 
   // Reset values of MAG_THRESH, ACCEPT and POLARITY
@@ -75,6 +79,7 @@
   logic          verdict_waiting;
   logic          verdict_start;
   logic          pixel_ready;
+  logic          overrun_clear_request_seen;
 
   // Synchronize the AHB-side levels
   pmv_sync #(
@@ -254,4 +259,24 @@
 
   assign status_levels = {overrun, power_fault, check_busy, switched_on, pixel_ready};
 
+  // Clear STATUS.OVERRUN at the edge that first sees the request, and acknowledge at the same edge
+  pmv_sync #(
+    .WIDTH (1)
+  ) u_overrun_clear_request_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .data_in  (overrun_clear_request),
+    .data_out (overrun_clear_request_seen)
+  );
+
+  assign overrun_clear = overrun_clear_request_seen && !overrun_clear_acknowledge;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_clear_acknowledge <= 1'b0;
+    end else begin
+      overrun_clear_acknowledge <= overrun_clear_request_seen;
+    end
+  end
+
 endmodule
diff -ru a/rtl/pmv_registers.sv b/rtl/pmv_registers.sv
--- a/rtl/pmv_registers.sv
+++ b/rtl/pmv_registers.sv
@@ -25,12 +25,15 @@
   output logic [57:0] config_hold,
   input  logic        config_acknowledge,
 
+  output logic        overrun_clear_request,
+  input  logic        overrun_clear_acknowledge,
+
   input  logic        verdict_request,
   input  logic [76:0] verdict_hold,
   output logic        verdict_acknowledge
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h504D5601;
+  localparam logic [31:0] ID_VALUE = 32'h504D5602;
 
   localparam logic [3:0] INDEX_ID            = 4'd0;
   localparam logic [3:0] INDEX_CTRL          = 4'd1;
@@ -71,6 +74,12 @@
   logic        config_start;
 
   logic        verdict_request_seen;
+
+  logic        write_overrun_clear;
+  logic        overrun_clear_queued;
+  logic        overrun_clear_start;
+  logic        overrun_clear_acknowledge_seen;
+  logic        overrun_clear_busy;
   logic [63:0] verdict;
   logic [12:0] search_cycles;
   logic [31:0] verdict_count;
@@ -173,6 +182,44 @@
     end
   end
 
+  // Clear STATUS.OVERRUN in the pixel domain by a four-phase handshake
+  // A write of 1 queues a clear, which starts once the previous handshake is idle. From the cycle of
+  // the write's commit until the handshake is idle again, STATUS.OVERRUN reads 0; by then the
+  // synchronized flag carries the value from the clearing edge on, so a new overrun is not lost.
+  assign write_overrun_clear = register_write && (register_write_index == INDEX_STATUS) && register_write_data[4];
+
+  pmv_sync #(
+    .WIDTH (1)
+  ) u_overrun_clear_acknowledge_sync (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .data_in  (overrun_clear_acknowledge),
+    .data_out (overrun_clear_acknowledge_seen)
+  );
+
+  assign overrun_clear_start = overrun_clear_queued && link_ready
+                            && !overrun_clear_request && !overrun_clear_acknowledge_seen;
+  assign overrun_clear_busy  = write_overrun_clear || overrun_clear_queued
+                            || overrun_clear_request || overrun_clear_acknowledge_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      overrun_clear_queued  <= 1'b0;
+      overrun_clear_request <= 1'b0;
+    end else begin
+      if (write_overrun_clear) begin
+        overrun_clear_queued <= 1'b1;
+      end else if (overrun_clear_start) begin
+        overrun_clear_queued <= 1'b0;
+      end
+      if (overrun_clear_start) begin
+        overrun_clear_request <= 1'b1;
+      end else if (overrun_clear_acknowledge_seen) begin
+        overrun_clear_request <= 1'b0;
+      end
+    end
+  end
+
   // Take each verdict from the pixel domain
   pmv_sync #(
     .WIDTH (1)
@@ -206,7 +253,7 @@
     case (register_read_index)
       INDEX_ID:            register_read_data = ID_VALUE;
       INDEX_CTRL:          register_read_data = {30'd0, tables_loaded_next, power_on_next};
-      INDEX_STATUS:        register_read_data = {27'd0, status};
+      INDEX_STATUS:        register_read_data = {27'd0, status[4] && !overrun_clear_busy, status[3:0]};
       INDEX_MAG_THRESH:    register_read_data = {8'd0, mag_thresh_next};
       INDEX_ACCEPT:        register_read_data = {4'd0, separation_min_next, 4'd0, score_min_next};
       INDEX_POLARITY:      register_read_data = {22'd0, margin_min_next};
diff -ru a/rtl/wrasse_pmv.sv b/rtl/wrasse_pmv.sv
--- a/rtl/wrasse_pmv.sv
+++ b/rtl/wrasse_pmv.sv
@@ -66,6 +66,9 @@
   logic        verdict_pending;
   logic        check_busy;
   logic        overrun;
+  logic        overrun_clear;
+  logic        overrun_clear_request;
+  logic        overrun_clear_acknowledge;
   logic [12:0] search_cycles;
 
   logic        isolation_open;
@@ -237,6 +240,7 @@
     .verdict_pending      (verdict_pending),
     .check_busy           (check_busy),
     .overrun              (overrun),
+    .overrun_clear        (overrun_clear),
     .vrd_valid            (vrd_valid),
     .vrd_data             (vrd_data),
     .search_cycles        (search_cycles)
@@ -299,7 +303,11 @@
     .verdict_hold        (verdict_hold),
     .power_fault         (power_fault),
     .overrun             (overrun),
-    .status_levels       (status_levels)
+    .status_levels       (status_levels),
+
+    .overrun_clear_request     (overrun_clear_request),
+    .overrun_clear_acknowledge (overrun_clear_acknowledge),
+    .overrun_clear             (overrun_clear)
   );
 
   // AHB domain
@@ -352,6 +360,9 @@
     .config_request       (config_request),
     .config_hold          (config_hold),
     .config_acknowledge   (config_acknowledge),
+
+    .overrun_clear_request     (overrun_clear_request),
+    .overrun_clear_acknowledge (overrun_clear_acknowledge),
     .verdict_request      (verdict_request),
     .verdict_hold         (verdict_hold),
     .verdict_acknowledge  (verdict_acknowledge)
