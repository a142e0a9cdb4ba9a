Release 1.1 of the register block: event counters of 32 bits that run free, wrap and
ignore writes, so that software loses no event between two reads and a counter lasts
34 s at line rate; the ID register reads revision 2 (interface document, Registers).

--- a/rtl/xbar_registers.sv
+++ b/rtl/xbar_registers.sv
@@ -31,7 +31,7 @@
   output logic [7:0]      lc_credits
 );
 
-  localparam logic [31:0] ID = 32'h5842_0001;
+  localparam logic [31:0] ID = 32'h5842_0002;
   localparam logic [7:0]  LC_CREDITS_RESET = 8'd32;
 
   // Word addresses below 0x100
@@ -53,6 +53,7 @@
 
   logic [7:0][COUNTERS-1:0]       event_q;
   logic [7:0][COUNTERS-1:0][15:0] counter;
+  logic [7:0][COUNTERS-1:0][15:0] counter_high;
   logic [31:0]                    read_value;
 
   xbar_sync #(
@@ -108,7 +109,11 @@
 
   // Counters
   // The events are registered first because they come from every partition.
-  // A write to a counter clears it and wins over an event in the same cycle.
+  // The counters run free and wrap, and no access changes them, so software
+  // that reads one twice gets every event in between exactly once.
+  // The upper halves are registers of their own, so that the lower halves
+  // keep the names that they had with 16-bit counters, and so that the carry
+  // into them is a wide AND rather than a 32-bit chain.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       event_q <= '0;
@@ -122,17 +127,21 @@
 
   for (genvar p = 0; p < 8; p++) begin : g_port
     for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
-      logic clear;
-
-      assign clear = pending && access_write && access_counter && access_port == 3'(p) && access_index == 3'(k);
-
       always_ff @(posedge clk) begin
-        if (!rst_n || clear) begin
+        if (!rst_n) begin
           counter[p][k] <= '0;
-        end else if (event_q[p][k] && counter[p][k] != 16'hFFFF) begin
+        end else if (event_q[p][k]) begin
           counter[p][k] <= counter[p][k] + 16'd1;
         end
       end
+
+      always_ff @(posedge clk) begin
+        if (!rst_n) begin
+          counter_high[p][k] <= '0;
+        end else if (event_q[p][k] && &counter[p][k]) begin
+          counter_high[p][k] <= counter_high[p][k] + 16'd1;
+        end
+      end
     end
   end
 
@@ -150,7 +159,7 @@
       for (int p = 0; p < 8; p++) begin
         for (int k = 0; k < COUNTERS; k++) begin
           if (access_port == 3'(p) && access_index == 3'(k)) begin
-            read_value = {16'd0, counter[p][k]};
+            read_value = {counter_high[p][k], counter[p][k]};
           end
         end
       end
