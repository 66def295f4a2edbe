diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-27 09:31:55.583537512 +0000
+++ b/rtl/ahb_slave.sv	2026-12-27 09:37:12.818095129 +0000
@@ -28,6 +28,9 @@
     logic local_access;
     logic [31:0] local_rdata;
     logic error_first;
+    logic reset_seen;
+    logic bridge_read;
+    logic commit_refused;
 
     // address phase
     assign take = hsel && hready && htrans[1];
@@ -36,11 +39,30 @@
     always_comb begin
         case (haddr[7:2])
             6'd0: local_rdata = ID;
-            6'd1: local_rdata = {31'b0, core_in_reset};
+            6'd1: local_rdata = {30'b0, reset_seen, core_in_reset};
             default: local_rdata = '0;
         endcase
     end
 
+    // core reset seen, kept until BRIDGE is read
+    // hresetn sets it, since the core reset synchronizer is held in reset
+    // with hresetn and cannot show a core reset in that time.
+    assign bridge_read = take && hsize == 3'd2 && local_access && !hwrite && haddr[7:2] == 6'd1;
+
+    always_ff @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            reset_seen <= 1'b1;
+        end else if (core_in_reset) begin
+            reset_seen <= 1'b1;
+        end else if (bridge_read) begin
+            reset_seen <= 1'b0;
+        end
+    end
+
+    // A COMMIT after a core reset that software has not yet read back from
+    // BRIDGE could load a staging set that mixes written and reset values.
+    assign commit_refused = hwrite && haddr[15:2] == 14'h004F && (reset_seen || core_in_reset);
+
     // data phase and response
     always_ff @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
@@ -52,7 +74,7 @@
             bus_write <= 1'b0;
             bus_address <= '0;
         end else if (take) begin
-            if (hsize != 3'd2) begin
+            if (hsize != 3'd2 || commit_refused) begin
                 hreadyout <= 1'b0;
                 hresp <= 1'b1;
                 error_first <= 1'b1;
diff -ruN a/rtl/corsica_bpm.sv b/rtl/corsica_bpm.sv
--- a/rtl/corsica_bpm.sv	2026-12-27 09:31:55.584059510 +0000
+++ b/rtl/corsica_bpm.sv	2026-12-27 09:31:55.809133266 +0000
@@ -212,6 +212,7 @@
     .cfg_scale            (cfg_scale),
     .status_capture_count (capture_count),
     .status_in_pulse      (in_pulse),
+    .status_pulse_start   (sample_start),
     .result_valid         (res_valid),
     .result_energy        (res_energy),
     .result_tau           (tau),
diff -ruN a/rtl/registers.sv b/rtl/registers.sv
--- a/rtl/registers.sv	2026-12-27 09:31:55.584308857 +0000
+++ b/rtl/registers.sv	2026-12-27 09:31:55.808068893 +0000
@@ -25,6 +25,7 @@
 
     input  logic [9:0]  status_capture_count,
     input  logic        status_in_pulse,
+    input  logic        status_pulse_start,
     input  logic        result_valid,
     input  logic [23:0] result_energy,
     input  logic [23:0] result_tau,
@@ -73,7 +74,12 @@
     logic result_clock;
     logic commit_write;
     logic [6:0] drain;
+    logic [6:0] drain_next;
     logic busy;
+    logic [15:0] pulses;
+    logic previous_pulse;
+    logic [6:0] previous_drain;
+    logic previous_busy;
     logic commit_clock;
     logic [9:2] staged_window;
     logic [9:2] window;
@@ -261,18 +267,57 @@
     assign cfg_window = {window, 2'b00};
 
     // busy until the last pulse's last result set and table read are done
+    always_comb begin
+        if (status_in_pulse) begin
+            drain_next = 7'd64;
+        end else if (drain != 7'd0) begin
+            drain_next = drain - 7'd1;
+        end else begin
+            drain_next = drain;
+        end
+    end
+
     always_ff @(posedge clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
             drain <= '0;
-        end else if (status_in_pulse) begin
-            drain <= 7'd64;
-        end else if (drain != 7'd0) begin
-            drain <= drain - 7'd1;
+        end else begin
+            drain <= drain_next;
         end
     end
 
     assign busy = status_in_pulse || drain != 7'd0;
 
+    // pulse starts, wrapping
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            pulses <= '0;
+        end else if (status_pulse_start) begin
+            pulses <= pulses + 16'd1;
+        end
+    end
+
+    // pulses that took the set before the last commit, until they have drained
+    // A pulse whose sample 0 meets the commit takes the old set, so it counts
+    // as a previous pulse.
+    always_ff @(posedge clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            previous_pulse <= 1'b0;
+            previous_drain <= '0;
+        end else if (commit_write) begin
+            previous_pulse <= status_in_pulse || status_pulse_start;
+            previous_drain <= drain_next;
+        end else begin
+            previous_pulse <= previous_pulse && status_in_pulse;
+            if (previous_pulse && status_in_pulse) begin
+                previous_drain <= 7'd64;
+            end else if (previous_drain != 7'd0) begin
+                previous_drain <= previous_drain - 7'd1;
+            end
+        end
+    end
+
+    assign previous_busy = previous_pulse || previous_drain != 7'd0;
+
     // results
     clock_gate result_gate (
         .clk         (clk),
@@ -335,11 +380,14 @@
             endcase
         end
         if (status_group && word == 4'd0) begin
-            register_rdata = {14'b0, busy, status_in_pulse, 6'b0, status_capture_count};
+            register_rdata = {13'b0, previous_busy, busy, status_in_pulse, 6'b0, status_capture_count};
         end
         if (status_group && word == 4'd1) begin
             register_rdata = results;
         end
+        if (status_group && word == 4'd2) begin
+            register_rdata = {16'b0, pulses};
+        end
         if (result_group && word == 4'd0) begin
             register_rdata = {8'b0, energy};
         end
